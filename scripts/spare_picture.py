# ------------------------------------------------------------------
# spare_picture.py
# Map of the spare clusters and the ECO's spares
# ------------------------------------------------------------------

import argparse
import re
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

LAYERS = {
    "die": (1, 0, "#202020", "#202020"),
    "tile": (2, 0, "#5b7fa6", "#27405c"),
    "fence": (3, 0, "#c9a227", "#5c4a12"),
    "cell": (4, 0, "#a0a0a0", "#a0a0a0"),
    "spare": (5, 0, "#2ca02c", "#2ca02c"),
    "used": (6, 0, "#e8413c", "#e8413c"),
}


def components(text):
    """Placed components: name, master, x, y."""
    body = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    return [(name, master, int(x), int(y)) for name, master, x, y in re.findall(pattern, body)]


def main():
    parser = argparse.ArgumentParser(description="draw the spare clusters of a top DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--used", help="the metal-only ECO's report of changes")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    used = set()
    if args.used:
        used = set(re.findall(r"^spare used: (\S+)", Path(args.used).read_text(), flags=re.M))

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    index = {name: layout.layer(number, datatype) for name, (number, datatype, _, _) in LAYERS.items()}
    top.shapes(index["die"]).insert(kdb.Box(*die))

    for name, lo, hi in re.findall(r"- (\S+) \( (\d+ \d+) \) \( (\d+ \d+) \)", text[text.index("\nREGIONS"):
                                                                                      text.index("\nEND REGIONS")]):
        box = kdb.Box(*[int(v) for v in (lo + " " + hi).split()])
        top.shapes(index["fence"]).insert(box)

    # Cells stand as small squares: tiles by their outline, the rest by
    # their origin, spares and used spares on top
    cell_size = 300
    placed = sorted(components(text), key=lambda c: (c[0] in used, c[0].startswith("spare_")))
    for name, master, x, y in placed:
        if master == "cpart_tile":
            continue
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        layer = "used" if name in used else "spare" if name.startswith("spare_") else "cell"
        size = {"cell": cell_size, "spare": 1500, "used": 3000}[layer]
        top.shapes(index[layer]).insert(kdb.Box(x, y, x + size, y + size))
    width, height = (round(float(v) * 1000) for v in
                     re.search(r"SIZE ([\d.]+) BY ([\d.]+)", Path(args.tile_lef).read_text()).groups())
    for match in re.finditer(r"- (\S+) cpart_tile \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        x, y = int(match.group(2)), int(match.group(3))
        w, h = (height, width) if match.group(4) in ("W", "E", "FW", "FE") else (width, height)
        top.shapes(index["tile"]).insert(kdb.Box(x, y, x + w, y + h))

    view = klay.LayoutView()
    cell_view = view.create_layout(True)
    view.cellview(cell_view).layout().assign(layout)
    view.cellview(cell_view).cell = view.cellview(cell_view).layout().top_cell()
    for name, (number, datatype, frame, fill) in LAYERS.items():
        props = klay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.frame_color = int(frame[1:], 16)
        props.fill_color = int(fill[1:], 16)
        props.dither_pattern = 0 if name in ("spare", "used", "cell") else 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))


if __name__ == "__main__":
    main()
