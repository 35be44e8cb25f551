# Floorplan and scan target check

import os
import re
import sys

# Run under openroad's Python, which has the database module
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])

# Targets by level
# Pin sides follow the plan's port tables, and each chain's clock follows the chain numbering of the scan plan.
TARGETS = {
    "spr_pair": {
        "utilization": (47.0, 53.0),
        "aspect": (1.47, 1.53),
        "layers": ("met1", "met4"),
        "supply_layer": "met4",
        "core_keepout": True,
        "max_chain": 1000,
        "chains": {k: ("clk" if k < 5 else "ring_clk") for k in range(6)},
        "sides": {
            "north": ["lane_axial", "lane_group", "stereo", "window[0:31]"],
            "south": ["window[32:95]", "point"],
            "west": ["clk", "ring_clk", "rst_n", "ring_rst_n", "cfg_load", "count_clear", "ring_in",
                     "ring_shift", "ring_load", "ring_capture", "scan_en", "scan_in"],
            "east": ["ring_out", "scan_out"],
        },
    },
    "spr_top": {
        "utilization": None,
        "aspect": (1.0 / 2.1, 1.0 / 1.7),
        "layers": ("met1", "met5"),
        "supply_layer": "met5",
        "core_keepout": False,
        "max_chain": 1000,
        "chains": {c: ("ring_clk" if (c < 24 and c % 6 == 5) or c == 31 else "clk") for c in range(32)},
        "sides": {
            "west": ["clk", "rst_n", "clu_slot", "clu_first", "ring_clk", "ring_rst_n", "ring_in",
                     "ring_shift", "ring_update", "ring_out", "scan_en", "test_mode", "scan_in",
                     "scan_out"],
            "east": ["spt_point", "spt_first"],
            "south": ["raw_in"],
            "north": ["raw_out"],
        },
        "macros": {
            "sky130_sram_2kbyte_1rw1r_32x512_8": {"u_table_a*": "MX", "u_table_b*": "R0"},
            "spr_pair": {"u_pair*": "R0"},
        },
        "partition_master": "spr_pair",
    },
}

LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
SETTING_KEYS = {
    "spr_pair": ["core_utilization", "die_aspect", "min_routing_layer", "max_routing_layer",
                 "supply_pin_layer", "main_chains", "ring_chains", "max_chain_length"],
    "spr_top": ["min_routing_layer", "max_routing_layer"],
}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def passed(message):
    print("ok   " + message)


def plain(name):
    return name.replace("\\", "")


# Read the flow's settings
# A Tcl settings file holds 'set NAME VALUE' lines and a make file holds assignments. Any other line fails the check.
def read_settings(path):
    settings = {}
    continued = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if continued:
                continued = text.endswith("\\")
                continue
            if not text or text.startswith("#"):
                continue
            if path.endswith(".tcl"):
                match = re.match(r"^set\s+(\w+)\s+(\{[^{}]*\}|\S+)$", text)
                if not match:
                    raise SystemExit(f"check_floorplan: {path}:{number}: unparsed line: {text}")
                settings[match.group(1).lower()] = match.group(2).strip("{}")
            else:
                if re.match(r"^(include|-include|ifeq|ifneq|ifdef|ifndef|else|endif)\b", text):
                    continue
                match = re.match(r"^(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)$", text)
                if not match:
                    raise SystemExit(f"check_floorplan: {path}:{number}: unparsed line: {text}")
                settings[match.group(1).lower()] = match.group(2).rstrip("\\").strip()
                continued = text.endswith("\\")
    return settings


# Expand a port side entry into port names
def side_names(entry, ports):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", entry)
    if match:
        base, low, high = match.group(1), int(match.group(2)), int(match.group(3))
        return {f"{base}[{i}]" for i in range(low, high + 1)}
    return {p for p in ports if p == entry or re.match(re.escape(entry) + r"\[\d+\]$", p)}


def in_box(box, x, y):
    return box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()


