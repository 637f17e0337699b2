#!/usr/bin/env python3
"""Build the testbench in Verilator and run some of its runs."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RUNS = ["workload", "core_reset", "ctl_reset", "out_backpressure", "clamps",
        "table_reload", "early_header_idle", "stripe_edges", "odd_width", "stripe_caches", "random_stalls",
        "geometry_change", "held_first_beats"]


def design_files():
    """RTL files, include folders and defines of the sky130 design, else every RTL file."""
    design = ROOT / "designs" / "frc.json"
    if design.exists():
        table = json.loads(design.read_text())
        defines = table.get("defines") or []
        if isinstance(defines, dict):
            defines = ["%s=%s" % item for item in defines.items()]
        return table["files"], table.get("inc") or [], defines
    files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
    files.sort(key=lambda name: not name.endswith("_pkg.sv"))
    files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "sky130").glob("*.sv"))
    return files, [], []


def kit_models(folder):
    """The kit's cell and memory models named in the wrapper test's file list.

    The memory models print every access unless VERBOSE is 0, so quiet copies
    are written into the build folder.
    """
    models = []
    for line in (ROOT / "tests" / "kit" / "sky130.f").read_text().split("\n"):
        if "$PDK_ROOT" not in line:
            continue
        path = Path(os.path.expandvars(line.strip()))
        if "sram" in path.name:
            quiet = folder / path.name
            quiet.write_text(re.sub(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", path.read_text()))
            path = quiet
        models.append(str(path))
    return models


def build(folder):
    files, inc, defines = design_files()
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000", "--output-groups", "4",
               "-j", "4", "--Mdir", str(folder / "obj"), "--top-module", "frc_tb", "-o", "bench"]
    command += ["-D" + define for define in defines] + ["-I" + path for path in inc]
    command += kit_models(folder) + files + ["-f", "tests/tb/frc_tb.f"]
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        sys.exit("the bench does not build, see %s" % (folder / "build.log"))
    return folder / "obj" / "bench"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to do (default: all)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "tb", help="build folder")
    parser.add_argument("--period", default="13.333", help="clk period in ns")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    args = parser.parse_args()

    folder = args.build.resolve()
    program = folder / "obj" / "bench" if args.no_build else build(folder)
    failed = 0
    for name in args.runs or RUNS:
        log = folder / ("run.%s.log" % name)
        started = time.time()
        with open(log, "w") as handle:
            subprocess.run([str(program), "+verilator+seed+1", "+test=" + name, "+period_ns=" + args.period],
                           cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        text = log.read_text()
        verdict = re.search(r"^BENCH (PASS|FAIL.*)", text, re.M)
        cycles = re.search(r"^FIGURE cycles (\d+)", text, re.M)
        failed += not (verdict and verdict[1] == "PASS")
        print("%-18s %8s cycles %6.1f s  %s" % (name, cycles[1] if cycles else "-", time.time() - started,
                                                 "BENCH " + verdict[1] if verdict else "no verdict, see " + str(log)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
