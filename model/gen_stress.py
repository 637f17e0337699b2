#!/usr/bin/env python3
"""Generate 1080i stress fields whose block vectors alternate from one block column to the next.

Each case is written as OUT/NAME/hd1080i, so that the testbench's hd1080i run takes it with
+cases=OUT/NAME and reports the field's cycle count.
"""

import argparse
import random
import sys
import time
from pathlib import Path

import frc_model as model
import gen_cases

WIDTH, HEIGHT, BLOCKS = 1920, 540, 12
PHASE = 128

# Scaled displacement in pixels (horizontal) and field lines (vertical) of the even block columns,
# whose negative goes to the odd ones, and the output parity. Each field added for the throughput bound
# takes the sign and parity that cost most at its corner among those measured.
STRESS = {
    "alt_h4": (4, 0, 0),
    "alt_h8": (8, 0, 0),
    "alt_h12": (12, 0, 0),
    "alt_h16": (16, 0, 0),
    "alt_h32": (32, 0, 0),
    "alt_v2": (0, 2, 0),
    "alt_v6": (0, 6, 0),
    "alt_h8_v6": (8, 6, 0),

    # Corners of the bound
    "alt_h10_v1": (-10, -1, 0),
    "alt_h9_v2": (-9, -2, 0),
    "alt_h10_v2": (-10, -2, 0),
    "alt_h7_v3": (-7, -3, 0),
    "alt_h8_v3": (-8, -3, 0),
    "alt_h6_v4": (-6, -4, 0),
    "alt_h5_v5": (5, 5, 0),
    "alt_h4_v6_p1": (-4, -6, 1),
    "alt_h3_v6_p1": (3, 6, 1),

    # Beyond the bound
    "alt_h13": (-13, 0, 0),
    "alt_h11_v1": (-11, -1, 0),
    "alt_h11_v2": (-11, -2, 0),
    "alt_h9_v3": (-9, -3, 0),
    "alt_h12_v3": (-12, -3, 0),
    "alt_h7_v4": (-7, -4, 0),
    "alt_h6_v5": (-6, -5, 0),
    "alt_h5_v6_p1": (5, 6, 1),
    "alt_h6_v6": (-6, -6, 0),
    "alt_h9_v6": (-9, -6, 0),
    "alt_h12_v6": (-12, -6, 0),
    "alt_h12_v6_p1": (-12, -6, 1),
}


def alternating_vectors(shift, lines, phase):
    """Vectors of +shift pixels and +lines lines in even block columns and the opposite in odd ones."""
    vx = shift * 1024 // phase
    vy = lines * 1024 // phase
    if vx * phase != shift * 1024 or vy * phase != lines * 1024:
        raise ValueError("phase %d does not scale to whole pixels and lines" % phase)
    if model.scale(vx, vy, phase) != (vx * phase, vy * phase):
        raise ValueError("%d pixels and %d lines would be clamped" % (shift, lines))
    columns, rows = model.grid(WIDTH, HEIGHT)
    return [[(vx, vy) if c % 2 == 0 else (-vx, -vy) for _ in range(rows)] for c in range(columns)]


def stress_case(name, seed):
    shift, lines, parity = STRESS[name]
    rng = random.Random(seed)
    pictures = [gen_cases.random_picture(rng, WIDTH, HEIGHT) for _ in range(2)]
    fields = gen_cases.build_fields(WIDTH, HEIGHT, [(PHASE, parity, 0)],
                                    lambda k, phase: alternating_vectors(shift, lines, phase),
                                    pictures)
    return gen_cases.Case(WIDTH, HEIGHT, BLOCKS, [gen_cases.smooth_table()], fields)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to generate (default: all of %s)" % ", ".join(STRESS))
    parser.add_argument("--out", type=Path, required=True, help="parent folder of the cases")
    parser.add_argument("--taps", type=int, choices=(3, 4), default=4,
                        help="TAPS_PER_FIELD of the expected output")
    parser.add_argument("--seed", type=int, default=1200, help="seed of the pictures")
    args = parser.parse_args()

    names = args.cases or list(STRESS)
    unknown = [name for name in names if name not in STRESS]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))

    print("%-18s %8s %6s %7s %7s %6s" % ("case", "pixels", "mv", "cur", "prv", "time"))
    for name in names:
        started = time.time()
        case = stress_case(name, args.seed)
        sizes = gen_cases.write_case(name, case, args.out / name / "hd1080i", args.taps)
        print("%-18s %8d %6d %7d %7d %5.1fs" % ((name,) + sizes + (time.time() - started,)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
