#!/usr/bin/env python3
"""The testbench's runs with a second top that checks inside the dut, and the sign-off's surviving mutants against it."""

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import frc_checks as checks

TOP = checks.ROOT / "tests" / "survivors" / "frc_survivors.sv"
RUNS = ("workload", "core_reset", "ctl_reset", "out_backpressure", "clamps", "table_reload", "early_header_idle",
        "stripe_edges", "odd_width", "stripe_caches", "random_stalls", "geometry_change")
ENTRIES = 12

# The survivors of the sign-off's mutant draw, each as exact edits of one RTL file. A mutant is either
# refused by a check, or equivalent, or left open, and then the figure named must stay 0 in every run.
MUTANTS = [
    {
        "number": 7,
        "change": "'~mark_valid' stuck at 0 in the busy flag of u_win_in_cur",
        "file": "rtl/frc_win_in.sv",
        # Both intakes share the module, and only the current-field one (PREVIOUS = 0) is changed.
        "edits": [("assign busy = fld_pending | (head_valid & ~mark_valid) | capture_valid",
                   "assign busy = fld_pending | (head_valid & ~(mark_valid | ~PREVIOUS)) | capture_valid")],
        "verdict": "open",
        "figure": "held_alone",
    },
    {
        "number": 19,
        "change": "bit 1 of walk_xs stuck at 0 where the blend's walk returns to a stripe's first column",
        "file": "rtl/frc_blend.sv",
        "edits": [("                walk_x <= walk_xs;\n",
                   "                walk_x <= {walk_xs[10:2], 1'b0, walk_xs[0]};\n")],
        "verdict": "equivalent",
        "figure": "bit1_restarts",
    },
    {
        "number": 24,
        "change": "'prv_miss[3*c+e] & p0_prv_prefetch2[e]' stuck at 1 for entry 10 on pair 1",
        "file": "rtl/frc_win_rd.sv",
        "edits": [("prv_prefetch2[p][3*c+e] = prv_miss[3*c+e] & p0_prv_prefetch2[e] & (p0_prv_pair[3*c+e] == 1'(p));",
                   "prv_prefetch2[p][3*c+e] = ((3*c+e == 10 && p == 1) ? 1'b1 : prv_miss[3*c+e] & p0_prv_prefetch2[e])"
                   " & (p0_prv_pair[3*c+e] == 1'(p));")],
        "verdict": "refused",
        "check": "reads",
    },
    {
        "number": 26,
        "change": "bit 4 of p3_cur_a_c stuck at 0 in the port A fill of current-field cache entry 7",
        "file": "rtl/frc_win_rd.sv",
        "edits": [("                cur_cache_c[k] <= p3_cur_a_c;",
                   "                cur_cache_c[k] <= (k == 7) ? (p3_cur_a_c & ~30'h10) : p3_cur_a_c;")],
        "verdict": "equivalent",
        "figure": "entry_7_a_fills",
    },
    {
        "number": 91,
        "change": "hold_out[1] stuck at 0 in u_seq",
        "file": "rtl/frc_seq.sv",
        "edits": [("hold_out <= busy_out ? HANG_OVER : hold_out - {1'b0, hold_out != 2'd0};",
                   "hold_out <= busy_out ? HANG_OVER : {1'b0, hold_out[0]} - {1'b0, {1'b0, hold_out[0]} != 2'd0};"),
                  ("en_out <= busy_out | (hold_out != 2'd0);",
                   "en_out <= busy_out | ({1'b0, hold_out[0]} != 2'd0);")],
        "verdict": "refused",
        "check": "gates",
    },
    {
        "number": 97,
        "change": "'hold_out != 2'd0' inverted in the count down of hold_out",
        "file": "rtl/frc_seq.sv",
        "edits": [("hold_out - {1'b0, hold_out != 2'd0}", "hold_out - {1'b0, hold_out == 2'd0}")],
        "verdict": "refused",
        "check": "gates",
    },
    {
        "number": 109,
        "change": "advance stuck at 1 as the load condition of f4c_need_cur in u_addr",
        "file": "rtl/frc_addr.sv",
        "edits": [("            f4c_need_cur <= f4b_need_cur;\n", ""),
                  ("    always_ff @(posedge clk) begin\n        if (advance) begin\n            f4c_flags <= f4b_flags;",
                   "    always_ff @(posedge clk) begin\n        f4c_need_cur <= f4b_need_cur;\n"
                   "        if (advance) begin\n            f4c_flags <= f4b_flags;")],
        "verdict": "equivalent",
        "figure": "other_count_behind",
    },
]

