"""Write the layouts that test the layout antenna check (scripts/gds_antenna.drc).

Run with the Python that has the klayout module:
    $PYTHON_EXE tests/gds_antenna_cases.py OUT.gds

Each top cell is one transistor gate with a 200 um met2 wire on it, whose
side area is 400.3 um x 0.35 um = 140.1 um2 against 0.063 um2 of gate, a
ratio of 2,224:
- bare: nothing else; over 400 on met2.
- drained: a 0.36 um2 diffusion joined at met1; under 2600 + 400 x 0.36.
- drained_above: the same diffusion joined only through met3, so that the
  met2 piece has none; over 400 on met2.
- drained_mid: as drained with a 240 um wire, ratio 2,668; over 2,600
  but under 2,744, so it passes on the diffusion's area.
- drained_long: as drained with a 250 um wire, ratio 2,779; over
  2600 + 400 x 0.36 = 2,744.
- under: a 35 um wire, ratio 390; under 400.
- over: a 37 um wire, ratio 413; over 400 on met2.
- short: a 2 um wire in place of the long one; ratio 24.
"""
import sys

import klayout.db as db

LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
}


def box(cell, layout, name, x1, y1, x2, y2):
    """Draw one rectangle in um."""
    index = layout.layer(*LAYERS[name])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate(cell, layout, length):
    """Draw the gate, its contact up to met1 and a met2 wire of the given length."""
    box(cell, layout, "diff", -0.5, 0.3, 0.65, 0.72)
    box(cell, layout, "poly", 0.0, 0.0, 0.15, 1.45)
    box(cell, layout, "poly", -0.1, 1.1, 0.27, 1.45)
    box(cell, layout, "licon", 0.0, 1.2, 0.17, 1.37)
    box(cell, layout, "li1", -0.1, 1.1, 0.3, 1.5)
    box(cell, layout, "mcon", 0.0, 1.2, 0.17, 1.37)
    box(cell, layout, "met1", -0.1, 1.1, 0.4, 1.5)
    box(cell, layout, "via", 0.0, 1.2, 0.15, 1.35)
    box(cell, layout, "met2", 0.0, 1.1, 0.14, 1.1 + length)


def diffusion(cell, layout):
    """Draw a 0.36 um2 diffusion with its contact up to met1 at x = 2 um."""
    box(cell, layout, "diff", 2.0, 1.0, 2.6, 1.6)
    box(cell, layout, "licon", 2.2, 1.2, 2.37, 1.37)
    box(cell, layout, "li1", 2.1, 1.1, 2.5, 1.5)
    box(cell, layout, "mcon", 2.2, 1.2, 2.37, 1.37)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_antenna_cases.py OUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001

    cell = layout.create_cell("bare")
    gate(cell, layout, 200.0)

    cell = layout.create_cell("drained")
    gate(cell, layout, 200.0)
    diffusion(cell, layout)
    box(cell, layout, "met1", -0.1, 1.1, 2.5, 1.5)

    cell = layout.create_cell("drained_above")
    gate(cell, layout, 200.0)
    diffusion(cell, layout)
    box(cell, layout, "met1", 2.1, 1.1, 2.5, 1.5)
    box(cell, layout, "via", 2.2, 1.2, 2.35, 1.35)
    box(cell, layout, "met2", 2.1, 1.1, 2.5, 1.5)
    box(cell, layout, "via2", 2.2, 1.2, 2.4, 1.4)
    box(cell, layout, "via2", -0.03, 1.6, 0.17, 1.8)
    box(cell, layout, "met3", -0.1, 1.1, 2.6, 1.9)

    cell = layout.create_cell("drained_mid")
    gate(cell, layout, 240.0)
    diffusion(cell, layout)
    box(cell, layout, "met1", -0.1, 1.1, 2.5, 1.5)

    cell = layout.create_cell("drained_long")
    gate(cell, layout, 250.0)
    diffusion(cell, layout)
    box(cell, layout, "met1", -0.1, 1.1, 2.5, 1.5)

    cell = layout.create_cell("under")
    gate(cell, layout, 35.0)

    cell = layout.create_cell("over")
    gate(cell, layout, 37.0)

    cell = layout.create_cell("short")
    gate(cell, layout, 2.0)

    layout.write(sys.argv[1])
    print(f"gds_antenna_cases: wrote {sys.argv[1]}")


if __name__ == "__main__":
    main()
