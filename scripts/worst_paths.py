#!/usr/bin/env python3
"""Copy the worst setup and hold path of a sign-off run into a short excerpt.

Usage: worst_paths.py TITLE SETUP.rpt HOLD.rpt > runs/LEVEL_worst_paths.txt

Each report is split into its paths; the path with the least slack of each
report is copied as it stands. A report without a path fails.
"""
import re
import sys

def worst(path):
    with open(path) as stream:
        text = stream.read()
    best = None
    for block in re.split(r"\n(?=Startpoint: )", text):
        match = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not match or not block.startswith("Startpoint"):
            continue
        value = float(match.group(1))
        if best is None or value < best[0]:
            best = (value, block[:match.end()])
    if best is None:
        raise SystemExit(f"worst_paths: no path with a slack in {path}")
    return best[1]

def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: worst_paths.py TITLE SETUP.rpt HOLD.rpt")
    title, setup, hold = sys.argv[1:]
    print(title)
    print()
    for path in (setup, hold):
        print(worst(path).rstrip())
        print()

if __name__ == "__main__":
    main()
