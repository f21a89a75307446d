#!/usr/bin/env python3
# ------------------------------------------------------------------
# remove_ports.py
# Netlist copy without the named output ports
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        sys.exit(f"{arguments.netlist} holds no module")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.ports:
        if port not in names:
            sys.exit(f"{arguments.netlist} has no port {port}")
    kept = ", ".join(name for name in names if name not in arguments.ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in arguments.ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(r"wire\1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"cannot find the declaration of output {port}")

    Path(arguments.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
