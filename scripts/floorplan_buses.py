#!/usr/bin/env python3
"""SRAM port buses of frc against a floorplan: bits, the edge that each bus faces, the unit at its other end.

Reads the SRAM abstracts (pin edges in orientation N), the synthesized netlist (which pins are used, and which
unit's registers or gates they reach) and a floorplan record (build/flow/.../reports/floorplan.txt: each SRAM's
orientation and position). Prints, for each SRAM and bus, the bits in use, the edge in the placed orientation,
the unit behind it and the band or gap that the edge faces, then the bits that face each band and gap.

With --rst, the bus table is written as a reStructuredText list-table for the specification.
"""

import argparse
import re
from collections import Counter, defaultdict
from pathlib import Path

BUSES = ["din0", "dout0", "addr0", "wmask0", "csb0", "web0", "clk0", "dout1", "addr1", "csb1", "clk1"]
# Edge names after each orientation (odb names): which edge an unturned edge ends up on
TURN = {
    "R0": {"N": "N", "S": "S", "W": "W", "E": "E"},
    "MX": {"N": "S", "S": "N", "W": "W", "E": "E"},
    "MY": {"N": "N", "S": "S", "W": "E", "E": "W"},
    "R180": {"N": "S", "S": "N", "W": "E", "E": "W"},
}


def lef_edges(path):
    """Edge of every pin of the macro in path, unturned, by bit: {pin[bit]: edge}."""
    text = Path(path).read_text()
    width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    edges = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        name, body = match.groups()
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not rect:
            continue
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        if x1 < 1.0:
            edge = "W"
        elif x2 > width - 1.0:
            edge = "E"
        elif y1 < 1.0:
            edge = "S"
        elif y2 > height - 1.0:
            edge = "N"
        else:
            edge = "inside"
        edges[name] = edge
    return edges, width, height


def read_netlist(path):
    """Instances with their pin connections, bus pins split into bits."""
    text = Path(path).read_text()
    body = text.split(");", 1)[1]
    instances = {}
    for match in re.finditer(r"^\s*(sky130_\S+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        name = name.lstrip("\\").strip()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=,\s*\.|\s*$)", connections.strip(), re.S):
            pin_name, net = pin.group(1), pin.group(2).strip()
            if net.startswith("{"):
                nets = [item.strip() for item in net.strip("{} \n").split(",")]
                for bit, item in enumerate(reversed(nets)):
                    pins[f"{pin_name}[{bit}]"] = item
            else:
                pins[pin_name] = net
        instances[name] = (master, pins)
    return instances


def unit_of(name):
    match = re.match(r"(u_[a-z0-9_]+)\.", name)
    return match.group(1) if match else None


def behind(instances, loads, net, sram, depth=4):
    """Units whose named registers or gates a net reaches within a few gates, from an SRAM pin."""
    units = Counter()
    seen = {sram}
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            unit = unit_of(current.lstrip("\\"))
            if unit and not unit.startswith("u_ram"):
                units[unit] += 1
            for inst, _pin in loads.get(current, []):
                if inst in seen:
                    continue
                seen.add(inst)
                unit = unit_of(inst)
                if unit and not unit.startswith("u_ram"):
                    units[unit] += 1
                    continue
                master, pins = instances[inst]
                if "sram" in master:
                    continue
                following.extend(value for key, value in pins.items() if value not in frontier)
        if units:
            break
        frontier = following
    return units


