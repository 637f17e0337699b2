#!/usr/bin/env python3
"""Values that the core reset clears asynchronously, and the control registers that they reach."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frc_checks as checks

CLOCK_PORTS = ("clk", "ctl_clk")
CORE_RESET_MUX = "u_rst_core.u_bypass"
CELL_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
FAULT_CELL = "sky130_fd_sc_hd__dfrtp_1"


class Problem(Exception):
    pass


# Liberty

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);')
NAME = re.compile(r"[A-Za-z_]\w*")


def names_in(expression):
    return set(NAME.findall(expression or ""))


def cell_blocks(path, wanted):
    """The text of each wanted cell's group in a Liberty file."""
    text = Path(path).read_text(errors="replace")
    blocks = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        if match[1] not in wanted:
            continue
        depth = 1
        for brace in re.finditer(r"[{}]", text[match.end():]):
            depth += 1 if brace[0] == "{" else -1
            if depth == 0:
                blocks[match[1]] = text[match.end():match.end() + brace.start()]
                break
        else:
            raise Problem("cell %s in %s has no end" % (match[1], path))
    return blocks


def read_cell(name, block):
    """Pin roles of one cell from its Liberty group.

    kind is comb, ff, latch, gate (integrated clock gate) or macro. A sequential cell sorts its inputs
    into clock, data (enables included), asynchronous and scan pins. A combinational output keeps the
    inputs that its function names.
    """
    cell = {"name": name, "kind": "comb", "pins": {}, "clock": set(), "data": set(), "async": set(),
            "functions": {}, "bus": {}, "test": set()}
    stack = []
    for match in GROUP.finditer(block):
        if match[1]:
            stack.append((match[1], match[2].replace('"', "").strip()))
            if match[1] in ("pin", "bus") and len(stack) == 1:
                cell["pins"][stack[-1][1]] = {}
                if match[1] == "bus":
                    cell["bus"][stack[-1][1]] = []
            elif match[1] == "pin" and len(stack) == 2 and stack[0][0] == "bus":
                cell["bus"][stack[0][1]].append(stack[-1][1])
            elif match[1] in ("ff", "latch", "statetable", "memory") and len(stack) == 1:
                cell.setdefault("groups", []).append(match[1])
            continue
        if match[3]:
            if not stack:
                raise Problem("unbalanced braces in the Liberty group of %s" % name)
            stack.pop()
            continue
        attribute, value = match[4], match[5].strip().strip('"').strip()
        if not stack:
            if attribute == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            continue
        group, group_name = stack[-1]
        if group in ("pin", "bus") and len(stack) == 1:
            cell["pins"][group_name][attribute] = value
        elif group == "pin" and stack[0][0] == "test_cell" and attribute == "signal_type":
            if value.startswith("test_scan") and value != "test_scan_out":
                cell["test"].add(group_name)
        elif group in ("ff", "latch") and len(stack) == 1:
            cell[group + ":" + attribute] = value

    for pin, attributes in cell["pins"].items():
        if attributes.get("direction") not in ("input", "output", "inout", "internal"):
            raise Problem("pin %s of %s has no direction" % (pin, name))
    inputs = {pin for pin, attributes in cell["pins"].items() if attributes["direction"] == "input"}
    outputs = {pin for pin, attributes in cell["pins"].items() if attributes["direction"] == "output"}
    groups = cell.get("groups", [])
    if cell["kind"] == "gate":
        for pin, attributes in cell["pins"].items():
            if attributes.get("clock_gate_clock_pin") == "true":
                cell["clock"].add(pin)
            elif attributes.get("clock_gate_enable_pin") == "true":
                cell["data"].add(pin)
        if len(cell["clock"]) != 1 or not cell["data"]:
            raise Problem("clock gate %s has no clock or enable pin" % name)
    elif "ff" in groups:
        cell["kind"] = "ff"
        cell["clock"] = names_in(cell.get("ff:clocked_on")) & inputs
        cell["data"] = names_in(cell.get("ff:next_state")) & inputs
        cell["async"] = (names_in(cell.get("ff:clear")) | names_in(cell.get("ff:preset"))) & inputs
    elif "latch" in groups:
        cell["kind"] = "latch"
        cell["clock"] = names_in(cell.get("latch:enable")) & inputs
        cell["data"] = names_in(cell.get("latch:data_in")) & inputs
        cell["async"] = (names_in(cell.get("latch:clear")) | names_in(cell.get("latch:preset"))) & inputs
    elif groups or (outputs and not any("function" in cell["pins"][pin] for pin in outputs)):
        cell["kind"] = "macro"
        cell["clock"] = {pin for pin in inputs if cell["pins"][pin].get("clock") == "true"}
        cell["data"] = inputs - cell["clock"]
    else:
        for pin in outputs:
            if "function" not in cell["pins"][pin]:
                raise Problem("output %s of %s has no function" % (pin, name))
            cell["functions"][pin] = names_in(cell["pins"][pin]["function"]) & inputs
    # Scan inputs act only in test mode, so a scan chain is no crossing.
    cell["data"] -= cell["test"]
    if cell["kind"] != "comb" and not cell["clock"]:
        raise Problem("sequential cell %s has no clock pin" % name)
    cell["inputs"] = inputs
    cell["outputs"] = outputs
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not Path(path).exists():
            raise Problem("no Liberty file at %s" % path)
        for name, block in cell_blocks(path, wanted - set(cells)).items():
            cells[name] = read_cell(name, block)
    missing = sorted(wanted - set(cells))
    if missing:
        raise Problem("no Liberty view of %s" % ", ".join(missing))
    return cells


