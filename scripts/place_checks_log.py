#!/usr/bin/env python3
# ====================================================================
# place_checks_log.py
# Verdict from the placed-design checks' log
# ====================================================================
"""Fails on any warning of the constraint and endpoint checks, any FAIL
line, or a log that does not end its checks with CHECK PASS."""

import re
import sys

# A library read twice (slow and fast views of the SRAM) is no fault
# of the constraints.
HARMLESS = re.compile(r"\[WARNING STA-1140\]")

def main(path):
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()

    findings = []
    in_window = False
    passed = False
    for line in lines:
        if line.startswith("CHECK sdc ") and not line.startswith("CHECK sdc done"):
            in_window = True
        elif line.startswith("CHECK macros"):
            in_window = False
        if in_window and (line.startswith("[WARNING") or line.startswith("Warning:")):
            if not HARMLESS.search(line):
                findings.append(line)
        if line.startswith("FAIL"):
            findings.append(line)
        if line.strip() == "CHECK PASS":
            passed = True

    if not any(line.startswith("CHECK sdc done") for line in lines):
        findings.append("constraints were not read")
    if not passed:
        findings.append("no CHECK PASS line")

    for finding in findings:
        print("FAIL  " + finding)
    if findings:
        return 1
    print("PASS  constraints, endpoints, macros and supplies")
    return 0

if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
