#!/usr/bin/env python3
"""Band trees of the clock distribution, planned from the clock network that clock_bands.tcl lists."""

import argparse
import math
from collections import defaultdict

INVERTER = "sky130_fd_sc_hd__clkinv_16"
SMALL_INVERTER = "sky130_fd_sc_hd__clkinv_8"
BUFFER = "sky130_fd_sc_hd__clkbuf_16"
ROOT_BUFFER = "sky130_fd_sc_hd__clkbuf_8"
STAND_IN = "sky130_fd_sc_hd__clkdlybuf4s18_2"
GATE = "sky130_fd_sc_hd__sdlclkp_4"
LEAF_SIZES = [(0.015, "sky130_fd_sc_hd__clkbuf_4"), (0.035, "sky130_fd_sc_hd__clkbuf_8"), (1e9, BUFFER)]
# A spread gate's buffers are sized for about the same delay, 0.3 ns at ss, whatever their wire
FANOUT_SIZES = [(0.025, "sky130_fd_sc_hd__clkbuf_4"), (0.050, "sky130_fd_sc_hd__clkbuf_8"), (1e9, BUFFER)]
INVERTER_SIZES = [(0.020, "sky130_fd_sc_hd__clkinv_4"), (0.045, SMALL_INVERTER), (1e9, INVERTER)]
INPUT_CAP = {
    "sky130_fd_sc_hd__clkbuf_4": 0.0022, "sky130_fd_sc_hd__clkbuf_8": 0.0042, BUFFER: 0.0079, INVERTER: 0.0408,
    SMALL_INVERTER: 0.0216, "sky130_fd_sc_hd__clkinv_4": 0.0109, STAND_IN: 0.0025, GATE: 0.0042,
}
GATE_UPSIZE_LOAD = 0.012
WIRE_CAP = 0.00018
HALO = 6.0


def rmst(points):
    """Length of a rectilinear spanning tree over the points, the estimate of a net's wire (um)."""
    if len(points) < 2:
        return 0.0
    best = {index: abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1])
            for index in range(1, len(points))}
    total = 0.0
    while best:
        index = min(best, key=best.get)
        total += best.pop(index)
        x, y = points[index]
        for other in best:
            best[other] = min(best[other], abs(points[other][0] - x) + abs(points[other][1] - y))
    return total


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


def farthest_even(leaves, y):
    """The x on the row at y whose longest rectilinear wire to the leaves is shortest."""
    east = max(leaf["x"] + abs(leaf["y"] - y) for leaf in leaves)
    west = max(abs(leaf["y"] - y) - leaf["x"] for leaf in leaves)
    return (east - west) / 2.0


def point_along(legs, distance):
    """The point at a distance along a path of rectilinear legs."""
    for a, b in legs:
        leg = abs(b[0] - a[0]) + abs(b[1] - a[1])
        if distance <= leg:
            fraction = distance / leg if leg else 0.0
            return a[0] + (b[0] - a[0]) * fraction, a[1] + (b[1] - a[1]) * fraction
        distance -= leg
    return legs[-1][1]


def leaf_master(load):
    return next(master for limit, master in LEAF_SIZES if load <= limit)


def inverter_master(load):
    return next(master for limit, master in INVERTER_SIZES if load <= limit)


def split(items, budget, cap_of, place_of, driver=None):
    """Bisect items along the longer side until each part, driven from its median point or from the driver's
    point where one is given, fits the budget (pF)."""
    points = [place_of(item) for item in items]
    centre = driver or (median([point[0] for point in points]), median([point[1] for point in points]))
    load = sum(cap_of(item) for item in items) + WIRE_CAP * rmst([centre] + points)
    if load <= budget or len(items) == 1:
        return [(items, centre, load)]
    width = max(point[0] for point in points) - min(point[0] for point in points)
    height = max(point[1] for point in points) - min(point[1] for point in points)
    axis = 0 if width >= height else 1
    ordered = sorted(items, key=lambda item: place_of(item)[axis])
    half = sum(cap_of(item) for item in ordered) / 2.0
    running = 0.0
    cut = len(ordered) - 1
    for index, item in enumerate(ordered[:-1]):
        running += cap_of(item)
        if running >= half:
            cut = index + 1
            break
    return split(ordered[:cut], budget, cap_of, place_of, driver) + split(ordered[cut:], budget, cap_of, place_of, driver)


