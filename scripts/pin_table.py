# Pin table from a block abstract

import argparse
import os
import re
import sys
import textwrap

from rst_tables import input_table, simple_table

CHECK = "pin_table"
BEGIN_MARKER = ".. begin generated pin table"
END_MARKER = ".. end generated pin table"
SIDES = ["west", "north", "east", "south"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SUPPLY_USES = {"POWER": "power", "GROUND": "ground"}


class Failure(Exception):
    pass


def say(message):
    print(f"{CHECK}: {message}")


# Read the macro's outline and pins
def read_abstract(path, macro_name):
    if not os.path.isfile(path):
        raise Failure(f"the abstract {path} is missing")
    with open(path) as lef:
        lines = [line.split("#", 1)[0].strip() for line in lef]

    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    skip_until = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        where = f"{path} line {number}"

        # Skip the obstructions and other macros
        if skip_until is not None:
            if words == skip_until:
                skip_until = None
            continue
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                if macro_name is None or words[1] == macro_name:
                    macro = words[1]
                else:
                    skip_until = ["END", words[1]]
            continue

        # Collect one pin's shapes
        if pin is not None:
            if words[:2] == ["END", pin["name"]]:
                if not pin["shapes"]:
                    raise Failure(f"{where}: pin {pin['name']} has no shape")
                pin = None
            elif words[0] == "DIRECTION" and len(words) == 3:
                pin["direction"] = words[1]
            elif words[0] == "USE" and len(words) == 3:
                pin["use"] = words[1]
            elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                continue
            elif words == ["PORT"]:
                in_port = True
                layer = None
            elif words == ["END"] and in_port:
                in_port = False
            elif in_port and words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif in_port and words[0] == "RECT" and len(words) == 6 and layer is not None:
                try:
                    box = [float(word) for word in words[1:5]]
                except ValueError:
                    raise Failure(f"{where}: cannot parse '{line}'")
                pin["shapes"].append((layer, box))
            else:
                raise Failure(f"{where}: cannot parse '{line}' in pin {pin['name']}")
            continue

        # Read the macro's own statements
        if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
            try:
                size = (float(words[1]), float(words[3]))
            except ValueError:
                raise Failure(f"{where}: cannot parse '{line}'")
        elif words[0] == "ORIGIN":
            # Refuse a shifted origin, because every span is read from the shapes as written.
            if len(words) != 4 or any(float(word) != 0 for word in words[1:3]):
                raise Failure(f"{where}: only an origin at 0 0 is read, not '{line}'")
        elif words[0] == "PIN" and len(words) == 2:
            if words[1] in pins:
                raise Failure(f"{where}: pin {words[1]} is listed twice")
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words == ["OBS"]:
            skip_until = ["END"]
        elif words[:2] == ["END", macro]:
            break
        elif words[0] not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
            raise Failure(f"{where}: cannot parse '{line}' in macro {macro}")

    if macro is None:
        raise Failure(f"{path} holds no macro" + (f" named {macro_name}" if macro_name else ""))
    if pin is not None:
        raise Failure(f"{path} ends inside pin {pin['name']}")
    if size is None:
        raise Failure(f"macro {macro} in {path} has no SIZE")
    if not pins:
        raise Failure(f"macro {macro} in {path} has no pins")
    return macro, size, list(pins.values())


# Find the die edge that a shape touches
def side_of(box, size, pin_name):
    width, height = size
    x_low, y_low, x_high, y_high = box
    touched = []
    if abs(x_low) < 1e-6:
        touched.append("west")
    if abs(x_high - width) < 1e-6:
        touched.append("east")
    if abs(y_low) < 1e-6:
        touched.append("south")
    if abs(y_high - height) < 1e-6:
        touched.append("north")
    if len(touched) != 1:
        where = "no die edge" if not touched else " and ".join(touched)
        raise Failure(f"a shape of pin {pin_name} at {box} touches {where}")
    return touched[0]


# Split a pin name into its bus and bit
def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# Name the bits of one group
def bits_label(bus, bits):
    if bits == [None]:
        return f"``{bus}``"
    if None in bits:
        raise Failure(f"{bus} is both a single pin and a bus")
    bits = sorted(bits)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"``{bus}[{bits[-1]}:{bits[0]}]``"
    return f"``{bus}`` ({len(bits)} bits)"


# Group the pins by bus, side and layer
def group_pins(pins, size):
    groups = {}
    for pin in pins:
        bus, bit = bus_of(pin["name"])
        if pin["use"] in SUPPLY_USES:
            kind = SUPPLY_USES[pin["use"]]
        elif pin["use"] in ("SIGNAL", "CLOCK"):
            if pin["direction"] not in DIRECTIONS:
                raise Failure(f"pin {pin['name']} has no known direction ({pin['direction']})")
            kind = DIRECTIONS[pin["direction"]]
        else:
            raise Failure(f"pin {pin['name']} has an unknown use ({pin['use']})")
        for layer, box in pin["shapes"]:
            side = side_of(box, size, pin["name"])
            along = (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])
            group = groups.setdefault((bus, side, layer), {"kind": set(), "bits": set(), "shapes": 0,
                                                           "low": along[0], "high": along[1]})
            group["kind"].add(kind)
            group["bits"].add(bit)
            group["shapes"] += 1
            group["low"] = min(group["low"], along[0])
            group["high"] = max(group["high"], along[1])

    rows = []
    for (bus, side, layer), group in groups.items():
        if len(group["kind"]) != 1:
            raise Failure(f"{bus} mixes directions on the {side} side ({', '.join(sorted(group['kind']))})")
        kind = group["kind"].pop()
        supply = kind in SUPPLY_USES.values()
        count = group["shapes"] if supply else len(group["bits"])
        label = f"``{bus}``" if supply else bits_label(bus, list(group["bits"]))
        rows.append((SIDES.index(side), supply, group["low"], [
            label, kind, side, layer, str(count), f"{group['low']:.2f}", f"{group['high']:.2f}"]))
    rows.sort(key=lambda row: row[:3])
    return [row[3] for row in rows]


