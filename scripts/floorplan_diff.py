#!/usr/bin/env python3
"""Compare the floorplan of two DEFs of one level.

Compared are the die area, the rows, the tracks, every pin with its
layer, shape and place, and every macro (a component whose cell is not a
standard cell of the kit) with its place and orientation. Cells, wires
and vias are not compared. The script prints each difference and exits
with 1 if there is one, 2 if a section is missing.

Usage: floorplan_diff.py REFERENCE.def OTHER.def
"""

import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


def section(lines, start, end):
    inside = False
    found = False
    body = []
    for line in lines:
        if line.startswith(start):
            inside = True
            found = True
            continue
        if inside and line.startswith(end):
            return body
        if inside:
            body.append(line.strip())
    if not found:
        raise LookupError(start)
    raise LookupError(end)


def statements(body):
    joined, current = [], []
    for text in body:
        if not text:
            continue
        current.append(text)
        if text.endswith(";"):
            joined.append(" ".join(current))
            current = []
    return joined


def floorplan(path):
    with open(path) as handle:
        lines = handle.readlines()
    plan = {}
    plan["die"] = [line.strip() for line in lines if line.startswith("DIEAREA")]
    plan["rows"] = sorted(line.strip() for line in lines if line.startswith("ROW "))
    plan["tracks"] = sorted(line.strip() for line in lines if line.startswith("TRACKS "))
    for key in ("die", "rows", "tracks"):
        if not plan[key]:
            raise LookupError(key)
    pins = {}
    for statement in statements(section(lines, "PINS", "END PINS")):
        name = statement.split()[1]
        pins[name] = re.sub(r"\s+", " ", statement)
    plan["pins"] = pins
    macros = {}
    for statement in statements(section(lines, "COMPONENTS", "END COMPONENTS")):
        fields = statement.split()
        if len(fields) < 3 or STANDARD_CELL.search(fields[2]):
            continue
        macros[fields[1]] = re.sub(r"\s+", " ", statement)
    if not macros:
        raise LookupError("macros")
    plan["macros"] = macros
    return plan


def main(argv):
    if len(argv) != 2:
        raise SystemExit(__doc__)
    try:
        reference, other = (floorplan(path) for path in argv)
    except LookupError as missing:
        print(f"FAIL: no {missing} section")
        return 2
    differences = 0
    for key in ("die", "rows", "tracks"):
        if reference[key] != other[key]:
            print(f"differ: {key}")
            differences += 1
    for key in ("pins", "macros"):
        names = sorted(set(reference[key]) | set(other[key]))
        for name in names:
            if reference[key].get(name) != other[key].get(name):
                print(f"differ: {key[:-1]} {name}")
                differences += 1
    print(f"{argv[0]} against {argv[1]}: {len(reference['rows'])} rows, "
          f"{len(reference['pins'])} pins, {len(reference['macros'])} macros, "
          f"{differences} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