class Floorplan:
    """Tiers of macros, the bands above, between and below them with their middle lines, and the gaps."""

    def __init__(self, core, macros):
        self.core = core
        self.macros = macros
        self.tiers = []
        for left, bottom, right, top in sorted(macros, key=lambda box: -box[1]):
            if self.tiers and abs(bottom - self.tiers[-1]["bottom"]) < 50:
                tier = self.tiers[-1]
                tier["bottom"] = min(tier["bottom"], bottom)
                tier["top"] = max(tier["top"], top)
                tier["spans"].append((left, right))
            else:
                self.tiers.append({"bottom": bottom, "top": top, "spans": [(left, right)]})
        self.lines = []
        upper = core[3]
        for tier in self.tiers:
            self.lines.append((tier["top"] + upper) / 2.0)
            upper = tier["bottom"]
            tier["gaps"] = []
            edge = core[0]
            for left, right in sorted(tier["spans"]) + [(core[2], core[2])]:
                if left - edge >= 20.0:
                    tier["gaps"].append((edge, left))
                edge = max(edge, right)
        self.lines.append((core[1] + upper) / 2.0)

    def blocked(self, x, y):
        for left, bottom, right, top in self.macros:
            if left - HALO < x < right + HALO and bottom - HALO < y < top + HALO:
                return (left, bottom, right, top)
        return None

    def outside(self, x, y):
        """The point in the core, moved out of a macro and its halo across the nearest edge."""
        x = min(max(x, self.core[0] + 2.0), self.core[2] - 2.0)
        y = min(max(y, self.core[1] + 2.0), self.core[3] - 2.0)
        for _ in range(4):
            box = self.blocked(x, y)
            if not box:
                break
            left, bottom, right, top = box
            moves = [(x - left, left - HALO - 1.0, y), (right - x, right + HALO + 1.0, y),
                     (y - bottom, x, bottom - HALO - 1.0), (top - y, x, top + HALO + 1.0)]
            _, x, y = min(move for move in moves
                          if self.core[0] < move[1] < self.core[2] and self.core[1] < move[2] < self.core[3])
        return x, y

    def band_of(self, y):
        """The band whose middle line serves a point: its own band, or the nearer one inside a tier."""
        for index, tier in enumerate(self.tiers):
            if y >= tier["top"]:
                return index
            if y >= tier["bottom"]:
                return index if self.lines[index] - y <= y - self.lines[index + 1] else index + 1
        return len(self.tiers)

    def region_of(self, x, y):
        for index, tier in enumerate(self.tiers):
            if y >= tier["top"]:
                return ("band", index)
            if y >= tier["bottom"]:
                gaps = tier["gaps"]
                return ("gap", index, min(range(len(gaps)), key=lambda number: max(gaps[number][0] - x, 0, x - gaps[number][1])))
        return ("band", len(self.tiers))

    def column(self, x, upper, lower):
        """An x inside a gap of every tier between two bands, as near x as may be, or x if none is common."""
        low, high = -1e9, 1e9
        for tier in self.tiers[upper:lower]:
            left, right = min(tier["gaps"], key=lambda gap: max(gap[0] - x, 0, x - gap[1]))
            low, high = max(low, left + HALO + 4.0), min(high, right - HALO - 4.0)
        return x if low > high else min(max(x, low), high)

    def way(self, start, band, x_end):
        """Corners of the way from a point in the top band to a band's middle line at x_end."""
        x, y = start
        home = self.band_of(y)
        points = [(x, y), (x, self.lines[home])]
        if band != home:
            column = self.column(x, home, band)
            points += [(column, self.lines[home]), (column, self.lines[band])]
        points.append((x_end, self.lines[band]))
        return [point for index, point in enumerate(points) if index == 0 or point != points[index - 1]]


