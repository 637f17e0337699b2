#!/usr/bin/env python3
"""Writes a copy of the hand-off views with planted faults, for check_views.py to refuse."""

import argparse
import re
import sys
from pathlib import Path


def move_pin(text, name):
    """The pin's LEF shapes mirrored to the opposite side of the outline."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    width, height = float(size[1]), float(size[2])
    block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not block:
        sys.exit("no pin %s in the LEF" % name)

    def mirror(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        if y2 == height or y1 == 0:
            y1, y2 = height - y2, height - y1
        else:
            x1, x2 = width - x2, width - x1
        return "%sRECT  %g %g %g %g ;" % (match.group(1), x1, y1, x2, y2)

    moved, count = re.subn(r"^(\s*)RECT\s+([-\d.\s]+?)\s*;", mirror, block[0], flags=re.M)
    if not count:
        sys.exit("pin %s has no shape in the LEF" % name)
    return text[:block.start()] + moved + text[block.end():]


def scale_arcs(text, name, factor):
    """Every table value of one pin's timing groups times the factor."""
    block = re.search(r'^    pin\("%s"\) \{\n.*?^    \}\n' % re.escape(name), text, re.M | re.S)
    if not block or "timing()" not in block[0]:
        sys.exit("no timing arcs for %s in the Liberty view" % name)

    def scale(match):
        values = ",".join("%.5f" % (float(value) * factor) for value in match.group(1).split(","))
        return '"%s"' % values

    scaled = re.sub(r'"(-?[\d.]+(?:,-?[\d.]+)*)"', scale, block[0])
    return text[:block.start()] + scaled + text[block.end():]


def empty_cell(source, target, name):
    """A copy of the GDS with one cell cut down to its outline on the boundary layer."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    cell = layout.cell(name)
    if cell is None:
        sys.exit("no cell %s in %s" % (name, source))
    outline = cell.bbox()
    cell.prune_subcells()
    cell.clear_shapes()
    cell.shapes(layout.layer(235, 4)).insert(outline)
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="folder of the hand-off views")
    parser.add_argument("target", type=Path, help="folder of the damaged copy")
    parser.add_argument("--move-pin", required=True, help="LEF pin to move to the opposite side")
    parser.add_argument("--scale-arcs", required=True, metavar="PORT:FACTOR",
                        help="Liberty pin whose arcs are scaled in the view of every corner")
    parser.add_argument("--empty-cell", required=True, help="GDS cell left as an empty box")
    args = parser.parse_args()

    # Views left as they are stand in the copy as links
    args.target.mkdir(parents=True, exist_ok=True)
    for view in sorted(args.source.glob("frc*")):
        link = args.target / view.name
        if link.is_symlink() or link.exists():
            link.unlink()
        if view.suffix not in (".lef", ".lib", ".gds"):
            link.symlink_to(view.resolve())

    lef = args.source / "frc.lef"
    (args.target / lef.name).write_text(move_pin(lef.read_text(), args.move_pin))
    port, factor = args.scale_arcs.split(":")
    for lib in sorted(args.source.glob("frc_*.lib")):
        (args.target / lib.name).write_text(scale_arcs(lib.read_text(), port, float(factor)))
    empty_cell(args.source / "frc.gds", args.target / "frc.gds", args.empty_cell)
    print("moved %s in the LEF, scaled the arcs of %s by %s in %d Liberty views, left %s empty in the GDS"
          % (args.move_pin, port, factor, len(list(args.source.glob("frc_*.lib"))), args.empty_cell))


if __name__ == "__main__":
    main()