# Hold the settings to the targets
def check_settings(level, targets, settings):
    for key in SETTING_KEYS[level]:
        if key not in settings:
            fail(f"settings: {key} is not set")
    if failures:
        return
    low, high = targets["layers"]
    if settings["min_routing_layer"] != low or settings["max_routing_layer"] != high:
        fail(f"settings: routing layers {settings['min_routing_layer']} to "
             f"{settings['max_routing_layer']}, target {low} to {high}")
    else:
        passed(f"settings: routing layers {low} to {high}")
    if level != "spr_pair":
        return
    if abs(float(settings["core_utilization"]) - 50.0) > 0.01:
        fail(f"settings: core utilization {settings['core_utilization']}%, target 50%")
    if abs(float(settings["die_aspect"]) - 1.5) > 0.001:
        fail(f"settings: die aspect {settings['die_aspect']}, target 1.5 (3:2 tall)")
    if settings["supply_pin_layer"] != targets["supply_layer"]:
        fail(f"settings: supply pins on {settings['supply_pin_layer']}, target {targets['supply_layer']}")
    chains = [int(c) for c in settings["main_chains"].split()] + [int(c) for c in settings["ring_chains"].split()]
    if sorted(chains) != sorted(targets["chains"]):
        fail(f"settings: chains {chains}, target {sorted(targets['chains'])}")
    if int(settings["max_chain_length"]) > targets["max_chain"]:
        fail(f"settings: chain length {settings['max_chain_length']}, target at most {targets['max_chain']}")
    passed("settings: utilization, aspect, supply layer and chains")


# Check the die shape and utilization
def check_area(block, targets):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dy() / die.dx()
    low, high = targets["aspect"]
    if not low <= aspect <= high:
        fail(f"die: height/width {aspect:.3f}, target {low:.3f} to {high:.3f}")
    else:
        passed(f"die: {die.dx() / 1000:.2f} x {die.dy() / 1000:.2f} um, height/width {aspect:.3f}")
    if targets["utilization"] is None:
        return
    cells = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
                if not i.getMaster().getType().startswith("CORE_SPACER"))
    utilization = 100.0 * cells / core.area()
    low, high = targets["utilization"]
    # The die is sized for the final cell area, which the tree, hold buffers
    # and diodes bring in after placement, so an earlier database is only
    # reported.
    if not final_stage:
        print(f"note utilization: {utilization:.1f}% before the final stage; "
              f"the {low:.0f} to {high:.0f}% target is judged on the final database")
        return
    if not low <= utilization <= high:
        fail(f"utilization: {utilization:.1f}%, target {low:.0f} to {high:.0f}%")
    else:
        passed(f"utilization: {utilization:.1f}% of the core")


# Check placement status, keep-outs and macros
def check_placement(block, targets):
    core = block.getCoreArea()
    die = block.getDieArea()
    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    if unplaced:
        fail(f"placement: {len(unplaced)} instances unplaced, first {plain(unplaced[0])}")
    outside = []
    for inst in block.getInsts():
        box = inst.getBBox()
        limit = core if targets["core_keepout"] and not inst.getMaster().isBlock() else die
        if not (in_box(limit, box.xMin(), box.yMin()) and in_box(limit, box.xMax(), box.yMax())):
            outside.append(inst.getName())
    if outside:
        fail(f"keep-out: {len(outside)} instances outside the {'core' if targets['core_keepout'] else 'die'}, "
             f"first {plain(outside[0])}")
    else:
        passed(f"keep-out: every instance inside the {'core' if targets['core_keepout'] else 'die'}")
    if "macros" not in targets:
        return
    grid = block.getTech().getManufacturingGrid() or 1
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    for inst in macros:
        name = plain(inst.getName())
        master = inst.getMaster().getName()
        rules = targets["macros"].get(master)
        if rules is None:
            fail(f"macro: {name} is an unexpected {master}")
            continue
        wanted = [o for pattern, o in rules.items() if re.match(pattern.replace("*", ".*"), name)]
        orient = inst.getOrient()
        if not wanted or orient != wanted[0]:
            fail(f"macro: {name} is {orient}, target {wanted[0] if wanted else 'none'}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro: {name} is {inst.getPlacementStatus()}, not fixed")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            fail(f"macro: {name} at ({x}, {y}) is off the manufacturing grid")
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            if overlaps(first.getBBox(), second.getBBox()):
                fail(f"macro: {plain(first.getName())} overlaps {plain(second.getName())}")
    passed(f"macros: {len(macros)} checked for orientation, grid and overlap")
    check_channels(block, macros, targets)


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


