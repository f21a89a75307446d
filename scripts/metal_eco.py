# ------------------------------------------------------------------
# metal_eco.py
# Rewiring of a routed DEF for a metal-only ECO
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from spare_route import wire_lines

# Wire widths in DEF units, as the technology LEF gives them
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
LOW_METALS = {"M1", "M2", "M3", "M4"}
LOW_VIAS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4")}
LANDING_VIA = "VIA45"
LANDING_BOX = (-23, -12, 23, 12)


def fail(message):
    sys.exit(f"metal_eco: {message}")


# ----------------------------- DEF --------------------------------

def split_sections(text):
    """Lines of the DEF, and the line ranges of its NETS and PINS sections."""
    lines = text.split("\n")
    marks = {}
    for index, line in enumerate(lines):
        for name in ("NETS", "PINS", "SPECIALNETS", "COMPONENTS"):
            if line.startswith(name + " "):
                marks[name] = [index, None]
            elif line.startswith("END " + name):
                marks[name][1] = index
    return lines, marks


def statements(lines, first, last):
    """Statements between the section's header and END, each a list of lines."""
    block = []
    for line in lines[first + 1:last]:
        block.append(line)
        if line.rstrip().endswith(";"):
            yield block
            block = []
    if block:
        fail("unterminated statement")


def read_components(lines, section):
    place = {}
    for block in statements(lines, *section):
        text = " ".join(block)
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            place[name] = (master, int(x), int(y), orient)
    return place


class Net:
    def __init__(self, block):
        self.block = block
        head = block[0]
        match = re.match(r"\s*- (\S+)", head)
        self.name = match.group(1)
        self.pins = []
        self.attrs = []
        self.wiring = []
        text = " ".join(line.strip() for line in block).rstrip(";").strip()
        body = text[len("- " + self.name):]
        first_plus = body.find("+")
        pins_text = body if first_plus < 0 else body[:first_plus]
        self.pins = [tuple(p.split()) for p in re.findall(r"\(\s*([^()]*?)\s*\)", pins_text)]
        rest = "" if first_plus < 0 else body[first_plus:]
        # Attributes, then the wiring after + ROUTED as NEW-separated paths
        routed = re.search(r"\+ ROUTED ", rest)
        if routed:
            attrs = rest[:routed.start()]
            wiring = rest[routed.end():]
            self.wiring = [path.strip() for path in re.split(r"\bNEW\b", wiring) if path.strip()]
        else:
            attrs = rest
        self.attrs = [a.strip() for a in attrs.split("+") if a.strip()]

    def text(self):
        out = [f"    - {self.name} " + " ".join(f"( {' '.join(p)} )" for p in self.pins)]
        for attr in self.attrs:
            out.append(f"      + {attr}")
        for index, path in enumerate(self.wiring):
            out.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
        out[-1] += " ;"
        return out


def parse_path(path):
    """Shapes of one DEF path: ('wire', layer, box), ('via', name, x, y)."""
    tokens = re.findall(r"\(|\)|[^\s()]+", path)
    layer = tokens[0]
    index = 1
    shapes = []
    points = []
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token == "TAPERRULE" or token == "STYLE" or token == "MASK":
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(points) > 0 and tokens[close + 1:close + 2] == []:
                pass
            if index > 0 and tokens[index - 1] == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) for v in values)
                x, y = points[-1][:2]
                shapes.append(("wire", layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            else:
                last = points[-1] if points else (None, None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                points.append((x, y, ext))
            index = close + 1
        elif token == "RECT":
            index += 1
        else:
            # A via at the last point
            x, y = points[-1][:2]
            shapes.append(("via", token, x, y))
            index += 1
    half = WIDTH[layer] // 2
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if x1 == x2:
            low, high = (y1, e1), (y2, e2)
            if y1 > y2:
                low, high = high, low
            shapes.append(("wire", layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])))
        elif y1 == y2:
            low, high = (x1, e1), (x2, e2)
            if x1 > x2:
                low, high = high, low
            shapes.append(("wire", layer, (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)))
        else:
            fail(f"diagonal segment in '{path}'")
    return layer, shapes


# ----------------------------- LEF --------------------------------

def read_pins(lef_paths, masters):
    """M1 pin boxes of the named masters, in DEF units, and their sizes."""
    result = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, flags=re.M | re.S):
            name, body = match.groups()
            if name not in masters:
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, flags=re.M | re.S):
                boxes = []
                layer = None
                for word, value in re.findall(r"(LAYER|RECT) ([^;]+);", pin.group(2)):
                    if word == "LAYER":
                        layer = value.strip()
                    elif layer in LOW_METALS:
                        boxes.append((layer, tuple(round(float(v) * 1000) for v in value.split())))
                pins[pin.group(1)] = boxes
            result[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)
    return result


