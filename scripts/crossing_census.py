#!/usr/bin/env python3
"""Nets across the SRAM tiers and bands of a frc layout by class, and the cells that the layout adds."""

import argparse
import re
import sys
from bisect import bisect_left, bisect_right
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_census  # noqa: E402
import congestion_regions  # noqa: E402
import tier_crossings  # noqa: E402

GCELL = congestion_regions.GCELL
PITCH = congestion_regions.PITCH
RAIL_SHARE = congestion_regions.RAIL_SHARE
VERTICAL = ("met2", "met4")
HORIZONTAL = ("met1", "met3")

ADDED_ORIGINS = {"clock tree", "hold repair", "timing and electrical repair", "port buffer", "antenna repair", "ECO"}
SRAM_KINDS = [("din", "write data"), ("dout", "read data"), ("addr", "address"), ("clk", "clock"),
              ("csb", "enable/control"), ("web", "enable/control"), ("wmask", "enable/control"),
              ("spare_wen", "enable/control")]
CLOCK_PINS = {"CLK", "clk0", "clk1"}
SCAN_TWINS = {"dfxtp": "sdfxtp", "dfrtp": "sdfrtp", "dfstp": "sdfstp", "edfxtp": "sedfxtp", "dfbbp": "sdfbbp",
              "dfrbp": "sdfrbp", "dfxbp": "sdfxbp", "dfsbp": "sdfsbp"}


def fail(message):
    raise SystemExit(f"FAIL  {message}")


def origin(name, master):
    for label, pattern in cell_census.ORIGINS:
        if re.search(pattern, name) or re.search(pattern, master):
            return label
    return None


def reason(name):
    if name.startswith("clkbuf_"):
        return "clkbuf"
    if name.startswith("ctl_clk_delay"):
        return "ctl_clk_delay"
    match = re.match(r"([a-z_]+?)_?\d+$", name)
    if not match:
        fail(f"no repair reason in the cell name {name}")
    return match.group(1)


def base(master):
    """Function of a cell master without the library prefix and the drive strength."""
    match = re.fullmatch(r"sky130_fd_sc_hd__(\w+?)_(\d+|lp|lp2)", master)
    return match.group(1) if match else master


# Views

