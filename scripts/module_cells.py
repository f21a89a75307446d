#!/usr/bin/env python3
# ------------------------------------------------------------------
# module_cells.py
# Cell counts by module instance
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_reader import flat_instances, is_physical, vt_of  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def unit_of(instance, depth):
    parts = re.split(r"[./]", instance)
    parts = [part for part in parts[:-1] if re.match(r"u_", part)]
    return ".".join(parts[:depth]) if parts else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Report standard cells by module instance.")
    parser.add_argument("netlist", help="Verilog netlist, hierarchical or flat with path names")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--depth", type=int, default=1, help="instance levels to report")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        print(f"FAIL: {arguments.netlist} does not exist")
        return 2
    instances = flat_instances(arguments.netlist, arguments.top)
    cells = Counter()
    registers = Counter()
    for cell_type, instance in instances:
        if is_physical(cell_type) or not vt_of(cell_type):
            continue
        unit = unit_of(instance, arguments.depth)
        cells[unit] += 1
        if SEQUENTIAL.match(cell_type):
            registers[unit] += 1

    total = sum(cells.values())
    if total == 0:
        print(f"FAIL: {arguments.netlist} holds no standard cells")
        return 2
    print(f"{'instance':<32}{'cells':>8}{'flops':>8}{'share':>9}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:<32}{count:>8}{registers[unit]:>8}{100.0 * count / total:>8.1f}%")
    print(f"{'total':<32}{total:>8}{sum(registers.values()):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
