#!/usr/bin/env python3
"""Run-time copies of the sky130 SRAM views that the layout reads in place of the kit's."""

import argparse
import os
import re
from pathlib import Path

SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# One diode's worth of gate area on every input lets the router's antenna repair see the macro pins.
ANTENNA_GATE_AREA = "0.06"


def add_antenna_gate_area(text):
    out = []
    pin = None
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        out.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n")
        if pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
    return "".join(out)


def drop_slew_limit(text):
    # The 0.04 ns limit on address and mask pins is outside any buffer's reach and stops timing repair.
    # The SDC sets the limit that the layout is held to.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the copies")
    args = parser.parse_args()

    kit = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_sram_macros"
    (args.out / "lef").mkdir(parents=True, exist_ok=True)
    (args.out / "lib").mkdir(parents=True, exist_ok=True)
    for name in SRAMS:
        lef = (kit / "lef" / f"{name}.lef").read_text()
        patched = add_antenna_gate_area(lef)
        if patched.count("ANTENNAGATEAREA") < 40:
            raise SystemExit(f"{name}: too few input pins found in the LEF")
        (args.out / "lef" / f"{name}.lef").write_text(patched)

        lib = (kit / "lib" / f"{name}_TT_1p8V_25C.lib").read_text()
        relaxed = drop_slew_limit(lib)
        if relaxed == lib or "max_transition       : 0.04" in relaxed:
            raise SystemExit(f"{name}: slew limit not found in the Liberty view")
        (args.out / "lib" / f"{name}_TT_1p8V_25C.lib").write_text(relaxed)


if __name__ == "__main__":
    main()
