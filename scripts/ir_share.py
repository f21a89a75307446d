#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_share.py
# Static IR drop of both levels against their shares
# ------------------------------------------------------------------

import argparse
import json
import sys
import tomllib
from pathlib import Path


def level_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    return float(limits["limits"]["ir_drop_pct"])


def level_drop(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise KeyError(f"{path} holds no ir_drop_pct figure (checks run: {', '.join(report.get('checks', {}))})")
    return float(figures["ir_drop_pct"]), figures.get("ir_drop_mv")


def main():
    parser = argparse.ArgumentParser(description="Hold each level's IR drop to its share and the sum to the whole.")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORT", "LIMITS"),
                        help="level name, its sign-off report.json and its limits file")
    parser.add_argument("--total", type=float, required=True, help="limit of the levels' sum, in percent")
    arguments = parser.parse_args()

    failures = 0
    total = 0.0
    print(f"{'level':<12}{'drop %':>9}{'drop mV':>10}{'share %':>10}")
    for name, report, limits in arguments.level:
        try:
            limit = level_limit(limits)
            drop, millivolts = level_drop(report)
        except KeyError as error:
            print(f"FAIL  {name}: {error.args[0]}")
            failures += 1
            continue
        except (OSError, ValueError) as error:
            print(f"FAIL  {name}: {error}")
            failures += 1
            continue
        total += drop
        shown = f"{millivolts:.2f}" if isinstance(millivolts, (int, float)) else "-"
        print(f"{name:<12}{drop:>9.2f}{shown:>10}{limit:>10.2f}")
        if drop > limit:
            print(f"FAIL  {name}: {drop:.2f}% over its share of {limit:.2f}%")
            failures += 1

    if failures == 0:
        print(f"{'sum':<12}{total:>9.2f}{'':>10}{arguments.total:>10.2f}")
        if total > arguments.total:
            print(f"FAIL  the levels add to {total:.2f}%, over {arguments.total:.2f}%")
            failures += 1

    print("PASS  IR drop shares" if failures == 0 else f"FAIL  IR drop shares: {failures} items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