def place_box(box, x, y, width, height, orient):
    x1, y1, x2, y2 = box
    if orient == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orient == "FS":
        corners = [(x1, height - y1), (x2, height - y2)]
    elif orient == "FN":
        corners = [(width - x1, y1), (width - x2, y2)]
    elif orient == "S":
        corners = [(width - x1, height - y1), (width - x2, height - y2)]
    else:
        fail(f"orientation {orient}")
    xs = sorted(c[0] for c in corners)
    ys = sorted(c[1] for c in corners)
    return (x + xs[0], y + ys[0], x + xs[1], y + ys[1])


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# ---------------------------- islands -----------------------------

def islands(net, pin_boxes):
    """Connected parts of a net's M1 to M4 wiring.

    Returns, per part, the indices of its paths, the pins it reaches and
    the landing points of its vias to M5.
    """
    shapes = []
    for index, path in enumerate(net.wiring):
        layer, items = parse_path(path)
        for item in items:
            shapes.append((index, layer, item))
    parent = list(range(len(shapes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    # Metal boxes of every shape on M1 to M4, by layer
    boxes = []
    for number, (index, layer, item) in enumerate(shapes):
        if item[0] == "wire" and item[1] in LOW_METALS:
            boxes.append((number, item[1], item[2]))
        elif item[0] == "via" and item[1] in LOW_VIAS:
            bottom, top = LOW_VIAS[item[1]]
            x, y = item[2], item[3]
            boxes.append((number, bottom, (x - 14, y - 14, x + 14, y + 14)))
            boxes.append((number, top, (x - 14, y - 14, x + 14, y + 14)))
        elif item[0] == "via" and item[1] == LANDING_VIA:
            x, y = item[2], item[3]
            box = (x + LANDING_BOX[0], y + LANDING_BOX[1], x + LANDING_BOX[2], y + LANDING_BOX[3])
            boxes.append((number, "M4", box))
    for i in range(len(boxes)):
        for j in range(i + 1, len(boxes)):
            if boxes[i][1] == boxes[j][1] and touches(boxes[i][2], boxes[j][2]):
                parent[find(boxes[i][0])] = find(boxes[j][0])

    parts = {}
    for number, (index, layer, item) in enumerate(shapes):
        low = (item[0] == "wire" and item[1] in LOW_METALS) or (item[0] == "via" and item[1] in LOW_VIAS)
        landing = item[0] == "via" and item[1] == LANDING_VIA
        if not (low or landing):
            continue
        part = parts.setdefault(find(number), {"paths": set(), "pins": set(), "landings": [], "boxes": []})
        if low:
            part["paths"].add(index)
        if landing:
            part["landings"].append((item[2], item[3]))
    for number, layer, box in boxes:
        part = parts[find(number)]
        part["boxes"].append(box)
        for pin, pin_list in pin_boxes.items():
            if any(pin_layer == layer and touches(box, pb) for pin_layer, pb in pin_list):
                part["pins"].add(pin)
    # A path holds a via and the wire below it; keep it with its wire
    return list(parts.values())


# ----------------------------- edits ------------------------------

def read_changes(path):
    clusters = {}
    moves = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "cluster":
            clusters[words[1]] = words[2]
        elif len(words) == 3:
            moves.append(tuple(words))
        else:
            fail(f"bad line in {path}: {line}")
    return clusters, moves


def nearest_cluster(place, anchor, used):
    if anchor not in place:
        fail(f"anchor {anchor} is not placed")
    _, ax, ay, _ = place[anchor]
    centres = {}
    for name, (master, x, y, _) in place.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            centres.setdefault(int(match.group(1)), []).append((x, y))
    if not centres:
        fail("the start has no spare cells")
    best = None
    for cluster, points in sorted(centres.items()):
        if cluster in used:
            continue
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        distance = abs(cx - ax) + abs(cy - ay)
        if best is None or distance < best[0]:
            best = (distance, cluster)
    return best[1], best[0]


def splice(edited_path, routed_path, drc_path, out_path, wires_path):
    """The edited DEF with the wiring of the routed nets added."""
    routed_lines, routed_marks = split_sections(Path(routed_path).read_text())
    routed = {}
    for block in statements(routed_lines, *routed_marks["NETS"]):
        net = Net(block)
        if not net.wiring:
            fail(f"{net.name} was not routed")
        routed[net.name] = net.wiring

    # Violations among held shapes alone were there before; any that
    # involves a routed net fails
    held = 0
    ours = []
    for entry in re.split(r"(?=violation type:)", Path(drc_path).read_text()):
        if not entry.strip():
            continue
        sources = re.findall(r"net:(\S+)", entry)
        if any(source in routed for source in sources) or not sources:
            ours.append(" ".join(entry.split()))
        else:
            held += 1
    print(f"router violations: {len(ours)} on routed nets, {held} among held shapes alone")
    if ours:
        fail("violations on routed nets:\n" + "\n".join(ours))
    lines, marks = split_sections(Path(edited_path).read_text())
    out = lines[:marks["NETS"][0] + 1]
    seen = set()
    for block in statements(lines, *marks["NETS"]):
        net = Net(block)
        if net.name in routed:
            net.wiring = net.wiring + routed[net.name]
            seen.add(net.name)
            out += net.text()
        else:
            out += block
    if seen != set(routed):
        fail(f"routed nets missing from the edited DEF: {sorted(set(routed) - seen)}")
    out += lines[marks["NETS"][1]:]
    Path(out_path).write_text("\n".join(out))

    # The whole wiring of every changed net, for the database
    with open(wires_path, "w") as handle:
        for block in statements(lines, *marks["NETS"]):
            net = Net(block)
            if net.name in routed:
                net.wiring = net.wiring + routed[net.name]
                entry = " ".join(net.text())
                handle.write("\n".join(wire_lines(net.name, entry)) + "\n")
    print(f"spliced {len(seen)} nets")


def shapes_of(path):
    """Nets, pins and wire shapes of a DEF, by net."""
    lines, marks = split_sections(Path(path).read_text())
    result = {}
    for block in statements(lines, *marks["NETS"]):
        net = Net(block)
        shapes = []
        for wiring in net.wiring:
            layer, items = parse_path(wiring)
            shapes += [(item[0], item[1], tuple(item[2:]) if item[0] == "via" else item[2]) for item in items]
        result[net.name] = (sorted(net.pins), sorted(shapes, key=repr))
    components = sorted(" ".join(block).split(";")[0].strip() for block in statements(lines, *marks["COMPONENTS"]))
    return result, components


def compare(first, second):
    """Fails unless two DEFs have the same components, connections and wire shapes."""
    nets_a, cells_a = shapes_of(first)
    nets_b, cells_b = shapes_of(second)
    differences = []
    if cells_a != cells_b:
        differences.append("components differ")
    for name in sorted(set(nets_a) | set(nets_b)):
        if nets_a.get(name) != nets_b.get(name):
            differences.append(f"net {name} differs")
    for line in differences[:20]:
        print(line)
    print(f"{first} against {second}: {len(nets_a)} nets, {len(differences)} differences")
    if differences:
        sys.exit(1)


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "splice":
        parser = argparse.ArgumentParser(description="splice routed nets into the edited DEF")
        parser.add_argument("mode")
        parser.add_argument("--edited", required=True)
        parser.add_argument("--routed", required=True)
        parser.add_argument("--drc", required=True)
        parser.add_argument("--out", required=True)
        parser.add_argument("--wires", required=True, help="the changed nets' wiring as plain lines")
        args = parser.parse_args()
        splice(args.edited, args.routed, args.drc, args.out, args.wires)
        return
    if len(sys.argv) > 1 and sys.argv[1] == "compare":
        if len(sys.argv) != 4:
            fail("usage: metal_eco.py compare A.def B.def")
        compare(sys.argv[2], sys.argv[3])
        return
    parser = argparse.ArgumentParser(description="rewire a routed DEF and write the DEF to route")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scratch", required=True, help="DEF to route, other nets held as special")
    parser.add_argument("--edited", required=True, help="DEF with the new connections, rerouted parts removed")
    parser.add_argument("--report", required=True)
    parser.add_argument("--moves", required=True, help="pin moves, one 'instance pin net' a line")
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    lines, marks = split_sections(text)
    place = read_components(lines, marks["COMPONENTS"])
    nets = [Net(block) for block in statements(lines, *marks["NETS"])]
    by_name = {net.name: net for net in nets}
    pin_net = {}
    for net in nets:
        for pin in net.pins:
            pin_net[pin] = net.name

    # Spare clusters by anchor, each used at most once
    clusters, moves = read_changes(args.changes)
    chosen = {}
    report = []
    for label, anchor in clusters.items():
        cluster, distance = nearest_cluster(place, anchor, set(chosen.values()))
        chosen[label] = cluster
        report.append(f"cluster {label}: spare_{cluster}_* nearest to {anchor}, {distance / 1000:.1f} um")

    def resolve(name):
        if ":" in name:
            label, role = name.split(":")
            return f"spare_{chosen[label]}_{role}"
        return name

    # Pin moves
    resolved = []
    removed = {}
    added = {}
    used_spares = set()
    for instance, pin, target in moves:
        instance = resolve(instance)
        target = resolve(target)
        if instance not in place:
            fail(f"{instance} is not placed")
        if instance.startswith("spare_"):
            used_spares.add(instance)
        key = (instance, pin)
        old = pin_net.get(key)
        if old == target:
            fail(f"{instance}/{pin} is already on {target}")
        if old is not None:
            by_name[old].pins.remove(key)
            removed.setdefault(old, []).append(key)
        if target not in by_name:
            net = Net([f"- {target} + USE SIGNAL ;"])
            nets.append(net)
            by_name[target] = net
        by_name[target].pins.append(key)
        added.setdefault(target, []).append(key)
        pin_net[key] = target
        report.append(f"move {instance}/{pin}: {old or '(open)'} -> {target}")
        resolved.append((instance, pin, target))
    for name in sorted(used_spares):
        report.append(f"spare used: {name} {place[name][0]}")

    # Pin boxes of every pin on a changed net
    changed = sorted(set(removed) | set(added))
    masters = {place[i][0] for n in changed for i, _ in by_name[n].pins + removed.get(n, []) if i in place}
    pins_lef = read_pins(args.lef, masters)

    def boxes_of(key):
        instance, pin = key
        master, x, y, orient = place[instance]
        width, height, pins = pins_lef[master]
        return [(layer, place_box(b, x, y, width, height, orient)) for layer, b in pins[pin]]

    # Parts of each changed net to route again
    routes = {}
    fakes = []
    for name in changed:
        net = by_name[name]
        for key in removed.get(name, []) + net.pins:
            if key[0] == "PIN":
                fail(f"{name} has a port pin")
        wanted = {key: boxes_of(key) for key in set(net.pins) | set(removed.get(name, []))}
        parts = islands(net, wanted)
        reached = set().union(*[p["pins"] for p in parts]) if parts else set()
        lost = [k for k in net.pins if k not in reached and k not in added.get(name, [])]
        if parts and lost:
            fail(f"{name}: no wire reaches {lost}")
        redo = [p for p in parts if p["pins"] & set(removed.get(name, []))]
        new_pins = [k for k in added.get(name, []) if not any(k in p["pins"] for p in parts)]
        if new_pins and parts and not redo:
            # The new pins join the part nearest to the first of them
            box = wanted[new_pins[0]][0][1]
            def gap(part):
                return min(abs(b[0] - box[0]) + abs(b[1] - box[1]) for b in part["boxes"])
            redo = [min(parts, key=gap)]
        if len(redo) > 1:
            fail(f"{name}: {len(redo)} parts to route again")
        terminals = list(new_pins)
        landings = []
        if redo:
            part = redo[0]
            terminals += [k for k in net.pins if k in part["pins"]]
            landings = part["landings"]
            for index in part["paths"]:
                layer, items = parse_path(net.wiring[index])
                for item in items:
                    high = item[1] not in LOW_METALS if item[0] == "wire" else item[1] not in LOW_VIAS
                    if high:
                        fail(f"{name}: a path to route again holds {item[1]}: {net.wiring[index]}")
            net.wiring = [p for i, p in enumerate(net.wiring) if i not in part["paths"]]
        elif net.wiring:
            fail(f"{name}: nothing to route again")
        else:
            terminals = list(net.pins)
        terminals = sorted(set(terminals))
        for x, y in landings:
            fakes.append((f"eco_landing_{len(fakes)}", name, x, y))
        if len(terminals) + len(landings) < 2:
            fail(f"{name}: {len(terminals)} pins and {len(landings)} landings to join")
        routes[name] = terminals
        report.append(f"route {name}: {len(terminals)} pins, {len(landings)} landings on M4,"
                      f" {sum(1 for p in parts)} parts before")

    # Edited DEF
    out = lines[:marks["NETS"][0]] + [f"NETS {len(nets)} ;"]
    for net in nets:
        out += net.text() if net.name in routes else net.block
    out += lines[marks["NETS"][1]:]
    Path(args.edited).write_text("\n".join(out))

    # Scratch DEF: every other net special, the routed parts regular
    special = []
    for net in nets:
        held_pins = [p for p in net.pins if p not in routes.get(net.name, [])]
        shapes = []
        own_landings = {(x, y) for _, n, x, y in fakes if n == net.name}
        for path in net.wiring:
            layer, items = parse_path(path)
            for item in items:
                if item[0] == "via" and item[1] == LANDING_VIA and (item[2], item[3]) in own_landings:
                    # The landing is the routed part's pin
                    continue
                if item[0] == "wire":
                    x1, y1, x2, y2 = item[2]
                    shapes.append(f"+ RECT {item[1]} ( {x1} {y1} ) ( {x2} {y2} )")
                else:
                    shapes.append(f"+ ROUTED {layer} 0 ( {item[2]} {item[3]} ) {item[1]}")
        if net.name in routes:
            if not shapes and not held_pins:
                continue
            name = net.name + "__held"
        else:
            name = net.name
        head = f"    - {name} " + " ".join(f"( {' '.join(p)} )" for p in held_pins)
        special.append(head)
        special += [f"      {s}" for s in shapes]
        special.append("      + USE SIGNAL ;")
    first, last = marks["SPECIALNETS"]
    count = int(lines[first].split()[1])
    pins_first, pins_last = marks["PINS"]
    fake_lines = []
    for pin_name, net_name, x, y in fakes:
        fake_lines.append(f"    - {pin_name} + NET {net_name} + DIRECTION INOUT + USE SIGNAL")
        fake_lines.append(f"      + PORT + LAYER M4 ( {LANDING_BOX[0]} {LANDING_BOX[1]} ) ( {LANDING_BOX[2]} {LANDING_BOX[3]} )"
                          f" + FIXED ( {x} {y} ) N ;")
    pin_count = int(lines[pins_first].split()[1]) + len(fakes)
    scratch = lines[:pins_first] + [f"PINS {pin_count} ;"] + lines[pins_first + 1:pins_last] + fake_lines
    scratch += lines[pins_last:first]
    scratch += [f"SPECIALNETS {count + len(special_names(special))} ;"] + lines[first + 1:last] + special
    scratch += lines[last:marks["NETS"][0]]
    scratch += [f"NETS {len(routes)} ;"]
    for name, terminals in routes.items():
        pins = [f"( {' '.join(k)} )" for k in terminals]
        pins += [f"( PIN {p} )" for p, n, _, _ in fakes if n == name]
        scratch.append(f"    - {name} " + " ".join(pins) + " + USE SIGNAL ;")
    scratch += lines[marks["NETS"][1]:]
    Path(args.scratch).write_text("\n".join(scratch))

    Path(args.report).write_text("\n".join(report) + "\n")
    Path(args.moves).write_text("".join(f"{i} {p} {n}\n" for i, p, n in resolved))
    print("\n".join(report))


def special_names(special):
    return [line for line in special if line.startswith("    - ")]


if __name__ == "__main__":
    main()