def read_lef(paths):
    """Size and signal pins of every macro: {master: (width, height, {pin: (direction, use, rect)})}."""
    views = {}
    for path in paths:
        text = Path(path).read_text()
        found = 0
        for match in re.finditer(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                use = re.search(r"USE (\w+)", pin_body)
                use = use.group(1) if use else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                if not direction:
                    fail(f"{path}: pin {pin_name} of {name} has no DIRECTION")
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                rect = tuple(float(value) for value in rect.groups()) if rect else None
                pins[pin_name] = (direction.group(1), use, rect)
            views[name] = (float(size.group(1)), float(size.group(2)), pins)
            found += 1
        if not found:
            fail(f"{path}: no MACRO read")
    return views


def read_netlist(path):
    """Instance masters of the synthesized netlist."""
    masters = {}
    for match in re.finditer(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\(", Path(path).read_text(), re.M):
        masters[match.group(2).lstrip("\\")] = match.group(1)
    if not masters:
        fail(f"{path}: no instances read")
    return masters


def section(text, keyword, path):
    start = re.search(rf"^{keyword} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {keyword}", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path}: no {keyword} section")
    return int(start.group(1)), text[start.end():end]


def statements(body):
    return [item.strip() for item in body.split(";") if item.strip().startswith("-")]


class Layout:
    def __init__(self, path, views):
        self.path = path
        text = Path(path).read_text()
        dbu = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not dbu:
            fail(f"{path}: no UNITS")
        self.dbu = int(dbu.group(1))
        _, self.core, _ = congestion_regions.read_def(path)

        count, body = section(text, "COMPONENTS", path)
        self.cells = {}
        for statement in statements(body):
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
            if not match:
                fail(f"{path}: component not read: {statement[:120]}")
            name, master, x, y, orient = match.groups()
            if master not in views:
                fail(f"{path}: no view of {master}")
            self.cells[name.replace("\\", "")] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
        if len(self.cells) != count:
            fail(f"{path}: {len(self.cells)} components read of {count}")

        count, body = section(text, "PINS", path)
        self.ports = {}
        for statement in statements(body):
            name = re.match(r"- (\S+)", statement).group(1).replace("\\", "")
            if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
                continue
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if not direction or not placed:
                fail(f"{path}: pin not read: {statement[:120]}")
            self.ports[name] = (direction.group(1), int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu)

        count, body = section(text, "NETS", path)
        self.nets = {}
        for statement in statements(body):
            match = re.match(r"- (\S+)(.*)", statement, re.S)
            name, rest = match.group(1).replace("\\", ""), match.group(2)
            rest = rest.split(" + ", 1)[0]
            pins = [(cell.replace("\\", ""), pin.replace("\\", "")) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
            self.nets[name] = pins
        if len(self.nets) != count:
            fail(f"{path}: {len(self.nets)} nets read of {count}")

        self.views = views
        self.macros = {}
        for name, (master, x, y, orient) in self.cells.items():
            if master.startswith("sky130_sram"):
                width, height, _ = views[master]
                if orient in ("E", "W", "FE", "FW"):
                    fail(f"{path}: SRAM {name} is turned ({orient})")
                self.macros[name] = (x, y, x + width, y + height)
        if not self.macros:
            fail(f"{path}: no SRAM macros")
        self.regions = congestion_regions.regions(self.core, {sram_name(name): box for name, box in self.macros.items()})
        self.region_boxes = dict(self.regions)
        self.tiers = {}
        for name, box in self.regions:
            match = re.match(r"(north|middle|south) gap", name)
            if match:
                self.tiers[match.group(1)] = (self.core[0], box[1], self.core[2], box[3])
        if sorted(self.tiers) != ["middle", "north", "south"]:
            fail(f"{path}: tiers found: {sorted(self.tiers)}")
        # A tier's cut is taken where all of its SRAMs stand. The 1 KB coefficient RAMs are shorter than the
        # vector RAM, and the strip below them belongs to channel 1.
        self.tier_spans = {}
        for tier, box in self.tiers.items():
            members = [macro for macro in self.macros.values() if macro[1] < box[3] and macro[3] > box[1]]
            self.tier_spans[tier] = (max(macro[1] for macro in members), min(macro[3] for macro in members))

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith("sky130_sram"):
            return "sram"
        if "tapvpwrvgnd" in master:
            return "tap"
        if "__fill" in master or "__decap" in master:
            return "fill"
        if "__diode" in master:
            return "diode"
        if "__conb" in master:
            return "tie"
        return "std"

    def area(self, name):
        width, height, _ = self.views[self.cells[name][0]]
        return width * height

    def pin_direction(self, cell, pin):
        if cell == "PIN":
            if pin not in self.ports:
                fail(f"{self.path}: net pin on unknown port {pin}")
            return "OUTPUT" if self.ports[pin][0] == "INPUT" else "INPUT"
        master = self.cells[cell][0]
        pins = self.views[master][2]
        if pin not in pins:
            fail(f"{self.path}: {master} has no pin {pin}")
        return pins[pin][0]

    def position(self, cell, pin):
        if cell == "PIN":
            return self.ports[pin][1:]
        master, x, y, orient = self.cells[cell]
        width, height, pins = self.views[master]
        if not master.startswith("sky130_sram"):
            return x + width / 2, y + height / 2
        rect = pins[pin][2]
        if rect is None:
            fail(f"{master} pin {pin} has no shape")
        px, py = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        if orient in ("S", "FN"):
            px = width - px
        if orient in ("S", "FS"):
            py = height - py
        return x + px, y + py

    def location(self, point, cell=None):
        """Band, tier or SRAM edge that a pin lies in, with SRAM pins moved just outside their edge."""
        x, y = point
        if cell in self.macros:
            box = self.macros[cell]
            distances = {"W": x - box[0], "E": box[2] - x, "S": y - box[1], "N": box[3] - y}
            edge = min(distances, key=distances.get)
            x += {"W": -1.0, "E": 1.0}.get(edge, 0.0)
            y += {"S": -1.0, "N": 1.0}.get(edge, 0.0)
        for name, box in self.regions:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                match = re.match(r"(north|middle|south) gap", name)
                return f"{match.group(1)} tier" if match else name
        for name, box in self.tiers.items():
            if box[1] <= y < box[3]:
                return f"{name} tier"
        return "outside"


def sram_name(name):
    return name.replace(".u_macro", "")


def group_of(owner):
    if owner is None:
        return "(unowned)"
    match = re.match(r"u_win_rd\.((?:cur|prv)_cache_[yc])$", owner)
    if match:
        return "u_win_rd." + match.group(1)
    if owner.startswith("u_win_rd.p3_"):
        return "u_win_rd.p3"
    if owner.startswith("u_win_rd."):
        return "u_win_rd other"
    if owner.startswith("u_cg_") or owner.startswith("clockgate"):
        return "clock gates"
    if owner.startswith("u_rst_") or owner.startswith("u_sync_"):
        return "reset and sync"
    return owner.split(".", 1)[0]


def sram_kind(pin):
    for prefix, label in SRAM_KINDS:
        if pin.startswith(prefix):
            return label
    fail(f"SRAM pin {pin} of no known kind")


# Logical nets

class Logical:
    __slots__ = ("driver", "loads", "nets", "buffers", "klass", "points", "bbox", "repair_nets")

    def __init__(self):
        self.driver = None
        self.loads = []
        self.nets = []
        self.buffers = []
        self.klass = None
        self.points = []
        self.bbox = None
        self.repair_nets = set()


def build(layout, synthesized=None):
    """Traces every net through the cells that the layout added back to its driver and on to its loads, and
    names each standard cell's group from the register that the walk of tier_crossings reaches first."""
    cells = layout.cells
    added = {}
    for name, (master, x, y, orient) in cells.items():
        label = origin(name, master)
        if label in ADDED_ORIGINS:
            added[name] = label
    transparent = set()
    for name in added:
        pins = layout.views[cells[name][0]][2]
        inputs = [pin for pin, (direction, use, rect) in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, (direction, use, rect) in pins.items() if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            transparent.add(name)

    drivers = {}
    parent = {name: name for name in layout.nets}

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    through = defaultdict(list)
    for net, pins in layout.nets.items():
        sources = []
        for cell, pin in pins:
            if cell != "PIN" and cell not in cells:
                fail(f"{layout.path}: net {net} names unknown cell {cell}")
            if cell != "PIN" and layout.kind(cell) in ("diode", "tap", "fill"):
                continue
            if layout.pin_direction(cell, pin) == "OUTPUT":
                sources.append((cell, pin))
            if cell in transparent:
                through[cell].append(net)
        if len(sources) > 1:
            fail(f"{layout.path}: net {net} has {len(sources)} drivers")
        drivers[net] = sources[0] if sources else None
    for cell, nets in through.items():
        for net in nets[1:]:
            parent[find(net)] = find(nets[0])

    logical = defaultdict(Logical)
    for net, pins in layout.nets.items():
        item = logical[find(net)]
        item.nets.append(net)
        source = drivers[net]
        if source and source[0] in transparent:
            item.repair_nets.add(net)
        elif source:
            if item.driver and item.driver != source:
                fail(f"{layout.path}: logical net of {net} has two drivers")
            item.driver = source
        for cell, pin in pins:
            if cell == "PIN" or cell not in transparent:
                if (cell, pin) != source and (cell == "PIN" or layout.kind(cell) not in ("diode", "tap", "fill")):
                    item.loads.append((cell, pin))
    for cell in transparent:
        if through[cell]:
            logical[find(through[cell][0])].buffers.append(cell)
    net_logical = {net: logical[find(net)] for net in layout.nets}
    logical = list(logical.values())

    walk_cells = {name: None for name in cells if layout.kind(name) == "std" and name not in transparent}
    walk_nets = []
    for item in logical:
        members = [cell for cell, pin in ([item.driver] if item.driver else []) + item.loads if cell in walk_cells]
        walk_nets.append(members)
    owner = tier_crossings.owners(walk_cells, walk_nets)

    def end_group(cell, pin=None):
        if cell == "PIN":
            return "port " + re.sub(r"\[\d+\]$", "", pin) if pin else "ports"
        kind = layout.kind(cell)
        if kind == "sram":
            return sram_name(cell)
        if kind == "tie":
            return "tie cells"
        return group_of(owner.get(cell))

    for item in logical:
        ends = ([item.driver] if item.driver else []) + item.loads
        item.points = [layout.position(cell, pin) for cell, pin in ends]
        if item.points:
            xs = [point[0] for point in item.points]
            ys = [point[1] for point in item.points]
            item.bbox = (min(xs), min(ys), max(xs), max(ys))
        item.klass = classify(layout, item, end_group)
    groups = {name: end_group(name) for name in cells if layout.kind(name) in ("std", "tie", "sram")}
    return {"added": added, "transparent": transparent, "logical": logical, "net_logical": net_logical,
            "owner": owner, "groups": groups, "end_group": end_group}


def classify(layout, item, end_group):
    if item.driver is None:
        return "undriven"
    cell, pin = item.driver
    if cell != "PIN" and layout.kind(cell) == "tie":
        return "constant"
    clock_loads = sum(1 for load_cell, load_pin in item.loads if load_pin in CLOCK_PINS)
    if item.loads and clock_loads * 2 > len(item.loads):
        root = pin if cell == "PIN" else end_group(cell)
        return f"clock from {root}"
    touched = defaultdict(set)
    for end_cell, end_pin in [item.driver] + item.loads:
        if end_cell != "PIN" and end_cell in layout.macros:
            touched[sram_name(end_cell)].add(sram_kind(end_pin))
    if touched:
        kinds = sorted(set().union(*touched.values()))
        return f"bus {'+'.join(sorted(touched))} {'+'.join(kinds)}"
    loads = Counter(end_group(load_cell, load_pin) for load_cell, load_pin in item.loads)
    target = min(loads, key=lambda key: (-loads[key], key)) if loads else "(none)"
    return f"logic {end_group(cell, pin)} -> {target}"


# Guides

def read_guides(path):
    """Per net, the route boxes on met1 to met4 in microns."""
    boxes = defaultdict(list)
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts or parts[0] in ("(", ")"):
                continue
            if len(parts) == 1:
                net = parts[0].replace("\\", "")
                continue
            if len(parts) != 5 or net is None:
                fail(f"{path}:{number}: guide line not read: {line.strip()}")
            if parts[4] in PITCH:
                x1, y1, x2, y2 = (int(value) / 1000.0 for value in parts[:4])
                boxes[net].append((x1, y1, x2, y2, parts[4]))
    if not boxes:
        fail(f"{path}: no guides read")
    return boxes


def cut_grid(low, high):
    cuts = []
    index = int(low / GCELL)
    while index * GCELL < high - 1e-6:
        if index * GCELL > low + 1e-6:
            cuts.append(index * GCELL)
        index += 1
    return cuts


# Census across a region

def census(layout, model, guides, name, box, upright, layers, span=None):
    """Nets and guide tracks across the busiest cut of a region and over the whole region, by class. With span,
    the busiest cut, the height shares and the means are taken within it, and the peaks of each layer over the
    whole region are kept beside them."""
    outer = cut_grid(*((box[1], box[3]) if upright else (box[0], box[2])))
    low, high = span if span else ((box[1], box[3]) if upright else (box[0], box[2]))
    side_low, side_high = (box[0], box[2]) if upright else (box[1], box[3])
    cuts = cut_grid(low, high)
    if not cuts:
        fail(f"{name}: no gcell cuts")
    axis = 1 if upright else 0
    other = 0 if upright else 1

    # Nets whose pins span a cut
    spans = []
    for item in model["logical"]:
        if not item.bbox:
            continue
        start, stop = item.bbox[axis], item.bbox[axis + 2]
        if stop <= low or start >= high or stop - start <= 0:
            continue
        if name.endswith(" tier"):
            inside = True
        else:
            inside = any(side_low - 1.0 <= point[other] <= side_high + 1.0 for point in item.points)
        if inside:
            spans.append((start, stop, item))

    # Guide boxes across the cuts
    crossings = []
    peaks = {layer: [0] * (len(outer) + 1) for layer in layers}
    if guides is not None:
        for net, boxes in guides.items():
            item = model["net_logical"].get(net)
            if item is None:
                fail(f"guide net {net} is not in {layout.path}")
            repair = net in item.repair_nets
            for x1, y1, x2, y2, layer in boxes:
                if layer not in layers:
                    continue
                across = (x1 + x2) / 2 if upright else (y1 + y2) / 2
                if not side_low <= across < side_high:
                    continue
                start, stop = (y1, y2) if upright else (x1, x2)
                head, tail = bisect_right(outer, start + 1e-6), bisect_left(outer, stop - 1e-6)
                if tail > head:
                    peaks[layer][head] += 1
                    peaks[layer][tail] -= 1
                first = bisect_right(cuts, start + 1e-6)
                last = bisect_left(cuts, stop - 1e-6)
                if last > first:
                    crossings.append((first, last, layer, repair, item))

    net_count = [0] * (len(cuts) + 1)
    for start, stop, item in spans:
        first = bisect_right(cuts, start)
        last = bisect_left(cuts, stop)
        if last > first:
            net_count[first] += 1
            net_count[last] -= 1
    track_count = [0] * (len(cuts) + 1)
    for first, last, layer, repair, item in crossings:
        track_count[first] += 1
        track_count[last] -= 1
    nets_at, tracks_at = [], []
    running_nets = running_tracks = 0
    for index in range(len(cuts)):
        running_nets += net_count[index]
        running_tracks += track_count[index]
        nets_at.append(running_nets)
        tracks_at.append(running_tracks)
    # Cuts within a gcell of the edge take the pin stubs of the cells beside the region, so skip them
    inner = [index for index, cut in enumerate(cuts) if low + GCELL < cut < high - GCELL] or list(range(len(cuts)))
    key = tracks_at if guides is not None else nets_at
    busiest = max(inner, key=lambda index: (key[index], -index))
    cut = cuts[busiest]

    rows = defaultdict(lambda: {"nets": 0, "routed": set(), "share": 0.0, "mean": 0.0, "repair": 0,
                                **{layer: 0 for layer in layers}})
    for start, stop, item in spans:
        if start < cut < stop:
            rows[item.klass]["nets"] += 1
        rows[item.klass]["share"] += (min(stop, high) - max(start, low)) / (high - low)
    for first, last, layer, repair, item in crossings:
        row = rows[item.klass]
        row["mean"] += (last - first) / len(cuts)
        if first <= busiest < last:
            row[layer] += 1
            row["routed"].add(id(item))
            if repair:
                row["repair"] += 1
    layer_peaks = {}
    for layer, steps in peaks.items():
        running, best = 0, 0
        for step in steps[:-1]:
            running += step
            best = max(best, running)
        layer_peaks[layer] = best
    return {"name": name, "cut": cut, "cuts": len(cuts), "rows": rows, "nets_at": nets_at, "tracks_at": tracks_at,
            "busiest": busiest, "layers": layers, "inner": inner, "span": (low, high), "peaks": layer_peaks}


def supply(layout, name, upright, rails=RAIL_SHARE):
    """Free tracks that a region offers across its cut, on the basis of congestion_regions.py."""
    layers = VERTICAL if upright else HORIZONTAL
    if name.endswith(" tier"):
        tier = name.split()[0]
        box = layout.tiers[tier]
        parts = [region for region, _ in layout.regions if region.startswith(f"{tier} gap")]
        east = layout.region_boxes.get("east region")
        if east and east[1] <= box[1] + 1.0 and box[3] <= east[3] + 1.0:
            parts.append("east region")
        total = 0.0
        for part in parts:
            width = layout.region_boxes[part][2] - layout.region_boxes[part][0]
            total += sum(width / PITCH[layer] * (1 - rails[layer]) for layer in layers)
        return total, parts
    box = layout.region_boxes[name]
    span = (box[2] - box[0]) if upright else (box[3] - box[1])
    return sum(span / PITCH[layer] * (1 - rails[layer]) for layer in layers), [name]


def print_census(result, free, parts, with_guides, top, strap_free=None, strap_pitch=None):
    rows = result["rows"]
    layers = result["layers"]
    total = lambda field: sum(row[field] if field != "routed" else len(row["routed"]) for row in rows.values())
    tracks = lambda row: sum(row[layer] for layer in layers)
    direction = "y" if result["name"].endswith(" tier") or result["name"] == "east region" else "x"
    print(f"\n{result['name']}: busiest cut at {direction} = {result['cut']:.1f} um "
          f"({'by guide tracks' if with_guides else 'by nets'}) of {result['cuts']} cuts from {result['span'][0]:.1f} "
          f"to {result['span'][1]:.1f} um")
    header = f"  {'class':<58} {'nets':>6} {'share':>7}"
    if with_guides:
        header += f" {'routed':>6} " + " ".join(f"{layer:>5}" for layer in layers) + f" {'tracks':>6} {'mean':>7} {'repair':>6}"
    print(header)
    order = sorted(rows.items(), key=lambda pair: (-(tracks(pair[1]) if with_guides else pair[1]["nets"]),
                                                   -pair[1]["share"], pair[0]))
    for klass, row in order[:top]:
        line = f"  {klass:<58} {row['nets']:6d} {row['share']:7.1f}"
        if with_guides:
            share = 100.0 * row["repair"] / tracks(row) if tracks(row) else 0.0
            line += (f" {len(row['routed']):6d} " + " ".join(f"{row[layer]:5d}" for layer in layers)
                     + f" {tracks(row):6d} {row['mean']:7.1f} {share:5.0f}%")
        print(line)
    all_tracks = sum(tracks(row) for row in rows.values())
    line = f"  {'total':<58} {total('nets'):6d} {total('share'):7.1f}"
    if with_guides:
        share = 100.0 * total("repair") / all_tracks if all_tracks else 0.0
        line += (f" {total('routed'):6d} " + " ".join(f"{total(layer):5d}" for layer in layers)
                 + f" {all_tracks:6d} {total('mean'):7.1f} {share:5.0f}%")
    print(line)
    if with_guides:
        print(f"  supply {free:.0f} free tracks on {'+'.join(layers)} ({', '.join(parts)}), demand at the busiest cut "
              f"{all_tracks} ({100.0 * all_tracks / free:.0f}%)")
        if strap_free is not None and abs(strap_free - free) > 0.5:
            print(f"  with met4 straps every {strap_pitch:g} um the supply is {strap_free:.0f} "
                  f"({100.0 * all_tracks / strap_free:.0f}%)")
        print("  peak of each layer over every cut of the region, as congestion_regions.py counts: "
              + ", ".join(f"{layer} {value}" for layer, value in result["peaks"].items()))
    # Summary by kind of class
    kinds = defaultdict(lambda: [0, 0.0, 0, 0])
    for klass, row in rows.items():
        if klass.startswith("logic "):
            source, target = klass[6:].split(" -> ")
            kind = "logic within a group" if source == target else "logic between groups"
        else:
            kind = klass.split()[0]
        kinds[kind][0] += row["nets"]
        kinds[kind][1] += row["share"]
        kinds[kind][2] += tracks(row)
        kinds[kind][3] += row["repair"]
    print("  by kind: " + "; ".join(
        f"{kind} {values[0]} nets" + (f", {values[2]} tracks ({100.0 * values[3] / values[2]:.0f}% repair)"
                                      if with_guides and values[2] else "")
        for kind, values in sorted(kinds.items(), key=lambda pair: -(pair[1][2] if with_guides else pair[1][0]))))
    groups = Counter()
    for klass, row in rows.items():
        if klass.startswith("logic "):
            for group in set(klass[6:].split(" -> ")):
                groups[group] += tracks(row) if with_guides else row["nets"]
        elif klass.startswith("bus "):
            groups["SRAM buses"] += tracks(row) if with_guides else row["nets"]
    print(f"  {'tracks' if with_guides else 'nets'} of logic by group at either end: "
          + ", ".join(f"{group} {value}" for group, value in groups.most_common(12)))


# Repair census

def stage_label(path):
    match = re.search(r"\d+_[a-z_]+$", Path(path).stem)
    return match.group(0) if match else Path(path).stem


def stage_names(path):
    text = Path(path).read_text()
    count, body = section(text, "COMPONENTS", path)
    names = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", body, re.M):
        names[match.group(1).replace("\\", "")] = match.group(2)
    if len(names) != count:
        fail(f"{path}: {len(names)} components read of {count}")
    return names


def area_of(views, master):
    width, height, _ = views[master]
    return width * height


def master_changes(views, synthesized, masters):
    """Cells of the synthesized netlist whose master differs: scan twins, resizing and other changes."""
    counts = Counter()
    areas = defaultdict(float)
    removed = [name for name, master in synthesized.items() if name not in masters and not master.startswith("sky130_sram")]
    for name, master in masters.items():
        old = synthesized.get(name)
        if old is None or old == master:
            continue
        if SCAN_TWINS.get(base(old)) == base(master):
            kind = "scan twin"
        elif base(old) == base(master):
            kind = "resized up" if area_of(views, master) > area_of(views, old) else "resized down"
        else:
            kind = f"other ({base(old)} to {base(master)})"
        counts[kind] += 1
        areas[kind] += area_of(views, master) - area_of(views, old)
    removed_area = sum(area_of(views, synthesized[name]) for name in removed)
    return counts, areas, len(removed), removed_area


def repair_census(layout, model, synthesized, stage_files, views, top):
    cells = layout.cells
    added = dict(model["added"])
    extra = []
    for name, (master, x, y, orient) in cells.items():
        kind = layout.kind(name)
        if name in added or name in synthesized or kind in ("tap", "fill", "diode"):
            continue
        if kind == "tie":
            added[name] = "tie"
        else:
            extra.append(name)
    if extra:
        fail("cells of neither synthesis nor a known repair: " + ", ".join(sorted(extra)[:10]))

    def reason_of(name):
        return "tie" if added[name] == "tie" else reason(name)

    print("\nlayout-added cells by reason")
    print(f"  {'reason':<16} {'origin':<30} {'cells':>7} {'area um2':>10} {'buffers':>8}")
    by_reason = defaultdict(lambda: [0, 0.0, 0, ""])
    for name, label in added.items():
        row = by_reason[reason_of(name)]
        row[0] += 1
        row[1] += layout.area(name)
        row[2] += name in model["transparent"]
        row[3] = label
    for key, (count, area, buffers, label) in sorted(by_reason.items(), key=lambda pair: -pair[1][1]):
        print(f"  {key:<16} {label:<30} {count:7d} {area:10.0f} {buffers:8d}")
    print(f"  {'total':<16} {'':<30} {sum(row[0] for row in by_reason.values()):7d} "
          f"{sum(row[1] for row in by_reason.values()):10.0f} {sum(row[2] for row in by_reason.values()):8d}")

    # First stage
    own = stage_label(layout.path)
    if stage_files:
        stages = [(stage_label(path), stage_names(path)) for path in stage_files]
        labels = [label for label, _ in stages]
        first = {}
        for name in added:
            first[name] = next((label for label, names in stages if name in names), own)
        print("\nlayout-added cells of this layout by the first stage that holds them (by name; cells, um2)")
        columns = labels + ([own] if own in first.values() else [])
        print(f"  {'reason':<16} " + " ".join(f"{label[:16]:>16}" for label in columns))
        table = defaultdict(Counter)
        table_area = defaultdict(lambda: defaultdict(float))
        for name, label in first.items():
            table[reason_of(name)][label] += 1
            table_area[reason_of(name)][label] += layout.area(name)
        for key in sorted(table, key=lambda item: -sum(table[item].values())):
            print(f"  {key:<16} " + " ".join(f"{table[key][label]:7d} {table_area[key][label]:8.0f}" for label in columns))
        print(f"  {'total':<16} " + " ".join(
            f"{sum(table[key][label] for key in table):7d} {sum(table_area[key][label] for key in table):8.0f}"
            for label in columns))
        print("\neach stage's own cells and masters against the synthesized netlist")
        print(f"  {'stage':<16} {'added':>7} {'added um2':>10} {'buffers um2':>11} {'resized':>8} {'resize um2':>10} "
              f"{'removed':>8} {'removed um2':>11} {'net um2':>9}")
        for label, names in stages + [(own, {name: value[0] for name, value in cells.items()})]:
            stage_added = [name for name, master in names.items()
                           if name not in synthesized and not re.search(r"tapvpwrvgnd|__fill|__decap|__diode", master)]
            added_area = sum(area_of(views, names[name]) for name in stage_added)
            buffer_area = sum(area_of(views, names[name]) for name in stage_added if not name.startswith("remap")
                              and not names[name].endswith("conb_1"))
            counts, areas, removed, removed_area = master_changes(views, synthesized, names)
            resized = counts["resized up"] + counts["resized down"]
            resize_area = areas["resized up"] + areas["resized down"]
            print(f"  {label[:16]:<16} {len(stage_added):7d} {added_area:10.0f} {buffer_area:11.0f} {resized:8d} "
                  f"{resize_area:10.0f} {removed:8d} {removed_area:11.0f} {added_area + resize_area - removed_area:9.0f}")

    # Master changes of this layout
    counts, areas, removed, removed_area = master_changes(views, synthesized, {name: value[0] for name, value in cells.items()})
    synthesis_area = sum(area_of(views, master) for master in synthesized.values() if not master.startswith("sky130_sram"))
    print(f"\nsynthesized standard cells: {sum(1 for m in synthesized.values() if not m.startswith('sky130_sram'))}, "
          f"{synthesis_area:.0f} um2 (flops before the scan swap)")
    print("  master changes against the synthesized netlist")
    for kind, count in sorted(counts.items(), key=lambda pair: -pair[1]):
        print(f"    {kind:<40} {count:7d} cells {areas[kind]:+10.0f} um2")
    print(f"    {'removed from the layout':<40} {removed:7d} cells {-removed_area:+10.0f} um2")
    buffers = sum(layout.area(name) for name in model["transparent"])
    logic = sum(layout.area(name) for name in added if name not in model["transparent"])
    resize = areas["resized up"] + areas["resized down"]
    print(f"  area added by buffers and inverters {buffers:.0f} um2, by other added cells (remap, ties) {logic:.0f} um2, "
          f"by resizing {resize:+.0f} um2, total {buffers + logic + resize - removed_area:+.0f} um2 "
          f"({100.0 * (buffers + logic + resize - removed_area) / synthesis_area:+.1f}% of synthesis)")

    # Unit pairs served
    served = defaultdict(lambda: [0, 0.0])
    for item in model["logical"]:
        for name in item.buffers:
            if name in added:
                served[item.klass][0] += 1
                served[item.klass][1] += layout.area(name)
    for name in added:
        if name not in model["transparent"]:
            klass = f"{reason_of(name)} in {model['groups'].get(name, '(none)')}"
            served[klass][0] += 1
            served[klass][1] += layout.area(name)
    print(f"\nlayout-added cells by the class of the logical net they serve (top {top})")
    print(f"  {'class':<58} {'cells':>7} {'area um2':>10}")
    for klass, (count, area) in sorted(served.items(), key=lambda pair: -pair[1][1])[:top]:
        print(f"  {klass:<58} {count:7d} {area:10.0f}")

    # Buffered logical nets
    spans = defaultdict(lambda: [0, 0, 0, 0.0, []])
    tier_mids = {name: (box[1] + box[3]) / 2 for name, box in layout.tiers.items()}
    ends_of = {}
    for item in model["logical"]:
        if not item.bbox or item.klass.startswith("clock") or item.klass == "constant":
            continue
        ends = [item.driver] + item.loads
        places = {layout.location(point, cell) for (cell, pin), point in zip(ends, item.points)}
        crossed = [name for name, middle in tier_mids.items() if item.bbox[1] < middle < item.bbox[3]]
        if crossed:
            kind = "ends across a tier"
        elif len(places) > 1:
            kind = "ends in different bands"
        else:
            kind = "ends in one band or tier"
        ends_of[id(item)] = kind
        hpwl = item.bbox[2] - item.bbox[0] + item.bbox[3] - item.bbox[1]
        row = spans[kind]
        row[0] += 1
        buffers = [name for name in item.buffers if name in added]
        if buffers:
            row[1] += 1
            row[2] += len(buffers)
            row[3] += sum(layout.area(name) for name in buffers)
            row[4].append(hpwl)
    print("\nlogical nets with layout-added buffers (clock trees and ties apart), by where their ends lie")
    print(f"  {'ends':<26} {'nets':>7} {'buffered':>8} {'share':>6} {'buffers':>8} {'area um2':>9} "
          f"{'median hpwl':>11} {'mean hpwl':>9} {'>1 mm':>6}")
    for kind in ("ends in one band or tier", "ends in different bands", "ends across a tier"):
        count, buffered, buffers, area, lengths = spans[kind]
        lengths.sort()
        median = lengths[len(lengths) // 2] if lengths else 0.0
        mean = sum(lengths) / len(lengths) if lengths else 0.0
        share = 100.0 * buffered / count if count else 0.0
        print(f"  {kind:<26} {count:7d} {buffered:8d} {share:5.0f}% {buffers:8d} {area:9.0f} {median:11.0f} "
              f"{mean:9.0f} {sum(1 for value in lengths if value > 1000):6d}")
    bins = [0, 100, 300, 1000, 2000, 1e9]
    lengths = sorted(value for kind in spans for value in spans[kind][4])
    print("  buffered nets by half-perimeter: " + ", ".join(
        f"{low:.0f} to {high:.0f} um {sum(1 for value in lengths if low <= value < high)}" if high < 1e8 else
        f"over {low:.0f} um {sum(1 for value in lengths if value >= low)}" for low, high in zip(bins, bins[1:])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="folders with the SRAM LEF files")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--guides", help="route guides of a global route")
    parser.add_argument("--guide-def", help="the DEF whose nets the guides were written for, if not the layout's")
    parser.add_argument("--stages", nargs="*", default=[], help="DEFs of earlier stages, in flow order")
    parser.add_argument("--strap-pitch", type=float, help="met4 strap pitch of the layout in um, for a second supply")
    parser.add_argument("--cell-groups", help="write every standard cell's group here")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()
    strap_rails = None
    if args.strap_pitch:
        strap_rails = dict(RAIL_SHARE, met4=(1.6 + 2 * 0.3) / args.strap_pitch)

    lef_files = [args.cell_lef] + [str(path) for folder in args.lef for path in sorted(Path(folder).glob("*.lef"))]
    views = read_lef(lef_files)
    synthesized = read_netlist(args.netlist)
    for name, master in synthesized.items():
        if master not in views:
            fail(f"{args.netlist}: no view of {master}")

    layout = Layout(args.def_file, views)
    model = build(layout)
    counted = layout
    counted_model = model
    guides = None
    if args.guides:
        guides = read_guides(args.guides)
        if args.guide_def:
            counted = Layout(args.guide_def, views)
            counted_model = build(counted)
        missing = [net for net in guides if net not in counted.nets]
        if missing:
            fail(f"{len(missing)} guide nets are not in {counted.path} (e.g. {', '.join(missing[:5])}); "
                 f"give the DEF that the guides were written for with --guide-def")
        unrouted = sum(1 for net, pins in counted.nets.items() if net not in guides and len(pins) > 1)
    print(f"layout {args.def_file}")
    print(f"core {layout.core[0]:.2f} {layout.core[1]:.2f} {layout.core[2]:.2f} {layout.core[3]:.2f}, "
          f"{len(layout.cells)} components, {len(layout.nets)} nets, {len(model['logical'])} logical nets, "
          f"{len(model['transparent'])} transparent added cells")
    if guides is not None:
        print(f"guides {args.guides}: {len(guides)} nets, counted on the nets of {counted.path}; "
              f"{unrouted} nets of two or more pins there have no guide")
    if counted is not layout:
        print(f"  the layout's own netlist has {sum(1 for net in layout.nets if net not in guides)} nets without a guide "
              f"and lacks {sum(1 for net in guides if net not in layout.nets)} guide nets, so sections 2 and 3 "
              f"describe {Path(counted.path).name}")

    # Units
    print("\n1. standard cells by group (layout-added buffers and inverters apart)")
    units = defaultdict(lambda: [0, 0.0])
    for name, group in model["groups"].items():
        if name in model["transparent"] or layout.kind(name) != "std":
            continue
        units[group][0] += 1
        units[group][1] += layout.area(name)
    for group, (count, area) in sorted(units.items(), key=lambda pair: -pair[1][1]):
        print(f"  {group:<28} {count:7d} cells {area:10.0f} um2")
    unowned = units["(unowned)"][0] if "(unowned)" in units else 0
    print(f"  {unowned} cells reached no register")
    if args.cell_groups:
        with open(args.cell_groups, "w") as handle:
            for name, group in sorted(model["groups"].items()):
                role = "added buffer" if name in model["transparent"] else layout.kind(name)
                handle.write(f"{name}\t{layout.cells[name][0]}\t{role}\t{group}\n")

    print("\n2. nets across each tier (nets: pins on both sides of the cut; share: summed over the tier's height;")
    print("   routed: nets with guides across the cut; mean: tracks averaged over all cuts; repair: share of the")
    print("   tracks on nets driven by layout-added buffers)")
    for tier in ("north", "middle", "south"):
        name = f"{tier} tier"
        box = counted.tiers[tier]
        result = census(counted, counted_model, guides, name, box, True, VERTICAL, counted.tier_spans[tier])
        free, parts = supply(counted, name, True)
        strap_free = supply(counted, name, True, strap_rails)[0] if strap_rails else None
        print_census(result, free, parts, guides is not None, args.top, strap_free, args.strap_pitch)

    print("\n3. nets along each band (cut across the band's length; the east region is taller than wide, so its cut")
    print("   is horizontal and counts met2 and met4, as congestion_regions.py does)")
    for name in ("north strip", "channel 1", "channel 2", "south strip", "east region"):
        box = counted.region_boxes[name]
        upright = (box[3] - box[1]) > (box[2] - box[0])
        result = census(counted, counted_model, guides, name, box, upright, VERTICAL if upright else HORIZONTAL)
        free, parts = supply(counted, name, upright)
        strap_free = supply(counted, name, upright, strap_rails)[0] if strap_rails else None
        print_census(result, free, parts, guides is not None, args.top, strap_free, args.strap_pitch)

    print("\n4. repair census")
    repair_census(layout, model, synthesized, args.stages, views, args.top)


if __name__ == "__main__":
    main()
