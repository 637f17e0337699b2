#!/usr/bin/env python3
"""Standard cells of a placed or routed frc DEF by origin, with taps, fill and diodes apart.

Cells that synthesis wrote keep their names (a register's name or _NNNNN_). The layout steps name what they
add: the repairs (rebuffer, split, load_slew, wire, max_cap, max_length, remap for gates that timing repair
rebuilt, hold for hold buffers), the antenna repair (antbuf, antload), the port buffers (input, output), the clock trees (clkbuf, clkload and the
ctl_clk delay cells) and the ECO's buffers (eco_). The count compares with the planned size of about 35,000.
"""

import argparse
import re
from collections import Counter
from pathlib import Path

ORIGINS = [
    ("tap", r"^TAP_|tapvpwrvgnd"),
    ("fill", r"^FILLER_|__fill_|__decap_"),
    ("diode", r"^ANTENNA|__diode_"),
    ("clock tree", r"^clkbuf_|^clkload|^ctl_clk_delay|^delaybuf|^cts"),
    ("hold repair", r"^hold\d"),
    ("timing and electrical repair", r"^(rebuffer|split|load_slew|wire|max_cap|max_length|remap|fanout|gate_clone|sizing)\d"),
    ("port buffer", r"^(input|output)\d|_port$"),
    ("antenna repair", r"^(antbuf|antload)\d"),
    ("ECO", r"^eco_"),
    ("synthesis", r"^(_\d+_|u_|\\|clockgate\$)"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    counts = Counter()
    unknown = Counter()
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        name, master = match.groups()
        if master.startswith("sky130_sram"):
            continue
        for origin, pattern in ORIGINS:
            if re.search(pattern, name) or re.search(pattern, master):
                counts[origin] += 1
                break
        else:
            unknown[re.sub(r"\d+$", "N", name)] += 1
    if unknown:
        raise SystemExit("FAIL  cells of no known origin: " + ", ".join(f"{key} ({value})" for key, value in unknown.most_common(10)))
    apart = counts["tap"] + counts["fill"] + counts["diode"]
    logic = sum(counts.values()) - apart
    for origin, _ in ORIGINS:
        print(f"{origin:<30} {counts[origin]:7d}")
    print(f"{'standard cells without taps, fill and diodes':<30} {logic:7d}")


if __name__ == "__main__":
    main()
