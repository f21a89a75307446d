#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_sdc.py
# Stand-alone SDC from two corners, and its timing check
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
LIBRARY = re.compile(r" -library \S+")
PORT_MIN = re.compile(r"^set_(input|output)_delay .* -min ")
SOURCE = re.compile(r"^\s*source\b")
WARNING = re.compile(r"^\W*(warning|error)\b", re.IGNORECASE)

# Setup is judged at the slow corner and hold at the fast one
JUDGED = (("setup", "SS"), ("hold", "FF"))
NOTED = (("hold", "SS"), ("setup", "FF"))


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_lines(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text().splitlines()


# ------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------

def constraint_lines(lines):
    return [line for line in lines if line.strip() and not line.startswith("#")]


def merge(arguments):
    slow = constraint_lines(read_lines(arguments.slow))
    fast = constraint_lines(read_lines(arguments.fast))

    # The two corners' files may differ only in reference pins and in the
    # library of the driving cell
    if len(slow) != len(fast):
        fail(f"{arguments.slow} has {len(slow)} lines, {arguments.fast} {len(fast)}")
    for number, (slow_line, fast_line) in enumerate(zip(slow, fast), 1):
        plain_slow = LIBRARY.sub("", REFERENCE.sub("", slow_line))
        plain_fast = LIBRARY.sub("", REFERENCE.sub("", fast_line))
        if plain_slow != plain_fast:
            fail(f"constraint {number} differs between corners: {slow_line[:120]} / {fast_line[:120]}")

    # Late port delays count from the slow corner's reference register and
    # early ones from the fast corner's, as the committed SDC gives them in
    # a session of that corner. The driving cell is named without its
    # library, as the slow library's name is unknown to a fast session.
    merged = []
    for slow_line, fast_line in zip(slow, fast):
        line = fast_line if PORT_MIN.match(slow_line) else slow_line
        if line.startswith("set_driving_cell"):
            line = LIBRARY.sub("", line)
        if SOURCE.match(line):
            fail(f"written SDC sources a file: {line}")
        merged.append(line)

    if not any(line.startswith("create_clock") for line in merged):
        fail("written SDC has no clock")
    references = sum(1 for line in merged if REFERENCE.search(line))
    header = [f"# {Path(arguments.out).name.removesuffix('.new')}",
              "# Written from the routed database. Late port delays count from the register",
              "# nearest the mean clock arrival at SS, early ones from that at FF."]
    Path(arguments.out).write_text("\n".join(header + merged) + "\n")
    print(f"{arguments.out}: {len(merged)} constraints, {references} with a reference pin")


# ------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------

def read_report(path):
    """Worst slack by (check, corner, group, endpoint)."""
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: unparsed line: {line}")
        check, corner, group, endpoint, slack = fields
        try:
            slacks[(check, corner, group, endpoint)] = float(slack)
        except ValueError:
            fail(f"{path}:{number}: unparsed slack: {line}")
    return slacks


def by_group(slacks, check, corner):
    groups = {}
    for (each_check, each_corner, group, endpoint), slack in slacks.items():
        if (each_check, each_corner) == (check, corner):
            groups.setdefault(group, {})[endpoint] = slack
    return groups


def compare(arguments):
    source = {**read_report(arguments.source_slow), **read_report(arguments.source_fast)}
    written = {**read_report(arguments.written_slow), **read_report(arguments.written_fast)}
    failures = []

    # Reading back
    for log in arguments.log:
        lines = read_lines(log)
        if "SDC READ END" not in lines:
            failures.append(f"{log}: the SDC was not read to its end")
        warnings = [line for line in lines if WARNING.search(line)]
        if warnings:
            failures.append(f"{log}: {len(warnings)} warning or error lines, first: {warnings[0]}")

    # Per endpoint, in every path group
    print(f"{'check':<6} {'corner':<6} {'group':<12} {'endpoints':>9} {'written':>9}"
          f" {'worst ps':>10} {'written':>10}  verdict")
    for check, corner in JUDGED:
        source_groups = by_group(source, check, corner)
        written_groups = by_group(written, check, corner)
        if not source_groups:
            failures.append(f"no {check} endpoint at {corner}")
        for group in sorted(set(source_groups) | set(written_groups)):
            before = source_groups.get(group, {})
            after = written_groups.get(group, {})
            differing = sorted(endpoint for endpoint in set(before) | set(after)
                               if before.get(endpoint) != after.get(endpoint))
            worst_before = min(before.values()) if before else float("nan")
            worst_after = min(after.values()) if after else float("nan")
            verdict = "same" if not differing else f"{len(differing)} differ"
            print(f"{check:<6} {corner:<6} {group:<12} {len(before):>9} {len(after):>9}"
                  f" {worst_before:>10.4f} {worst_after:>10.4f}  {verdict}")
            if differing:
                endpoint = differing[0]
                failures.append(f"{check} {corner} {group}: {len(differing)} endpoints differ, "
                                f"e.g. {endpoint} {before.get(endpoint)} against {after.get(endpoint)}")

    # Hold at SS and setup at FF are only shown, since each port delay
    # counts from the register of one corner
    for check, corner in NOTED:
        keys = [key for key in source if key[:2] == (check, corner) and key in written]
        if keys:
            moved = [abs(source[key] - written[key]) for key in keys]
            print(f"note  {check} at {corner}, not judged: worst {min(source[key] for key in keys):.4f} ps, "
                  f"written {min(written[key] for key in keys):.4f} ps, "
                  f"{sum(1 for shift in moved if shift)} endpoints move by {max(moved):.4f} ps at most")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  {arguments.label}: the written SDC times as the committed one")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    merging = commands.add_parser("merge")
    merging.add_argument("--slow", required=True)
    merging.add_argument("--fast", required=True)
    merging.add_argument("--out", required=True)

    comparing = commands.add_parser("compare")
    comparing.add_argument("--source-slow", required=True)
    comparing.add_argument("--source-fast", required=True)
    comparing.add_argument("--written-slow", required=True)
    comparing.add_argument("--written-fast", required=True)
    comparing.add_argument("--log", action="append", required=True)
    comparing.add_argument("--label", default="SDC")

    arguments = parser.parse_args()
    if arguments.command == "merge":
        merge(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
