# Clock arrival tables

import argparse
import os
import sys

from rst_tables import heading, input_table, number, simple_table

CLASSES = [
    ("partition_pins", "Partition clock pins"),
    ("partition_flops", "Partition registers"),
    ("sram_clocks", "Memory clock pins"),
    ("top_flops", "Top registers"),
    ("passthrough_flops", "Pass-through registers"),
]


# Stop with a failure
def fail(message):
    print(f"clock_arrival: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# Read one session's figures
def read_session(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    classes = {}
    memories = []
    figures = {}
    with open(path) as results:
        for line in results:
            words = line.split()
            if not words:
                continue
            if words[0] == "class" and len(words) == 6:
                classes[words[1]] = words[2:]
            elif words[0] == "sram" and len(words) == 6:
                memories.append(words[1:])
            elif len(words) == 2:
                figures[words[0]] = words[1]
            else:
                fail(f"cannot parse '{line.strip()}' in {path}")
    if figures.get("complete") != "1":
        fail(f"{path} is not complete")
    for key in ("sinks", "insertion", "skew", "late_insertion"):
        if key not in figures:
            fail(f"{path} has no {key}")
    return classes, memories, figures


# Turn a session figure into a number
def value(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"{what} is not a number: '{text}'")


# Build the rows of one corner in every mode
# A row of another mode is kept only where it differs from the first mode's.
def corner_rows(sessions, modes, limits):
    class_rows, tree_rows, memory_rows = [], [], []
    first = modes[0]
    for name, label in CLASSES:
        kept = None
        for mode in modes:
            classes = sessions[mode][0]
            if name not in classes:
                fail(f"the {mode} results have no row for {label.lower()}")
            count, low, mean, high = classes[name]
            if int(count) == 0:
                figures = ["none"] * 4
            else:
                low, mean, high = (value(text, f"{label} in {mode}") for text in (low, mean, high))
                figures = [number(low), number(high), number(mean), number(high - low)]
            row = [label, mode, count] + figures
            if mode == first or row[2:] != kept:
                class_rows.append(row)
            if mode == first:
                kept = row[2:]

    kept = None
    for mode in modes:
        figures = sessions[mode][2]
        insertion = value(figures["insertion"], f"insertion in {mode}")
        skew = value(figures["skew"], f"skew in {mode}")
        late = value(figures["late_insertion"], f"late insertion in {mode}")
        within = insertion <= limits.max_insertion and skew <= limits.max_skew
        row = [mode, figures["sinks"], number(insertion), number(skew), number(late), "yes" if within else "no"]
        if mode == first or row[1:] != kept:
            tree_rows.append(row)
        if mode == first:
            kept = row[1:]

    kept = {}
    outside = {}
    for mode in modes:
        outside[mode] = 0
        for pin, arrival, registers, low, high in sessions[mode][1]:
            if int(registers) == 0:
                fail(f"{pin} feeds no window register in {mode}")
            low = value(low, f"the least difference of {pin}")
            high = value(high, f"the most difference of {pin}")
            within = low >= limits.min_memory and high <= limits.max_memory
            outside[mode] += not within
            row = [f"``{pin}``", mode, number(value(arrival, f"the arrival of {pin}")), registers,
                   number(low), number(high), "yes" if within else "no"]
            if mode == first or row[2:] != kept.get(pin):
                memory_rows.append(row)
            if mode == first:
                kept[pin] = row[2:]
    return class_rows, tree_rows, memory_rows, outside


# Write the page
def main():
    parser = argparse.ArgumentParser(description="Write the clock arrival tables in reStructuredText.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=LABEL, in order")
    parser.add_argument("--mode", action="append", required=True, help="NAME=DIRECTORY, the checked mode first")
    parser.add_argument("--input", action="append", default=[], help="ROLE=PATH")
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--min-memory", type=float, required=True)
    parser.add_argument("--max-memory", type=float, required=True)
    limits = parser.parse_args()
    if not limits.run.strip():
        fail("the table needs a run label")

    # Read every session
    modes = [entry.split("=", 1) for entry in limits.mode]
    corners = [entry.split("=", 1) for entry in limits.corner]
    sessions = {}
    for corner, label in corners:
        for mode, directory in modes:
            sessions[label, mode] = read_session(os.path.join(directory, corner, "results.txt"))
    try:
        inputs = input_table([entry.split("=", 1) for entry in limits.input])
    except FileNotFoundError as error:
        fail(str(error))

    # Write the page head
    mode_names = [mode for mode, directory in modes]
    lines = [f".. Generated by scripts/clock_arrival.sh from {limits.run}. Do not edit; run make clock-table.", ""]
    lines += heading("Clock arrival", "=")
    lines += [
        f"This page gives the arrival of the main clock ``clk`` at every sink of ``{limits.level}``,",
        "timed flat with the netlist and parasitics of the partition in each of its copies.",
        f"``scripts/clock_arrival.sh`` generated it from {limits.run}, out of the inputs below,",
        "so you regenerate it with ``make clock-table`` rather than edit it.",
        "",
    ]
    lines += inputs
    lines += [
        "Every arrival is the rise arrival at the pin, counted from the ``clk`` pin, and is the mean of",
        "the early and late arrival, so it leaves out the constraints' derate. A partition clock pin is",
        "the first cell inside a copy on its ``clk`` net. It is listed as the point where the tree enters",
        "the copy but is no sink. Pass-through registers are those under ``u_passthrough``.",
        "",
        f"Insertion and skew are taken over every sink, against {limits.max_insertion:.1f} ns of insertion and",
        f"{limits.max_skew:.1f} ns of skew. Each memory clock pin is compared with the window registers that",
        f"its read data feeds, and must arrive {limits.min_memory:.1f} to {limits.max_memory:.1f} ns after every one of them.",
        f"Rows of {', '.join(mode_names[1:]) or 'other'} mode appear only where they differ from {mode_names[0]} mode.",
        "",
    ]

    # Write one section per corner
    for corner, label in corners:
        by_mode = {mode: sessions[label, mode] for mode in mode_names}
        class_rows, tree_rows, memory_rows, outside = corner_rows(by_mode, mode_names, limits)
        lines += heading(label, "-")
        others = {row[1] for row in class_rows + memory_rows} | {row[0] for row in tree_rows}
        if len(mode_names) > 1 and others == {mode_names[0]}:
            lines += [f"{', '.join(mode_names[1:]).capitalize()} mode gives the same figures as {mode_names[0]} mode",
                      "at this corner, so it has no rows of its own.", ""]
        lines += heading("Sink classes", "~")
        lines += simple_table(["Class", "Mode", "Count", "Earliest (ns)", "Latest (ns)", "Mean (ns)", "Spread (ns)"],
                              class_rows)
        lines += heading("Insertion and skew", "~")
        lines += simple_table(["Mode", "Sinks", "Insertion (ns)", "Skew (ns)", "Late insertion (ns)", "Within limits"],
                              tree_rows)
        lines += [
            "Late insertion is the latest late arrival, with the derate. It is given for reference and is not",
            "held to a limit.",
            "",
        ]
        lines += heading("Memory clocks", "~")
        if not memory_rows:
            lines += [f"``{limits.level}`` holds no memory.", ""]
            continue
        lines += simple_table(["Memory clock pin", "Mode", "Arrival (ns)", "Window registers",
                               "Least after (ns)", "Most after (ns)", "Within"], memory_rows)
        counts = [f"{outside[mode]} of {len(by_mode[mode][1])} in {mode} mode" for mode in mode_names]
        lines += [f"Memory clocks outside {limits.min_memory:.1f} to {limits.max_memory:.1f} ns: {', '.join(counts)}.", ""]

    directory = os.path.dirname(limits.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(limits.out, "w") as page:
        page.write("\n".join(lines).rstrip() + "\n")
    print(f"clock_arrival: wrote {limits.out}")


if __name__ == "__main__":
    main()
