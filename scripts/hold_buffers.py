#!/usr/bin/env python3
"""Count the hold buffers of a placed or routed DEF and say what they feed.

A hold buffer is a component whose name starts with "hold": the timing
repair names every buffer that it adds for hold that way, and nothing else
in the design carries the prefix. Each one is followed forward, through
further hold buffers and the scan output buffers, to the pins that its
chain ends on, and counted once as

  scan        every end is a scan input: the SI pin of a scan flop, the
              scan_in pin of a hardened tile or a scan_out port;
  functional  no end is a scan input;
  mixed       both kinds of end.

Hold buffers on scan inputs are the scan and mixed classes together.
The placed-cell count is every standard cell less fill, decap and tap
cells; macros (SRAMs, hardened tiles) are not counted. A line of the DEF that the script cannot read stops it with an error.

Usage: hold_buffers.py DEF [DEF ...]   (one line of figures each)
       hold_buffers.py --detail DEF    (also the ends of each class)
"""

import re
import sys
from collections import Counter, defaultdict

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
HOLD = re.compile(r"^hold")
SCAN_OUT_BUFFER = re.compile(r"^scan_out_buffer_")


def statements(lines, start, end):
    """Yield the statements between START and END, each joined into one line."""
    inside = False
    current = []
    for line in lines:
        if not inside:
            if line.startswith(start):
                inside = True
            continue
        if line.startswith(end):
            if current:
                raise SystemExit(f"unfinished statement before {end}: {' '.join(current)[:80]}")
            return
        text = line.strip()
        if not text:
            continue
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)
            current = []
    raise SystemExit(f"no {end} in the DEF")


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    masters = {}
    for statement in statements(lines, "COMPONENTS", "END COMPONENTS"):
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 3:
            raise SystemExit(f"{path}: unreadable component: {statement[:80]}")
        masters[fields[1]] = fields[2]
    if not masters:
        raise SystemExit(f"{path}: no components")
    nets = []
    for statement in statements(lines, "NETS", "END NETS"):
        if not statement.startswith("- "):
            raise SystemExit(f"{path}: unreadable net: {statement[:80]}")
        body = statement.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        nets.append(pins)
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return masters, nets


def unescape(name):
    return name.replace("\\", "")


def count(path, detail=False):
    masters, nets = read_def(path)
    plain = {unescape(name): master for name, master in masters.items()}
    # net of each hold buffer's output, and the loads on every net
    driven = {}
    loads_of = {}
    for index, pins in enumerate(nets):
        loads = []
        for inst, pin in pins:
            inst = unescape(inst)
            if inst == "PIN":
                loads.append(("PIN", pin))
                continue
            if inst not in plain:
                raise SystemExit(f"{path}: net pin on unknown component {inst}")
            if pin == "Y" and (HOLD.match(inst) or SCAN_OUT_BUFFER.match(inst)):
                driven[inst] = index
            else:
                loads.append((inst, pin))
        loads_of[index] = loads

    def ends(inst, seen):
        if inst in seen:
            return []
        seen.add(inst)
        if inst not in driven:
            raise SystemExit(f"{path}: buffer {inst} drives no net")
        found = []
        for load, pin in loads_of[driven[inst]]:
            if load == "PIN":
                found.append(("port", pin))
            elif HOLD.match(load) or SCAN_OUT_BUFFER.match(load):
                found.extend(ends(load, seen))
            else:
                found.append((plain[load], pin))
        return found

    def is_scan(end):
        master, pin = end
        if master == "port":
            return pin.startswith("scan_out")
        if pin == "SI" and master.startswith("SDF"):
            return True
        return pin.startswith("scan_in")

    classes = Counter()
    end_kinds = defaultdict(Counter)
    hold = [name for name in plain if HOLD.match(name)]
    for name in hold:
        found = ends(name, set())
        if not found:
            raise SystemExit(f"{path}: hold buffer {name} has no load")
        scan = [is_scan(end) for end in found]
        kind = "scan" if all(scan) else "functional" if not any(scan) else "mixed"
        classes[kind] += 1
        for end in found:
            master, pin = end
            label = pin if master == "port" else f"{re.sub(r'_ASAP7.*', '', master)}/{pin}"
            end_kinds[kind][re.sub(r"\[\d+\]", "[*]", label)] += 1
    placed = sum(1 for master in plain.values()
                 if STANDARD_CELL.search(master) and not FILL.match(master))
    masters_of_hold = Counter(re.sub(r"_ASAP7.*", "", plain[name]) for name in hold)
    on_scan = classes["scan"] + classes["mixed"]
    print(f"{path}: placed {placed} hold {len(hold)} on_scan_inputs {on_scan} "
          f"(scan {classes['scan']} mixed {classes['mixed']}) functional {classes['functional']}")
    if detail:
        print("  hold buffer cells: " + ", ".join(f"{m} {n}" for m, n in masters_of_hold.most_common()))
        for kind in ("scan", "functional", "mixed"):
            top = ", ".join(f"{k} {n}" for k, n in end_kinds[kind].most_common(8))
            print(f"  {kind} ends: {top}")
    return placed, len(hold), classes


def main(argv):
    detail = False
    if argv and argv[0] == "--detail":
        detail = True
        argv = argv[1:]
    if not argv:
        raise SystemExit(__doc__)
    for path in argv:
        count(path, detail)


if __name__ == "__main__":
    main(sys.argv[1:])
