#!/usr/bin/env python3
"""Nets that cross an SRAM tier of a placed frc DEF, by the register group that owns them.

Synthesis keeps register names only, so every cell takes the name of the nearest register (unit.signal) by a
breadth-first walk over nets of at most 40 pins, and a net belongs to the group that most of its cells take.
A net counts by the share of the tier's height that its pins span. With --picture, the placement is drawn with
the line caches and their read registers of each lane, and the main units, in their own colours.
"""

import argparse
import re
import struct
import zlib
from collections import Counter, defaultdict, deque
from pathlib import Path

COLOURS = [
    (r"u_win_rd\.(prv|cur)_cache_y|u_win_rd\.p[34]_\w*_y", (255, 60, 60)),
    (r"u_win_rd\.(prv|cur)_cache_c|u_win_rd\.p[34]_\w*_c", (60, 120, 255)),
    (r"u_win_rd", (255, 160, 200)),
    (r"u_blend", (60, 200, 60)),
    (r"u_addr", (200, 200, 0)),
    (r"u_filter", (255, 140, 0)),
    (r"u_coef", (160, 80, 255)),
    (r"u_out", (0, 220, 220)),
    (r"u_win_in", (140, 90, 40)),
    (r"u_hinterp", (255, 0, 255)),
]
SRAM_SIZES = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54), "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}


def read_def(path):
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = []
    for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
        pins = [cell.replace("\\", "") for cell, _ in re.findall(r"\( (\S+) (\S+) \)", match.group(2)) if cell != "PIN"]
        nets.append(pins)
    return cells, nets


def owners(cells, nets):
    touching = defaultdict(list)
    for index, pins in enumerate(nets):
        if len(pins) <= 40:
            for cell in pins:
                touching[cell].append(index)
    owner = {}
    queue = deque()
    for name in cells:
        match = re.match(r"(u_[a-z0-9_]+\.[a-z0-9_]+?)(\[|\$|_\d|$)", name)
        if match:
            owner[name] = match.group(1)
            queue.append(name)
    while queue:
        name = queue.popleft()
        for index in touching[name]:
            for other in nets[index]:
                if other not in owner:
                    owner[other] = owner[name]
                    queue.append(other)
    return owner


def picture(path, cells, owner, scale=0.4):
    right = max(x + SRAM_SIZES.get(master, (0, 0))[0] for master, x, y in cells.values()) + 10
    top = max(y + SRAM_SIZES.get(master, (0, 0))[1] for master, x, y in cells.values()) + 10
    width, height = int(right * scale), int(top * scale)
    rows = [[(0, 0, 0)] * width for _ in range(height)]
    for master, x, y in cells.values():
        if master in SRAM_SIZES:
            w, h = SRAM_SIZES[master]
            for row in range(int(y * scale), min(height, int((y + h) * scale))):
                for column in range(int(x * scale), min(width, int((x + w) * scale))):
                    rows[height - 1 - row][column] = (90, 90, 90)
    for name, (master, x, y) in cells.items():
        if master in SRAM_SIZES or "tap" in master or "fill" in master:
            continue
        colour = (120, 120, 120)
        for pattern, value in COLOURS:
            if name in owner and re.match(pattern, owner[name]):
                colour = value
                break
        column, row = int(x * scale), int(y * scale)
        if 0 <= column < width and 0 <= row < height:
            rows[height - 1 - row][column] = colour
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tier", nargs=2, type=float, action="append", default=[], metavar=("BOTTOM", "TOP"),
                        help="a tier's span in um; may be given more than once")
    parser.add_argument("--top", type=int, default=12, help="groups to list for each tier")
    parser.add_argument("--picture")
    args = parser.parse_args()

    cells, nets = read_def(args.def_file)
    owner = owners(cells, nets)
    for bottom, top in args.tier:
        shares = Counter()
        for pins in nets:
            ys = [cells[cell][2] for cell in pins if cell in cells]
            if len(ys) < 2:
                continue
            share = max(0.0, min(max(ys), top) - max(min(ys), bottom)) / (top - bottom)
            if share <= 0.0:
                continue
            groups = Counter(owner.get(cell) for cell in pins)
            groups.pop(None, None)
            shares[groups.most_common(1)[0][0] if groups else "(unowned)"] += share
        print(f"tier {bottom:.1f} to {top:.1f} um: {sum(shares.values()):.0f} nets across")
        for group, share in shares.most_common(args.top):
            print(f"  {share:7.1f}  {group}")
    if args.picture:
        picture(args.picture, cells, owner)


if __name__ == "__main__":
    main()