class Plan:
    def __init__(self, floorplan):
        self.floorplan = floorplan
        self.lines = []
        self.count = defaultdict(int)
        self.taken = defaultdict(int)
        self.summary = defaultdict(int)

    def spot(self, x, y):
        """Cells asked for at one point are spread over a small grid around it."""
        x, y = self.floorplan.outside(x, y)
        key = (round(x), round(y))
        index = self.taken[key]
        self.taken[key] += 1
        return self.floorplan.outside(x + 4.0 * (index % 6), y - 2.72 * (index // 6))

    def cell(self, prefix, master, x, y, source, role):
        self.count[prefix] += 1
        name = "%s_%d" % (prefix, self.count[prefix])
        x, y = self.spot(x, y)
        self.lines.append("cell %s %s %.2f %.2f %s" % (name, master, x, y, source))
        self.summary[role] += 1
        return name

    def connect(self, inst, pin, net):
        self.lines.append("connect %s %s %s" % (inst, pin, net))

    def place(self, inst, x, y):
        x, y = self.spot(x, y)
        self.lines.append("place %s %.2f %.2f" % (inst, x, y))
        return x, y


def read_dump(path):
    data = {"macros": [], "ports": {}, "roots": [], "gates": {}, "sinks": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "core":
            data["core"] = tuple(float(word) for word in words[1:5])
        elif words[0] == "macro":
            data["macros"].append(tuple(float(word) for word in words[2:6]))
        elif words[0] == "port":
            data["ports"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "root":
            data["roots"].append({"port": words[1], "name": words[2], "x": float(words[3]), "y": float(words[4])})
        elif words[0] == "gate":
            data["gates"][words[2]] = {"group": words[1], "name": words[2], "sinks": []}
        elif words[0] == "sink":
            data["sinks"].append({"group": words[1], "gate": words[2], "inst": words[3], "pin": words[4],
                                  "x": float(words[5]), "y": float(words[6]), "cap": float(words[7])})
    return data


def tag_of(name):
    return "".join(character if character.isalnum() else "_" for character in name).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("network", help="clock network as clock_bands.tcl lists it")
    parser.add_argument("plan", help="cells and connections to make")
    parser.add_argument("--leaf-load", type=float, default=0.060, help="most that a leaf driver drives (pF)")
    parser.add_argument("--leaf-span", type=float, default=200.0,
                        help="widest that a leaf driver's registers spread over two regions (um)")
    parser.add_argument("--gate-load", type=float, default=0.050, help="most that an inferred gate drives itself (pF)")
    parser.add_argument("--fanout-load", type=float, default=0.090, help="most that a spread gate's buffer drives (pF)")
    parser.add_argument("--port-fanout-load", type=float, default=0.200,
                        help="most that a buffer of a spread gate off the root gates drives (pF)")
    parser.add_argument("--stand-in-load", type=float, default=0.020, help="most that a stand-in for a gate drives (pF)")
    parser.add_argument("--tap-load", type=float, default=0.065, help="most that a tap drives (pF)")
    parser.add_argument("--node-load", type=float, default=0.120, help="most that a tree cell drives at a leaf node (pF)")
    parser.add_argument("--gate-node-load", type=float, default=0.100,
                        help="most that a tree cell drives at a leaf node where it drives spread gates (pF)")
    parser.add_argument("--gate-reach", type=float, default=50.0,
                        help="farthest that a spread gate stands from its band's middle line (um)")
    parser.add_argument("--relay-reach", type=float, default=1200.0,
                        help="longest way from a spread gate to a leaf driver without a relay (um)")
    parser.add_argument("--segment", type=float, default=320.0, help="widest leaf segment of a band tree (um)")
    parser.add_argument("--stage", type=float, default=650.0, help="longest wire that one trunk cell drives (um)")
    args = parser.parse_args()

    data = read_dump(args.network)
    floorplan = Floorplan(data["core"], data["macros"])
    plan = Plan(floorplan)
    gates = data["gates"]
    for sink in data["sinks"]:
        sink["x"], sink["y"] = floorplan.outside(sink["x"], sink["y"])
        if sink["gate"] != "-":
            gates[sink["gate"]]["sinks"].append(sink)

    # Sources: each root gate, and a buffer at each clock pin for the registers without a root gate. The root
    # gates stand in two rows beside the pin, which keeps the pin's own net short.
    sources = {}
    for port, (x, y) in data["ports"].items():
        gates_here = [root for root in data["roots"] if root["port"] == port]
        for index, root in enumerate(gates_here):
            root["x"], root["y"] = plan.place(root["name"], x + (7.5 if index % 2 else -7.5), y - 1.4 - 2.72 * (index // 2))
        rx, ry = floorplan.outside(x, y - 1.4 - 2.72 * ((len(gates_here) + 1) // 2))
        root = plan.cell("%s_root" % port, ROOT_BUFFER, rx, ry, "@port:" + port, "root buffers")
        sources[port] = {"port": port, "net": root, "x": rx, "y": ry}
        for root in gates_here:
            sources[root["name"]] = {"port": port, "net": "@out:" + root["name"], "x": root["x"], "y": root["y"]}

    # Leaf drivers below each inferred gate. A gate drives them itself where their load fits, or else through
    # buffers beside it, and then hangs on a leaf node of its band tree in a tap's place. A gate is upsized only
    # where it drives more than one leaf driver's worth.
    tap_loads = defaultdict(list)
    spread_gates = defaultdict(list)

    # A leaf driver's registers lie in one region (a band, or a gap of a tier) unless they are near each other.
    # One leaf of two registers 290 um apart, in the south band and in a gap of the south tier, was routed
    # through the crowded channel mouth by a detour of 180 um and gave 131 ps of clock slew at tt against the
    # bar of 120 ps.
    def gate_leaves(gate):
        parts = []
        for members, centre, load in split(gate["sinks"], args.leaf_load, lambda sink: sink["cap"],
                                           lambda sink: (sink["x"], sink["y"])):
            regions = defaultdict(list)
            for sink in members:
                regions[floorplan.region_of(sink["x"], sink["y"])].append(sink)
            xs = [sink["x"] for sink in members]
            ys = [sink["y"] for sink in members]
            if len(regions) > 1 and max(xs) - min(xs) + max(ys) - min(ys) > args.leaf_span:
                for region in sorted(regions):
                    parts += split(regions[region], args.leaf_load, lambda sink: sink["cap"],
                                   lambda sink: (sink["x"], sink["y"]))
            else:
                parts.append((members, centre, load))
        leaves = [{"members": members, "x": centre[0], "y": centre[1], "load": load} for members, centre, load in parts]
        for leaf in leaves:
            leaf["x"], leaf["y"] = floorplan.outside(leaf["x"], leaf["y"])
            leaf["master"] = leaf_master(leaf["load"])
        if len(leaves) == 1:
            x, y = leaves[0]["x"] - 6.0, leaves[0]["y"]
            load = INPUT_CAP[leaves[0]["master"]]
        else:
            x, y = floorplan.outside(median([leaf["x"] for leaf in leaves]), median([leaf["y"] for leaf in leaves]))
            load = sum(INPUT_CAP[leaf["master"]] for leaf in leaves) + WIRE_CAP * rmst([(x, y)] + [(leaf["x"], leaf["y"]) for leaf in leaves])
        return leaves, x, y, load

    def way_length(start, leaf):
        way = floorplan.way(start, floorplan.band_of(leaf["y"]), leaf["x"]) + [(leaf["x"], leaf["y"])]
        return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(way[:-1], way[1:]))

    # A spread gate whose leaf drivers lie farther than the relay reach along the way round the macros gets a copy
    # for them in each band where they lie. The copy takes the same enable and test inputs, stands among its own
    # registers and hangs on that band's tree, so those registers see the clock as their neighbours do. Through a
    # relay, two registers of one gate 2 mm away in the south strip saw it 1.285 ns after the mean at ss in shift
    # mode, against the bound of 1.2 ns. A copy is not copied again; a leaf still beyond the reach gets a relay.
    gate_list = list(gates.values())
    position = 0
    while position < len(gate_list):
        gate = gate_list[position]
        position += 1
        tag = tag_of(gate["name"])
        leaves, x, y, load = gate_leaves(gate)
        band = floorplan.band_of(y)
        if load > args.gate_load and not gate.get("copy"):
            line = floorplan.lines[band]
            start = (x, min(max(y, line - args.gate_reach), line + args.gate_reach))
            if gate["group"] in data["ports"]:
                start = (farthest_even(leaves, start[1]), start[1])
            far = defaultdict(list)
            for leaf in leaves:
                if way_length(start, leaf) > args.relay_reach:
                    far[floorplan.band_of(leaf["y"])].append(leaf)
            for far_band in sorted(far):
                plan.count["%s_copy" % tag] += 1
                copy = "%s_copy_%d" % (tag, plan.count["%s_copy" % tag])
                sinks = [sink for leaf in far[far_band] for sink in leaf["members"]]
                cx, cy = floorplan.outside(median([sink["x"] for sink in sinks]), median([sink["y"] for sink in sinks]))
                plan.lines.append("copy %s %s %.2f %.2f" % (copy, gate["name"], cx, cy))
                plan.summary["gate copies"] += 1
                gate_list.append({"group": gate["group"], "name": copy, "sinks": sinks, "copy": True})
                gate["sinks"] = [sink for sink in gate["sinks"] if sink not in sinks]
            if far:
                leaves, x, y, load = gate_leaves(gate)
                band = floorplan.band_of(y)
        if load <= args.gate_load:
            if load > GATE_UPSIZE_LOAD:
                plan.lines.append("resize %s %s" % (gate["name"], GATE))
            x, y = plan.place(gate["name"], x, y)
            tap_loads[(gate["group"], band, "")].append({"pin": (gate["name"], "CLK"), "x": x, "y": y, "cap": INPUT_CAP[GATE]})
            plan.summary["gates driving their leaves"] += 1
            for leaf in leaves:
                name = plan.cell("%s_leaf" % tag, leaf["master"], leaf["x"], leaf["y"], "@out:" + gate["name"], "leaf drivers")
                for sink in leaf["members"]:
                    plan.connect(sink["inst"], sink["pin"], name)
        else:
            kind = "s" if gate["group"] in data["ports"] else ""
            spread_gates[(gate["group"], band, kind)].append({"gate": gate, "x": x, "y": y, "leaves": leaves, "tag": tag})
            plan.summary["spread gates"] += 1

    # Registers without an inferred gate: leaf drivers behind stand-ins, which take the gate's place and delay
    for group in sources:
        by_region = defaultdict(list)
        for sink in data["sinks"]:
            if sink["group"] == group and sink["gate"] == "-":
                by_region[floorplan.region_of(sink["x"], sink["y"])].append(sink)
        tag = tag_of(group)
        for region in sorted(by_region):
            leaves = []
            for members, centre, load in split(by_region[region], args.leaf_load, lambda sink: sink["cap"],
                                               lambda sink: (sink["x"], sink["y"])):
                x, y = floorplan.outside(*centre)
                leaves.append({"members": members, "x": x, "y": y, "master": leaf_master(load)})
            for members, centre, load in split(leaves, args.stand_in_load, lambda leaf: INPUT_CAP[leaf["master"]],
                                               lambda leaf: (leaf["x"], leaf["y"])):
                x, y = floorplan.outside(*centre)
                stand_in = plan.cell("%s_stand_in" % tag, STAND_IN, x, y, "-", "stand-ins")
                tap_loads[(group, floorplan.band_of(y), "")].append({"pin": (stand_in, "A"), "x": x, "y": y,
                                                                  "cap": INPUT_CAP[STAND_IN]})
                for leaf in members:
                    name = plan.cell("%s_leaf" % tag, leaf["master"], leaf["x"], leaf["y"], stand_in, "leaf drivers")
                    for sink in leaf["members"]:
                        plan.connect(sink["inst"], sink["pin"], name)

    # Band trees
    # Each leaf node of a tree drives taps over its segment's gates and stand-ins, and the segment's spread gates,
    # whose buffers take the taps' place. The tree is made one level deeper than its segments ask where a leaf
    # node would otherwise need more than three cells to drive it. The spread gates of the registers off the root
    # gates, which hold the port registers, get trees of their own, because a spread gate's clock comes about
    # 0.13 ns after its neighbours' and the port registers' spread is bounded. The pads then balance the two trees.
    # These gates drive all their leaf drivers through one buffer where it can, so that all their registers see
    # the clock the same way.
    report = []
    for key in sorted(set(tap_loads) | set(spread_gates)):
        group, band, kind = key
        source = sources[group]
        line = floorplan.lines[band]
        tag = "%s_b%d%s" % (tag_of(group), band, kind)
        # A spread gate stands toward its registers, where its enable logic is, but near enough to the band's
        # middle line that the tree's wire to it stays short.

        def spread_y(entry):
            return min(max(entry["y"], line - args.gate_reach), line + args.gate_reach)

        # A port gate whose registers lie in two groups 1,100 um apart, beside one of them, clocked the far group
        # 0.4 ns after the near one at the tree step and 0.6 ns after it once routed, since its long wire grew
        # most. Such a gate stands where its farthest leaf drivers are equally far, so that its wires are alike
        # and grow alike.
        if kind:
            for entry in spread_gates[key]:
                entry["x"] = farthest_even(entry["leaves"], spread_y(entry))
        xs = [load["x"] for load in tap_loads[key]] + [entry["x"] for entry in spread_gates[key]]
        low = min(xs)
        width = max(max(xs) - low, 1.0)

        least = max(2, int(math.ceil(math.log2(width / args.segment))))
        for depth in range(least, least + 2):
            segments = 2 ** depth
            segment_of = lambda x: min(segments - 1, int((x - low) / width * segments))
            leaf_parts = {}
            for index in range(segments):
                items = []
                spreads = []
                members = [load for load in tap_loads[key] if segment_of(load["x"]) == index]
                for members_, centre, load in (split(members, args.tap_load, lambda load: load["cap"],
                                                     lambda load: (load["x"], load["y"])) if members else []):
                    x, y = floorplan.outside(*centre)
                    master = leaf_master(load)
                    items.append({"kind": "tap", "members": members_, "x": x, "y": y, "master": master,
                                  "cap": INPUT_CAP[master]})
                for entry in spread_gates[key]:
                    if segment_of(entry["x"]) == index:
                        spreads.append({"kind": "spread", "entry": entry, "x": entry["x"], "y": spread_y(entry), "cap": INPUT_CAP[GATE]})
                parent = (low + (index // 2 + 0.5) * width / 2 ** (depth - 1), line)
                parts = split(items, args.node_load, lambda item: item["cap"], lambda item: (item["x"], item["y"]), parent) \
                    if items else []
                parts += split(spreads, args.gate_node_load, lambda item: item["cap"], lambda item: (item["x"], item["y"]),
                               parent) if spreads else []
                if parts:
                    leaf_parts[index] = parts
            if max(len(parts) for parts in leaf_parts.values()) <= 3:
                break
        centres = {}
        for leaf in leaf_parts:
            for level in range(depth, -1, -1):
                index = leaf >> (depth - level)
                centres[(level, index)] = low + (index + 0.5) * width / 2 ** level

        # Inverters on the way from the head to the taps: spine stages, then one or more at each tree level.
        corners = floorplan.way((source["x"], source["y"]), band, centres[(0, 0)])
        legs = list(zip(corners[:-1], corners[1:]))
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in legs)
        # The clock must reach the taps upright. A long spine gets one stage more for that, which costs less than
        # an inverter of its own at the tree's root.
        spine_stages = max(1, int(math.ceil(length / args.stage)))
        edge_stages = [max(1, int(math.ceil(width / 2 ** (level + 2) / args.stage))) for level in range(depth)]
        odd = (spine_stages - 1 + sum(edge_stages)) % 2
        if odd and length >= args.stage / 2:
            spine_stages += 1
        spine_points = [length * (stage + 1) / spine_stages for stage in range(spine_stages - 1)]
        if odd and length < args.stage / 2:
            spine_points.append(length)

        def along(distance):
            return point_along(legs, distance) if legs else corners[0]

        head = plan.cell("%s_head" % tag, BUFFER, *along(min(20.0, length)), source["net"], "heads")
        net = head
        for distance in spine_points:
            net = plan.cell("%s_spine" % tag, INVERTER, *along(distance), net, "spine cells")

        def edge(net, start, end, stages, last=INVERTER):
            for stage in range(stages):
                x = start + (end - start) * stage / stages
                net = plan.cell("%s_node" % tag, last if stage == stages - 1 else INVERTER, x, line, net, "band tree cells")
            return net

        def spread_gate(entry, net):
            gate = entry["gate"]["name"]
            gx, gy = plan.place(gate, entry["x"], spread_y(entry))
            plan.connect(gate, "CLK", net)
            budget = args.port_fanout_load if kind else args.fanout_load
            fanouts = split(entry["leaves"], budget, lambda leaf: INPUT_CAP[leaf["master"]],
                            lambda leaf: (leaf["x"], leaf["y"]), (gx, gy))
            masters = [next(master for limit, master in FANOUT_SIZES if load <= limit) for _, _, load in fanouts]
            if sum(INPUT_CAP[master] for master in masters) > GATE_UPSIZE_LOAD:
                plan.lines.append("resize %s %s" % (gate, GATE))
            for (members, _, load), master in zip(fanouts, masters):
                fanout = plan.cell("%s_fanout" % entry["tag"], master, gx, gy - 2.72, "@out:" + gate, "spread gate buffers")
                for leaf in members:
                    source = fanout
                    # A leaf driver about 1.6 mm from its gate's buffer saw up to 1.26 ns of slew at ss once
                    # routed, against the limit of 0.75 ns, so such a leaf gets a relay halfway along its way.
                    # The way runs round the macros, since one leaf 1.1 mm from its gate was reached by 2.1 mm
                    # of wire through the channels (1.27 ns).
                    way = floorplan.way((gx, gy), floorplan.band_of(leaf["y"]), leaf["x"]) + [(leaf["x"], leaf["y"])]
                    legs = list(zip(way[:-1], way[1:]))
                    length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in legs)
                    if length > args.relay_reach:
                        source = plan.cell("%s_relay" % entry["tag"], BUFFER, *point_along(legs, length / 2.0), fanout,
                                           "relays")
                    name = plan.cell("%s_leaf" % entry["tag"], leaf["master"], leaf["x"], leaf["y"], source, "leaf drivers")
                    for sink in leaf["members"]:
                        plan.connect(sink["inst"], sink["pin"], name)

        def build(level, index, net):
            x = centres[(level, index)]
            for child in (2 * index, 2 * index + 1):
                if (level + 1, child) not in centres:
                    continue
                child_x = centres[(level + 1, child)]
                if level + 1 < depth:
                    build(level + 1, child, edge(net, x, child_x, edge_stages[level]))
                    continue
                for part, _, load in leaf_parts[child]:
                    leaf_net = edge(net, x, child_x, edge_stages[level], inverter_master(load))
                    for item in part:
                        if item["kind"] == "spread":
                            spread_gate(item["entry"], leaf_net)
                            continue
                        name = plan.cell("%s_tap" % tag, item["master"], item["x"], item["y"], leaf_net, "taps")
                        for member in item["members"]:
                            plan.connect(member["pin"][0], member["pin"][1], name)

        build(0, 0, net)
        plan.lines.append("tree %s %s %s" % (tag, head, source["port"]))
        report.append("band tree %-22s %-8s spine %5.0f um, width %5.0f um, depth %d, taps %d" % (
            tag, source["port"], length, width, depth,
            sum(1 for parts in leaf_parts.values() for part, _, _ in parts for item in part if item["kind"] == "tap")))

    with open(args.plan, "w") as out:
        out.write("\n".join(plan.lines) + "\n")
    print("\n".join(report))
    for role in sorted(plan.summary):
        print("%-28s %5d" % (role, plan.summary[role]))


if __name__ == "__main__":
    main()
