#!/usr/bin/env python3
# Partition port budgets in flat timing

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time

from rst_tables import heading, input_table, number, simple_table

CHECK = "port_budgets"
BEGIN_MARKER = ".. begin generated flat budgets"
END_MARKER = ".. end generated flat budgets"
ESTIMATED_PORTS = {"window"}
MISMATCH = re.compile(r"^Warning [0-9]+: .* (port|pin|net|instance) \S+ not found")
SESSIONS = 2


# Stop the check with a reason
class Failure(Exception):
    pass


# Report progress
def say(message):
    print(f"{CHECK}: {message}", flush=True)


# Find the inputs as the other flat checks do
INPUTS_SCRIPT = r"""
set -u
check=port_budgets
source scripts/flat_inputs.sh
check_inputs
read_modes
echo "level $level"
echo "partition $partition"
echo "copies $partition_copies"
echo "top_netlist $top_netlist"
echo "top_spef $top_spef"
echo "partition_netlist $partition_netlist"
echo "partition_spef $partition_spef"
echo "sram_lib $sram_lib"
echo "timeout $session_timeout"
for corner in $corners; do
  echo "corner $corner ${corner_lib[$corner]}"
done
for mode in $mode_names; do
  echo "mode $mode ${mode_sdc[$mode]}"
done
"""


def find_inputs():
    finder = subprocess.run(["bash", "-c", INPUTS_SCRIPT], capture_output=True, text=True)
    if finder.returncode != 0:
        sys.stderr.write(finder.stderr)
        raise Failure("the flat inputs are incomplete")
    inputs = {"corners": [], "modes": []}
    for line in finder.stdout.splitlines():
        key, _, rest = line.partition(" ")
        if key == "corner":
            name, library = rest.split()
            label = os.path.basename(library).removesuffix(".lib").removeprefix("sky130_fd_sc_hd__")
            inputs["corners"].append({"name": name, "label": label, "library": library})
        elif key == "mode":
            name, _, files = rest.partition(" ")
            inputs["modes"].append({"name": name, "sdc": files})
        else:
            inputs[key] = rest
    if int(inputs["copies"]) == 0:
        raise Failure(f"{inputs['level']} holds no partition copy, so it has no partition ports to time")
    return inputs


# Read the port groups of the budget table
# The table is the first one under the Budgets heading: ports, clock, edge, maximum, minimum and the shift maximum.
def read_budgets(path):
    if not os.path.isfile(path):
        raise Failure(f"the budget file {path} is missing")
    with open(path) as page:
        lines = page.read().splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == "Budgets" and re.fullmatch(r"-{7,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise Failure(f"{path} has no Budgets section, so there is no budget table")
    borders = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[index])]
    if len(borders) < 3 or borders[1] != borders[0] + 2:
        raise Failure(f"{path} has no budget table under its Budgets heading")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    # Cut one row into its cells
    def cells(line):
        return [line[begin:(spans[index + 1][0] if index + 1 < len(spans) else len(line))].strip()
                for index, (begin, end) in enumerate(spans)]

    header = cells(lines[borders[0] + 1])
    expected = ["Ports", "Clock", "Edge", "Max (ns)", "Min (ns)", "Shift (ns)"]
    if header != expected:
        raise Failure(f"the budget table of {path} has the columns {header}, not {expected}")
    groups = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        ports, clock, edge, maximum, minimum, shift = cells(line)
        names = re.findall(r"``([^`]+)``", ports)
        clock_names = re.findall(r"``([^`]+)``", clock)
        edges = [word.strip() for word in edge.split(",")]
        budgets = [re.fullmatch(r"(in|out) (-?[0-9]+(?:\.[0-9]+)?)", text) for text in (maximum, minimum, shift)]
        if not names or len(clock_names) != 1 or not all(budgets) or not set(edges) <= {"rise", "fall"}:
            raise Failure(f"cannot read the budget row '{line.strip()}' of {path}")
        directions = {budget.group(1) for budget in budgets}
        if len(directions) != 1:
            raise Failure(f"the budget row '{line.strip()}' of {path} mixes inputs and outputs")
        direction = directions.pop()
        if direction == "out" and edges != ["rise"]:
            raise Failure(f"the output budget row '{line.strip()}' of {path} must count from the rising edge")
        groups.append({
            "label": ", ".join(f"``{name}``" for name in names),
            "patterns": names,
            "clock": clock_names[0],
            "direction": "input" if direction == "in" else "output",
            "setup_edge": edges[0],
            "hold_edge": edges[-1],
            "setup": float(budgets[0].group(2)),
            "hold": float(budgets[1].group(2)),
            "shift_setup": float(budgets[2].group(2)),
            "estimate": any(name.split("[")[0] in ESTIMATED_PORTS for name in names),
        })
    if not groups:
        raise Failure(f"the budget table of {path} has no rows")
    return groups


