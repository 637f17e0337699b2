#!/usr/bin/env python3
"""Standard-cell power of a layout by group, and the duty of the registers' enables, from the power check's activity.

The groups are the clock network (tree cells, root gates, inferred gates, the registers' own clock pins), the
registers by kind, the combinational logic by the unit whose registers it feeds, and the cells that the layout
added (repair, hold and port buffers). A second run with every pin outside the clock network held still gives
the part of each group that the clock alone costs.
"""

import argparse
import re
from collections import Counter, defaultdict, deque
from pathlib import Path

import sys
sys.path.insert(0, str(Path(__file__).resolve().parent))
import frc_checks as checks

POWER_SCRIPT = checks.ROOT / "scripts" / "instance_power.tcl"
CLOCK_PORTS = ("clk", "ctl_clk")

# Names that the layout gives the cells it adds, taken before the cell kind
ADDED = [
    ("hold buffers", r"^hold\d"),
    ("repair buffers", r"^(rebuffer|split|load_slew|wire|max_cap|max_length|fanout)\d"),
    ("logic rebuilt by repair", r"^(remap|gate_clone|sizing)\d"),
    ("port buffers", r"^(input|output)\d|_port$"),
    ("antenna cells", r"^(ANTENNA|antbuf|antload)"),
    ("ECO buffers", r"^eco_"),
]
GATE = re.compile(r"__s?dlclkp_")
FLOP = re.compile(r"__\w*df\w*_")
THROUGH = re.compile(r"__(clk|clkdly)?(buf|inv|dlygate|clkdlybuf4s\d+)\w*_")


def flop_kind(cell):
    if "__sedfxtp_" in cell or "__edfxtp_" in cell:
        return "enable registers"
    if re.search(r"__s?df[rs]", cell):
        return "reset registers"
    return "plain registers"


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def with_buses(netlist, cells):
    """The cells with the bits of bus connections given as {a, b, ...}, which the plain reader leaves out."""
    text = Path(netlist).read_text()
    result = []
    for cell, name, pins in cells:
        if cell.startswith("sky130_sram"):
            pins = dict(pins)
            escaped = re.escape(name) if "." not in name and "[" not in name else r"\\" + re.escape(name)
            body = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
            if not body:
                checks.fail("no connections found for %s" % name)
            for pin, members in re.findall(r"\.(\w+)\(\{(.*?)\}\)", body[1], re.S):
                nets = [checks.plain_name(member) for member in members.split(",")]
                for index, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, index)] = net
        result.append((cell, name, pins))
    return result


def clock_network(cells):
    """Nets that carry a clock from the ports through buffers, inverters and gates, and the cells on them."""
    loads = defaultdict(list)
    for cell, name, pins in cells:
        for pin, net in pins.items():
            loads[net].append((cell, name, pin, pins))
    nets = set(CLOCK_PORTS)
    tree = set()
    queue = deque(CLOCK_PORTS)
    while queue:
        net = queue.popleft()
        for cell, name, pin, pins in loads[net]:
            output = None
            if GATE.search(cell) and pin == "CLK":
                output = pins.get("GCLK")
            elif THROUGH.search(cell) and pin == "A" and not FLOP.search(cell):
                output = pins.get("X") or pins.get("Y")
            if output and output not in nets:
                tree.add(name)
                nets.add(output)
                queue.append(output)
    return nets, tree


def logic_units(cells, flops):
    """The unit of the nearest register or macro that each combinational cell feeds."""
    driver = {}
    inputs = {}
    for cell, name, pins in cells:
        outs = [net for pin, net in pins.items() if pin in ("X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO")]
        for net in outs:
            driver[net] = name
        inputs[name] = [net for pin, net in pins.items() if net not in outs]
    label = {}
    queue = deque()
    for name in flops:
        label[name] = unit_of(name)
        queue.append(name)
    for cell, name, pins in cells:
        if cell.startswith("sky130_sram"):
            label[name] = unit_of(name)
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in inputs.get(name, ()):
            source = driver.get(net)
            if source and source not in label:
                label[source] = label[name]
                queue.append(source)
    return label


