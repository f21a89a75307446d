#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_trace.py
# Scan chains traced through a layout netlist
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_reader import read_text  # noqa: E402
from scan_bench import read_report, top_module  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


# ----------------------------- netlist ----------------------------

def connections(body):
    """Cells by instance name, and the loads of each net."""
    cells = {}
    loads = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pin_nets = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                net = net.strip().lstrip("\\")
                pin_nets[pin] = net
        cells[name] = (cell, pin_nets)
        for pin, net in pin_nets.items():
            if pin not in ("Y", "QN", "Q"):
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def next_links(net, cells, loads, inverted=False, seen=None):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    port = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if port:
        found.append(("port", int(port.group(1)), inverted))
    for name, pin in loads.get(net, []):
        cell, pins = cells[name]
        if SCAN_FLOP.match(cell) and pin == "SI":
            found.append(("flop", name, inverted))
        elif pin == "A" and "Y" in pins and (BUFFER.match(cell) or INVERTER.match(cell)):
            found += next_links(pins["Y"], cells, loads, inverted ^ bool(INVERTER.match(cell)), seen)
    return found


def trace(bit, cells, loads):
    """Flops of chain bit from scan_in to scan_out, with any inverter on a link."""
    order = []
    inverters = 0
    net = f"scan_in[{bit}]"
    while True:
        links = next_links(net, cells, loads)
        if len(links) != 1:
            where = order[-1] if order else f"scan_in[{bit}]"
            raise SystemExit(f"FAIL: chain {bit} branches or ends after {where}: {links[:4]}")
        kind, target, inverted = links[0]
        inverters += inverted
        if kind == "port":
            if target != bit:
                raise SystemExit(f"FAIL: chain {bit} ends at scan_out[{target}]")
            return order, inverters
        if target in order:
            raise SystemExit(f"FAIL: chain {bit} loops at {target}")
        order.append(target)
        net = cells[target][1].get("QN")
        if net is None:
            raise SystemExit(f"FAIL: scan flop {target} has no QN net")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ------------------------------ main ------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a layout netlist into a chain report.")
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--clocks", required=True,
                        help="stitching report whose chains and clocks are traced")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    body = top_module(read_text(arguments.netlist), arguments.module)
    cells, loads = connections(body)
    listed = read_report(arguments.clocks)

    header = ["chain  clock       flops  inverts  first / last"]
    lists = []
    for bit, (clock, _, before) in sorted(listed.items()):
        order, inverters = trace(bit, cells, loads)
        if inverters:
            raise SystemExit(f"FAIL: chain {bit} has {inverters} inverters on its links")
        inverts = "yes" if len(order) % 2 else "no"
        header.append(f"{bit:<6} {clock:<11} {len(order):5d} {inverts:>8}  "
                      f"{escaped(order[0])} / {escaped(order[-1])}")
        lists.append(f"\nchain {bit} scan_in[{bit}] -> scan_out[{bit}]")
        lists += [f"  {escaped(name)}" for name in order]
        added = len(order) - len(before)
        print(f"chain {bit}: {len(order)} flops ({added:+d} against {arguments.clocks}), inverts {inverts}")

    Path(arguments.out).write_text("\n".join(header) + "\n" + "\n".join(lists) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
