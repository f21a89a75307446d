#!/usr/bin/env python3
# ------------------------------------------------------------------
# vt_share.py
# Cells by threshold voltage and SLVT share
# ------------------------------------------------------------------

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_reader import flat_instances, is_physical, vt_of  # noqa: E402

VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Report cells by threshold voltage.")
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--max-slvt", type=float, default=None,
                        help="fail above this SLVT share, in percent of standard cells")
    arguments = parser.parse_args()

    if not Path(arguments.design).is_file():
        print(f"FAIL: {arguments.design} does not exist")
        return 2
    instances = flat_instances(arguments.design, arguments.top)

    by_vt = Counter()
    physical = 0
    others = Counter()
    for cell_type, _ in instances:
        if is_physical(cell_type):
            physical += 1
        elif vt_of(cell_type):
            by_vt[vt_of(cell_type)] += 1
        else:
            others[cell_type] += 1

    standard = sum(by_vt.values())
    if standard == 0:
        print(f"FAIL: {arguments.design} holds no standard cells")
        return 2

    print(f"design          {arguments.design}")
    print(f"{'Vt':<16}{'cells':>8}{'share':>9}")
    for vt in ("L", "SL", "R", "SRAM"):
        if by_vt[vt]:
            print(f"{VT_NAMES[vt]:<16}{by_vt[vt]:>8}{100.0 * by_vt[vt] / standard:>8.1f}%")
    print(f"{'standard cells':<16}{standard:>8}")
    if physical:
        print(f"{'tap and fill':<16}{physical:>8}   (not counted)")
    for cell_type, count in sorted(others.items()):
        print(f"{cell_type:<16}{count:>8}   (macro or block)")

    share = 100.0 * by_vt["SL"] / standard
    print(f"slvt_share_pct  {share:.1f}")
    if arguments.max_slvt is not None:
        verdict = "PASS" if share <= arguments.max_slvt else "FAIL"
        print(f"SLVT share {share:.1f}% against {arguments.max_slvt:g}%: {verdict}")
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
