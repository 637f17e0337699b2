#!/usr/bin/env python3
"""The workload's output stream, beat by beat, on the sky130 netlist against the IHP reference netlist."""

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frc_checks as checks

STREAM = re.compile(r"^STREAM (\d+) ([01]) ([01]) ([0-9a-fA-F]+)\s*$", re.M)


def invert_output(netlist, bit, copy):
    """Copy a netlist with one bit of m_out_tdata inverted behind its driver."""
    text = Path(netlist).read_text()
    port = r"m_out_tdata\[%d\]" % bit
    cut = "m_out_tdata_cut_%d" % bit
    text, count = re.subn(r"(\.\w+\()\s*%s\s*\)" % port, r"\1%s)" % cut, text)
    if count == 0:
        checks.fail("no cell pin of %s is on m_out_tdata[%d]" % (netlist, bit))
    end = text.rindex("endmodule")
    text = text[:end] + " wire %s;\n assign m_out_tdata[%d] = ~%s;\n" % (cut, bit, cut) + text[end:]
    Path(copy).write_text(text)


def run_workload(name, netlist, bench, out):
    kit = checks.netlist_kit(netlist)
    folder = out / name
    folder.mkdir(parents=True)
    sources = checks.kit_models(kit, folder) + [str(Path(netlist).resolve())] + checks.bench_files(bench)
    files = checks.write_file_list(folder / "workload.f", kit, sources)
    command = checks.simulator(files, ["frc_tb"], 1, checks.tool_command("SIM_NETLIST_OPTIONS"),
                               ["+test=workload", "+print_stream"])
    status, text, seconds = checks.run(command, folder / "workload.log")
    beats = [(int(match[1]), match[2], match[3], match[4].lower()) for match in STREAM.finditer(text)]
    verdict = checks.bench_verdict(text)
    shown = "BENCH PASS" if verdict == "PASS" else (verdict or "no BENCH verdict")[:100]
    print("%-7s %s: %s, %d beats, %.1f s" % (name, netlist, shown, len(beats), seconds))
    return verdict, beats, status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sky130", default="build/flow/6_placed.v", help="sky130 netlist (placed or routed)")
    parser.add_argument("--ihp", default="build/synth/ihp/frc.v", help="IHP reference netlist")
    parser.add_argument("--bench", default=checks.DEFAULT_BENCH, help="testbench file list")
    parser.add_argument("--out", type=Path, default=checks.ROOT / "build" / "checks" / "streams", help="work folder")
    parser.add_argument("--invert-output", type=int, metavar="BIT",
                        help="run on a copy of the sky130 netlist with m_out_tdata[BIT] inverted")
    args = parser.parse_args()

    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for netlist in (args.sky130, args.ihp):
        if not Path(netlist).exists():
            checks.fail("no netlist at %s" % netlist)
    sky130 = args.sky130
    if args.invert_output is not None:
        sky130 = str(out / "faulty_sky130.v")
        invert_output(args.sky130, args.invert_output, sky130)
        print("fault: %s with m_out_tdata[%d] inverted, in %s" % (args.sky130, args.invert_output, sky130))

    results = {name: run_workload(name, netlist, args.bench, out) for name, netlist in (("ihp", args.ihp),
                                                                                     ("sky130", sky130))}
    faults = []
    for name, (verdict, beats, status) in results.items():
        if verdict != "PASS" or status != 0:
            faults.append("%s run: %s (exit %d)" % (name, verdict or "no BENCH verdict", status))
        if not beats:
            faults.append("%s run printed no STREAM line; the bench must print them for +print_stream" % name)
        elif [beat[0] for beat in beats] != list(range(len(beats))):
            faults.append("%s run: STREAM indices are not 0, 1, 2 and so on" % name)

    reference = results["ihp"][1]
    candidate = results["sky130"][1]
    compared = min(len(reference), len(candidate))
    for index in range(compared):
        if reference[index] != candidate[index]:
            faults.append("beat %d differs: IHP tuser %s tlast %s data %s, sky130 tuser %s tlast %s data %s"
                          % ((index,) + reference[index][1:] + candidate[index][1:]))
            break
    if len(reference) != len(candidate):
        faults.append("the IHP run gave %d beats, the sky130 run %d" % (len(reference), len(candidate)))

    if faults:
        for fault in faults:
            print("FAIL  " + fault)
        sys.exit(1)
    print("PASS  %d output beats bit-identical on both netlists" % compared)


if __name__ == "__main__":
    main()
