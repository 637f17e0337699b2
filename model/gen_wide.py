#!/usr/bin/env python3
"""1080i stress fields beyond the ones of model/gen_stress.py.

h64 alternates between -64 and +64 scaled pixels, which the temporal scaling clamps to
-32 and +32 pixel by pixel. The q1 variants add a quarter pixel to every scaled
displacement, so that the chroma fraction is not zero and a pixel can straddle two beats.
"""

import argparse
import random
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import frc_model as model
import gen_cases
import gen_stress

# Scaled amplitude in pixels, offset in unscaled quarter pixels (2 is a scaled quarter pixel at phase 128)
WIDE = {
    "h64": (64, 0),
    "h32q1": (32, 2),
    "h64q1": (64, 2),
}


def vectors(amplitude, offset, phase):
    vx = amplitude * 1024 // phase
    columns, rows = model.grid(gen_stress.WIDTH, gen_stress.HEIGHT)
    return [[(vx + offset, 0) if c % 2 == 0 else (-vx + offset, 0) for _ in range(rows)]
            for c in range(columns)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", choices=list(WIDE))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1200)
    args = parser.parse_args()
    for name in args.cases:
        started = time.time()
        amplitude, offset = WIDE[name]
        rng = random.Random(args.seed)
        pictures = [gen_cases.random_picture(rng, gen_stress.WIDTH, gen_stress.HEIGHT) for _ in range(2)]
        fields = gen_cases.build_fields(gen_stress.WIDTH, gen_stress.HEIGHT,
                                        [(gen_stress.PHASE, gen_stress.PARITY, 0)],
                                        lambda k, phase: vectors(amplitude, offset, phase), pictures)
        case = gen_cases.Case(gen_stress.WIDTH, gen_stress.HEIGHT, gen_stress.BLOCKS,
                              [gen_cases.smooth_table()], fields)
        sizes = gen_cases.write_case(name, case, args.out / name / "hd1080i", 4)
        print(name, sizes, "%.0f s" % (time.time() - started), flush=True)


if __name__ == "__main__":
    main()