# Tell whether a port name falls under one pattern of the table
def matches(pattern, port):
    span = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if span:
        name, high, low = span.group(1), int(span.group(2)), int(span.group(3))
        bit = re.fullmatch(rf"{name}\[(\d+)\]", port)
        return bool(bit) and min(low, high) <= int(bit.group(1)) <= max(low, high)
    if "[" in pattern:
        return port == pattern
    return port == pattern or re.fullmatch(rf"{re.escape(pattern)}\[\d+\]", port) is not None


# Run the sta sessions, two at a time
def measure(inputs, out_dir):
    jobs = []
    for mode in inputs["modes"]:
        for corner in inputs["corners"]:
            directory = os.path.join(out_dir, f"{mode['name']}-{corner['name']}")
            jobs.append((mode, corner, directory))
    running = []
    waiting = list(jobs)
    while waiting or running:
        while waiting and len(running) < SESSIONS:
            mode, corner, directory = waiting.pop(0)
            os.makedirs(directory, exist_ok=True)
            results = os.path.join(directory, "results.txt")
            if os.path.exists(results):
                os.remove(results)
            environment = dict(os.environ, LEVEL=inputs["level"], PARTITION=inputs["partition"],
                               PARTITION_COPIES=inputs["copies"], TOP_NETLIST=inputs["top_netlist"],
                               TOP_SPEF=inputs["top_spef"], PARTITION_NETLIST=inputs["partition_netlist"],
                               PARTITION_SPEF=inputs["partition_spef"], SRAM_LIB=inputs["sram_lib"],
                               CELL_LIB=corner["library"], CORNER=corner["name"], MODE=mode["name"],
                               MODE_SDC=mode["sdc"], SESSION_DIR=directory)
            log = open(os.path.join(directory, "sta.log"), "w")
            say(f"starting {mode['name']} at {corner['label']} in {directory}")
            process = subprocess.Popen(["timeout", inputs["timeout"], "sta", "-no_splash", "-exit",
                                        "scripts/port_budgets.tcl"], env=environment, stdout=log,
                                       stderr=subprocess.STDOUT)
            running.append((process, log, mode, corner, directory))
        time.sleep(5)
        for entry in list(running):
            process, log, mode, corner, directory = entry
            if process.poll() is None:
                continue
            running.remove(entry)
            log.close()
            try:
                finish(process.returncode, mode, corner, directory, inputs["timeout"])
            except Failure:
                for other in running:
                    other[0].kill()
                raise


# Check one finished session
def finish(status, mode, corner, directory, timeout):
    name = f"{mode['name']} at {corner['label']}"
    log_path = os.path.join(directory, "sta.log")
    with open(log_path, errors="replace") as log:
        log_lines = log.read().splitlines()
    if status == 124:
        raise Failure(f"{name} timed out after {timeout} s ({log_path})")
    if status != 0:
        errors = [line for line in log_lines if re.match(r"^(Error|ERROR)", line)] or log_lines[-5:]
        print("\n".join(errors[:20]))
        raise Failure(f"{name} stopped with status {status} ({log_path})")
    results = os.path.join(directory, "results.txt")
    if not os.path.isfile(results) or "complete 1" not in open(results).read().splitlines():
        raise Failure(f"{name} wrote no complete results ({results})")

    # Refuse names that the netlists and parasitics do not share
    mismatches = [line for line in log_lines if MISMATCH.match(line)]
    if mismatches:
        print("\n".join(mismatches[:5]))
        raise Failure(f"{name} found {len(mismatches)} names missing between the netlists and parasitics ({log_path})")
    say(f"finished {name}")