FIGURE_TEXT = {
    "held_alone": "cycles in which only the current-field intake's held non-marker beat or pending start keeps the intake "
                  "group at work",
    "bit1_restarts": "line steps back to a stripe's first column with bit 1 of walk_xs set",
    "entry_7_a_fills": "port A fills of current-field cache entry 7",
    "other_count_behind": "cycles with a line start stalled in F4c and another line count in F4b",
}


def summary(text):
    """Figures and findings of the second top, or None when it printed no summary."""
    found = {
        "gates": re.search(r"^frc_survivors: gates: (\d+) field ends", text, re.M),
        "reads": re.search(r"^frc_survivors: reads: (\d+) granted reads checked", text, re.M),
        "fills": re.search(r"^frc_survivors: fills: (\d+) cache fills checked, current-field port A fills by entry:"
                           r"((?: \d+){%d})$" % ENTRIES, text, re.M),
        "lines": re.search(r"^frc_survivors: lines: (\d+) cycles with a line start in P0 checked, (\d+) with a line "
                           r"start stalled in F4c, (\d+) of them with another count behind, (\d+) with F4b empty",
                           text, re.M),
        "intake": re.search(r"^frc_survivors: intake: (\d+) cycles .*, of (\d+) with such a beat held between fields$",
                            text, re.M),
        "walk": re.search(r"^frc_survivors: walk: (\d+) line steps back to a stripe's first column, (\d+) with bit 1",
                          text, re.M),
        "verdict": re.search(r"^frc_survivors: (PASS|FAIL)$", text, re.M),
    }
    if not all(found.values()):
        return None
    a_fills = [int(word) for word in found["fills"][2].split()]
    return {
        "field_ends": int(found["gates"][1]),
        "reads": int(found["reads"][1]),
        "fills": int(found["fills"][1]),
        "a_fills": a_fills,
        "entry_7_a_fills": a_fills[7],
        "line_starts": int(found["lines"][1]),
        "stalled_starts": int(found["lines"][2]),
        "other_count_behind": int(found["lines"][3]),
        "empty_behind": int(found["lines"][4]),
        "held_alone": int(found["intake"][1]),
        "held_between": int(found["intake"][2]),
        "restarts": int(found["walk"][1]),
        "bit1_restarts": int(found["walk"][2]),
        "passed": found["verdict"][1] == "PASS",
        "failures": {match[1]: match[2] for match in re.finditer(r"^frc_survivors: FAIL (\w+): (.*)$", text, re.M)},
    }


def run_all(files, runs, folder, cases=None):
    """Each run with the second top; returns {run: (bench verdict, exit code, summary, seconds)}."""
    results = {}
    plusargs = ["+cases=" + str(cases)] if cases else []
    for name in runs:
        command = checks.simulator(files, ["frc_tb", "frc_survivors"], 1, (), ["+test=" + name] + plusargs)
        log = folder / ("run.%s.log" % name)
        try:
            status, text, seconds = checks.run(command, log)
        except OSError as error:
            checks.fail("the simulator could not be started: %s" % error)
        results[name] = (checks.bench_verdict(text), status, summary(text), seconds)
    return results


def sources(folder, replaced=None):
    design = checks.design_files()
    if replaced:
        if str(checks.ROOT / replaced[0]) not in design:
            checks.fail("%s is not a file of the design" % replaced[0])
        design = [replaced[1] if path == str(checks.ROOT / replaced[0]) else path for path in design]
    return checks.kit_models("sky130", folder) + design + [str(TOP)] + checks.bench_files()


def check_clean(out, runs, cases):
    files = checks.write_file_list(out / "survivors.f", "sky130", sources(out))
    results = run_all(files, runs, out, cases)
    faults = []
    totals = {}
    for name in runs:
        verdict, status, figures, seconds = results[name]
        shown = "BENCH PASS" if verdict == "PASS" else "BENCH FAIL" if verdict else "no BENCH verdict"
        print("%-18s %s  checks %s  %.1f s" % (name, shown, "-" if not figures else "PASS" if figures["passed"] else "FAIL",
                                                seconds))
        if verdict != "PASS" or status != 0:
            faults.append("%s: %s (exit %s)" % (name, verdict or "no BENCH verdict", status))
        if not figures:
            faults.append("%s: the second top printed no summary, see %s" % (name, out / ("run.%s.log" % name)))
            continue
        for check, text in figures["failures"].items():
            faults.append("%s: %s: %s" % (name, check, text))
        if not figures["passed"] and not figures["failures"]:
            faults.append("%s: the second top failed without a finding" % name)
        for key, value in figures.items():
            if key == "a_fills":
                totals[key] = [a + b for a, b in zip(totals.get(key, [0] * ENTRIES), value)]
            elif isinstance(value, int) and not isinstance(value, bool):
                totals[key] = totals.get(key, 0) + value

    if totals:
        print("gates: %d field ends" % totals["field_ends"])
        print("reads: %d granted reads" % totals["reads"])
        print("fills: %d cache fills, current-field port A fills by entry: %s"
              % (totals["fills"], " ".join(str(count) for count in totals["a_fills"])))
        print("lines: %d cycles with a line start in P0, %d with a line start stalled in F4c, %d of them with another "
              "count behind, %d with F4b empty" % (totals["line_starts"], totals["stalled_starts"],
                                                    totals["other_count_behind"], totals["empty_behind"]))
        print("intake: %d %s, of %d with a non-marker beat held between fields"
              % (totals["held_alone"], FIGURE_TEXT["held_alone"], totals["held_between"]))
        print("walk: %d line steps back to a stripe's first column, %d with bit 1 of walk_xs set"
              % (totals["restarts"], totals["bit1_restarts"]))
    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        sys.exit(1)
    print("PASS  %d runs, every gate, read, fill and line start checked" % len(runs))