# Keep standard cells out of the channels between partitions
def check_channels(block, macros, targets):
    partitions = sorted((m for m in macros if m.getMaster().getName() == targets["partition_master"]),
                        key=lambda m: m.getBBox().xMin())
    channels = []
    for left, right in zip(partitions, partitions[1:]):
        a, b = left.getBBox(), right.getBBox()
        channels.append((a.xMax(), max(a.yMin(), b.yMin()), b.xMin(), min(a.yMax(), b.yMax())))
    crowded = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in channels:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                crowded.append(inst.getName())
    if crowded:
        fail(f"channels: {len(crowded)} cells between partitions, first {plain(crowded[0])}")
    else:
        passed(f"channels: {len(channels)} channels between partitions hold no cells")


# Check pin sides and layers
def check_pins(block, targets):
    die = block.getDieArea()
    ports = {b.getName(): b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    expected = {}
    for side, entries in targets["sides"].items():
        for entry in entries:
            names = side_names(entry, ports)
            if not names:
                fail(f"pins: no port matches {entry}")
            for name in names:
                expected[name] = side
    top = LAYER_ORDER.index(targets["layers"][1])
    wrong = []
    for name, bterm in ports.items():
        if name not in expected:
            fail(f"pins: {name} has no side in the plan")
            continue
        pins = bterm.getBPins()
        if not pins:
            fail(f"pins: {name} is not placed")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > top:
                    fail(f"pins: {name} on {layer}, above {targets['layers'][1]}")
                edges = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                         "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
                if not edges[expected[name]]:
                    wrong.append(f"{name} (not on the {expected[name]} edge)")
    if wrong:
        fail(f"pins: {len(wrong)} on the wrong side: {', '.join(wrong[:8])}")
    else:
        passed(f"pins: {len(ports)} signal pins on their planned sides, at or below {targets['layers'][1]}")
    supply = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    if not supply:
        fail("pins: no supply pins")
    for bterm in supply:
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {targets["supply_layer"]}:
            fail(f"pins: supply {bterm.getName()} on {sorted(layers)}, target {targets['supply_layer']}")
    if supply:
        passed(f"pins: supply pins on {targets['supply_layer']}")


# Check that nothing is routed above the top layer
def check_layers(block, targets):
    top = LAYER_ORDER.index(targets["layers"][1])
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > top:
                    high.add(layer.getName())
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name in LAYER_ORDER and LAYER_ORDER.index(name) > top:
                high.add(name)
    if high:
        fail(f"layers: supply wires or route guides on {sorted(high)}, above {targets['layers'][1]}")
    else:
        passed(f"layers: grid and route guides at or below {targets['layers'][1]}")


# Trace a clock pin back through buffers, inverters and clock gates to its port
def clock_port(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().isBlock():
            return None
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None


def is_buffer(inst):
    return re.search(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$", inst.getMaster().getName()) is not None


# The top gates each scan output with scan_en in an and2, entered at A (flow/spr_top/place.tcl)
def is_and2(inst):
    return re.search(r"__and2_\d+$", inst.getMaster().getName()) is not None


# Find where a net's shift data goes: scan flops, block scan inputs and scan output ports, through buffers
def shift_loads(net, seen=None):
    seen = seen or set()
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SCD" and is_scan_flop(inst):
            found.append(("flop", inst))
        elif inst.getMaster().isBlock() and re.match(r"scan_in\[\d+\]$", pin):
            found.append(("block", iterm))
        elif is_buffer(inst) or (is_and2(inst) and pin == "A"):
            output = inst.findITerm("X")
            if output and output.getNet() and output.getNet().getId() not in seen:
                seen.add(output.getNet().getId())
                found.extend(shift_loads(output.getNet(), seen))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and re.match(r"scan_out\[\d+\]$", bterm.getName()):
            found.append(("port", bterm))
    return found


# Check the chains by tracing from each scan input port
def check_chains(block, targets):
    on_chain = set()
    for chain, clock in sorted(targets["chains"].items()):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None or start.getNet() is None:
            fail(f"chain {chain}: scan_in[{chain}] is missing or unconnected")
            continue
        net = start.getNet()
        flops = []
        clocks = set()
        end = None
        while end is None:
            loads = shift_loads(net)
            if len(loads) != 1:
                fail(f"chain {chain}: {len(loads)} shift loads after {len(flops)} flops")
                break
            kind, item = loads[0]
            if kind == "port":
                end = item.getName()
            elif kind == "flop":
                if item.getId() in on_chain:
                    fail(f"chain {chain}: {plain(item.getName())} is on two chains or a loop")
                    break
                on_chain.add(item.getId())
                flops.append(item)
                clocks.add(clock_port(item.findITerm("CLK")))
                net = item.findITerm("Q").getNet()
                if net is None:
                    fail(f"chain {chain}: {plain(item.getName())} has no Q net")
                    break
            else:
                inst = item.getInst()
                index = re.search(r"\[(\d+)\]", item.getMTerm().getName()).group(1)
                clocks.add(clock_port(inst.findITerm("clk" if int(index) < 5 else "ring_clk")))
                output = inst.findITerm(f"scan_out[{index}]")
                if output is None or output.getNet() is None:
                    fail(f"chain {chain}: {plain(inst.getName())}/scan_out[{index}] is unconnected")
                    break
                net = output.getNet()
        if end is None:
            continue
        if end != f"scan_out[{chain}]":
            fail(f"chain {chain}: ends at {end}")
        if clocks != {clock}:
            fail(f"chain {chain}: clocks {sorted(c or 'none' for c in clocks)}, target {clock} alone")
        if len(flops) > targets["max_chain"]:
            fail(f"chain {chain}: {len(flops)} flops, target at most {targets['max_chain']}")
        if flops and first_stage(flops[-1]):
            fail(f"chain {chain}: ends on the synchronizer stage {plain(flops[-1].getName())}")
        passed(f"chain {chain}: {len(flops)} flops on {clock}, to {end}")
    loose = [i.getName() for i in block.getInsts() if is_scan_flop(i) and i.getId() not in on_chain]
    if loose:
        fail(f"chains: {len(loose)} scan flops on no chain, first {plain(loose[0])}")
    else:
        passed("chains: every scan flop is on a chain")


# Tell whether a flop's data comes straight from a flop on another clock
def first_stage(inst):
    net = inst.findITerm("D").getNet()
    if net is None:
        return False
    own = clock_port(inst.findITerm("CLK"))
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and iterm.getInst().findITerm("CLK") is not None:
            if clock_port(iterm.getInst().findITerm("CLK")) != own:
                return True
    return False


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in TARGETS:
        raise SystemExit("usage: scripts/check_floorplan.py spr_pair|spr_top DATABASE [SETTINGS]")
    level, database = sys.argv[1], sys.argv[2]
    default = f"flow/{level}/settings.tcl" if level == "spr_pair" else f"flow/{level}/config.mk"
    settings_path = sys.argv[3] if len(sys.argv) == 4 else default
    targets = TARGETS[level]
    for path in (database, settings_path):
        if not os.path.isfile(path):
            raise SystemExit(f"check_floorplan: {path} is missing")
    print(f"check_floorplan: {level} from {database} with {settings_path}")

    check_settings(level, targets, read_settings(settings_path))
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    # The final stage is the one that has filled the rows
    global final_stage
    final_stage = any(inst.getMaster().getType().startswith("CORE_SPACER") for inst in block.getInsts())
    check_area(block, targets)
    check_placement(block, targets)
    check_pins(block, targets)
    check_layers(block, targets)
    check_chains(block, targets)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
