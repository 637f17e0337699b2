#!/usr/bin/env python3
"""Bins global-route congestion, cell area and route guides of frc by floorplan region."""

import argparse
import re
import struct
import zlib
from collections import defaultdict
from pathlib import Path

GCELL = 6.9
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
HORIZONTAL = {"met1", "met3"}

# Tracks lost to the power grid: met1 rails (0.48 um on each 2.72 um row edge) and met4 straps
# (1.6 um every 27.14 um), each with the spacing on both sides
RAIL_SHARE = {"met1": (0.48 + 2 * 0.14) / 2.72, "met2": 0.0, "met3": 0.0, "met4": (1.6 + 2 * 0.3) / 27.14}


def read_def(path):
    dbu = 1000
    core = None
    macros = {}
    cells = []
    rows = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
            if match:
                dbu = int(match.group(1))
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", stripped)
            if match:
                rows.append(tuple(int(value) for value in match.groups()))
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            if section != "components":
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            statement = ""
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
    xs = [row[0] / dbu for row in rows] + [(row[0] + row[2] * row[3]) / dbu for row in rows]
    ys = [row[1] / dbu for row in rows]
    core = (min(xs), min(ys), max(xs), max(ys) + 2.72)
    return dbu, core, cells


def read_lef_sizes(lef_dirs):
    sizes = {}
    for folder in lef_dirs:
        for path in Path(folder).glob("*.lef"):
            name = None
            for line in open(path):
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def regions(core, macros):
    """Named rectangles from the SRAM tiers: strips and channels between tiers, gaps within, east region."""
    left, bottom, right, top = core
    tiers = defaultdict(list)
    for box in macros.values():
        tiers[round(box[3], 1)].append(box)
    tops = sorted(tiers, reverse=True)
    north, middle, south = (sorted(tiers[key]) for key in tops[:3])
    north_bottom = min(box[1] for box in north)
    north_top = max(box[3] for box in north)
    middle_bottom = min(box[1] for box in middle)
    middle_top = max(box[3] for box in middle)
    south_bottom = min(box[1] for box in south)
    south_top = max(box[3] for box in south)
    east = max(box[2] for box in middle + south)
    named = [
        ("north strip", (left, north_top, right, top)),
        ("channel 1", (left, middle_top, right, north_bottom)),
        ("channel 2", (left, south_top, east, middle_bottom)),
        ("south strip", (left, bottom, right, south_bottom)),
        ("east region", (east, south_bottom, right, middle_top)),
    ]
    for tier, members, low, high in (("north", north, north_bottom, north_top),
                                      ("middle", middle, middle_bottom, middle_top),
                                      ("south", south, south_bottom, south_top)):
        edge = left
        for index, box in enumerate(members):
            if box[0] - edge > 1.0:
                named.append((f"{tier} gap {index}", (edge, low, box[0], high)))
            edge = box[2]
        if tier == "north" and right - edge > 1.0:
            named.append((f"{tier} gap {len(members)}", (edge, low, right, high)))
    return named


def where(named, macros, x, y):
    for name, box in macros.items():
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return "inside " + name
    for name, box in named:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return name
    return "other"


def macro_depth(box, x, y):
    return min(x - box[0], box[2] - x, y - box[1], box[3] - y)


def read_congestion(path):
    entries = []
    kind = None
    capacity = usage = None
    for line in open(path):
        match = re.match(r"violation type: (\S+)", line)
        if match:
            kind = match.group(1)
        match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
        if match:
            capacity, usage, _ = (int(value) for value in match.groups())
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            entries.append((kind, (x1 + x2) / 2, (y1 + y2) / 2, capacity, usage))
    return entries


def read_guides(path):
    """Per net and layer, the boxes of the route guides, in microns."""
    boxes = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 5 and parts[4] in PITCH:
                x1, y1, x2, y2 = (int(value) for value in parts[:4])
                boxes.append((x1, y1, x2, y2, parts[4]))
    return boxes


