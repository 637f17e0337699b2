#!/usr/bin/env python3
"""Holds the hand-off views of the routed frc to the layout they came from; exits 1 on any miss."""

import argparse
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frc_checks as checks

TIMING_SCRIPT = checks.ROOT / "scripts" / "view_timing.tcl"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Ports compared by timing, a few of each interface, both directions where the interface has them
TIMED_PORTS = [
    "s_cur_tvalid", "s_cur_tdata[0]", "s_cur_tdata[31]", "s_cur_tready",
    "s_prv_tvalid", "s_prv_tdata[7]", "s_prv_tready",
    "mv_valid", "mv_data[0]", "mv_ready",
    "m_out_tvalid", "m_out_tdata[0]", "m_out_tdata[17]", "m_out_tready",
    "s_axil_awvalid", "s_axil_wdata[0]", "s_axil_araddr[3]", "s_axil_rdata[0]", "s_axil_bvalid",
]

# The Liberty view may differ from the routed timing by 10 ps plus 1% of the figure. The tables are read at
# the routed slews and load, so what is left is the tables' own interpolation.
TOLERANCE_NS = 0.010
TOLERANCE_SHARE = 0.01

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"

# The top level must not route met1 to met4 over the block. The 1% left open allows for slivers at pins and edges.
OBSTRUCTION_COVER = 0.99

# GDS layers of sky130 that a real SRAM layout must hold (diff, poly, met1)
DEVICE_LAYERS = {"diff": (65, 20), "poly": (66, 20), "met1": (68, 20)}
SRAM_SHAPES = 100000


class Misses:
    def __init__(self):
        self.items = []

    def add(self, section, text):
        self.items.append((section, text))
        print("FAIL  %s: %s" % (section, text))


