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
PARITY = 0

# Scaled displacement in pixels (horizontal) and field lines (vertical)
STRESS = {
    "alt_h4": (4, 0),
    "alt_h8": (8, 0),
    "alt_h12": (12, 0),
    "alt_h16": (16, 0),
    "alt_h32": (32, 0),
    "alt_v2": (0, 2),
    "alt_v6": (0, 6),
    "alt_h8_v6": (8, 6),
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
    shift, lines = STRESS[name]
    rng = random.Random(seed)
    pictures = [gen_cases.random_picture(rng, WIDTH, HEIGHT) for _ in range(2)]
    fields = gen_cases.build_fields(WIDTH, HEIGHT, [(PHASE, PARITY, 0)],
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