def gated_registers(cells, flops, gates):
    """The registers behind each inferred gate, by the gate nearest to them."""
    driver = {}
    for cell, name, pins in cells:
        if GATE.search(cell):
            driver[pins.get("GCLK")] = (name, pins.get("CLK"))
        elif THROUGH.search(cell) and not FLOP.search(cell):
            driver[pins.get("X") or pins.get("Y")] = (name, pins.get("A"))
    pins_of = {name: pins for cell, name, pins in cells}
    behind = {name: [] for name in gates}
    for flop in flops:
        net = pins_of[flop].get("CLK")
        for _ in range(64):
            if net not in driver:
                break
            name, net = driver[net]
            if name in behind:
                behind[name].append(flop)
                break
    return behind


BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")


def hold_paths(cells):
    """Hold buffers counted by what their chain of buffers starts from and ends at."""
    driver = {}
    loads = defaultdict(list)
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO") or re.fullmatch(r"dout[01]\[\d+\]", pin):
                driver[net] = (cell, name, pins)
            else:
                loads[net].append((cell, name, pin))

    def source(net):
        for _ in range(256):
            if net not in driver:
                return "port"
            cell, name, pins = driver[net]
            if cell.startswith("sky130_sram"):
                return "SRAM read data"
            if not BUFFER.search(cell):
                return "register" if FLOP.search(cell) else "logic"
            net = pins.get("A")
        return "logic"

    def sinks(net, seen):
        kinds = set()
        for cell, name, pin in loads.get(net, ()):
            if BUFFER.search(cell) and name not in seen:
                seen.add(name)
                kinds |= sinks(driver_output[name], seen)
            elif cell.startswith("sky130_sram"):
                kinds.add("SRAM inputs")
            elif FLOP.search(cell):
                kinds.add("scan input" if pin == "SCD" else "register data")
            elif GATE.search(cell):
                kinds.add("gate enable")
            else:
                kinds.add("logic")
        return kinds or {"port"}

    driver_output = {name: pins.get("X") for cell, name, pins in cells if BUFFER.search(cell)}
    counts = Counter()
    for cell, name, pins in cells:
        if re.match(r"hold\d", name):
            counts[(source(pins.get("A")), " and ".join(sorted(sinks(pins.get("X"), {name}))))] += 1
    return counts


def read_power(path):
    power = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r"[-+.\deE]+", fields[0]):
            power[checks.plain_name(fields[4])] = tuple(float(value) for value in fields[:4])
    if not power:
        checks.fail("no instance power in %s" % path)
    return power


def held_saif(saif, clock_nets, netlist_pins, out):
    """The activity file with every pin off the clock network held still."""
    lines = Path(saif).read_text().splitlines()
    instance = None
    held = []
    for line in lines:
        start = re.match(r"^\(INSTANCE (\S+)$", line)
        if start:
            instance = checks.plain_name(start[1])
        entry = re.match(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)) \(TC \d+\)\)$", line)
        if entry:
            name = checks.plain_name(entry[1])
            net = netlist_pins.get(instance, {}).get(name) if instance not in ("frc_tb", "dut") else name
            if net not in clock_nets:
                line = "(%s %s (TC 0))" % (entry[1], entry[2])
        held.append(line)
    Path(out).write_text("\n".join(held) + "\n")


