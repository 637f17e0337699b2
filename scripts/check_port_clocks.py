#!/usr/bin/env python3
"""Insertion delay and skew at the port registers of a layout stage with clock trees."""

import argparse
import os
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frc_checks as checks

SCRIPT = checks.ROOT / "scripts" / "port_clocks.tcl"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", help="layout stage, such as 7_cts: its database is build/flow/STAGE.odb")
    parser.add_argument("--flow", type=Path, default=checks.ROOT / "build" / "flow", help="folder of the stages")
    parser.add_argument("--spef", help="parasitics of a routed stage; without it they are estimated from placement")
    parser.add_argument("--out", type=Path, default=checks.ROOT / "build" / "checks" / "port_clocks", help="work folder")
    parser.add_argument("--delay-cells", type=int, default=0, metavar="N",
                        help="put N delay cells before the clock pin of one port register, in memory only")
    args = parser.parse_args()

    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    database = args.flow / (args.stage + ".odb")
    for path in [database] + ([Path(args.spef)] if args.spef else []):
        if not path.exists():
            checks.fail("no file at %s" % path)

    report = out / "port_clocks.txt"
    os.environ.update({"PORT_CLOCKS_DB": str(database.resolve()), "PORT_CLOCKS_REPORT": str(report),
                       "PORT_CLOCKS_SPEF": str(Path(args.spef).resolve()) if args.spef else "",
                       "PORT_CLOCKS_DELAY_CELLS": str(args.delay_cells)})
    status, text, seconds = checks.run(checks.tool_command("PNR_RUN", script=SCRIPT), out / "port_clocks.log")
    for line in text.splitlines():
        if line.startswith(("clk ", "ctl_clk ", "fault:")):
            print(line)
    if status != 0 or not report.exists():
        checks.fail("the timing run failed (exit %d), see %s" % (status, out / "port_clocks.log"))
    lines = report.read_text().splitlines()
    print("\n".join(lines[:-1]))
    print("stage %s, %.0f s" % (args.stage, seconds))
    if lines[-1] != "PORT CLOCKS PASS":
        checks.fail("skew at the port registers is over its limit")
    print("PASS  skew at the port registers within limits")


if __name__ == "__main__":
    main()