# Read one session's figures
def read_session(path):
    session = {"period": {}, "uncertainty": {}, "reference": {}, "direction": {}, "pins": {}, "constant": set(),
               "open": set(), "unconstrained": set()}
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as results:
        for line in results:
            words = line.split()
            try:
                if words[0] == "period":
                    session["period"][words[1]] = float(words[2])
                elif words[0] == "uncertainty":
                    session["uncertainty"][words[1], words[2]] = float(words[3])
                elif words[0] == "reference":
                    session["reference"][tuple(words[1:5])] = float(words[5])
                elif words[0] == "direction":
                    session["direction"][words[1], words[2]] = words[3]
                elif words[0] == "pin":
                    copy, port, check, clock, figure, slack = words[1:]
                    slack = None if slack == "none" else float(slack)
                    session["pins"][copy, port, check, clock] = (float(figure), slack)
                elif words[0] == "constant":
                    session["constant"].add((words[1], words[2]))
                elif words[0] == "open":
                    session["open"].add((words[1], words[2]))
                elif words[0] == "unconstrained":
                    session["unconstrained"].add(tuple(words[1:5]))
                elif words[0] not in ("cells", "copies", "complete"):
                    raise ValueError(words[0])
            except (ValueError, IndexError):
                raise Failure(f"cannot parse '{line.strip()}' in {path}")
    if not session["direction"]:
        raise Failure(f"{path} lists no partition pin")
    return session


# Count a pin's figure like its budget
# Inputs count from the copy's mean register clock at the budget's edge. Outputs count back from the next capturing edge.
def flat_figure(session, group, copy, check, figure):
    clock = group["clock"]
    if group["direction"] == "input":
        side, edge = ("max", group["setup_edge"]) if check == "setup" else ("min", group["hold_edge"])
        return figure - session["reference"][copy, clock, side, edge]
    if check == "setup":
        return (session["period"][clock] + session["reference"][copy, clock, "max", "rise"]
                - session["uncertainty"][clock, "setup"] - figure)
    return session["reference"][copy, clock, "min", "rise"] + session["uncertainty"][clock, "hold"] - figure


# Sort names with their numbers in order
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Name a few pins of a list
def short(ports):
    return ", ".join(ports[:4]) + (f" and {len(ports) - 4} more" if len(ports) > 4 else "")


