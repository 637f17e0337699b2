#!/usr/bin/env python3
"""Scan shift on a stitched netlist: a random pattern through every chain, out after the chain's length."""

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frc_checks as checks

HARNESS = checks.ROOT / "tests" / "scan" / "frc_scan_tb.sv"
CHAINS = 8


def chain_lengths(report):
    lengths = {}
    for line in Path(report).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 3 and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    if sorted(lengths) != list(range(CHAINS)):
        checks.fail("%s lists chains %s, not 0 to %d" % (report, sorted(lengths), CHAINS - 1))
    return lengths


def cut_scan(netlist, number, copy):
    """Copy a netlist with the scan input of its NUMBER-th scan flop tied low."""
    text = Path(netlist).read_text()
    pins = list(re.finditer(r"\.SCD\(\s*([^()]*?)\s*\)", text))
    if number >= len(pins):
        checks.fail("%s has only %d scan inputs" % (netlist, len(pins)))
    pin = pins[number]
    owner = re.findall(r"\n\s*\w+\s+(\\\S+|\w+)\s*\(", text[:pin.start()])[-1]
    Path(copy).write_text(text[:pin.start()] + ".SCD(1'b0)" + text[pin.end():])
    return owner.lstrip("\\"), pin[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/6_placed.v", help="stitched sky130 netlist")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt", help="chain report of the stitch")
    parser.add_argument("--out", type=Path, default=checks.ROOT / "build" / "checks" / "scan", help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-scan", type=int, metavar="N",
                        help="run on a copy of the netlist with the scan input of its N-th scan flop tied low")
    args = parser.parse_args()

    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for path in (args.netlist, args.chains):
        if not Path(path).exists():
            checks.fail("no file at %s" % path)
    lengths = chain_lengths(args.chains)
    netlist = str(Path(args.netlist).resolve())
    if args.cut_scan is not None:
        netlist = str(out / "faulty_netlist.v")
        flop, net = cut_scan(args.netlist, args.cut_scan, netlist)
        print("fault: scan input of %s (net %s) tied low, in %s" % (flop, net, netlist))

    kit = checks.netlist_kit(netlist)
    files = checks.write_file_list(out / "scan.f", kit, checks.kit_models(kit, out) + [netlist, HARNESS])
    cycles = 2 * max(lengths.values()) + 64
    plusargs = ["+length%d=%d" % (chain, lengths[chain]) for chain in range(CHAINS)]
    plusargs += ["+cycles=%d" % cycles, "+seed=%d" % args.seed]
    command = checks.simulator(files, ["frc_scan_tb"], args.seed, checks.tool_command("SIM_NETLIST_OPTIONS"), plusargs)
    status, text, seconds = checks.run(command, out / "scan.log")

    results = re.findall(r"^SCAN (PASS|FAIL) (.*)$", text, re.M)
    for verdict, line in results:
        print("%-4s  %s" % (verdict, line))
    print("simulation: %d shift cycles at 40 ns, %.1f s, exit %d" % (cycles, seconds, status))
    passed = [line for verdict, line in results if verdict == "PASS"]
    if status != 0 or len(passed) != CHAINS or len(results) != CHAINS:
        checks.fail("%d of %d chains shift correctly, see %s" % (len(passed), CHAINS, out / "scan.log"))
    print("PASS  all %d chains, %d flops, shift their pattern through" % (CHAINS, sum(lengths.values())))


if __name__ == "__main__":
    main()
