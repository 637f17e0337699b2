#!/usr/bin/env python3
"""A whole 1080i field through the RTL: every output beat checked, and the field's cycles within bound.

The field is the smooth case hd1080i, or with --stress NAME one of the fields of model/gen_stress.py whose
block vectors alternate from one block column to the next.
"""

import argparse
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frc_checks as checks

sys.path.insert(0, str(checks.ROOT / "tests" / "tb"))
import run_case

CASE = "hd1080i"
CYCLE_LIMIT = 1250000
CASE_FILES = ("config.hex", "coef0.hex", "mv.hex", "cur.hex", "prv.hex", "out.hex")


def case_words(path):
    return [int(line, 16) for line in Path(path).read_text().splitlines()[1:] if line.strip()]


def fresh_case(cases, stress):
    """Write the case again when the model is newer than its expected output."""
    if stress:
        parent = cases / "stress"
        cases = parent / stress
        command = ["python3", "model/gen_stress.py", stress, "--out", str(parent)]
    else:
        command = ["python3", "model/gen_cases.py", CASE, "--out", str(cases)]
    folder = cases / CASE
    cases.mkdir(parents=True, exist_ok=True)
    expected = folder / "out.hex"
    sources = list((checks.ROOT / "model").glob("*.py"))
    if expected.exists() and all(expected.stat().st_mtime > source.stat().st_mtime for source in sources):
        return folder, 0.0
    log = cases / ("%s.log" % (stress or CASE))
    status, text, seconds = checks.run(command, log)
    if status != 0 or not all((folder / name).exists() for name in CASE_FILES):
        checks.fail("the model could not write %s, see %s" % (folder, log))
    return folder, seconds


def corrupt_last_beat(folder, copy, beats):
    """A copy of the case whose last expected beat of field 0 has one luma bit flipped."""
    copy.mkdir(parents=True)
    for name in CASE_FILES:
        if name != "out.hex":
            (copy / name).symlink_to(folder / name)
    lines = (folder / "out.hex").read_text().splitlines(keepends=True)
    word = int(lines[beats], 16) ^ 1
    lines[beats] = "%09x\n" % word
    (copy / "out.hex").write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, default=checks.ROOT / "build" / "cases", help="parent of the case folder")
    parser.add_argument("--out", type=Path, default=checks.ROOT / "build" / "checks" / "field", help="work folder")
    parser.add_argument("--no-build", action="store_true", help="reuse the testbench built in the work folder")
    parser.add_argument("--stress", help="run this field of model/gen_stress.py instead of hd1080i")
    parser.add_argument("--corrupt-last-beat", action="store_true",
                        help="run on a copy of the case with the field's last expected beat changed")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    folder, generated = fresh_case(args.cases.resolve(), args.stress)
    config = case_words(folder / "config.hex")
    width, height = config[0], config[1]
    field_beats = config[15] - config[10]
    if field_beats != width * height:
        checks.fail("field 0 of %s has %d output beats, not %d x %d" % (folder, field_beats, width, height))
    print("case %s: %d x %d, n = %d, %d beats in field 0 (written in %.0f s)"
          % (folder, width, height, config[2], field_beats, generated))

    cases = folder.parent
    if args.corrupt_last_beat:
        cases = out / "faulty_cases"
        shutil.rmtree(cases, ignore_errors=True)
        corrupt_last_beat(folder, cases / CASE, field_beats)
        print("fault: expected beat %d of %s changed, in %s" % (field_beats - 1, CASE, cases / CASE))

    # The bench is built as the sign-off runs build it, by the testbench's own script.
    if args.no_build:
        program = out / "obj" / "bench"
    else:
        started = time.time()
        program = run_case.build(out)
        print("bench built in %.0f s" % (time.time() - started))
    if not program.exists():
        checks.fail("no bench at %s" % program)

    command = [program, "+verilator+seed+1", "+test=" + CASE, "+cases=" + str(cases), "+period_ns=13.333"]
    status, text, seconds = checks.run(command, out / "run.log")
    figures = checks.figures(text)
    verdict = checks.bench_verdict(text)
    checked = re.search(r"(\d+) output beats checked", text)
    print("run: %s, %.0f s" % ("BENCH PASS" if verdict == "PASS" else (verdict or "no BENCH verdict")[:160], seconds))

    faults = []
    if verdict != "PASS" or status != 0:
        faults.append("the run does not pass (exit %d), see %s" % (status, out / "run.log"))
    if "field_cycles" not in figures:
        faults.append("the bench printed no FIGURE field_cycles")
    elif figures["field_cycles"] > CYCLE_LIMIT:
        faults.append("the field takes %d cycles, above %d" % (figures["field_cycles"], CYCLE_LIMIT))
    if not checked or int(checked[1]) != field_beats:
        faults.append("the bench checked %s output beats, not the field's %d" % (checked[1] if checked else "no",
                                                                                 field_beats))
    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        sys.exit(1)
    print("PASS  %d beats checked, the field took %d cycles (limit %d, %.3f cycles per pixel)"
          % (field_beats, figures["field_cycles"], CYCLE_LIMIT, figures["field_cycles"] / field_beats))


if __name__ == "__main__":
    main()
