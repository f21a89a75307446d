# ------------------------------------------------------------------
# netlist_reader.py
# Cell instances of a Verilog netlist or DEF
# ------------------------------------------------------------------

import gzip
import re
from pathlib import Path

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
    "tri", "parameter", "localparam", "genvar", "integer", "specify", "endspecify",
}

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def skip_parens(text, index):
    depth = 0
    while index < len(text):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return index


def identifier(text, index):
    while index < len(text) and text[index].isspace():
        index += 1
    if index < len(text) and text[index] == "\\":
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[index + 1:end], end
    match = re.compile(r"[A-Za-z_][\w$]*").match(text, index)
    if not match:
        return None, index
    return match.group(0), match.end()


def verilog_modules(text):
    """Map of module name to its list of (cell type, instance name)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        header_end = body.find(";")
        body = body[header_end + 1:]
        instances = []
        index = 0
        while index < len(body):
            cell_type, after_type = identifier(body, index)
            if cell_type is None:
                index += 1
                continue
            if cell_type in KEYWORDS:
                index = body.find(";", after_type)
                index = len(body) if index < 0 else index + 1
                continue
            position = after_type
            while position < len(body) and body[position].isspace():
                position += 1
            if position < len(body) and body[position] == "#":
                position = skip_parens(body, body.index("(", position))
            instance, position = identifier(body, position)
            while position < len(body) and body[position].isspace():
                position += 1
            if instance is not None and position < len(body) and body[position] == "[":
                position = body.index("]", position) + 1
                while position < len(body) and body[position].isspace():
                    position += 1
            if instance is None or position >= len(body) or body[position] != "(":
                index = body.find(";", after_type)
                index = len(body) if index < 0 else index + 1
                continue
            instances.append((cell_type, instance))
            position = skip_parens(body, position)
            index = body.find(";", position)
            index = len(body) if index < 0 else index + 1
        modules[name] = instances
    return modules


def def_components(text):
    section = re.search(r"\bCOMPONENTS\s+\d+\s*;(.*?)\bEND\s+COMPONENTS\b", text, flags=re.S)
    if not section:
        return []
    instances = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)", section.group(1)):
        instances.append((match.group(2), match.group(1).replace("\\", "")))
    return instances


def flat_instances(path, top=None):
    """List of (cell type, hierarchical instance path) for every leaf cell."""
    text = read_text(path)
    if Path(str(path).removesuffix(".gz")).suffix.lower() == ".def":
        return def_components(text)

    modules = verilog_modules(text)
    if not modules:
        return []
    if top is None:
        used = {cell_type for instances in modules.values() for cell_type, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise SystemExit(f"cannot tell the top of {path}: {', '.join(sorted(tops))}; give --top")
        top = tops[0]
    if top not in modules:
        raise SystemExit(f"{path} has no module {top}")

    leaves = []

    def walk(module, prefix):
        for cell_type, instance in modules[module]:
            path_name = f"{prefix}{instance}"
            if cell_type in modules:
                walk(cell_type, path_name + "/")
            else:
                leaves.append((cell_type, path_name))

    walk(top, "")
    return leaves


def vt_of(cell_type):
    match = VT_SUFFIX.search(cell_type)
    return match.group(1) if match else None


def is_physical(cell_type):
    return bool(PHYSICAL.match(cell_type))
