#!/usr/bin/env python3
# ------------------------------------------------------------------
# kit_update.py
# Kit update banned cells, cell map and RC
# ------------------------------------------------------------------

import argparse
import gzip
import itertools
import math
import os
import re
import sys
from pathlib import Path

BANNED_PATTERNS = [r"xp33_", r"^XOR2xp5_", r"^XNOR2xp5_"]

CAPACITANCE_SCALE = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.08, 5: 1.08, 6: 1.08, 7: 1.08}

# The signal and clock estimates of setRC.tcl mix layers, so they take the larger factor.
ESTIMATE_SCALE = 1.12

PERMUTATION_LIMIT = 50000


# ------------------------ Liberty reading -------------------------

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


TOKEN = re.compile(
    r"\bcell\s*\(\s*\"?(?P<cell>\w+)\"?\s*\)"
    r"|\bpg_pin\s*\((?P<supply>[^)]*)\)"
    r"|\bpin\s*\(\s*\"?(?P<pin>\w+)\"?\s*\)"
    r"|\barea\s*:\s*(?P<area>[0-9.eE+-]+)"
    r"|\bdirection\s*:\s*(?P<direction>\w+)"
    r"|\bfunction\s*:\s*\"(?P<function>[^\"]*)\""
    r"|\b(?P<state>ff|latch|statetable)\s*\("
    r"|(?P<gate>\bclock_gating_integrated_cell\b)"
)


def parse_cells(path):
    cells = {}
    cell = None
    pin = None
    for match in TOKEN.finditer(read_text(path)):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "cell":
            cell = cells[value] = {"area": math.inf, "pins": {}, "sequential": False,
                                   "library": Path(path).name}
            pin = None
        elif cell is None:
            continue
        elif kind == "supply":
            pin = None
        elif kind == "pin":
            pin = cell["pins"].setdefault(value, {"direction": None, "function": None})
        elif kind == "area":
            cell["area"] = float(value)
        elif kind in ("direction", "function") and pin is not None:
            pin[kind] = value
        elif kind in ("state", "gate"):
            cell["sequential"] = True

    for record in cells.values():
        pins = record.pop("pins")
        record["inputs"] = [name for name, pin in pins.items() if pin["direction"] == "input"]
        record["outputs"] = {name: pin["function"] for name, pin in pins.items()
                             if pin["direction"] == "output"}
        record["combinational"] = not record.pop("sequential")
    return cells


def vt_of(cell_name):
    return cell_name.rsplit("_", 1)[1]


# -------------------------- truth tables --------------------------

def compile_function(expression, pins):
    words = []
    previous = None
    # The kit writes no XOR operator, whose precedence differs from Python's
    for token in re.findall(r"\w+|[!*+()]|\S", expression):
        if re.fullmatch(r"\w+", token):
            if previous == "operand":
                raise ValueError(f"cannot read function {expression!r}")
            if token in pins:
                words.append(f"v[{pins.index(token)}]")
            elif token in ("0", "1"):
                words.append("0" if token == "0" else "full")
            else:
                raise ValueError(f"unknown pin {token} in {expression!r}")
            previous = "operand"
        elif token in "!*+()":
            words.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
            previous = "operand" if token == ")" else "operator"
        else:
            raise ValueError(f"cannot read function {expression!r}")
    code = " ".join(words)
    return eval(compile(f"lambda v, full: ({code}) & full", "<function>", "eval"))


def variable_masks(count):
    size = 1 << count
    full = (1 << size) - 1
    masks = []
    for bit in range(count):
        mask = 0
        for row in range(size):
            if (row >> bit) & 1:
                mask |= 1 << row
        masks.append(mask)
    return masks, full


MASKS = {count: variable_masks(count) for count in range(0, 11)}


def popcount(value):
    return bin(value).count("1")


class Cell:
    def __init__(self, name, record):
        self.name = name
        self.area = record["area"]
        self.inputs = record["inputs"]
        self.output, expression = next(iter(record["outputs"].items()))
        self.function = compile_function(expression, self.inputs)
        masks, full = MASKS[len(self.inputs)]
        self.table = self.function(masks, full)


def invariants(truth, masks):
    return [popcount(truth & mask) for mask in masks]


