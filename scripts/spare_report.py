#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_report.py
# Spare clusters of a routed DEF
# ------------------------------------------------------------------

import argparse
import math
import re
import statistics
import sys
from collections import Counter, defaultdict

# Role of each spare in a cluster and the function its master must have
ROLES = {
    "inv_small": "INV",
    "inv_large": "INV",
    "buf_small": "BUF",
    "buf_large": "BUF",
    "nand2": "NAND2",
    "nor2": "NOR2",
    "and2": "AND2",
    "or2": "OR2",
    "aoi22": "AOI22",
    "oai22": "OAI22",
    "xor2": "XOR2",
    "dff": "SDFH",
    "icg": "ICG",
}
TIE_ROLE = re.compile(r"tie_(lo|hi)\d*$")
TIE_NET = re.compile(r"spare_(\d+)_(lo|hi)\d*$")
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCK_PINS = {"dff": "CLK", "icg": "CLK"}


def read_lefs(paths):
    """Size, class and pin directions of each master."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1).strip() if kind else "",
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), int(place.group(1)) / units,
                                          int(place.group(2)) / units)
    nets = {}
    for entry in re.split(r"^(?=\s*- )", section(text, "NETS"), flags=re.M):
        if not entry.strip():
            continue
        head = entry.split("+")[0]
        name = entry.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    groups = {}
    for entry in re.split(r"^(?=\s*- )", section(text, "GROUPS"), flags=re.M):
        words = entry.replace(";", " ").split()
        if len(words) < 2:
            continue
        region = words[words.index("REGION") + 1] if "REGION" in words else words[1]
        members = words[2:words.index("+")] if "+" in words else words[2:]
        groups[region] = members
    return components, nets, groups


def main():
    parser = argparse.ArgumentParser(description="Counts, share, pitch and reach of the spare clusters.")
    parser.add_argument("--def", dest="final", required=True, help="routed DEF with the spares")
    parser.add_argument("--banned", required=True, help="banned masters, one a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--region", default="core", help="name of the area outside every fence")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    components, nets, groups = read_def(args.final)
    with open(args.banned) as handle:
        banned = {line.strip() for line in handle if line.strip()}

    errors = []

    # Spares by cluster
    clusters = defaultdict(dict)
    for name, (master, _, _) in components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))][match.group(2)] = master
    if not clusters:
        errors.append("no spare cells")

    mix = None
    for k in sorted(clusters):
        cells = clusters[k]
        roles = {role: master for role, master in cells.items() if not TIE_ROLE.match(role)}
        if set(roles) != set(ROLES):
            errors.append(f"cluster {k}: roles {sorted(set(roles) ^ set(ROLES))} missing or extra")
        if not any(TIE_ROLE.match(role) for role in cells):
            errors.append(f"cluster {k}: no tie cell")
        if mix is None:
            mix = roles
        elif roles != mix:
            errors.append(f"cluster {k}: mix differs from cluster {min(clusters)}")
        for role, master in cells.items():
            family = "TIELO" if role.startswith("tie_lo") else "TIEHI" if role.startswith("tie_hi") \
                else ROLES.get(role, "")
            if master in banned:
                errors.append(f"spare_{k}_{role}: banned master {master}")
            if not master.endswith("_ASAP7_75t_L"):
                errors.append(f"spare_{k}_{role}: {master} is not LVT")
            if family and not master.startswith(family):
                errors.append(f"spare_{k}_{role}: {master} is not a {family}")
            if master not in masters:
                errors.append(f"spare_{k}_{role}: {master} is in no LEF")
    if mix and (masters.get(mix["inv_small"], {}).get("width", 0) >= masters.get(mix["inv_large"], {}).get("width", 0)
                or masters.get(mix["buf_small"], {}).get("width", 0) >= masters.get(mix["buf_large"], {}).get("width", 0)):
        errors.append("the small and large inverter or buffer are not of two sizes")

    # Pins of the spares
    pins = defaultdict(dict)
    for net, terms in nets.items():
        for inst, pin in terms:
            pins[inst][pin] = net
    tie_nets = set()
    for k, cells in clusters.items():
        for role, master in cells.items():
            inst = f"spare_{k}_{role}"
            for pin, (direction, use) in masters.get(master, {}).get("pins", {}).items():
                if use in ("POWER", "GROUND"):
                    continue
                net = pins[inst].get(pin)
                tie = TIE_NET.match(net or "")
                if TIE_ROLE.match(role):
                    if not tie or int(tie.group(1)) != k or tie.group(2) != role[4:6]:
                        errors.append(f"{inst}/{pin}: drives {net}, not its own tie net")
                    else:
                        tie_nets.add(net)
                elif direction == "OUTPUT":
                    if net is not None:
                        errors.append(f"{inst}/{pin}: output connected to {net}")
                elif not tie or int(tie.group(1)) != k:
                    errors.append(f"{inst}/{pin}: input on {net}, not a tie net of cluster {k}")
                elif pin == CLOCK_PINS.get(role) and tie.group(2) != "lo":
                    errors.append(f"{inst}/{pin}: clock tied high")
    for net in nets:
        tie = TIE_NET.match(net)
        if tie:
            drivers = [inst for inst, _ in nets[net] if TIE_ROLE.match(inst.split("_", 2)[-1])]
            if len(drivers) != 1:
                errors.append(f"{net}: {len(drivers)} tie drivers")
            if any(not SPARE.match(inst) or int(SPARE.match(inst).group(1)) != int(tie.group(1))
                   for inst, _ in nets[net]):
                errors.append(f"{net}: reaches a cell outside its cluster")

    # Areas
    def area(master):
        return masters[master]["width"] * masters[master]["height"] if master in masters else 0.0

    def counted(master):
        kind = masters.get(master, {}).get("class", "")
        return kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP")

    cell_area = sum(area(master) for name, (master, _, _) in components.items()
                    if not SPARE.match(name) and counted(master))
    spare_area = sum(area(master) for cells in clusters.values() for master in cells.values())
    cluster_area = spare_area / len(clusters) if clusters else 0.0
    share = 100 * spare_area / cell_area if cell_area else 0.0
    if not 1.0 <= share <= 2.0:
        errors.append(f"spare area is {share:.2f}% of the placed area, outside 1% to 2%")

    # Cluster centres, pitch and reach
    def centre(name):
        master, x, y = components[name]
        size = masters.get(master, {"width": 0.0, "height": 0.0})
        return x + size["width"] / 2, y + size["height"] / 2

    centres = {}
    for k, cells in clusters.items():
        points = [centre(f"spare_{k}_{role}") for role in cells]
        centres[k] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    nearest = []
    for k, (x, y) in centres.items():
        others = [math.hypot(x - u, y - v) for j, (u, v) in centres.items() if j != k]
        if others:
            nearest.append(min(others))
    pitch = statistics.median(nearest) if nearest else 0.0

    reach, farthest = 0.0, ""
    registers = 0
    for name, (master, _, _) in components.items():
        if SPARE.match(name) or not REGISTER.match(master):
            continue
        registers += 1
        x, y = centre(name)
        distance = min((math.hypot(x - u, y - v) for u, v in centres.values()), default=math.inf)
        if distance > reach:
            reach, farthest = distance, name

    # Regions
    member_region = {}
    for region, members in groups.items():
        for member in members:
            member_region[member] = region
    by_region = Counter()
    clusters_by_region = Counter()
    for k, cells in clusters.items():
        regions = {member_region.get(f"spare_{k}_{role}", args.region) for role in cells}
        if len(regions) != 1:
            errors.append(f"cluster {k}: cells in regions {sorted(regions)}")
        region = sorted(regions)[0]
        clusters_by_region[region] += 1
        by_region[region] += len(cells)
    by_master = Counter(master for cells in clusters.values() for master in cells.values())

    print(f"Spare cells of {args.final}")
    print(f"  clusters                     {len(clusters):>10}")
    print(f"  spare cells                  {sum(by_master.values()):>10}")
    print(f"  tie nets                     {len(tie_nets):>10}")
    print(f"  cluster area            um2  {cluster_area:>10.4f}")
    print(f"  spare area              um2  {spare_area:>10.2f}")
    print(f"  placed cell area        um2  {cell_area:>10.2f}")
    print(f"  spare share               %  {share:>10.2f}")
    print(f"  cluster pitch            um  {pitch:>10.2f}")
    print(f"  registers                    {registers:>10}")
    print(f"  farthest register        um  {reach:>10.2f}   {farthest}")
    print()
    print("Placed area counts every standard cell but fillers, decaps and taps, without the spares.")
    print("The pitch is the median distance from a cluster to its nearest neighbour.")
    print()
    print("By master")
    for master in sorted(by_master):
        print(f"  {master:<28} {by_master[master]:>6} {area(master):>9.5f} um2")
    print()
    print("By region")
    for region in sorted(by_region):
        print(f"  {region:<28} {clusters_by_region[region]:>6} clusters {by_region[region]:>6} cells")
    print()
    if errors:
        print(f"FAIL: {len(errors)} errors")
        for line in errors[:50]:
            print(f"  {line}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