# Write the generated section
def section(run, lef_path, macro, size, rows):
    lines = textwrap.wrap(f"``scripts/pin_table.py`` generated this table from the abstract of {run}. "
                          "Rerun the script rather than edit it.", 79) + [""]
    lines += input_table([("Abstract", lef_path)])
    lines += textwrap.wrap(f"``{macro}`` is {size[0]:g} x {size[1]:g} um. Each span is measured along its edge "
                           "from the south-west corner of the die, in y on the west and east edges and in x on "
                           "the north and south edges. The count of a supply is its number of strap ends on "
                           "that edge.", 79) + [""]
    lines += simple_table(["Pins", "Direction", "Side", "Layer", "Count", "From (um)", "To (um)"], rows)
    return lines


# Replace the generated section of a page
def write_page(path, lines, begin_line):
    if not os.path.isfile(path):
        raise Failure(f"the page {path} is missing")
    with open(path) as page:
        text = page.read().splitlines()
    starts = [index for index, line in enumerate(text) if line.startswith(BEGIN_MARKER)]
    ends = [index for index, line in enumerate(text) if line.startswith(END_MARKER)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise Failure(f"{path} needs exactly one pair of generated markers ('{BEGIN_MARKER}' and '{END_MARKER}')")
    text = text[:starts[0]] + [begin_line, ""] + lines + text[ends[0]:]
    with open(path, "w") as page:
        page.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a block abstract in reStructuredText.")
    parser.add_argument("run", help="the run that wrote the abstract, as in 'top-12 at commit 0123abc'")
    parser.add_argument("lef", help="the block abstract")
    parser.add_argument("--macro", help="the macro to read when the abstract holds several")
    parser.add_argument("--doc", help="a page whose generated pin table is replaced")
    parser.add_argument("--out", help="a file for the table alone")
    options = parser.parse_args()
    try:
        if not options.run.strip():
            raise Failure("the table needs a run label")
        if not options.doc and not options.out:
            raise Failure("name a page (--doc) or a file (--out) for the table")

        # Read and group the pins
        macro, size, pins = read_abstract(options.lef, options.macro)
        say(f"read {len(pins)} pins of {macro} ({size[0]:g} x {size[1]:g} um) from {options.lef}")
        rows = group_pins(pins, size)
        say(f"grouped them into {len(rows)} rows")
        lines = section(options.run, options.lef, macro, size, rows)

        # Write the table
        if options.out:
            with open(options.out, "w") as table:
                table.write("\n".join(lines).rstrip() + "\n")
            say(f"wrote {options.out}")
        if options.doc:
            write_page(options.doc, lines, f"{BEGIN_MARKER} (scripts/pin_table.py, {options.run}); do not edit")
            say(f"replaced the pin table in {options.doc}")
    except (Failure, OSError, ValueError) as failure:
        print(f"{CHECK}: FAIL, {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