def clip(span, low, high):
    return max(0.0, min(span[1], high) - max(span[0], low))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def picture(path, core, macros, named, overflow_cells, scale=0.5):
    """Overflow by gcell in red (brighter is worse), SRAMs in grey, region edges in blue."""
    width = int((core[2] + 10) * scale) + 1
    height = int((core[3] + 10) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour):
        x1, y1, x2, y2 = (int(value * scale) for value in box)
        for y in range(max(0, y1), min(height, y2 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x1), min(width, x2 + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    def outline(box, colour):
        x1, y1, x2, y2 = box
        for edge in ((x1, y1, x2, y1), (x1, y2, x2, y2), (x1, y1, x1, y2), (x2, y1, x2, y2)):
            fill(edge, colour)

    for box in macros.values():
        fill(box, (200, 200, 200))
    for _, box in named:
        outline(box, (60, 90, 220))
    for (x, y), over in overflow_cells.items():
        level = min(1.0, over / 6.0)
        fill((x - GCELL / 2, y - GCELL / 2, x + GCELL / 2, y + GCELL / 2),
             (255, int(200 * (1 - level)), int(200 * (1 - level))))
    write_png(path, pixels, width, height)


def crossings(named, boxes):
    """Tracks that cross each region along its length, from the guides: for a gap or a whole tier the
    vertical layers across each gcell row, for a channel the horizontal layers across each gcell column.
    Peak and 90th percentile over the cuts, beside the free tracks of the region's width or height. A tier's
    count takes in the routes laid through its SRAMs, so it is the demand that its gaps must carry."""
    print("\ntracks across each region (peak, 90th percentile over the gcell cuts) against free tracks")
    print(f"{'region':<16} {'width':>7} " + " ".join(f"{layer:>16}" for layer in PITCH))
    for name, box in named:
        width = box[2] - box[0]
        height = box[3] - box[1]
        upright = height > width or name.endswith(" tier")
        cuts = defaultdict(lambda: defaultdict(int))
        for x1, y1, x2, y2, layer in boxes:
            x1, y1, x2, y2 = x1 / 1000.0, y1 / 1000.0, x2 / 1000.0, y2 / 1000.0
            if upright == (layer in HORIZONTAL):
                continue
            across, low, high = ((x1 + x2) / 2, y1, y2) if upright else ((y1 + y2) / 2, x1, x2)
            if not (box[0] if upright else box[1]) <= across < (box[2] if upright else box[3]):
                continue
            start = box[1] if upright else box[0]
            stop = box[3] if upright else box[2]
            cut = low + GCELL
            while cut < high - 1e-6:
                if start < cut < stop:
                    cuts[layer][round(cut, 1)] += 1
                cut += GCELL
        span = width if upright else height
        row = []
        for layer, pitch in PITCH.items():
            if upright == (layer in HORIZONTAL):
                row.append(f"{'':>16}")
                continue
            counts = sorted(cuts[layer].values()) or [0]
            free = span / pitch * (1 - RAIL_SHARE[layer])
            row.append(f"{counts[-1]:4d} {counts[int(0.9 * (len(counts) - 1))]:4d} /{free:5.0f}")
        print(f"{name:<16} {span:7.1f} " + " ".join(row))


def unit(name):
    match = re.match(r"(u_[a-z0-9_]+)\.", name)
    return match.group(1) if match else "(repair and trees)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="folders with the SRAM LEF files")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--guides")
    parser.add_argument("--picture")
    parser.add_argument("--units", action="store_true", help="cell area by unit in each region")
    args = parser.parse_args()

    _, core, cells = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    macros = {}
    for name, master, x, y, orient in cells:
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name.replace(".u_macro", "")] = (x, y, x + width, y + height)
    named = regions(core, macros)

    print(f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}")
    print(f"{'region':<16} {'box (um)':>36} {'area um2':>10} {'cells um2':>10} {'cell use':>8}")
    cell_lef = Path(args.cell_lef)
    widths = {}
    name = None
    for line in open(cell_lef):
        match = re.match(r"\s*MACRO (\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match and name:
            widths[name] = float(match.group(1)) * float(match.group(2))
    cell_area = defaultdict(float)
    unit_area = defaultdict(lambda: defaultdict(float))
    for name, master, x, y, orient in cells:
        if master in sizes or "tapvpwrvgnd" in master or "fill" in master:
            continue
        region = where(named, macros, x + 1.0, y + 1.36)
        cell_area[region] += widths.get(master, 0.0)
        unit_area[region][unit(name)] += widths.get(master, 0.0)
    for region, box in named:
        area = (box[2] - box[0]) * (box[3] - box[1])
        print(f"{region:<16} {box[0]:8.1f} {box[1]:8.1f} {box[2]:8.1f} {box[3]:8.1f} {area:10.0f} "
              f"{cell_area[region]:10.0f} {100 * cell_area[region] / area:7.1f}%")
    print(f"{'total':<16} {'':36} {'':10} {sum(cell_area.values()):10.0f}")
    if args.units:
        for region, _ in named:
            top = sorted(unit_area[region].items(), key=lambda item: -item[1])[:6]
            print(f"  {region:<14} " + ", ".join(f"{name} {area:.0f}" for name, area in top))

    if args.congestion:
        entries = read_congestion(args.congestion)
        over_region = defaultdict(int)
        edges_region = defaultdict(int)
        inside = 0
        depths = []
        overflow_cells = defaultdict(int)
        for kind, x, y, capacity, usage in entries:
            over = usage - capacity
            overflow_cells[(x, y)] += over
            region = where(named, macros, x, y)
            if region.startswith("inside"):
                inside += over
                depths.append(macro_depth(macros[region.split()[1]], x, y))
                region = "inside SRAMs"
            over_region[region] += over
            edges_region[region] += 1
        total = sum(over_region.values())
        print(f"\noverflow {total} tracks on {len(entries)} gcells")
        for region, over in sorted(over_region.items(), key=lambda item: -item[1]):
            print(f"  {region:<16} {over:6d} tracks {100 * over / max(total, 1):5.1f}%  {edges_region[region]:6d} gcells")
        if depths:
            depths.sort()
            deep = sum(1 for depth in depths if depth > 2 * GCELL)
            print(f"  inside SRAMs: {deep} of {len(depths)} gcells over {2 * GCELL:.1f} um deep, "
                  f"median {depths[len(depths) // 2]:.1f} um, deepest {depths[-1]:.1f} um")
        zero = sum(1 for kind, x, y, capacity, usage in entries if capacity == 0)
        print(f"  gcells with no capacity: {zero}")
        if args.picture:
            picture(args.picture, core, macros, named, overflow_cells)

    if args.guides:
        boxes = read_guides(args.guides)
        dbu = 1000.0
        demand = defaultdict(float)
        for x1, y1, x2, y2, layer in boxes:
            x1, y1, x2, y2 = x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu
            if layer in HORIZONTAL:
                line = (y1 + y2) / 2
                span = (x1 + GCELL / 2, x2 - GCELL / 2)
                for name, box in named + [("inside SRAMs", box) for box in macros.values()]:
                    if box[1] <= line < box[3]:
                        demand[(name, layer)] += clip(span, box[0], box[2])
            else:
                line = (x1 + x2) / 2
                span = (y1 + GCELL / 2, y2 - GCELL / 2)
                for name, box in named + [("inside SRAMs", box) for box in macros.values()]:
                    if box[0] <= line < box[2]:
                        demand[(name, layer)] += clip(span, box[1], box[3])
        print(f"\nguide length against track supply, mm (demand / supply)")
        print(f"{'region':<16} " + " ".join(f"{layer:>18}" for layer in PITCH) + f" {'all':>18}")
        for name, box in named:
            width = box[2] - box[0]
            height = box[3] - box[1]
            row = []
            total_demand = total_supply = 0.0
            for layer, pitch in PITCH.items():
                across = height if layer in HORIZONTAL else width
                along = width if layer in HORIZONTAL else height
                supply = across / pitch * (1 - RAIL_SHARE[layer]) * along
                used = demand[(name, layer)]
                total_demand += used
                total_supply += supply
                row.append(f"{used / 1e3:6.1f}/{supply / 1e3:6.1f} {100 * used / supply:3.0f}%")
            print(f"{name:<16} " + " ".join(f"{cell:>18}" for cell in row)
                  + f" {total_demand / 1e3:6.1f}/{total_supply / 1e3:6.1f} {100 * total_demand / total_supply:3.0f}%")
        inside_total = sum(value for (name, layer), value in demand.items() if name == "inside SRAMs")
        print(f"{'inside SRAMs':<16} {inside_total / 1e3:.1f} mm of guides")
        tiers = [(name.replace(" gap 1", " tier"), (core[0], box[1], core[2], box[3]))
                 for name, box in named if name.endswith(" gap 1")]
        crossings(named + tiers, boxes)


if __name__ == "__main__":
    main()
