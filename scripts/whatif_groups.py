#!/usr/bin/env python3
# ------------------------------------------------------------------
# whatif_groups.py
# Failing endpoints of a what-if run by path group
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

TILE_PIN = re.compile(r"^u_tile(\d)/(.+)$")
SRAM = re.compile(r"^u_(dict|pbuf)\.u_ram_(even|odd)\.u_macro/")


class Side:
    """One end of a path: where it stands and its name inside that level."""

    def __init__(self, name, level):
        match = TILE_PIN.match(name)
        if match and "/" in match.group(2):
            self.scope, self.local = "tile", match.group(2)
        elif match:
            self.scope, self.local = "tile pin", match.group(2)
        else:
            self.scope, self.local = ("tile" if level == "tile" else "top"), name
        self.port = self.scope != "tile pin" and "/" not in self.local
        self.unit = "" if self.port else self.local.split(".")[0].split("/")[0]

    def top_port(self, pattern):
        return self.scope == "top" and self.port and re.fullmatch(pattern, self.local) is not None

    def tile_port(self):
        return self.scope == "tile" and self.port

    def top_unit(self, pattern):
        return self.scope == "top" and not self.port and re.fullmatch(pattern, self.unit) is not None

    def tile_unit(self, pattern):
        return self.scope == "tile" and not self.port and re.fullmatch(pattern, self.unit) is not None

    def in_tile(self):
        return self.scope in ("tile", "tile pin")


# Group, rule as printed, test on (start, end, launch, capture). The
# first group whose test holds takes the endpoint.
RULES = [
    ("crossings", "launch and capture clocks differ (clk, reg_clk)",
     lambda s, e, lc, cc: lc != cc),
    ("rst_n", "from the top's rst_n pin, the top's u_reset stages or the tile's reset_n_q",
     lambda s, e, lc, cc: s.top_port(r"rst_n") or s.top_unit(r"u_reset")
     or (s.scope == "tile" and s.unit.startswith("reset_n_q"))),
    ("column input", "from col_* pins, to col_ready, or from or to a u_col_in register",
     lambda s, e, lc, cc: s.top_port(r"col_\w+(\[\d+\])?") or e.top_port(r"col_ready")
     or s.top_unit(r"u_col_in") or e.top_unit(r"u_col_in")),
    ("line output", "from line_ready, to line_* pins, or from a u_line_out register",
     lambda s, e, lc, cc: s.top_port(r"line_ready") or e.top_port(r"line_\w+(\[\d+\])?")
     or s.top_unit(r"u_line_out")),
    ("page bus hops", "from or to u_spine_west/east, or from u_dispatch into a tile",
     lambda s, e, lc, cc: s.top_unit(r"u_spine_\w+") or e.top_unit(r"u_spine_\w+")
     or (s.top_unit(r"u_dispatch") and e.in_tile())),
    ("merge chain", "from or to u_merge0-3, into u_line_out, or from a tile to the top",
     lambda s, e, lc, cc: s.top_unit(r"u_merge\d") or e.top_unit(r"u_merge\d")
     or e.top_unit(r"u_line_out") or (s.in_tile() and e.scope == "top" and not e.port)),
    ("tile boundary", "from a tile input pin or to a tile output pin",
     lambda s, e, lc, cc: s.tile_port() or e.tile_port()
     or s.scope == "tile pin" or e.scope == "tile pin"),
    ("SRAM read", "from a dictionary or packing-buffer SRAM macro",
     lambda s, e, lc, cc: s.scope == "tile" and SRAM.match(s.local) is not None),
    ("packer loop", "from a u_pack register to a u_pack register or gate",
     lambda s, e, lc, cc: s.tile_unit(r"u_pack") and e.tile_unit(r"u_pack")),
    ("unpack", "from or to a u_unpack register",
     lambda s, e, lc, cc: s.tile_unit(r"u_unpack") or e.tile_unit(r"u_unpack")),
    ("other", "every other endpoint",
     lambda s, e, lc, cc: True),
]


def read_endpoints(path):
    header = []
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            header.append(line[1:].strip())
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        rows.append((float(fields[0]), *fields[1:]))
    if not header or not header[0].startswith("level "):
        sys.exit(f"{path}: no level line in the header")
    return header, rows


def table_row(name, slacks):
    worst = f"{min(slacks):9.1f}" if slacks else f"{'-':>9}"
    return f"  {name:<14} {len(slacks):6d} {worst} {sum(slacks):10.1f}"


def main():
    parser = argparse.ArgumentParser(description="Failing endpoints by path group")
    parser.add_argument("endpoints", nargs="+", help="endpoint lists written by whatif_fast.tcl")
    parser.add_argument("--list", action="store_true", help="also list each endpoint with its group")
    arguments = parser.parse_args()

    print("Groups, first rule that holds:")
    for group, rule, _ in RULES:
        print(f"  {group:<14} {rule}")

    for path in arguments.endpoints:
        header, rows = read_endpoints(path)
        level = header[0].split()[1].rstrip(",")
        groups = {group: [] for group, _, _ in RULES}
        listed = []
        for slack, launch, capture, start, end in rows:
            start_side, end_side = Side(start, level), Side(end, level)
            for group, _, test in RULES:
                if test(start_side, end_side, launch, capture):
                    groups[group].append(slack)
                    listed.append((group, slack, start, end))
                    break

        print()
        print(path)
        for line in header[:2]:
            print(f"  {line}")
        print(f"  {'group':<14} {'count':>6} {'WNS ps':>9} {'TNS ps':>10}")
        for group, slacks in groups.items():
            print(table_row(group, slacks))
        print(table_row("all", [row[0] for row in rows]))
        if arguments.list:
            for group, slack, start, end in listed:
                print(f"    {group:<14} {slack:8.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
