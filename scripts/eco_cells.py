#!/usr/bin/env python3
"""Turns a flat gate-level netlist into Tcl lists of its ports and cells, for a layout step that adds them."""

import argparse
import re
from pathlib import Path

NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
CELL = re.compile(r"^\s*(\w+)\s+" + NAME + r"\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def tcl(words):
    for word in words:
        if re.search(r"[{}\\\s]", word):
            raise SystemExit(f"name {word!r} can't be written as a Tcl word")
    return " ".join("{%s}" % word for word in words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(args.netlist).read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        raise SystemExit(f"{args.netlist} holds {len(modules)} modules, not one")
    body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]
    if re.search(r"\bassign\b|1'b", body):
        raise SystemExit(f"{args.netlist} has assignments or constants, which the layout step does not take")

    ports = []
    for direction, high, low, name in PORT.findall(body):
        if high:
            bits = range(int(low), int(high) + 1) if int(high) >= int(low) else range(int(low), int(high) - 1, -1)
            ports += [(f"{name}[{bit}]", direction) for bit in bits]
        else:
            ports.append((name, direction))

    cells = []
    for master, name, connections in CELL.findall(body):
        if master in ("input", "output", "wire"):
            continue
        pins = []
        for pin, net in PIN.findall(connections):
            if not net:
                continue
            if not re.fullmatch(r"\\\S+|[\w$]+(\[\d+\])?", net):
                raise SystemExit(f"cell {bare(name)} pin {pin}: net {net!r} is not a single bit")
            pins += [pin, bare(net)]
        cells.append((bare(name), master, pins))
    declared = len(re.findall(r"^\s*\w+\s+" + NAME + r"\s*\(", body, re.M))
    if declared != len(cells):
        raise SystemExit(f"read {len(cells)} of {declared} cells in {args.netlist}")

    with open(args.out, "w") as out:
        out.write(f"# Ports and cells of module {modules[0]}, from {args.netlist}\n")
        out.write("set eco_ports {\n")
        for name, direction in ports:
            out.write(f"    {{{tcl([name, direction])}}}\n")
        out.write("}\nset eco_cells {\n")
        for name, master, pins in cells:
            out.write(f"    {{{tcl([name, master])} {{{tcl(pins)}}}}}\n")
        out.write("}\n")
    print(f"{modules[0]}: {len(ports)} port bits, {len(cells)} cells")


if __name__ == "__main__":
    main()
