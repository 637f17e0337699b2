#!/usr/bin/env python3
"""The testbench's reset runs on a sky130 netlist."""

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frc_checks as checks

RUNS = ["core_reset", "ctl_reset", "table_reload"]
CYCLES = re.compile(r"^FIGURE cycles (\d+)", re.M)


def core_reset_register(netlist, register, copy):
    """Copy a netlist with the asynchronous reset or set of one register moved to the core reset.

    The core reset is taken at the output of its synchronizer's bypass. A
    control register then loses its value at every core reset and keeps it
    through a control reset.
    """
    text = Path(netlist).read_text()
    start = text.index(");", text.index("module ")) + 2
    bypass = None
    targets = []
    for match in checks.INSTANCE.finditer(text, start):
        name = checks.plain_name(match[2])
        if name == "u_rst_core.u_bypass":
            output = re.search(r"\.X\s*\(\s*(%s)\s*\)" % checks.IDENTIFIER, match[3])
            bypass = output and output[1]
        elif name.split("$")[0] == register and re.search(r"\.(RESET_B|SET_B)\s*\(", match[3]):
            targets.append(match)
    if bypass is None:
        checks.fail("no output of u_rst_core.u_bypass in %s" % netlist)
    if len(targets) != 1:
        checks.fail("%d registers named %s with an asynchronous reset or set in %s" % (len(targets), register, netlist))
    target = targets[0]
    body = re.sub(r"(\.(?:RESET_B|SET_B)\s*\()[^)]*\)", lambda pin: pin[1] + bypass + ")", target[3], count=1)
    Path(copy).write_text(text[:target.start(3)] + body + text[target.end(3):])
    return checks.plain_name(target[2])


def run_reset(name, netlist, bench, out, limit):
    """One run of the testbench; returns what failed, or None, and the seconds it took."""
    folder = out / name
    folder.mkdir(parents=True)
    sources = checks.kit_models("sky130", folder) + [str(Path(netlist).resolve())] + checks.bench_files(bench)
    files = checks.write_file_list(folder / "reset.f", "sky130", sources)
    command = checks.simulator(files, ["frc_tb"], 1, checks.tool_command("SIM_NETLIST_OPTIONS"), ["+test=" + name])
    log = folder / "run.log"
    try:
        status, text, seconds = checks.run(command, log, limit=limit)
    except OSError as error:
        print("%-12s did not start" % name, flush=True)
        return "the simulator did not start (%s)" % error, 0.0

    verdict = checks.bench_verdict(text)
    if status is None:
        shown = "stopped after %d s" % limit
        fault = "stopped after %d s without an end, see %s" % (limit, log)
    elif verdict is None:
        shown = "no BENCH verdict"
        fault = "no BENCH verdict (exit %d), see %s" % (status, log)
    elif verdict != "PASS":
        shown = verdict[:100]
        fault = "%s (exit %d)" % (verdict[:200], status)
    else:
        shown = "BENCH PASS"
        fault = "BENCH PASS but exit %d, see %s" % (status, log) if status else None
    cycles = CYCLES.search(text)
    print("%-12s %s, %s cycles, %.1f s" % (name, shown, cycles[1] if cycles else "-", seconds), flush=True)
    return fault, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/6_placed.v", help="sky130 netlist (placed or routed)")
    parser.add_argument("--bench", default=checks.DEFAULT_BENCH, help="testbench file list")
    parser.add_argument("--out", type=Path, default=checks.ROOT / "build" / "checks" / "resets", help="work folder")
    parser.add_argument("--limit", type=int, default=600, help="seconds a run may take")
    parser.add_argument("--core-reset-register", metavar="NAME",
                        help="run on a copy of the netlist with the reset of register NAME moved to the core reset")
    args = parser.parse_args()

    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    if not Path(args.netlist).exists():
        checks.fail("no netlist at %s" % args.netlist)
    if checks.netlist_kit(args.netlist) != "sky130":
        checks.fail("%s is not a sky130 netlist" % args.netlist)
    netlist = args.netlist
    if args.core_reset_register:
        netlist = str(out / "faulty_sky130.v")
        instance = core_reset_register(args.netlist, args.core_reset_register, netlist)
        print("fault: %s with the reset of %s moved to the core reset, in %s" % (args.netlist, instance, netlist))

    print("netlist %s" % netlist)
    results = {name: run_reset(name, netlist, args.bench, out, args.limit) for name in RUNS}
    faults = ["%s: %s" % (name, fault) for name, (fault, seconds) in results.items() if fault]
    if faults:
        for fault in faults:
            print("FAIL  " + fault)
        sys.exit(1)
    print("PASS  %d reset runs end in BENCH PASS on the netlist, %.0f s in all"
          % (len(results), sum(seconds for fault, seconds in results.values())))


if __name__ == "__main__":
    main()
