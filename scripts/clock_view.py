#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_view.py
# Tile timing view for the top's clock tree
# ------------------------------------------------------------------

import argparse
import re
import sys


def read_latency(path):
    """Words of the latency report as a dictionary."""
    with open(path) as report:
        words = report.read().split()
    if len(words) % 2:
        raise ValueError(f"{path}: unpaired words")
    return dict(zip(words[0::2], words[1::2]))


def scaled(line, ratio):
    """A values() line of one table row, each value times the ratio."""
    match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
    if not match:
        raise ValueError(f"no values row in: {line.strip()}")
    numbers = [float(value) * ratio for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{number:.2f}" for number in numbers) + match.group(3) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the tile's view for the top's clock tree.")
    parser.add_argument("lib", help="the tile's timing view of one corner")
    parser.add_argument("latency", help="the latency report of the same corner")
    parser.add_argument("out", help="view to write")
    arguments = parser.parse_args()

    latency = read_latency(arguments.latency)
    target = (float(latency["port_earliest_ps"]) + float(latency["port_latest_ps"])) / 2
    latest = float(latency["latest_ps"])
    if not 0 < target <= latest:
        print(f"FAIL: port register latency {target} ps and latest {latest} ps do not fit")
        return 1
    ratio = target / latest

    # The model's tree paths end at the earliest and the latest register.
    # Both are scaled by the share of the latest that lies at the middle
    # of the port registers' latencies, so that the top's tree clocks the
    # registers on its side of the boundary in the middle of the tile's.
    lines = open(arguments.lib).readlines()
    output = []
    in_tree_path = False
    tables = 0
    rows = 0
    for line in lines:
        if re.search(r"timing_type\s*:\s*m(in|ax)_clock_tree_path", line):
            in_tree_path = True
            tables += 1
        elif in_tree_path and re.match(r"\s*timing\s*\(", line):
            in_tree_path = False
        if in_tree_path and re.match(r"\s*values\(", line):
            line = scaled(line, ratio)
            rows += 1
        if in_tree_path and re.match(r"\s{0,6}\}\s*$", line):
            in_tree_path = False
        output.append(line)

    if tables != 2 or rows != 4:
        print(f"FAIL: {arguments.lib} has {tables} tree path tables and {rows} rows, not 2 and 4")
        return 1
    with open(arguments.out, "w") as view:
        view.write("".join(output))
    print(f"{arguments.out}: tree paths scaled by {ratio:.4f} (port registers {target:.1f} ps, latest {latest:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
