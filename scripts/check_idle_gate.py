#!/usr/bin/env python3
"""The testbench's run held_first_beats on the RTL: the intake gate closes while first beats of the next field wait."""

import argparse
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frc_checks as checks

RUN = "held_first_beats"

# The fault puts back the busy terms under which a held first beat kept the gates open
HELD_BEAT_WORK = [
    ("rtl/frc_win_in.sv", "assign busy = fld_pending | (head_valid & ~mark_valid) | capture_valid",
     "assign busy = fld_pending | head_valid | capture_valid"),
    ("rtl/frc_seq.sv", "assign busy_intake = field_work | skip_due | mv_valid",
     "assign busy_intake = field_work | mv_valid"),
]


def edited_sources(out):
    """The design's files, with copies of the two edited ones."""
    sources = checks.design_files()
    for name, old, new in HELD_BEAT_WORK:
        text = (checks.ROOT / name).read_text()
        if text.count(old) != 1:
            checks.fail("the text to change occurs %d times in %s, not once: %r" % (text.count(old), name, old))
        copy = out / Path(name).name
        copy.write_text(text.replace(old, new))
        sources[sources.index(str(checks.ROOT / name))] = str(copy)
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=checks.ROOT / "build" / "checks" / "idle_gate", help="work folder")
    parser.add_argument("--held-beat-work", action="store_true",
                        help="run on a copy of the RTL in which a held first beat counts as intake work")
    args = parser.parse_args()

    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    design = edited_sources(out) if args.held_beat_work else checks.design_files()
    if args.held_beat_work:
        print("fault: a held first beat counts as work in the intake's busy flag and the sequencer's")
    sources = checks.kit_models("sky130", out) + design + checks.bench_files()
    files = checks.write_file_list(out / "idle_gate.f", "sky130", sources)
    command = checks.simulator(files, ["frc_tb"], 1, (), ["+test=" + RUN])
    try:
        status, text, seconds = checks.run(command, out / ("run.%s.log" % RUN), limit=600)
    except OSError as error:
        checks.fail("the simulator could not be started: %s" % error)
    verdict = checks.bench_verdict(text)
    print("%s: %s in %.1f s" % (RUN, verdict or "no BENCH verdict", seconds))
    if status is None:
        checks.fail("%s did not end within 600 s, see %s" % (RUN, out / ("run.%s.log" % RUN)))
    if verdict != "PASS" or status != 0:
        checks.fail("%s: %s (exit %s)" % (RUN, verdict or "no BENCH verdict", status))
    print("PASS  %s: the three readys stay low from the ninth quiet cycle on with every partial mix of held first beats"
          % RUN)


if __name__ == "__main__":
    main()