def match_cell(cell, target, names):
    """Pin assignment {cell pin: target variable} under which cell computes target."""
    count = len(names)
    if len(cell.inputs) != count:
        return None
    masks, full = MASKS[count]
    if popcount(cell.table) != popcount(target):
        return None
    target_keys = invariants(target, masks)
    cell_keys = invariants(cell.table, masks)
    if sorted(target_keys) != sorted(cell_keys):
        return None

    if sorted(cell.inputs) == sorted(names):
        order = [masks[names.index(pin)] for pin in cell.inputs]
        if cell.function(order, full) == target:
            return {pin: pin for pin in cell.inputs}

    groups = {}
    for index, key in enumerate(target_keys):
        groups.setdefault(key, []).append(index)
    total = 1
    for members in groups.values():
        total *= math.factorial(len(members))
    if total > PERMUTATION_LIMIT:
        return None
    slots = {}
    for index, key in enumerate(cell_keys):
        slots.setdefault(key, []).append(index)
    keys = sorted(groups)
    for choice in itertools.product(*(itertools.permutations(groups[key]) for key in keys)):
        assignment = [None] * count
        for key, permutation in zip(keys, choice):
            for slot, variable in zip(slots[key], permutation):
                assignment[slot] = variable
        if cell.function([masks[variable] for variable in assignment], full) == target:
            return {pin: names[variable] for pin, variable in zip(cell.inputs, assignment)}
    return None


# ------------------------- mapping search -------------------------

def find_swap(banned, legal):
    best = None
    for cell in legal.get(len(banned.inputs), []):
        if best and cell.area >= best[0].area:
            continue
        pins = match_cell(cell, banned.table, banned.inputs)
        if pins is not None:
            best = (cell, pins)
    return best


def find_pair(banned, legal):
    names = banned.inputs
    count = len(names)
    best = None
    for size in range(1, count + 1):
        for inner_names in itertools.combinations(names, size):
            outer_names = [name for name in names if name not in inner_names]
            order = list(inner_names) + outer_names
            masks, full = MASKS[count]
            truth = banned.function([masks[order.index(pin)] for pin in names], full)
            chunk = (1 << (1 << size)) - 1
            pieces = [(truth >> (index << size)) & chunk for index in range(1 << len(outer_names))]
            varying = {piece for piece in pieces if piece not in (0, chunk)}
            if not varying:
                continue
            inner = min(varying)
            if any(piece not in (inner, inner ^ chunk) for piece in varying):
                continue

            # Outer table over the inner output (bit 0) and the remaining pins
            outer = 0
            for row in range(1 << (len(outer_names) + 1)):
                inner_value = row & 1
                piece = pieces[row >> 1]
                if piece == chunk or (piece == inner and inner_value) or (piece == inner ^ chunk and not inner_value):
                    outer |= 1 << row
            outer_names_full = ["@inner"] + outer_names

            inner_variants = [(inner, outer)]
            flipped = 0
            for row in range(1 << len(outer_names_full)):
                if (outer >> (row ^ 1)) & 1:
                    flipped |= 1 << row
            inner_variants.append((inner ^ chunk, flipped))

            for inner_table, outer_table in inner_variants:
                for first in legal.get(size, []):
                    if best and first.area >= best[0]:
                        continue
                    inner_pins = match_cell(first, inner_table, list(inner_names))
                    if inner_pins is None:
                        continue
                    for second in legal.get(len(outer_names_full), []):
                        if best and first.area + second.area >= best[0]:
                            continue
                        outer_pins = match_cell(second, outer_table, outer_names_full)
                        if outer_pins is not None:
                            best = (first.area + second.area, first, inner_pins, second, outer_pins)
    return best


def connections(cell, pins, output_net):
    words = [f"{pin}={source}" for pin, source in pins.items()]
    words.append(f"{cell.output}={output_net}")
    return " ".join(words)


def compose(banned, first, inner_pins, second, outer_pins):
    masks, full = MASKS[len(banned.inputs)]
    by_name = dict(zip(banned.inputs, masks))
    inner_value = first.function([by_name[inner_pins[pin]] for pin in first.inputs], full)
    by_name["@inner"] = inner_value
    return second.function([by_name[outer_pins[pin]] for pin in second.inputs], full)


# --------------------------- RC scaling ---------------------------

