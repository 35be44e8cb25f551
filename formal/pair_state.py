"""Common power-up state for a mutant miter"""

import json
import re
import sys


def width(value):
    return format(value, "032b")


def main():
    source, output, top = sys.argv[1:4]
    lemmas = "--no-lemmas" not in sys.argv[4:]
    with open(source) as netlist:
        design = json.load(netlist)
    module = design["modules"][top]
    cells = module["cells"]

    # Number new nets above every net in use
    used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    used += [bit for cell in cells.values() for bits in cell["connections"].values()
             for bit in bits if isinstance(bit, int)]
    next_bit = max(used) + 1

    def nets(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    def add(name, kind, parameters, ports):
        cells[name] = {
            "hide_name": 0,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": {port: direction for port, (direction, _) in ports.items()},
            "connections": {port: bits for port, (_, bits) in ports.items()},
        }

    # Skip flops with a declared initial value
    initialized = set()
    for net in module["netnames"].values():
        if "init" in net["attributes"]:
            initialized.update(net["bits"])

    # Mark the first step
    first = nets(1)
    later = nets(1)
    add("pair$first", "$initstate", {}, {"Y": ("output", first)})
    add("pair$later", "$not", {"A_SIGNED": width(0), "A_WIDTH": width(1), "Y_WIDTH": width(1)},
        {"A": ("input", first), "Y": ("output", later)})

    # Match the flops of the two instances by register name
    # Each flop is a $ff named after its register by rename -wire. A flop of mutant shows the value of
    # gold's flop in the first step, so that registers without reset power up equal in both. Their
    # equality after the first step is asserted as well, as a lemma that makes the port comparison
    # inductive, and is proved with it. A run that must find a port difference leaves the lemmas out,
    # since a differing register would otherwise end the search before the port shows it.
    def register(name):
        return re.sub(r"\$[a-z_]+$", "", name)

    flops = ("$ff", "$anyinit")
    gold = {register(name[len("gold."):]): cell for name, cell in cells.items()
            if name.startswith("gold.") and cell["type"] in flops}
    mutant = sorted(name for name, cell in cells.items()
                    if name.startswith("mutant.") and cell["type"] in flops)
    if not gold or not mutant:
        sys.exit(f"pair_state: no flops of gold or mutant in {top}")

    paired = []
    unpaired = []
    for name in mutant:
        cell = cells[name]
        match = gold.get(register(name[len("mutant."):]))
        output_bits = cell["connections"]["Q"]
        size = len(output_bits)
        if match is None or len(match["connections"]["Q"]) != size \
                or any(bit in initialized for bit in output_bits):
            unpaired.append(name)
            continue

        # Show the gold flop's value in the first step
        held = nets(size)
        cell["connections"]["Q"] = held
        add(name + "$start", "$mux", {"WIDTH": width(size)},
            {"A": ("input", held), "B": ("input", match["connections"]["Q"]),
             "S": ("input", first), "Y": ("output", output_bits)})

        # Assert the same value after the first step
        same = nets(1)
        add(name + "$same", "$eq",
            {"A_SIGNED": width(0), "B_SIGNED": width(0), "A_WIDTH": width(size),
             "B_WIDTH": width(size), "Y_WIDTH": width(1)},
            {"A": ("input", held), "B": ("input", match["connections"]["Q"]), "Y": ("output", same)})
        if lemmas:
            add(name + "$lemma", "$assert", {}, {"A": ("input", same), "EN": ("input", later)})
        paired.append(name)

    with open(output, "w") as netlist:
        json.dump(design, netlist)
    print(f"pair_state: {len(paired)} flops of mutant paired with gold, {len(unpaired)} left free")
    for name in unpaired:
        print(f"pair_state: free {name}")


if __name__ == "__main__":
    main()