def apply_edits(mutant, folder):
    text = (checks.ROOT / mutant["file"]).read_text()
    for old, new in mutant["edits"]:
        count = text.count(old)
        if count != 1:
            checks.fail("mutant %d: the text to change occurs %d times in %s, not once: %r"
                        % (mutant["number"], count, mutant["file"], old))
        text = text.replace(old, new)
    copy = folder / Path(mutant["file"]).name
    copy.write_text(text)
    return copy


def check_mutants(out, runs, cases):
    faults = []
    for mutant in MUTANTS:
        folder = out / ("mutant_%d" % mutant["number"])
        folder.mkdir()
        copy = apply_edits(mutant, folder)
        files = checks.write_file_list(folder / "survivors.f", "sky130", sources(folder, (mutant["file"], str(copy))))
        results = run_all(files, runs, folder, cases)
        missing = [name for name in runs if not results[name][2]]
        if missing:
            faults.append("mutant %d: no summary from the second top in %s" % (mutant["number"], ", ".join(missing)))
            print("mutant %d could not be judged" % mutant["number"])
            continue
        bench_failed = [name for name in runs if results[name][0] != "PASS"]
        refusals = [(name, check, text) for name in runs for check, text in results[name][2]["failures"].items()]
        label = "mutant %d (%s)" % (mutant["number"], mutant["change"])

        if mutant["verdict"] == "refused":
            aimed = [refusal for refusal in refusals if refusal[1] == mutant["check"]]
            if aimed:
                name, check, text = aimed[0]
                print("%s refused by %s in %d of %d runs, first in %s: %s"
                      % (label, check, len({refusal[0] for refusal in aimed}), len(runs), name, text))
            else:
                faults.append("mutant %d is not refused by %s" % (mutant["number"], mutant["check"]))
                print("%s NOT refused by %s" % (label, mutant["check"]))
            continue

        figure = sum(results[name][2][mutant["figure"]] for name in runs)
        if refusals or bench_failed:
            faults.append("mutant %d, recorded as %s, is refused: %s" % (
                mutant["number"], mutant["verdict"],
                "; ".join("%s %s: %s" % refusal for refusal in refusals) or "the bench fails in " + ", ".join(bench_failed)))
            print("%s refused, although recorded as %s" % (label, mutant["verdict"]))
        elif figure != 0:
            faults.append("mutant %d: %d %s, so it is no longer %s" % (mutant["number"], figure,
                                                                       FIGURE_TEXT[mutant["figure"]], mutant["verdict"]))
            print("%s: %d %s" % (label, figure, FIGURE_TEXT[mutant["figure"]]))
        else:
            state = "equivalent" if mutant["verdict"] == "equivalent" else "open, not refused"
            print("%s %s: every check passes in %d runs, with 0 %s" % (label, state, len(runs), FIGURE_TEXT[mutant["figure"]]))

    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        sys.exit(1)
    refused = sum(mutant["verdict"] == "refused" for mutant in MUTANTS)
    print("PASS  %d of %d survivors refused, the others as recorded" % (refused, len(MUTANTS)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs of the testbench (default: all twelve)")
    parser.add_argument("--out", type=Path, default=checks.ROOT / "build" / "checks" / "survivors", help="work folder")
    parser.add_argument("--cases", type=Path, help="folder of the cases (default: the bench's own)")
    parser.add_argument("--mutants", action="store_true", help="apply each surviving mutant to a copy of the RTL instead")
    args = parser.parse_args()

    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    cases = args.cases.resolve() if args.cases else None
    if cases and not cases.is_dir():
        checks.fail("no case folder %s" % cases)
    if args.mutants:
        check_mutants(out, args.runs, cases)
    else:
        check_clean(out, args.runs, cases)


if __name__ == "__main__":
    main()
