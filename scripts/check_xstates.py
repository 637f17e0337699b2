#!/usr/bin/env python3
"""Four-state reset check: every control output of the RTL is known after both resets."""

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frc_checks as checks

HARNESS = checks.ROOT / "tests" / "xcheck" / "frc_xcheck_tb.sv"


def drop_reset(source, register, copy):
    """Copy an RTL file with the reset assignment of one register taken out."""
    text = Path(source).read_text()
    for branch in re.finditer(r"if \(!rst_n\) begin\n(.*?)\n\s*end else", text, re.S):
        line = re.search(r"^\s*%s <= [^;]*;\n" % re.escape(register), branch[1] + "\n", re.M)
        if line:
            start = branch.start(1) + line.start()
            Path(copy).write_text(text[:start] + text[start + len(line[0]):])
            return
    checks.fail("no reset branch of %s assigns %s" % (source, register))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=checks.ROOT / "designs" / "frc.json", help="design description")
    parser.add_argument("--out", type=Path, default=checks.ROOT / "build" / "checks" / "xcheck", help="work folder")
    parser.add_argument("--harness", type=Path, default=HARNESS, help="harness of the check")
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                        help="run on a copy of the RTL in which REGISTER of FILE has no reset")
    args = parser.parse_args()

    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    sources = checks.design_files(args.design)

    if args.drop_reset:
        name, register = args.drop_reset.split(":")
        original = str((checks.ROOT / name).resolve())
        if original not in sources:
            checks.fail("%s is not a file of %s" % (name, args.design))
        copy = out / ("faulty_" + Path(name).name)
        drop_reset(original, register, copy)
        sources[sources.index(original)] = str(copy)
        print("fault: %s without the reset of %s, in %s" % (name, register, copy))

    harness = args.harness.resolve()
    if not harness.exists():
        checks.fail("no harness at %s" % harness)
    files = checks.write_file_list(out / "xcheck.f", "sky130", checks.kit_models("sky130", out) + sources + [harness])
    status, text, seconds = checks.run(checks.simulator(files, ["frc_xcheck_tb"]), out / "xcheck.log")

    for line in text.splitlines():
        if line.startswith("frc_xcheck_tb:"):
            print(line)
    failures = [line for line in text.splitlines() if re.search(r"XCHECK FAIL .* unknown at", line)]
    passed = re.search(r"^XCHECK PASS.*", text, re.M)
    for line in failures[:6]:
        print(line.split("XCHECK ", 1)[1])
    if len(failures) > 6:
        print("... %d edges with unknown outputs in all, see %s" % (len(failures), out / "xcheck.log"))
    print("simulation: %.1f s, exit %d" % (seconds, status))
    if status == 0 and passed and not failures:
        print("PASS  %s" % passed[0].split("PASS ", 1)[1])
        return
    if not failures:
        checks.fail("the harness gave no verdict (exit %d), see %s" % (status, out / "xcheck.log"))
    checks.fail("control outputs are unknown after the synchronized release of the resets")


if __name__ == "__main__":
    main()
