#!/usr/bin/env python3
# ------------------------------------------------------------------
# banned_cells.py
# Instances of kit update banned masters
# ------------------------------------------------------------------

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_reader import flat_instances, is_physical, vt_of  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Count instances of banned masters in netlists or DEFs.")
    parser.add_argument("--banned", required=True, help="banned master list, one a line")
    parser.add_argument("designs", nargs="+", help="Verilog netlists or DEFs")
    arguments = parser.parse_args()

    banned_path = Path(arguments.banned)
    if not banned_path.is_file():
        print(f"FAIL: banned list {banned_path} does not exist")
        return 2
    banned = {line.strip() for line in banned_path.read_text().splitlines() if line.strip()}
    if not banned:
        print(f"FAIL: banned list {banned_path} is empty")
        return 2
    print(f"banned masters  {len(banned)} from {banned_path}")

    failures = 0
    for design in arguments.designs:
        if not Path(design).is_file():
            print(f"FAIL  {design} does not exist")
            failures += 1
            continue
        instances = flat_instances(design)
        cells = sum(1 for cell_type, _ in instances if vt_of(cell_type) and not is_physical(cell_type))
        if cells == 0:
            print(f"FAIL  {design} holds no standard cells")
            failures += 1
            continue

        found = Counter(cell_type for cell_type, _ in instances if cell_type in banned)
        total = sum(found.values())
        if total == 0:
            print(f"PASS  {design}: no banned instance among {cells} cells")
            continue
        failures += 1
        print(f"FAIL  {design}: {total} banned instances among {cells} cells "
              f"({100.0 * total / cells:.1f}%), {len(found)} masters")
        for cell_type, count in found.most_common(10):
            print(f"        {cell_type:<28}{count:>8}")
        if len(found) > 10:
            print(f"        {len(found) - 10} more masters")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
