#!/usr/bin/env python3
# ------------------------------------------------------------------
# def_pin_order.py
# Pin order of the top by edge, for its neighbours
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

# Neighbour of each edge of the top, and the edges in file order
NEIGHBOURS = {
    "south": "scan controller",
    "north": "register host",
    "west": "column reader",
    "east": "write engine",
}
EDGES = ("south", "north", "west", "east")

# Shape offset (dx, dy) as each DEF orientation turns it
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------

def read_def(path):
    """Design name, die box and signal pins of a DEF, in microns."""
    design = None
    units = None
    die = None
    pins_text = []
    if not Path(path).is_file():
        fail(f"{path} is missing")
    with open(path) as def_file:
        in_pins = False
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                pins_text.append(line)
            elif words[0] == "DESIGN" and design is None:
                design = words[1]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                in_pins = True
    if design is None or units is None or die is None or not pins_text:
        fail(f"{path}: no DESIGN, UNITS, DIEAREA or PINS")

    pins = []
    for statement in " ".join(pins_text).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": [], "place": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1].lower()
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                box = [float(value) for value in words[index:index + 4]]
                pin["shapes"].append((layer, box))
                index += 3
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[index + 1]), float(words[index + 2]), words[index + 3])
                index += 3
            index += 1
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"] or pin["place"] is None:
            fail(f"{path}: pin {pin['name']} has no placed shape")
        x, y, orientation = pin["place"]
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        dx, dy = TURNS[orientation]((x0 + x1) / 2, (y0 + y1) / 2)
        pins.append((pin["name"], pin["direction"], layer, (x + dx) / units, (y + dy) / units))
    die = tuple(value / units for value in die)
    return design, die, pins


def edge_of(x, y, die):
    gaps = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(gaps, key=gaps.get)


def write(arguments):
    design, die, pins = read_def(arguments.def_file)
    if not pins:
        fail(f"{arguments.def_file}: no signal pins")

    edges = {edge: [] for edge in EDGES}
    for name, direction, layer, x, y in pins:
        edge = edge_of(x, y, die)
        along = x if edge in ("south", "north") else y
        edges[edge].append((along, name, direction, layer, x, y))

    width, height = die[2] - die[0], die[3] - die[1]
    lines = [f"# {design} {width:.3f} x {height:.3f} um, pins by edge, west to east or south to north"]
    for edge in EDGES:
        lines.append(f"# {edge:<5}  {NEIGHBOURS[edge]:<16}  {len(edges[edge]):>4} pins")
    lines.append(f"{'edge':<5}  {'order':>5}  {'pin':<18}  {'dir':<6}  {'layer':<5}  {'x_um':>10}  {'y_um':>10}")
    for edge in EDGES:
        for order, (_, name, direction, layer, x, y) in enumerate(sorted(edges[edge])):
            lines.append(f"{edge:<5}  {order:>5}  {name:<18}  {direction:<6}  {layer:<5}  {x:>10.4f}  {y:>10.4f}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)


# ------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------

def read_order(path):
    """Comment lines and the rows by pin name of a pin order file."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    comments = []
    rows = {}
    columns = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            comments.append(line)
            continue
        words = line.split()
        if columns is None:
            columns = words
            if "pin" not in columns:
                fail(f"{path}:{number}: no column named pin")
            continue
        if len(words) != len(columns):
            fail(f"{path}:{number}: unparsed line: {line}")
        rows[words[columns.index("pin")]] = dict(zip(columns, words))
    if not rows:
        fail(f"{path}: no pins")
    return comments, columns, rows


def compare(arguments):
    comments_a, columns_a, rows_a = read_order(arguments.first)
    comments_b, columns_b, rows_b = read_order(arguments.second)
    differences = []
    if comments_a != comments_b:
        differences.append(f"headers differ: '{comments_a[0]}' against '{comments_b[0]}'")
    if columns_a != columns_b:
        differences.append("columns differ")
    # Pins that moved or are missing come first, then those that only
    # changed their order number
    reordered = []
    for name in sorted(set(rows_a) | set(rows_b)):
        row_a, row_b = rows_a.get(name), rows_b.get(name)
        if row_a == row_b:
            continue
        show_a = " ".join(row_a.values()) if row_a else "missing"
        show_b = " ".join(row_b.values()) if row_b else "missing"
        text = f"{name}: {show_a}  against  {show_b}"
        if row_a and row_b and {**row_a, "order": ""} == {**row_b, "order": ""}:
            reordered.append(text)
        else:
            differences.append(text)
    differences += reordered

    if differences:
        for difference in differences[:arguments.show]:
            print(f"      {difference}")
        fail(f"{arguments.label}: {len(differences)} differences between {arguments.first} and {arguments.second}")
    print(f"PASS  {arguments.label}: {len(rows_a)} pins in the same place and order")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    writing = commands.add_parser("write")
    writing.add_argument("def_file")
    writing.add_argument("--out")

    comparing = commands.add_parser("compare")
    comparing.add_argument("first")
    comparing.add_argument("second")
    comparing.add_argument("--label", default="pin order")
    comparing.add_argument("--show", type=int, default=10)

    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
