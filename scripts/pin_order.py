#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_order.py
# Order of the tile's signal pins along its edges
# ------------------------------------------------------------------

import argparse
import re
import sys


def read_pins(lef_path):
    """Centre, layer and direction of each signal pin in a block LEF."""
    pins = []
    size = None
    name = None
    direction = ""
    use = ""
    layer = None
    shapes = []
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                direction = ""
                use = "SIGNAL"
                shapes = []
            elif name is not None and words[0] == "DIRECTION":
                direction = words[1]
            elif name is not None and words[0] == "USE":
                use = words[1]
            elif name is not None and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                shapes.append((layer, (x0 + x1) / 2, (y0 + y1) / 2))
            elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                if use not in ("POWER", "GROUND") and shapes:
                    pin_layer, x, y = shapes[0]
                    pins.append((name, direction, pin_layer, x, y))
                name = None
    if size is None:
        sys.exit(f"{lef_path}: no SIZE")
    return size, pins


def edge_of(x, y, width, height):
    gaps = {"south": y, "north": height - y, "west": x, "east": width - x}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--block", default="cpart_tile")
    arguments = parser.parse_args()

    (width, height), pins = read_pins(arguments.lef)
    if not pins:
        sys.exit(f"{arguments.lef}: no signal pins")

    print(f"# {arguments.block} {width:.3f} x {height:.3f} um, pins by edge, west to east or south to north")
    print(f"{'order':>5}  {'edge':<5}  {'pin':<18}  {'dir':<6}  {'layer':<5}  {'x_um':>9}  {'y_um':>8}")
    rows = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(x, y, width, height)
        along = x if edge in ("south", "north") else y
        rows.append((edge, along, name, direction, layer, x, y))
    order = {"south": 0, "north": 1, "west": 2, "east": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    for index, (edge, _, name, direction, layer, x, y) in enumerate(rows):
        print(f"{index:>5}  {edge:<5}  {name:<18}  {direction.lower():<6}  {layer:<5}  {x:>9.3f}  {y:>8.3f}")


if __name__ == "__main__":
    main()