# Netlist

STATEMENT = re.compile(r"\s*((?:\\\S+\s|[^;\\])*);", re.S)
INSTANCE = re.compile(r"([\w$]+)\s+(\\\S+\s|[\w$.\[\]]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{(?:\\\S+\s|[^}])*\}|(?:\\\S+\s|[^()])*?)\s*\)", re.S)
TERM = re.compile(r"\\\S+\s|\d+'[bhd][0-9a-fA-FxXzZ]+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


def is_constant(net):
    return net is not None and net[:1].isdigit()


def terms(expression):
    """The nets of a connection, most significant first, with constants as written."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        expression = expression[1:-1] + " "
    else:
        expression += " "
    if TERM.sub("", expression).replace(",", "").strip() or (not expression.strip().startswith("{") and
                                                              len(TERM.findall(expression)) > 1 and "," not in expression):
        raise Problem("cannot read the connection %r" % expression.strip())
    return [checks.plain_name(piece) for piece in TERM.findall(expression)]


def read_netlist(path):
    text = Path(path).read_text()
    head = re.search(r"\bmodule\s+(\w+)\s*\(", text)
    if not head:
        raise Problem("no module in %s" % path)
    body_start = text.index(");", head.end()) + 2
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        raise Problem("no endmodule in %s" % path)
    if "module" in text[body_end + 9:]:
        raise Problem("%s holds more than one module; the check reads flat netlists" % path)

    ports = {}
    instances = []
    assigns = []
    position = body_start
    body = text[:body_end]
    while True:
        match = STATEMENT.match(body, position)
        if not match:
            if body[position:].strip():
                raise Problem("cannot read %s near: %s" % (path, body[position:position + 120].strip()))
            break
        position = match.end()
        statement = match[1].strip()
        if not statement or statement.startswith("//"):
            continue
        statement = re.sub(r"/\*.*?\*/", "", statement, flags=re.S).strip()
        word = statement.split()[0]
        if word in ("input", "output", "inout", "wire"):
            if word != "wire":
                found = RANGE.search(statement)
                names = RANGE.sub("", statement[len(word):]).split(",")
                for name in names:
                    name = checks.plain_name(name)
                    if found:
                        high, low = int(found[1]), int(found[2])
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports["%s[%d]" % (name, bit)] = word
                    else:
                        ports[name] = word
            continue
        if word == "assign":
            left, _, right = statement[len(word):].partition("=")
            left_nets, right_nets = terms(left), terms(right)
            if len(left_nets) != 1 or len(right_nets) != 1 or is_constant(left_nets[0]):
                raise Problem("cannot read the assignment %r in %s" % (statement, path))
            assigns.append((left_nets[0], right_nets[0]))
            continue
        found = INSTANCE.fullmatch(statement)
        if not found:
            raise Problem("cannot read the statement %r in %s" % (statement[:160], path))
        connections = {}
        for pin in CONNECTION.finditer(found[3]):
            connections[pin[1]] = terms(pin[2])
        if re.sub(r"\s+", "", CONNECTION.sub("", found[3]).replace(",", "")):
            raise Problem("cannot read the connections of %s in %s" % (found[2].strip(), path))
        instances.append((found[1], checks.plain_name(found[2]), connections))
    if not instances:
        raise Problem("no cell instance in %s" % path)
    return ports, instances, assigns


# Graph

class Design:
    def __init__(self, ports, instances, assigns, cells):
        self.ports = ports
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell_name, instance, connections in instances:
            cell = cells[cell_name]
            self.cells[instance] = cell
            pins = {}
            for pin, nets in connections.items():
                if pin not in cell["bus"]:
                    if pin not in cell["pins"]:
                        raise Problem("%s (%s) has no pin %s" % (instance, cell_name, pin))
                    if len(nets) > 1:
                        raise Problem("%s (%s) connects %d nets to pin %s" % (instance, cell_name, len(nets), pin))
                    pins[pin] = nets[0] if nets else None
                else:
                    # A bus pin stands for its members, whose roles and nets it shares.
                    for index, net in enumerate(nets):
                        pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
            self.pins[instance] = pins
            for pin, net in pins.items():
                if net is None or is_constant(net):
                    continue
                role = pin.split("[")[0]
                if role in cell["outputs"]:
                    if net in self.driver:
                        raise Problem("net %s has two drivers, %s and %s" % (net, self.driver[net][0], instance))
                    self.driver[net] = (instance, role)
                else:
                    self.loads[net].append((instance, role))
        # An assignment is taken as a buffer.
        for left, right in assigns:
            name = "assign %s" % left
            self.cells[name] = {"kind": "comb", "functions": {"Y": {"A"}}, "clock": set(), "data": set(),
                                "async": set(), "outputs": {"Y"}, "inputs": {"A"}}
            self.pins[name] = {"A": right, "Y": left}
            self.driver[left] = (name, "Y")
            if not is_constant(right):
                self.loads[right].append((name, "A"))
        self.clock_memo = {}

    def sequential(self):
        return [name for name, cell in self.cells.items() if cell["kind"] != "comb"]

    def fanin(self, instance, output):
        cell = self.cells[instance]
        return [self.pins[instance].get(pin) for pin in sorted(cell["functions"][output])]

    def clock_ports(self, net, path=()):
        """The clock ports that a net comes from, through gates' clock pins and combinational cells."""
        if net in self.clock_memo:
            return self.clock_memo[net]
        if net is None or is_constant(net) or net in path:
            return set()
        if self.ports.get(net) == "input":
            found = {net} if net in CLOCK_PORTS else set()
        elif net not in self.driver:
            raise Problem("net %s has no driver" % net)
        else:
            instance, pin = self.driver[net]
            cell = self.cells[instance]
            found = set()
            if cell["kind"] == "gate":
                for clock in cell["clock"]:
                    found |= self.clock_ports(self.pins[instance].get(clock), path + (net,))
            elif cell["kind"] == "comb":
                for source in self.fanin(instance, pin):
                    found |= self.clock_ports(source, path + (net,))
        self.clock_memo[net] = found
        return found

    def domain(self, instance):
        cell = self.cells[instance]
        found = set()
        for pin in cell["clock"]:
            found |= self.clock_ports(self.pins[instance].get(pin))
        if len(found) != 1:
            raise Problem("the clock of %s comes from %s" % (
                instance, " and ".join(sorted(found)) if found else "neither clk nor ctl_clk"))
        return found.pop()

    def reaches_back(self, net, target, memo):
        """Whether net comes from target through combinational cells alone."""
        if net == target:
            return True
        if is_constant(net):
            return False
        if net is None:
            raise Problem("an asynchronous reset or set pin is not connected")
        if net in memo:
            return memo.get(net, False)
        memo[net] = False
        if self.ports.get(net) == "input":
            return False
        if net not in self.driver:
            raise Problem("net %s has no driver" % net)
        instance, pin = self.driver[net]
        cell = self.cells[instance]
        if cell["kind"] != "comb":
            return False
        memo[net] = any(self.reaches_back(source, target, memo) for source in self.fanin(instance, pin))
        return memo[net]

    def forward(self, start_nets):
        """Sequential inputs reached from some nets through combinational cells, as (instance, pin)."""
        reached = set()
        seen = set(start_nets)
        queue = list(start_nets)
        while queue:
            net = queue.pop()
            for instance, pin in self.loads.get(net, ()):
                cell = self.cells[instance]
                if cell["kind"] != "comb":
                    reached.add((instance, pin))
                    continue
                for output, inputs in cell["functions"].items():
                    if pin in inputs:
                        out_net = self.pins[instance].get(output)
                        if out_net is not None and out_net not in seen:
                            seen.add(out_net)
                            queue.append(out_net)
        return reached


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register_of(instance):
    """Flop name without synthesis suffix, and the register without its bit index."""
    flop = instance.split("$")[0] if not instance.startswith("clockgate$") else instance
    return flop, re.sub(r"\[\d+\]$", "", flop)


# Fault

def core_reset_register(netlist, register, copy):
    """Copy a netlist in which one flop is cleared asynchronously by the core reset.

    A flop without a reset pin becomes a flop with one, and keeps its clock, data and output.
    """
    text = Path(netlist).read_text()
    start = text.index(");", text.index("module ")) + 2
    bypass = None
    targets = []
    for match in checks.INSTANCE.finditer(text, start):
        name = checks.plain_name(match[2])
        if name == CORE_RESET_MUX:
            output = re.search(r"\.X\s*\(\s*(%s)\s*\)" % checks.IDENTIFIER, match[3])
            bypass = output and output[1]
        elif name.split("$")[0] == register and re.search(r"\.CLK\s*\(", match[3]):
            targets.append(match)
    if bypass is None:
        raise Problem("no output of %s in %s" % (CORE_RESET_MUX, netlist))
    if len(targets) != 1:
        raise Problem("%d flops named %s in %s" % (len(targets), register, netlist))
    target = targets[0]
    body = target[3]
    if re.search(r"\.(RESET_B|SET_B)\s*\(", body):
        body = re.sub(r"(\.(?:RESET_B|SET_B)\s*\()[^)]*\)", lambda pin: pin[1] + bypass + ")", body, count=1)
        cell = target[1]
    else:
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(%s)\s*\)" % checks.IDENTIFIER, body))
        if not {"CLK", "D", "Q"} <= set(pins):
            raise Problem("flop %s has no CLK, D and Q to move onto %s" % (register, FAULT_CELL))
        body = "\n    .CLK(%s),\n    .D(%s),\n    .Q(%s),\n    .RESET_B(%s)\n  " % (
            pins["CLK"], pins["D"], pins["Q"], bypass)
        cell = FAULT_CELL
    Path(copy).write_text(text[:target.start(1)] + cell + text[target.end(1):target.start(3)] + body +
                          text[target.end(3):])
    return checks.plain_name(target[2]), target[1], cell