def read_floorplan(path):
    placed = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(u_ram_\S+)\s+(R0|MX|MY|R180)\s+([\d.]+)\s+([\d.]+)", line)
        if match:
            placed[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    return placed


def facing(placed, heights):
    """Band that each SRAM's north and south edges face: band 0 lies north of the first tier, band n south of
    the last. Tiers are the SRAMs that share a top edge within 30 um."""
    tops = sorted({round(y + heights[name], 1) for name, (orient, x, y) in placed.items()}, reverse=True)
    tiers = []
    for top in tops:
        if not tiers or tiers[-1] - top > 30.0:
            tiers.append(top)
    bands = {}
    for name, (orient, x, y) in placed.items():
        tier = min(range(len(tiers)), key=lambda index: abs(tiers[index] - (y + heights[name])))
        bands[name] = {"N": f"band {tier}", "S": f"band {tier + 1}", "W": "gap", "E": "gap"}
    return bands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("floorplan", help="floorplan record of a layout run")
    parser.add_argument("--lef", required=True, help="folder with the SRAM LEF files")
    parser.add_argument("--rst", help="write the bus table here")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    placed = read_floorplan(args.floorplan)
    if len(placed) != 10:
        raise SystemExit(f"FAIL  {args.floorplan} places {len(placed)} SRAMs, not 10")

    views = {}
    rows = []
    for name, (master, pins) in sorted(instances.items()):
        if "sram" not in master:
            continue
        if master not in views:
            views[master] = lef_edges(Path(args.lef) / f"{master}.lef")
        edges, width, height = views[master]
        if name not in placed:
            raise SystemExit(f"FAIL  {name} is not in the floorplan record")
        orient, x, y = placed[name]
        for bus in BUSES:
            bits = [pin for pin in pins if re.fullmatch(rf"{bus}(\[\d+\])?", pin)]
            used = []
            for pin in bits:
                net = pins[pin]
                others = [inst for inst, _ in loads.get(net, []) if inst != name]
                if net.startswith("1'") or not others:
                    continue
                if bus.startswith("dout") is False and any(instances[inst][0].endswith("conb_1") for inst in others):
                    continue
                used.append(pin)
            if not used:
                continue
            by_edge = Counter(TURN[orient][edges[pin if pin in edges else pin.replace("[", "[").split("[")[0]]] for pin in used
                              if (pin in edges or pin.split("[")[0] in edges))
            units = Counter()
            for pin in used:
                units.update(behind(instances, loads, pins[pin], name))
            unit = ", ".join(sorted(units, key=lambda key: -units[key])[:2]) or "-"
            if bus.startswith("clk"):
                unit = "clock tree"
            rows.append((name.replace(".u_macro", ""), orient, bus, len(used), dict(by_edge), unit))

    heights = {name: views[instances[name][0]][2] for name in placed}
    bands = facing(placed, heights)
    print(f"{'SRAM':<18} {'orient':<6} {'bus':<7} {'bits':>4}  {'edges':<22} unit")
    for sram, orient, bus, count, by_edge, unit in rows:
        edges = " ".join(f"{edge}:{number}" for edge, number in sorted(by_edge.items()))
        print(f"{sram:<18} {orient:<6} {bus:<7} {count:>4}  {edges:<22} {unit}")
    # Read data of each lane by band: the line caches of a lane stand in one band at best, and every read
    # bit that the lane's SRAMs put out into another band must cross a tier to reach them
    print("\nqueue read data by lane and band (bits)")
    crossing = {}
    for lane, suffix in (("luma", "_y"), ("chroma", "_c")):
        by_band = Counter()
        for sram, orient, bus, count, by_edge, unit in rows:
            if not (sram.startswith("u_ram_cur") or sram.startswith("u_ram_prv")) or not sram.endswith(suffix):
                continue
            if bus in ("dout0", "dout1"):
                for edge, number in by_edge.items():
                    by_band[bands[sram + ".u_macro"][edge]] += number
        best = max(by_band.values())
        crossing[lane] = sum(by_band.values()) - best
        print(f"  {lane:<7} " + ", ".join(f"{band} {number}" for band, number in sorted(by_band.items()))
              + f"; at least {crossing[lane]} cross a tier")

    if args.rst:
        lines = [".. list-table:: SRAM port buses (generated by scripts/floorplan_buses.py)", "   :header-rows: 1", "",
                 "   * - SRAM", "     - orientation", "     - bus", "     - bits", "     - edges", "     - unit"]
        for sram, orient, bus, count, by_edge, unit in rows:
            edges = ", ".join(f"{edge} {number}" for edge, number in sorted(by_edge.items()))
            lines += [f"   * - ``{sram}``", f"     - {orient}", f"     - ``{bus}``", f"     - {count}",
                      f"     - {edges}", f"     - ``{unit}``" if unit != "-" else "     - -"]
        Path(args.rst).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