def scale_setrc(source, target):
    lines = []
    for line in source.read_text().splitlines():
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"] and "-capacitance" in words:
            level = int(words[2][1:]) if re.fullmatch(r"M\d+", words[2]) else 0
            factor = CAPACITANCE_SCALE.get(level, 1.0)
            index = words.index("-capacitance") + 1
            words[index] = f"{float(words[index]) * factor:.6E}"
            line = " ".join(words)
        elif words[:1] == ["set_wire_rc"] and "-capacitance" in words:
            index = words.index("-capacitance") + 1
            words[index] = f"{float(words[index]) * ESTIMATE_SCALE:.6E}"
            line = " ".join(words)
        lines.append(line)
    header = [
        f"# Derived from {source} by scripts/kit_update.py",
        "# Capacitance x1.12 on M1 to M3 and x1.08 on M4 to M7, resistance unchanged",
    ]
    target.write_text("\n".join(header + lines) + "\n")


def scale_rcx(source, target):
    output = []
    factor = 1.0
    in_table = False
    for line in source.read_text().splitlines():
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            kind = words[2]
            factor = CAPACITANCE_SCALE.get(int(words[1]), 1.0) if kind != "RESOVER" else 1.0
        elif words[:1] == ["DIST"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and len(words) == 4 and factor != 1.0:
            coupling = float(words[1]) * factor
            fringe = float(words[2]) * factor
            line = f"{words[0]} {coupling:g} {fringe:g} {words[3]}"
        output.append(line)
    target.write_text("\n".join(output) + "\n")


def rc_ratios(original, scaled):
    ratios = {}
    for before, after in zip(original.read_text().splitlines(), scaled.read_text().splitlines()[2:]):
        words_before = before.split()
        words_after = after.split()
        if words_before[:2] == ["set_layer_rc", "-layer"] and "-capacitance" in words_before:
            index = words_before.index("-capacitance") + 1
            resistance = words_before.index("-resistance") + 1
            ratios[words_before[2]] = (
                float(words_after[index]) / float(words_before[index]),
                float(words_after[resistance]) / float(words_before[resistance]),
            )
    return ratios


def check_rcx(original, scaled):
    before = original.read_text().splitlines()
    after = scaled.read_text().splitlines()
    if len(before) != len(after):
        return ["rcx_patterns.rules lost lines"]
    failures = set()
    expected = 1.0
    for line_before, line_after in zip(before, after):
        words_before = line_before.split()
        words_after = line_after.split()
        if words_before[:1] == ["Metal"] and len(words_before) >= 3:
            metal = int(words_before[1])
            expected = CAPACITANCE_SCALE.get(metal, 1.0) if words_before[2] != "RESOVER" else 1.0
        if len(words_before) == 4 and all(re.fullmatch(r"[0-9.eE+-]+", word) for word in words_before):
            numbers_before = [float(word) for word in words_before]
            numbers_after = [float(word) for word in words_after]
            if numbers_before[0] != numbers_after[0] or numbers_before[3] != numbers_after[3]:
                failures.add(f"rcx_patterns.rules metal {metal} changed a distance or resistance")
            for column in (1, 2):
                if numbers_before[column] and abs(numbers_after[column] / numbers_before[column] - expected) > 1e-4:
                    failures.add(f"rcx_patterns.rules metal {metal} capacitance not scaled by {expected}")
        elif line_before != line_after:
            failures.add("rcx_patterns.rules changed a line that holds no table row")
    return sorted(failures)


# ------------------------------ main ------------------------------

def load_kit(platform):
    cells = {}
    files = sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_2*.lib*"))
    for path in files:
        cells.update(parse_cells(path))
    return cells, files


def derive(platform, out):
    cells, files = load_kit(platform)
    if not files:
        sys.exit(f"no Liberty files under {platform}")
    banned_names = sorted(name for name in cells if any(re.search(p, name) for p in BANNED_PATTERNS))

    logic = {}
    for name, record in cells.items():
        if record["combinational"] and len(record["outputs"]) == 1 and record["inputs"]:
            expression = next(iter(record["outputs"].values()))
            if expression:
                logic[name] = Cell(name, record)

    rows = []
    for name in banned_names:
        banned = logic[name]
        legal = {}
        for cell in sorted(logic.values(), key=lambda cell: cell.area):
            if vt_of(cell.name) == vt_of(name) and cell.name not in banned_names:
                legal.setdefault(len(cell.inputs), []).append(cell)
        swap = find_swap(banned, legal)
        if swap:
            cell, pins = swap
            rows.append([name, "swap", cell.name, connections(cell, pins, banned.output), "-", "-"])
            continue
        pair = find_pair(banned, legal)
        if pair:
            _, first, inner_pins, second, outer_pins = pair
            rows.append([name, "pair", first.name, connections(first, inner_pins, "@inner"),
                         second.name, connections(second, outer_pins, banned.output)])
        else:
            rows.append([name, "none", "-", "-", "-", "-"])

    out.mkdir(parents=True, exist_ok=True)
    (out / "banned_cells.txt").write_text("".join(f"{name}\n" for name in banned_names))
    with open(out / "cell_map.tsv", "w") as handle:
        handle.write("# banned\tform\tfirst_cell\tfirst_pins\tsecond_cell\tsecond_pins\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    (out / "liberty_files.txt").write_text("".join(f"{path}\n" for path in files))

    scale_setrc(platform / "setRC.tcl", out / "setRC.tcl")
    scale_rcx(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    return cells


def check(platform, out, cells=None):
    failures = []
    banned_file = out / "banned_cells.txt"
    map_file = out / "cell_map.tsv"
    if not banned_file.exists() or not map_file.exists():
        print(f"FAIL: {out} holds no derivation")
        return 1

    banned_names = banned_file.read_text().split()
    if not banned_names:
        failures.append("the banned list is empty")

    if cells is None:
        cells, _ = load_kit(platform)
    expected = sorted(name for name in cells if any(re.search(p, name) for p in BANNED_PATTERNS))
    if banned_names != expected:
        failures.append("the banned list differs from the installed Liberty")

    def cell(name):
        return Cell(name, cells[name])

    def pins_of(text):
        return dict(word.split("=", 1) for word in text.split())

    mapped = {}
    for line in map_file.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, form, first, first_pins, second, second_pins = line.split("\t")
        banned = cell(name)
        if form == "swap":
            target = cell(first)
            pins = pins_of(first_pins)
            pins.pop(target.output)
            masks, full = MASKS[len(banned.inputs)]
            by_name = dict(zip(banned.inputs, masks))
            truth = target.function([by_name[pins[pin]] for pin in target.inputs], full)
            used = [first]
        elif form == "pair":
            inner = cell(first)
            outer = cell(second)
            inner_pins = pins_of(first_pins)
            outer_pins = pins_of(second_pins)
            inner_pins.pop(inner.output)
            outer_pins.pop(outer.output)
            truth = compose(banned, inner, inner_pins, outer, outer_pins)
            used = [first, second]
        else:
            failures.append(f"{name} has no mapping")
            continue
        if truth != banned.table:
            failures.append(f"{name} maps to another function")
        if any(target in banned_names for target in used):
            failures.append(f"{name} maps to a banned cell")
        mapped[name] = form

    missing = [name for name in banned_names if name not in mapped]
    if missing:
        failures.append(f"{len(missing)} banned cells are not in the map, first {missing[0]}")

    for layer, (capacitance, resistance) in rc_ratios(platform / "setRC.tcl", out / "setRC.tcl").items():
        level = int(layer[1:])
        if abs(capacitance - CAPACITANCE_SCALE.get(level, 1.0)) > 1e-4 or abs(resistance - 1.0) > 1e-9:
            failures.append(f"setRC.tcl {layer} scaled by C x{capacitance:.4f}, R x{resistance:.4f}")

    failures.extend(check_rcx(platform / "rcx_patterns.rules", out / "rcx_patterns.rules"))

    swaps = sum(1 for form in mapped.values() if form == "swap")
    pairs = sum(1 for form in mapped.values() if form == "pair")
    print(f"banned cells   {len(banned_names)}")
    print(f"mapped         {len(mapped)} "
          f"({swaps} by one cell, {pairs} by two cells)")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("kit update check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Derive the kit update from the installed kit.")
    parser.add_argument("action", choices=["derive", "check"])
    parser.add_argument("--platform", default=None,
                        help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/kit_update")
    arguments = parser.parse_args()

    platform = Path(arguments.platform or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))
    out = Path(arguments.out)
    if arguments.action == "derive":
        cells = derive(platform, out)
        return check(platform, out, cells)
    return check(platform, out)


if __name__ == "__main__":
    sys.exit(main())
