#!/usr/bin/env python3
"""The three-tap build: the testbench with the dut at TAPS_PER_FIELD = 3, on cases written by the model at three taps."""

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frc_checks as checks

TOP = checks.ROOT / "tests" / "taps3" / "frc_taps3.sv"
CASES = ("clamps", "stripe_edges", "stripe_caches", "odd_width", "random_stalls")
TAPS = 3
TAPS_WORD = 5


def config_words(folder):
    lines = (folder / "config.hex").read_text().splitlines()[1:]
    return [int(line, 16) for line in lines if line.strip()]


def output_beats(words):
    fields = words[3]
    return words[10 + 5 * fields]


def write_cases(names, folder, taps):
    command = ["python3", "model/gen_cases.py", *names, "--taps", str(taps), "--out", str(folder)]
    status, text, seconds = checks.run(command, folder.parent / "cases.log")
    missing = [name for name in names if not (folder / name / "out.hex").exists()]
    if status != 0 or missing:
        checks.fail("the model could not write %s, see %s" % (", ".join(missing) or "the cases", folder.parent / "cases.log"))
    return seconds


def relabel(folder, taps):
    """Give a case's taps word another value, leaving its expected output as it is."""
    path = folder / "config.hex"
    lines = path.read_text().splitlines(keepends=True)
    lines[1 + TAPS_WORD] = "%08x\n" % taps
    path.write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASES), help="runs of the testbench (default: %s)" % ", ".join(CASES))
    parser.add_argument("--out", type=Path, default=checks.ROOT / "build" / "checks" / "taps3", help="work folder")
    parser.add_argument("--four-tap-output", action="store_true",
                        help="run on cases whose expected output the model computed at four taps")
    args = parser.parse_args()

    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    cases = out / "cases"

    # Cases at three taps

    model_taps = 4 if args.four_tap_output else TAPS
    seconds = write_cases(args.cases, cases, model_taps)
    for name in args.cases:
        if args.four_tap_output:
            relabel(cases / name, TAPS)
        if config_words(cases / name)[TAPS_WORD] != TAPS:
            checks.fail("%s does not hold three-tap output" % (cases / name))
    print("cases: %s, written by the model at %d taps in %.1f s, in %s" % (" ".join(args.cases), model_taps, seconds, cases))
    if args.four_tap_output:
        print("fault: the expected output is the four-tap model's, and the cases are labelled three-tap")

    # One run each, the dut and the bench set to three taps by a second top

    sources = checks.kit_models("sky130", out) + checks.design_files() + [str(TOP)] + checks.bench_files()
    files = checks.write_file_list(out / "taps3.f", "sky130", sources)
    faults = []
    checked = 0
    for name in args.cases:
        beats = output_beats(config_words(cases / name))
        command = checks.simulator(files, ["frc_tb", "frc_taps3"], 1, (), ["+test=" + name, "+cases=" + str(cases)])
        try:
            status, text, seconds = checks.run(command, out / ("run.%s.log" % name))
        except OSError as error:
            checks.fail("the simulator could not be started: %s" % error)
        verdict = checks.bench_verdict(text)
        built = re.search(r"^frc_taps3: bench at (\d+) taps, dut built with TAPS_PER_FIELD (\d+)", text, re.M)
        done = re.search(r"^frc_tb: \S+ passed, (\d+) output beats checked", text, re.M)
        shown = "BENCH PASS" if verdict == "PASS" else "BENCH FAIL" if verdict else "no BENCH verdict"
        print("%-16s %6d beats  %s  %.1f s" % (name, beats, shown, seconds))

        if not built or built.group(1, 2) != (str(TAPS), str(TAPS)):
            faults.append("%s: the run does not show the bench and the dut at three taps, see %s"
                          % (name, out / ("run.%s.log" % name)))
        elif verdict != "PASS" or status != 0:
            faults.append("%s: %s (exit %d)" % (name, verdict or "no BENCH verdict", status))
        elif not done or int(done[1]) != beats:
            faults.append("%s: the bench checked %s output beats, not the case's %d"
                          % (name, done[1] if done else "no", beats))
        else:
            checked += beats

    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        sys.exit(1)
    print("PASS  %d runs of the three-tap build, %d output beats checked against the model" % (len(args.cases), checked))


if __name__ == "__main__":
    main()