# Judge every group and copy in one session
def judge(session, groups, mode, corner, pin_rows):
    ports = sorted({port for copy, port in session["direction"]}, key=natural)
    copies = sorted({copy for copy, port in session["direction"]}, key=natural)
    covered = set()
    rows = []
    for group in groups:
        if group["clock"] not in session["period"]:
            raise Failure(f"the budget clock {group['clock']} is not a clock of the flat timing")
        members = [port for port in ports if any(matches(pattern, port) for pattern in group["patterns"])]
        for pattern in group["patterns"]:
            if not any(matches(pattern, port) for port in ports):
                raise Failure(f"the budget port ``{pattern}`` matches no port of the partition")
        covered.update(members)
        for copy in copies:
            row = {"group": group, "copy": copy, "notes": []}
            for check in ("setup", "hold"):
                budget = group[check]
                if check == "setup" and mode == "shift":
                    budget = group["shift_setup"]
                worst = None
                slack = None
                constant = []
                open_pins = []
                no_path = []
                untimed = []
                for port in members:
                    if session["direction"].get((copy, port)) != group["direction"]:
                        raise Failure(f"{copy}/{port} is not an {group['direction']} as its budget row says")
                    if (copy, port) in session["open"]:
                        open_pins.append(port)
                        continue
                    if (copy, port) in session["constant"]:
                        constant.append(port)
                        continue
                    entry = session["pins"].get((copy, port, check, group["clock"]))
                    if entry is None and (copy, port, check, group["clock"]) in session["unconstrained"]:
                        no_path.append(port)
                        continue
                    if entry is None:
                        untimed.append(port)
                        continue
                    figure = flat_figure(session, group, copy, check, entry[0])
                    margin = budget - figure if check == "setup" else figure - budget
                    pin_rows.append([corner, mode, copy, group["label"].replace("``", ""), port, check,
                                     group["clock"], f"{figure:.4f}", f"{budget:.4f}", f"{margin:.4f}",
                                     "none" if entry[1] is None else f"{entry[1]:.4f}"])
                    if worst is None or margin < worst[1]:
                        worst = (figure, margin, port)
                    if entry[1] is not None and (slack is None or entry[1] < slack):
                        slack = entry[1]
                if worst is not None:
                    state = "holds" if worst[1] >= 0 else "breaks"
                elif untimed:
                    state = "not timed"
                elif no_path:
                    state = "no path"
                elif constant:
                    state = "constant"
                else:
                    state = "open"
                if check == "setup" and worst is not None:
                    if constant:
                        row["notes"].append(f"{len(constant)} held constant ({short(constant)})")
                    if open_pins:
                        row["notes"].append(f"{len(open_pins)} open at the top ({short(open_pins)})")
                if untimed and worst is not None:
                    row["notes"].append(f"{check} without an arrival on {group['clock']} at {short(untimed)}")
                if no_path and worst is not None:
                    row["notes"].append(f"no {check} path through {short(no_path)}")
                row[check] = {"budget": budget, "worst": worst, "slack": slack, "state": state}

            # Join the notes that both checks share
            for note in [note for note in row["notes"] if note.startswith(("setup without", "no setup"))]:
                twin = note.replace("setup", "hold", 1)
                if twin in row["notes"]:
                    row["notes"].remove(twin)
                    row["notes"][row["notes"].index(note)] = note.replace("setup", "setup and hold", 1)
            rows.append(row)
    uncovered = [port for port in ports if port not in covered]
    if uncovered:
        raise Failure(f"the partition ports {', '.join(uncovered[:8])} have no budget row")
    return rows


# Word the result of both checks
def result_words(setup, hold):
    if setup == hold:
        return {"breaks": "breaks setup and hold"}.get(setup, setup)
    words = {"holds": None, "breaks": "breaks {check}", "not timed": "{check} not timed", "no path": "no {check} path",
             "constant": "{check} constant", "open": "{check} open"}
    kept = [words[state].format(check=check) for check, state in (("setup", setup), ("hold", hold)) if words[state]]
    return ", ".join(kept)


# Write one table of a corner and mode
def table_lines(rows):
    body = []
    for row in rows:
        group = row["group"]
        prefix = "in" if group["direction"] == "input" else "out"
        label = group["label"] + (" (estimate)" if group["estimate"] else "")
        cells = [label, f"``{row['copy']}``"]
        results = []
        for check in ("setup", "hold"):
            figures = row[check]
            worst = figures["worst"]
            cells.append(f"{prefix} {figures['budget']:.1f}")
            if worst is None:
                cells += [figures["state"], "none", "none"]
            else:
                cells += [number(worst[0]), number(worst[1]), "no path" if figures["slack"] is None
                          else number(figures["slack"])]
            results.append(figures["state"])
        cells.append(result_words(*results))
        body.append(cells)
    return simple_table(["Ports", "Copy", "Setup budget", "Flat (ns)", "Margin (ns)", "Slack (ns)",
                         "Hold budget", "Flat (ns)", "Margin (ns)", "Slack (ns)", "Result"], body)