def need(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise ValueError("no view at %s" % path)
    return Path(path)


# DEF and LEF

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def place(rect, origin, orient):
    corners = [ORIENT[orient](rect[0], rect[1]), ORIENT[orient](rect[2], rect[3])]
    xs = [origin[0] + point[0] for point in corners]
    ys = [origin[1] + point[1] for point in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    """Die, pins and macro instances of a DEF, in its own units."""
    design = {"pins": {}, "components": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words, statement = statement.split(), ""
            if section == "COMPONENTS":
                design["components"][words[1]] = words[2]
                continue
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            origin, orient = (0, 0), "N"
            shapes = []
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    numbers = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                    shapes.append((words[index + 1], tuple(numbers)))
                elif word in ("PLACED", "FIXED", "COVER"):
                    origin = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
            pin["shapes"] = [(layer, place(rect, origin, orient)) for layer, rect in shapes]
            design["pins"][pin["name"]] = pin
    for key in ("units", "die"):
        if key not in design:
            raise ValueError("%s has no %s" % (path, key.upper()))
    if not design["pins"]:
        raise ValueError("%s has no pins" % path)
    return design


def read_lef_macro(path, units):
    """Size, pins and obstructions of the one macro of an abstract LEF, in DEF units."""
    macro = {"pins": {}, "obstructions": {}}
    to_units = lambda text: round(float(text) * units)
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (to_units(words[1]), to_units(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(to_units(word) for word in words[-4:])
                if in_obstructions:
                    macro["obstructions"].setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
    if "size" not in macro or not macro["pins"]:
        raise ValueError("%s has no macro with a size and pins" % path)
    return macro


def side(rect, die):
    touched = [name for name, hit in (("west", rect[0] == die[0]), ("east", rect[2] == die[2]),
                                      ("south", rect[1] == die[1]), ("north", rect[3] == die[3])) if hit]
    return "+".join(touched) or "inside"


def inside(rect, die):
    return die[0] <= rect[0] < rect[2] <= die[2] and die[1] <= rect[1] < rect[3] <= die[3]


def check_abstract(views, misses):
    import klayout.db as db

    design = read_def(need(views / "frc.def"))
    macro = read_lef_macro(need(views / "frc.lef"), design["units"])
    die = design["die"]
    units = design["units"]
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] != (width, height):
        misses.add("abstract", "LEF size %s differs from the DEF die %s" % (macro["size"], (width, height)))

    # Pin sets, signals apart from supplies
    supply = ("POWER", "GROUND")
    for kind, wanted in (("signal", False), ("supply", True)):
        in_def = {name for name, pin in design["pins"].items() if (pin["use"] in supply) == wanted}
        in_lef = {name for name, pin in macro["pins"].items() if (pin["use"] in supply) == wanted}
        for name in sorted(in_def - in_lef):
            misses.add("abstract", "%s pin %s is in the DEF but not in the LEF" % (kind, name))
        for name in sorted(in_lef - in_def):
            misses.add("abstract", "%s pin %s is in the LEF but not in the DEF" % (kind, name))
        print("      %-6s pins: %d in the DEF, %d in the LEF" % (kind, len(in_def), len(in_lef)))

    # Each pin's shapes, moved to the die's origin, against the DEF's
    sides = {}
    shifted = lambda rect: (rect[0] + die[0], rect[1] + die[1], rect[2] + die[0], rect[3] + die[1])
    for name in sorted(set(design["pins"]) & set(macro["pins"])):
        def_pin, lef_pin = design["pins"][name], macro["pins"][name]
        def_shapes = sorted(def_pin["shapes"])
        lef_shapes = sorted((layer, shifted(rect)) for layer, rect in lef_pin["shapes"])
        if def_pin.get("direction") != lef_pin.get("direction"):
            misses.add("abstract", "%s is %s in the DEF and %s in the LEF" % (name, def_pin.get("direction"),
                                                                             lef_pin.get("direction")))
        if not lef_shapes:
            misses.add("abstract", "%s has no shape in the LEF" % name)
            continue
        if def_pin["use"] in supply:
            layers = {layer for layer, rect in lef_shapes} | {layer for layer, rect in def_shapes}
            if layers != {SUPPLY_LAYER}:
                misses.add("abstract", "supply pin %s is on %s, not on %s alone" % (name, sorted(layers), SUPPLY_LAYER))
        else:
            def_side = {side(rect, die) for layer, rect in def_shapes}
            lef_side = {side(rect, die) for layer, rect in lef_shapes}
            def_layers = {layer for layer, rect in def_shapes}
            lef_layers = {layer for layer, rect in lef_shapes}
            if def_layers != lef_layers:
                misses.add("abstract", "%s is on %s in the DEF and on %s in the LEF" % (name, sorted(def_layers),
                                                                                      sorted(lef_layers)))
            if def_side != lef_side:
                misses.add("abstract", "%s is on the %s side in the DEF and on the %s side in the LEF"
                           % (name, "/".join(sorted(def_side)), "/".join(sorted(lef_side))))
            sides.setdefault((tuple(sorted(lef_layers)), "/".join(sorted(lef_side))), []).append(name)
        for layer, rect in lef_shapes:
            if not inside(rect, die):
                misses.add("abstract", "%s has a LEF shape on %s outside the outline: %s" % (name, layer, rect))
        if def_shapes != lef_shapes:
            extra = [shape for shape in lef_shapes if shape not in def_shapes][:1]
            misses.add("abstract", "%s has %d shapes in the DEF and %d in the LEF, which differ, such as %s"
                       % (name, len(def_shapes), len(lef_shapes), extra or def_shapes[:1]))
    for (layers, where), names in sorted(sides.items()):
        print("      %3d signal pins on %s, %s side" % (len(names), "/".join(layers), where))

    # Obstructions on met1 to met4, with the LEF's pin shapes counted as covered
    outline = db.Region(db.Box(0, 0, width, height))
    area = width * height
    covers = {}
    for layer in SIGNAL_LAYERS:
        region = db.Region()
        for rect in macro["obstructions"].get(layer, []):
            region.insert(db.Box(*rect))
        for pin in macro["pins"].values():
            for shape_layer, rect in pin["shapes"]:
                if shape_layer == layer:
                    region.insert(db.Box(*rect))
        covers[layer] = (region.merged() & outline).area() / area
        if covers[layer] < OBSTRUCTION_COVER:
            open_area = (outline - region).merged()
            edge_band = open_area - db.Region(db.Box(2 * units, 2 * units, width - 2 * units, height - 2 * units))
            misses.add("abstract", "obstructions and pins cover %.2f%% of the outline on %s, under %.0f%%; %.0f um2 is "
                       "open, %.0f um2 of it within 2 um of the edge" % (
                           100 * covers[layer], layer, 100 * OBSTRUCTION_COVER, open_area.area() / units ** 2,
                           edge_band.area() / units ** 2))
    print("      obstructions and pins cover " + ", ".join("%s %.2f%%" % (layer, 100 * share)
                                                          for layer, share in covers.items()))
    print("      die %.2f x %.2f um, LEF size %.2f x %.2f um" % (width / units, height / units,
                                                                 macro["size"][0] / units, macro["size"][1] / units))
    return design


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!\'$/*&|^~@#]+|[(){}:;,]')


def parse_liberty(path):
    """Groups of a Liberty file as {type, args, attrs, groups}; complex attributes keep every use."""
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"type": kind, "args": args, "attrs": {}, "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                node["attrs"][name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name + "()", []).append(values)
            else:
                raise ValueError("%s: cannot parse near %r" % (path, " ".join(tokens[position - 3:position + 3])))
        position += 1
        return node

    if tokens[0] != "library" or tokens[1] != "(":
        raise ValueError("%s is not a Liberty library" % path)
    position = tokens.index("{") + 1
    try:
        return group("library", [tokens[2].strip('"')])
    except IndexError:
        raise ValueError("%s ends inside a group" % path) from None


def numbers(values):
    return [float(item) for text in values for item in text.split(",") if item.strip()]


def interpolate(axis, point):
    """Segment and share for linear interpolation, with extrapolation past the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, templates, variables):
    template = templates.get(table["args"][0], {}) if table["args"] else {}
    values = table["attrs"]["values()"][0]
    if table["args"][0] == "scalar":
        return numbers(values)[0]
    axes = []
    for number in (1, 2):
        name = template.get("variable_%d" % number)
        if name is None:
            break
        index = table["attrs"].get("index_%d()" % number) or template.get("index_%d()" % number)
        if name not in variables:
            raise ValueError("no value for the table variable %s" % name)
        axes.append((numbers(index[0]), variables[name]))
    rows = [numbers([row]) for row in values]
    if len(axes) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        at, share = interpolate(axes[0][0], axes[0][1])
        if len(line) == 1:
            return line[0]
        return line[at] + share * (line[at + 1] - line[at])
    (first, x), (second, y) = axes
    i, share_x = interpolate(first, x)
    j, share_y = interpolate(second, y)
    low = rows[i][j] + share_y * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + share_y * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + share_x * (high - low)


def liberty_pins(library):
    templates = {}
    for node in library["groups"]:
        if node["type"] == "lu_table_template":
            templates[node["args"][0]] = node["attrs"]
    cell = next((node for node in library["groups"] if node["type"] == "cell"), None)
    if cell is None:
        raise ValueError("library %s has no cell" % library["args"][0])
    pins = {}
    for node in cell["groups"]:
        members = node["groups"] if node["type"] == "bus" else [node]
        for pin in members:
            if pin["type"] == "pin":
                pins[pin["args"][0]] = pin
    return templates, pins


def liberty_figure(pin, templates, related, kind, edge, variables):
    """Latest figure of a pin's arcs of one kind (setup or clock to output) for one data edge, or None."""
    wanted = {"setup": ("setup_rising", edge + "_constraint"), "output": ("rising_edge", "cell_" + edge)}[kind]
    found = []
    for arc in pin["groups"]:
        if arc["type"] != "timing" or arc["attrs"].get("related_pin") != related:
            continue
        if arc["attrs"].get("timing_type") != wanted[0]:
            continue
        for table in arc["groups"]:
            if table["type"] == wanted[1]:
                found.append(table_value(table, templates, variables))
    return max(found) if found else None


# Routed timing report

PIN_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$")
VALUE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")


def parse_path(lines):
    """Pins with (slew, time, kind) and the named steps of one full_clock_expanded path."""
    path = {"launch": [], "capture": [], "steps": {}}
    part = "launch"
    for line in lines:
        if line.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")):
            key, value = line.split(":", 1)
            path[key] = value.strip().split()[0] if value.strip() else ""
            continue
        match = PIN_LINE.match(line)
        if match:
            path[part].append({"pin": match[5], "slew": float(match[1]), "time": float(match[3]), "kind": match[6]})
            continue
        match = VALUE_LINE.match(line)
        if match and not match[3][0].isdigit():
            path["steps"].setdefault(match[3], float(match[1]))
            if match[3] == "data arrival time":
                part = "capture"
            continue
        match = re.match(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack.*)$", line)
        if match:
            path["steps"].setdefault(match[2], float(match[1]))
            if match[2] == "data arrival time":
                part = "capture"
    return path


def read_timing_report(path):
    """{(port, edge): (direction, [paths])} from the report of view_timing.tcl."""
    text = need(path).read_text()
    if not text.rstrip().endswith("END"):
        raise ValueError("%s ends early" % path)
    found = {}
    for block in re.split(r"^PORT ", text, flags=re.M)[1:]:
        head, *lines = block.splitlines()
        port, direction, edge = head.split()
        paths = []
        current = None
        for line in lines:
            if line.startswith("Startpoint:"):
                current = []
                paths.append(current)
            if current is not None:
                current.append(line)
        found[(port, edge)] = (direction, [parse_path(path) for path in paths])
    return found


def routed_figure(path, port, direction):
    """(related clock, clock slew, data slew, figure in ns) of one routed path."""
    if direction == "input":
        data = [pin for pin in path["launch"] if pin["pin"] == port and pin["kind"] == "in"]
        checked = [name for name in ("library setup time", "clock gating setup time") if name in path["steps"]]
        if len(data) != 1 or len(path["capture"]) < 2 or not checked:
            return None
        clock, register, end = path["capture"][0], path["capture"][-1], path["launch"][-1]
        if clock["kind"] != "in":
            raise ValueError("capture clock of the path from %s does not start at a port" % port)
        setup = -path["steps"][checked[0]]
        return clock["pin"], clock["slew"], data[0]["slew"], \
            (end["time"] - data[0]["time"]) + setup - (register["time"] - clock["time"])
    clock = path["launch"][0] if path["launch"] else None
    out = [pin for pin in path["launch"] if pin["pin"] == port and pin["kind"] == "out"]
    if clock is None or clock["kind"] != "in" or len(out) != 1:
        return None
    return clock["pin"], clock["slew"], None, out[0]["time"] - clock["time"]


def sdc_loads(sdc_text):
    loads = {}
    for match in re.finditer(r"^set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+(?:\{([^}]+)\}|(\S+))\]", sdc_text, re.M):
        for port in (match[2] or match[3]).split():
            loads[port] = float(match[1])
    return loads


def sdc_late_derate(sdc_text):
    match = re.search(r"^set_timing_derate\s+-late\s+(\S+)\s*$", sdc_text, re.M)
    if not match:
        raise ValueError("frc.sdc sets no late derate for the whole design")
    return float(match[1])


def library_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*library\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                return match[1]
    raise ValueError("%s names no library" % path)


def check_timing(views, kit, out, misses, ports, design):
    sdc = need(views / "frc.sdc")
    sdc_text = sdc.read_text()
    loads = sdc_loads(sdc_text)
    late = sdc_late_derate(sdc_text)
    need(views / "frc.v")
    kit_libraries = sorted((kit / "lib").glob("*.lib"))
    if not kit_libraries:
        raise ValueError("no SRAM Liberty files in %s" % kit)
    runs = {}
    for corner in CORNERS:
        need(views / ("frc_%s.spef" % corner))
        need(views / ("frc_%s.lib" % corner))
        loaded = {"sky130_fd_sc_hd__" + corner} | {library_name(path) for path in kit_libraries}
        named = set(re.findall(r"-library\s+(\S+)", sdc_text))
        stray = sorted(named - loaded)
        session_sdc = sdc
        if stray:
            misses.add("timing %s" % corner[:2], "frc.sdc names the library %s, which a session with the %s corner "
                       "alone does not load, so the SDC stops there" % (", ".join(stray), corner))
            # The comparison still runs, on a copy without the library names, so that its figures are known.
            session_sdc = out / ("frc_%s.sdc" % corner)
            session_sdc.write_text(re.sub(r" -library \S+", "", sdc_text))
        report = out / ("timing_%s.txt" % corner)
        environment = {"VIEW_TIMING_CORNER": corner, "VIEW_TIMING_VIEWS": str(views), "VIEW_TIMING_KIT": str(kit),
                       "VIEW_TIMING_SDC": str(session_sdc.resolve()), "VIEW_TIMING_PORTS": " ".join(ports),
                       "VIEW_TIMING_REPORT": str(report)}
        runs[corner] = (environment, report, out / ("timing_%s.log" % corner))

    # One session per corner, three side by side on one thread each
    def run(corner):
        environment, report, log = runs[corner]
        command = checks.tool_command("PNR_RUN", script=TIMING_SCRIPT)
        return checks.run(["env"] + ["%s=%s" % item for item in environment.items()] + command, log)

    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        results = dict(zip(CORNERS, pool.map(run, CORNERS)))

    rows = []
    for corner in CORNERS:
        status, text, seconds = results[corner]
        environment, report, log = runs[corner]
        label = "timing %s" % corner[:2]
        if status != 0 or not report.exists():
            errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
            misses.add(label, "the routed timing run failed (exit %d): %s, see %s"
                       % (status, errors[0] if errors else "no error line", log))
            continue
        try:
            routed = read_timing_report(report)
            library = parse_liberty(views / ("frc_%s.lib" % corner))
            templates, pins = liberty_pins(library)
        except (ValueError, IndexError, KeyError) as error:
            misses.add(label, "cannot read the report or the Liberty view: %s" % error)
            continue
        if design is not None:
            signals = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
            for name in sorted(signals ^ set(pins))[:5]:
                misses.add(label, "%s is in %s alone" % (name, "the DEF" if name in signals else "the Liberty view"))
        for port in ports:
            for edge in ("rise", "fall"):
                if (port, edge) not in routed:
                    misses.add(label, "no routed report for %s %s" % (port, edge))
                    continue
                direction, paths = routed[(port, edge)]
                figures = [figure for figure in (routed_figure(path, port, direction) for path in paths) if figure]
                pin = pins.get(port)
                if pin is None:
                    misses.add(label, "%s is not in the Liberty view" % port)
                    continue
                kind = "setup" if direction == "input" else "output"
                if not figures:
                    arcs = [arc for arc in pin["groups"] if arc["type"] == "timing" and
                            arc["attrs"].get("timing_type") in ("setup_rising", "rising_edge")]
                    if arcs:
                        misses.add(label, "%s %s has a Liberty arc but no routed path" % (port, edge))
                    else:
                        rows.append((corner, port, edge, kind, "-", None, None))
                    continue
                if kind == "output" and port not in loads:
                    misses.add(label, "frc.sdc sets no load on %s" % port)
                    continue
                worst = {}
                for clock, clock_slew, data_slew, figure in figures:
                    if clock not in worst or figure > worst[clock][2]:
                        worst[clock] = (clock_slew, data_slew, figure)
                for clock, (clock_slew, data_slew, figure) in sorted(worst.items()):
                    variables = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew,
                                 "constrained_pin_transition": data_slew,
                                 "total_output_net_capacitance": loads.get(port)}
                    try:
                        view = liberty_figure(pin, templates, clock, kind, edge, variables)
                    except (ValueError, IndexError, KeyError, TypeError) as error:
                        misses.add(label, "cannot read the %s arc of %s: %s" % (kind, port, error))
                        continue
                    # A clock-to-output arc is a cell delay, which the top level derates as the SDC's late derate
                    # does inside, so the view holds it underated. Setup arcs are checks, which are not derated.
                    if view is not None and kind == "output":
                        view *= late
                    if view is None:
                        misses.add(label, "%s %s: routed %s %.3f ns to %s, but the Liberty view has no such arc"
                                   % (port, edge, kind, figure, clock))
                        continue
                    rows.append((corner, port, edge, kind, clock, figure, view))
                    if abs(view - figure) > TOLERANCE_NS + TOLERANCE_SHARE * abs(figure):
                        misses.add(label, "%s %s %s to %s: Liberty %.3f ns, routed %.3f ns" % (port, edge, kind, clock,
                                                                                           view, figure))
        print("      %s: routed timing session %.0f s" % (corner, seconds))

    line = "      %-12s %-18s %-4s %-6s %-7s %9s %9s %8s"
    print(line % ("corner", "port", "edge", "arc", "clock", "routed_ns", "view_ns", "diff_ps"))
    worst = {}
    for corner, port, edge, kind, clock, figure, view in rows:
        if figure is None:
            print(line % (corner, port, edge, kind, clock, "none", "none", "-"))
            continue
        difference = 1000 * (view - figure)
        worst[corner] = max(worst.get(corner, 0.0), abs(difference))
        print("      %-12s %-18s %-4s %-6s %-7s %9.3f %9.3f %8.1f" % (corner, port, edge, kind, clock, figure, view,
                                                                   difference))
    for corner in CORNERS:
        if corner in worst:
            print("      %s: %d arcs compared, largest difference %.1f ps" % (
                corner, sum(1 for row in rows if row[0] == corner and row[5] is not None), worst[corner]))


# GDS

def check_gds(views, kit, design, misses):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(need(views / "frc.gds")))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["frc"]:
        misses.add("gds", "top cells are %s, not frc alone" % ", ".join(tops[:4] + ["..."][:len(tops) > 4]))
    if "frc" not in tops:
        return
    top = layout.cell("frc")
    scale = layout.dbu * design["units"]
    box = top.bbox()
    outline = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    if outline != design["die"]:
        misses.add("gds", "top cell's box %s differs from the DEF die %s" % (outline, design["die"]))
    print("      top cell frc, box %s, DEF die %s" % (outline, design["die"]))

    # Each SRAM master against the DEF's placements and the kit's LEF
    masters = {}
    for instance, master in design["components"].items():
        if master.startswith("sky130_sram_"):
            masters.setdefault(master, []).append(instance)
    if not masters:
        misses.add("gds", "the DEF places no SRAM")
    layers = {name: layout.find_layer(*number) for name, number in DEVICE_LAYERS.items()}
    for master, instances in sorted(masters.items()):
        cell = layout.cell(master)
        if cell is None:
            misses.add("gds", "no cell %s in the GDS" % master)
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == master)
        if placed != len(instances):
            misses.add("gds", "%s is placed %d times in the GDS and %d times in the DEF" % (master, placed,
                                                                                        len(instances)))
        size_text = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", need(kit / "lef" / (master + ".lef")).read_text())
        size = (round(float(size_text[1]) * 1000), round(float(size_text[2]) * 1000))
        cell_box = cell.bbox()
        measured = (round(cell_box.width() * layout.dbu * 1000), round(cell_box.height() * layout.dbu * 1000))
        if measured != size:
            misses.add("gds", "%s measures %s nm in the GDS and %s nm in its LEF" % (master, measured, size))
        tree = [layout.cell(index) for index in cell.called_cells()] + [cell]
        counts = {}
        for name, index in layers.items():
            counts[name] = 0 if index is None else sum(member.shapes(index).size() for member in tree)
        total = sum(member.shapes(index).size() for member in tree for index in layout.layer_indexes())
        if total < SRAM_SHAPES or not all(counts.values()):
            misses.add("gds", "%s holds %d shapes (%s), not a full layout" % (
                master, total, ", ".join("%s %d" % item for item in counts.items())))
        print("      %s: %d placed, %d cells below, %d shapes (%s), %.2f x %.2f um" % (
            master, placed, len(tree) - 1, total, ", ".join("%s %d" % item for item in counts.items()),
            measured[0] / 1000, measured[1] / 1000))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--kit", type=Path, default=checks.ROOT / "build" / "kit" / "sky130", help="run-time kit views")
    parser.add_argument("--out", type=Path, default=checks.ROOT / "build" / "checks" / "views", help="work folder")
    args = parser.parse_args()

    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    views, kit = args.views.resolve(), args.kit.resolve()
    misses = Misses()
    design = None

    print("abstract against the DEF")
    try:
        design = check_abstract(views, misses)
    except (OSError, ValueError, IndexError, KeyError) as error:
        misses.add("abstract", "cannot run: %s" % error)

    print("Liberty views against the routed timing")
    try:
        check_timing(views, kit, out, misses, TIMED_PORTS, design)
    except (OSError, ValueError, IndexError, KeyError) as error:
        misses.add("timing", "cannot run: %s" % error)

    print("merged GDS against the DEF")
    try:
        if design is None:
            design = read_def(need(views / "frc.def"))
        check_gds(views, kit, design, misses)
    except (OSError, ValueError, IndexError, KeyError, RuntimeError) as error:
        misses.add("gds", "cannot run: %s" % error)

    if misses.items:
        sections = sorted({section.split()[0] for section, text in misses.items})
        checks.fail("%d misses in the views (%s)" % (len(misses.items), ", ".join(sections)))
    print("PASS  every view agrees with the layout")


if __name__ == "__main__":
    main()