def saif_duty(saif):
    """T1 share of each instance pin in an activity file."""
    duty = {}
    instance = None
    duration = None
    for line in Path(saif).read_text().splitlines():
        if line.startswith("(DURATION"):
            duration = int(re.search(r"\d+", line)[0])
        start = re.match(r"^\(INSTANCE (\S+)$", line)
        if start:
            instance = checks.plain_name(start[1])
        entry = re.match(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$", line)
        if entry and instance:
            duty[(instance, checks.plain_name(entry[1]))] = (int(entry[3]) / duration, int(entry[5]))
    return duty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the database")
    parser.add_argument("--db", required=True, help="layout database")
    parser.add_argument("--spef", default="", help="routed parasitics at tt_025C_1v80")
    parser.add_argument("--saif", required=True, help="pin activity of the full-load window (the power check's)")
    parser.add_argument("--idle-saif", help="pin activity of the idle window, for the enables' duty in blanking")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    cells = with_buses(args.netlist, checks.read_netlist(args.netlist))
    netlist_pins = {name: pins for cell, name, pins in cells}
    kinds = {name: cell for cell, name, pins in cells}
    clock_nets, tree = clock_network(cells)
    held_saif(args.saif, clock_nets, netlist_pins, out / "clock_only.saif")

    import os
    os.environ.update({"POWER_DB": str(Path(args.db).resolve()), "POWER_SPEF": str(Path(args.spef).resolve()) if args.spef else "",
                       "POWER_OUT": str(out),
                       "POWER_SAIFS": "full %s clock %s" % (Path(args.saif).resolve(), out / "clock_only.saif")})
    status, text, seconds = checks.run(checks.tool_command("PNR_RUN", script=POWER_SCRIPT), out / "power.log")
    if status != 0:
        checks.fail("the power run failed (exit %d), see %s" % (status, out / "power.log"))
    full = read_power(out / "full.txt")
    clock = read_power(out / "clock.txt")
    area = {}
    for line in (out / "areas.txt").read_text().splitlines():
        name, master, value = line.split()
        area[checks.plain_name(name)] = float(value)

    flops = [name for name, cell in kinds.items() if FLOP.search(cell)]
    units = logic_units(cells, flops)

    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unlisted = []
    for name, cell in kinds.items():
        if "__fill_" in cell or "__tapvpwrvgnd_" in cell:
            continue
        if name not in full:
            unlisted.append(name)
            continue
        if cell.startswith("sky130_sram"):
            group = "macros"
        elif GATE.search(cell):
            group = "clock: root gates" if name.startswith("u_cg_") else "clock: inferred gates"
        elif name in tree:
            group = "clock: tree cells"
        elif FLOP.search(cell):
            group = "registers: " + flop_kind(cell)
        else:
            group = next((label for label, pattern in ADDED if re.search(pattern, name)), None)
            if group is None:
                group = "logic: " + units.get(name, "unreached")
        entry = groups[group]
        entry[0] += 1
        entry[1] += area.get(name, 0.0)
        entry[2] += full[name][3]
        entry[3] += clock[name][3]
        entry[4] += full[name][1]
    if unlisted:
        checks.fail("%d cells have no power figure, such as %s" % (len(unlisted), unlisted[0]))

    cell_total = sum(value[2] for key, value in groups.items() if key != "macros")
    print("%-36s %7s %11s %9s %9s %6s" % ("group", "cells", "area_um2", "total_mW", "clock_mW", "share"))
    for key in sorted(groups):
        count, cell_area, total, clocked, switching = groups[key]
        share = "" if key == "macros" else "%5.1f%%" % (100 * total / cell_total)
        print("%-36s %7d %11.0f %9.3f %9.3f %6s" % (key, count, cell_area, 1e3 * total, 1e3 * clocked, share))
    clock_cost = sum(value[3] for key, value in groups.items() if key != "macros")
    print("%-36s %7s %11s %9.3f %9.3f" % ("standard cells", "", "", 1e3 * cell_total, 1e3 * clock_cost))

    # Enable duty by unit, full load and blanking
    windows = [("full load", saif_duty(args.saif))]
    if args.idle_saif:
        windows.append(("idle", saif_duty(args.idle_saif)))
    rows = defaultdict(list)
    banks = defaultdict(list)
    for name in flops:
        pins = netlist_pins[name]
        if "DE" in pins:
            banks[pins["DE"]].append(name)
    for net, members in banks.items():
        rows[unit_of(members[0])].append((members[0], "DE", len(members)))
    gates = [name for name, cell in kinds.items() if GATE.search(cell) and not name.startswith("u_cg_")]
    for gate, members in gated_registers(cells, flops, gates).items():
        unit = Counter(unit_of(member) for member in members).most_common(1)[0][0] if members else "top"
        rows[unit].append((gate, "GATE", len(members)))
    print()
    print("hold buffers by the start and end of the path through them")
    for (start, end), count in sorted(hold_paths(cells).items(), key=lambda item: -item[1]):
        print("%-16s to %-36s %6d" % (start, end, count))

    print()
    print("enables: registers with a multiplexer (DE) or behind an inferred gate (GATE), duty as the share of")
    print("the bits' cycles in which the enable is high")
    print("%-12s %6s %6s %s" % ("unit", "enables", "bits", " ".join("%12s" % window for window, _ in windows)))
    for unit in sorted(rows):
        bits = sum(count for name, pin, count in rows[unit])
        columns = []
        for window, duty in windows:
            weighted = sum(duty.get((name, pin), (0.0, 0))[0] * count for name, pin, count in rows[unit])
            columns.append("%11.1f%%" % (100 * weighted / bits))
        print("%-12s %6d %6d %s" % (unit, len(rows[unit]), bits, " ".join(columns)))


if __name__ == "__main__":
    main()