# Find the generated section of a page
def generated_section(path):
    if not os.path.isfile(path):
        raise Failure(f"the page {path} is missing")
    with open(path) as page:
        text = page.read().splitlines()
    starts = [index for index, line in enumerate(text) if line.startswith(BEGIN_MARKER)]
    ends = [index for index, line in enumerate(text) if line.startswith(END_MARKER)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise Failure(f"{path} needs exactly one pair of generated markers ('{BEGIN_MARKER}' and '{END_MARKER}')")
    return text, starts[0], ends[0]


# Read the command line
def main():
    parser = argparse.ArgumentParser(description="Hold the partition's port budgets against flat timing.")
    parser.add_argument("run", help="the run that made the databases, as in 'top-12 at commit 0123abc'")
    parser.add_argument("--budgets", default="doc/budgets.rst", help="the page that holds the budget table")
    parser.add_argument("--doc", help="a page whose generated section is replaced by the tables")
    parser.add_argument("--out", default="build/checks/port_budgets", help="the folder of the sta sessions")
    parser.add_argument("--table", help="the file for the tables alone (default OUT/budgets_table.rst)")
    parser.add_argument("--measured", help="judge the sessions already in this folder instead of running sta")
    options = parser.parse_args()
    try:
        return run(options)
    except Failure as failure:
        print(f"{CHECK}: FAIL, {failure}", file=sys.stderr)
        return 1


# Measure, judge and write the tables
def run(options):
    if not options.run.strip():
        raise Failure("the tables need a run label")
    groups = read_budgets(options.budgets)
    say(f"{len(groups)} port groups from {options.budgets}")
    if options.doc:
        generated_section(options.doc)

    # Measure every mode and corner, or take an earlier measurement
    if options.measured:
        session_dir = options.measured
        inputs_path = os.path.join(session_dir, "inputs.json")
        if not os.path.isfile(inputs_path):
            raise Failure(f"{session_dir} holds no measurement ({inputs_path} is missing)")
        with open(inputs_path) as saved:
            inputs = json.load(saved)
        say(f"judging the sessions in {session_dir}")
    else:
        session_dir = options.out
        inputs = find_inputs()
        say(f"{inputs['level']} from {inputs['top_netlist']} and {inputs['top_spef']}")
        say(f"{inputs['copies']} copies of {inputs['partition']} from {inputs['partition_netlist']} "
            f"and {inputs['partition_spef']}")
        os.makedirs(session_dir, exist_ok=True)
        inputs_path = os.path.join(session_dir, "inputs.json")
        if os.path.exists(inputs_path):
            os.remove(inputs_path)
        measure(inputs, session_dir)
        with open(inputs_path, "w") as saved:
            json.dump(inputs, saved, indent=1)

    # Judge each session
    pin_rows = []
    sections = []
    breaks = []
    for corner in inputs["corners"]:
        for mode in inputs["modes"]:
            path = os.path.join(session_dir, f"{mode['name']}-{corner['name']}", "results.txt")
            session = read_session(path)
            rows = judge(session, groups, mode["name"], corner["label"], pin_rows)
            sections.append((corner["label"], mode["name"], rows))
            for row in rows:
                for check in ("setup", "hold"):
                    figures = row[check]
                    if figures["state"] in ("breaks", "not timed"):
                        worst = figures["worst"]
                        detail = (f"flat {worst[0]:.3f} ns at {worst[2]} against {figures['budget']:.1f} ns"
                                  if worst else "no pin of the group is timed")
                        breaks.append(f"{row['copy']} {'breaks' if worst else 'does not time'} the {check} budget "
                                      f"of {row['group']['label']} at {corner['label']} in {mode['name']}: {detail}")

    # Write the tables
    try:
        inputs_rows = input_table([
            ("Top netlist", inputs["top_netlist"]),
            ("Top parasitics", inputs["top_spef"]),
            ("Top database", inputs["top_netlist"].removesuffix(".v") + ".odb"),
            ("Partition netlist", inputs["partition_netlist"]),
            ("Partition parasitics", inputs["partition_spef"]),
            ("Partition database", inputs["partition_netlist"].removesuffix(".v") + ".odb"),
            ("Memory timing view", inputs["sram_lib"]),
        ])
    except FileNotFoundError as error:
        raise Failure(str(error))
    lines = [BEGIN_MARKER + " (scripts/port_budgets.py); do not edit", ""]
    lines += [
        f"``scripts/port_budgets.py`` generated this section from {options.run}, out of the inputs",
        "below, so you regenerate it with ``make budgets-table`` rather than edit it.",
        "",
    ]
    lines += inputs_rows
    lines += [
        "Each row holds one port group of the budget table above, in one copy, against the top's",
        "final netlist with the netlist and parasitics of the partition in each copy, timed flat.",
        "The flat figure is counted like the budget. For an input it is the time after the copy's",
        "mean register clock at which the data reaches the pin, the latest for setup and the earliest",
        "for hold. For an output it is the output delay that the logic outside the copy asks for. For",
        "setup that is the time it needs after the pin before the capturing edge, and for hold the",
        "smallest output delay that it allows, which is negative when the data must be held past the",
        "copy's mean clock. The mean register clock is taken over the copy's own registers on the",
        "group's clock, late for setup and early for hold, as the partition's constraints take it.",
        "",
        "The margin is what the budget leaves, and a negative margin means that the top breaks the",
        "budget of that copy. Each figure is read at the leaf pin on the pessimistic side of the",
        "partition pin (the first cells inside the copy for input setup, the top's driver for input",
        "hold, the copy's output buffer for output setup and the loads outside for output hold), so",
        "the short wire between counts against the top. The slack is the worst flat slack of the paths",
        "through the group's pins, which includes the partition's own side. Figures on the ``window``",
        "ports are estimates, since they rest on the memory's typical-only timing view with its 10%",
        "derate.",
        "",
        "A result of no path means that the data reaches the pins but meets no timing check of the mode",
        "beyond them, so the top has no budget to keep there. Pins that the mode holds constant, pins",
        "that the top leaves open and pins without an arrival on the group's clock are listed under",
        "each table and left out of its figures. A group without any timed pin reads not timed and",
        "counts as a miss.",
        "",
    ]
    for label, mode, rows in sections:
        lines += heading(f"{label}, {mode} mode", "~")
        lines += table_lines(rows)
        notes = {}
        for row in rows:
            for note in row["notes"]:
                notes.setdefault((row["group"]["label"], note), []).append(f"``{row['copy']}``")
        if notes:
            lines += ["Pins left out of the figures above:", ""]
            for (group_label, note), copies in notes.items():
                where = "every copy" if len(copies) == int(inputs["copies"]) else ", ".join(copies)
                lines.append(f"- {group_label} in {where}: {note}")
            lines.append("")
    lines += [END_MARKER, ""]

    table_path = options.table or os.path.join(options.out, "budgets_table.rst")
    os.makedirs(os.path.dirname(table_path) or ".", exist_ok=True)
    with open(table_path, "w") as table:
        table.write("\n".join(lines))
    pins_path = os.path.splitext(table_path)[0] + "_pins.csv"
    say(f"wrote {table_path} and every pin's figures in {pins_path}")
    with open(pins_path, "w", newline="") as pins:
        writer = csv.writer(pins)
        writer.writerow(["corner", "mode", "copy", "group", "port", "check", "clock", "flat_ns", "budget_ns",
                         "margin_ns", "slack_ns"])
        writer.writerows(pin_rows)

    # Replace the generated section of the page
    if options.doc:
        text, start, end = generated_section(options.doc)
        text = text[:start] + lines[:-1] + text[end + 1:]
        with open(options.doc, "w") as page:
            page.write("\n".join(text) + "\n")
        say(f"replaced the generated section of {options.doc}")

    # Report the breaks
    checks = sum(len(rows) for label, mode, rows in sections) * 2
    for line in breaks:
        say(line)
    if breaks:
        say(f"FAIL, {len(breaks)} of {checks} group checks break or do not time their budgets")
        return 1
    say(f"PASS, every copy holds its budgets in all {checks} group checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