# Check

def default_liberty():
    files = [Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / CELL_LIBERTY]
    files += sorted((checks.ROOT / "build" / "kit" / "sky130" / "lib").glob("*.lib"))
    return [str(path) for path in files]


def check(netlist, liberty):
    ports, instances, assigns = read_netlist(netlist)
    cells = read_liberty(liberty, {cell for cell, name, connections in instances})
    design = Design(ports, instances, assigns, cells)

    mux = design.pins.get(CORE_RESET_MUX)
    if not mux or not mux.get("X"):
        raise Problem("no core reset: %s or its output X is missing" % CORE_RESET_MUX)
    core_reset = mux["X"]

    domains = {}
    sources = {"core reset (%s)" % CORE_RESET_MUX: [core_reset]}
    memo = {}
    for instance in design.sequential():
        domains[instance] = design.domain(instance)
        cell = design.cells[instance]
        for pin in cell["async"]:
            if design.pins[instance].get(pin) is None:
                raise Problem("the %s pin of %s is not connected, so its reset cannot be traced" % (pin, instance))
        if any(design.reaches_back(design.pins[instance].get(pin), core_reset, memo) for pin in cell["async"]):
            outputs = [design.pins[instance].get(pin) for pin in cell["outputs"]]
            sources[register_of(instance)[0]] = [net for net in outputs if net]
    counts = defaultdict(int)
    for instance, domain in domains.items():
        counts[domain] += 1
    print("netlist %s: %d cells, %d sequential on clk and %d on ctl_clk, %d flops cleared or set by the core reset"
          % (netlist, len(design.cells), counts["clk"], counts["ctl_clk"], len(sources) - 1))

    # Control flops and clock gates reached from each source
    reached_by = defaultdict(set)
    targets_of = {}
    for source, nets in sources.items():
        targets = set()
        for instance, pin in design.forward(nets):
            cell = design.cells[instance]
            if pin in cell["data"] and domains[instance] == "ctl_clk":
                targets.add(instance)
        targets_of[source] = targets
        for instance in targets:
            reached_by[instance].add(source)

    gated = defaultdict(list)
    for instance, cell in design.cells.items():
        if cell["kind"] in ("ff", "latch"):
            for pin in cell["clock"]:
                net = design.pins[instance].get(pin)
                if net in design.driver and design.cells[design.driver[net][0]]["kind"] == "gate":
                    gated[design.driver[net][0]].append(register_of(instance)[1])

    def shown(instance):
        if design.cells[instance]["kind"] == "gate":
            behind = sorted(set(gated.get(instance, [])))
            return "clock gate %s (%s)" % (instance, ", ".join(behind[:3]) + (", ..." if len(behind) > 3 else ""))
        return register_of(instance)[0]

    for instance in sorted(reached_by, key=lambda instance: natural(shown(instance))):
        print("%-40s from %s" % (shown(instance), ", ".join(sorted(reached_by[instance]))))

    failures = []
    for source in sorted(targets_of, key=natural):
        targets = targets_of[source]
        if len(targets) > 1:
            failures.append("%s reaches %d ctl_clk registers: %s" % (
                source, len(targets), ", ".join(sorted((shown(instance) for instance in targets), key=natural))))
    bits = defaultdict(set)
    for instance in reached_by:
        if design.cells[instance]["kind"] != "gate":
            flop, register = register_of(instance)
            bits[register].add(flop)
    for register in sorted(bits, key=natural):
        if len(bits[register]) > 1:
            found = sorted(set().union(*(reached_by[instance] for instance in reached_by
                                         if register_of(instance)[1] == register)))
            failures.append("%s takes %d bits from the core reset's sources (%s): %s" % (
                register, len(bits[register]), ", ".join(sorted((flop[len(register):] for flop in bits[register]), key=natural)),
                ", ".join(sorted(found, key=natural))))
    return failures, len(sources), len(reached_by)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(checks.ROOT / "build" / "synth" / "sky130_gates" / "frc.v"),
                        help="sky130 netlist, flat")
    parser.add_argument("--liberty", nargs="+", default=None, help="Liberty files of the cells and macros")
    parser.add_argument("--core-reset-register", metavar="NAME",
                        help="check a copy of the netlist in which flop NAME is cleared by the core reset")
    parser.add_argument("--out", type=Path, default=checks.ROOT / "build" / "checks" / "reset_crossings",
                        help="folder for the copy")
    args = parser.parse_args()

    try:
        if not Path(args.netlist).exists():
            raise Problem("no netlist at %s" % args.netlist)
        netlist = args.netlist
        if args.core_reset_register:
            args.out.mkdir(parents=True, exist_ok=True)
            netlist = str(args.out / "faulty_sky130.v")
            instance, old, new = core_reset_register(args.netlist, args.core_reset_register, netlist)
            print("fault: %s (%s, now %s) cleared by the core reset, in %s" % (instance, old, new, netlist))
        failures, source_count, target_count = check(netlist, args.liberty or default_liberty())
    except Problem as problem:
        checks.fail(str(problem))
    for failure in failures:
        print("FAIL  " + failure)
    if failures:
        sys.exit(1)
    print("PASS  %d sources of the core reset reach %d ctl_clk registers, each at most one and at most one bit "
          "of any register" % (source_count, target_count))


if __name__ == "__main__":
    main()
