#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_route.py
# Splice routed nets into a DEF
# ------------------------------------------------------------------

import argparse
import re
import sys


def sections(text):
    """Text before NETS, the NETS entries by name, and the text after."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise ValueError("no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.split(r"^(?=\s*- )", body, flags=re.M):
        if not entry.strip():
            continue
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return text[:end.start() - len(body)], entries, order, text[end.start():]


def vias(text):
    match = re.search(r"^VIAS \d+ ;\n.*?^END VIAS\n", text, re.M | re.S)
    return match.group(0) if match else ""


def connections(entry):
    head = re.split(r"\+ ROUTED", entry)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wire_lines(name, entry):
    """The net's routing as plain path, point, via and rect lines."""
    routing = entry.split("+ ROUTED", 1)[1].rsplit(";", 1)[0]
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    lines = [f"net {name}"]
    index = 0
    x = y = None
    layer = tokens[0]
    lines.append(f"path {layer}")
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            layer = tokens[index + 1]
            lines.append(f"path {layer}")
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            lines.append(" ".join(["point", str(x), str(y)] + values[2:3]))
            index = close + 1
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            lines.append("rect " + " ".join(values))
            index += 7
        elif token in ("MASK",):
            index += 2
        elif token in ("TAPER", "VIRTUAL"):
            raise ValueError(f"{name}: {token} is not supported")
        else:
            lines.append(f"via {token}")
            index += 1
    return lines


def main():
    parser = argparse.ArgumentParser(description="Copy the wiring of listed nets from a routed DEF into another.")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--def", dest="base", required=True, help="DEF that takes the wiring")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wires", help="also write the nets' wiring as plain lines here")
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.base) as handle:
        base = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()

    head, base_entries, order, tail = sections(base)
    _, routed_entries, _, _ = sections(routed)

    # The router may use only the vias that the base already defines
    if vias(base) != vias(routed):
        sys.exit("spare_route: the routed DEF defines other vias than the base")

    errors = []
    for name in names:
        if name not in base_entries or name not in routed_entries:
            errors.append(f"{name}: missing from a DEF")
            continue
        if connections(base_entries[name]) != connections(routed_entries[name]):
            errors.append(f"{name}: pins differ between the DEFs")
        if "+ ROUTED" not in routed_entries[name]:
            errors.append(f"{name}: not routed")
        if "+ ROUTED" in base_entries[name]:
            errors.append(f"{name}: already routed in the base")
    if errors:
        sys.exit("spare_route: " + "\n".join(errors))

    for name in names:
        entry = routed_entries[name]
        base_entries[name] = entry if entry.endswith("\n") else entry + "\n"

    with open(args.out, "w") as handle:
        handle.write(head)
        for name in order:
            handle.write(base_entries[name])
        handle.write(tail)
    if args.wires:
        with open(args.wires, "w") as handle:
            for name in names:
                handle.write("\n".join(wire_lines(name, routed_entries[name])) + "\n")
    print(f"spare_route: {len(names)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
