#!/usr/bin/env python3
"""Generate the Pileus-FRC test cases from the reference model."""

import argparse
import math
import random
import sys
import time
from collections import namedtuple
from pathlib import Path

import frc_model as model

ROOT = Path(__file__).resolve().parent.parent

Case = namedtuple("Case", "width height n tables fields")
# number and geometry default to the field index modulo 16 and the case's own geometry.
FieldInput = namedtuple("FieldInput", "phase parity table vectors current previous header_spare number geometry",
                        defaults=(None, None))


# Coefficient tables

def catmull_rom(t):
    return [(-t ** 3 + 2 * t ** 2 - t) / 2,
            (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
            (-3 * t ** 3 + 4 * t ** 2 + t) / 2,
            (t ** 3 - t ** 2) / 2]


def quantize(weights):
    """Round weights to taps of unity 1024 and keep the sum at exactly 1024."""
    taps = [int(round(1024 * w)) for w in weights]
    largest = max(range(len(taps)), key=lambda i: abs(taps[i]))
    taps[largest] += 1024 - sum(taps)
    return taps


def smooth_table(variant=0):
    table = []
    for address in range(256):
        parity = address >> 7
        fraction = (address & 0x7F) / 128
        if variant == 0:
            previous_weight = 0.45 + 0.1 * math.cos(2 * math.pi * fraction)
            current_position = 0.25 + 0.5 * parity
        else:
            previous_weight = 0.7 - 0.15 * math.sin(math.pi * fraction)
            current_position = 0.5 * parity
        current = [(1 - previous_weight) * w for w in catmull_rom(current_position)]
        previous = [previous_weight * w for w in catmull_rom(fraction)]
        table.append(quantize(current + previous))
    return table


def extreme_table(rng):
    base = smooth_table()
    table = []
    for address in range(256):
        kind = address & 3
        if kind == 0:
            taps = base[address]
        elif kind == 1:
            taps = [rng.randint(-2048, 2047) for _ in range(8)]
        elif kind == 2:
            taps = [rng.choice((-2048, 2047)) for _ in range(8)]
        else:
            taps = [rng.randint(-600, 1500) for _ in range(8)]
        table.append(taps)
    return table


# Pictures

def random_picture(rng, width, height, extremes=False):
    def value():
        if extremes and rng.random() < 0.4:
            return rng.choice((0, 1023))
        return rng.randint(0, 1023)
    luma = [[value() for _ in range(width)] for _ in range(height)]
    chroma = [[value() for _ in range(width)] for _ in range(height)]
    return model.Picture(luma, chroma)


def natural_pictures(rng, width, height, count):
    """Return count pictures of one slowly panning scene, gradients plus texture."""
    margin = 8 * count + 8
    texture = [[rng.randint(-18, 18) for _ in range(width + 2 * margin)]
               for _ in range(height + 2 * margin)]
    pictures = []
    for t in range(count):
        shift_x = 3 * t
        shift_y = t
        luma = []
        chroma = []
        for y in range(height):
            sy = y + shift_y
            noise = texture[sy + margin]
            luma_line = []
            chroma_line = []
            for x in range(width):
                sx = x + shift_x
                value = (512 + 260 * math.sin(0.031 * sx + 0.5 * math.sin(0.021 * sy))
                         + 110 * math.cos(0.047 * sy + 0.012 * sx)
                         + 40 * math.sin(0.23 * sx) * math.sin(0.19 * sy)
                         + noise[sx + margin])
                luma_line.append(model.clamp(int(round(value)), 0, 1023))
                if x & 1:
                    colour = 512 + 150 * math.cos(0.013 * sx - 0.027 * sy)
                else:
                    colour = 512 + 170 * math.sin(0.019 * sx + 0.011 * sy)
                colour += noise[sx + margin] // 4
                chroma_line.append(model.clamp(int(round(colour)), 0, 1023))
            luma.append(luma_line)
            chroma.append(chroma_line)
        pictures.append(model.Picture(luma, chroma))
    return pictures


# Vector fields

def limits(phase):
    """Largest vector components that stay inside the clamps at this phase."""
    if phase == 0:
        return 256, 64
    return min(32767, model.DX_LIMIT // phase), min(32767, model.DY_LIMIT // phase)


def random_vectors(rng, width, height, phase):
    columns, rows = model.grid(width, height)
    limit_x, limit_y = limits(phase)
    return [[(rng.randint(-limit_x, limit_x), rng.randint(-limit_y, limit_y))
             for _ in range(rows)] for _ in range(columns)]


def smooth_vectors(rng, width, height, amplitude_x, amplitude_y):
    columns, rows = model.grid(width, height)
    offsets = [rng.uniform(0, 2 * math.pi) for _ in range(4)]
    bias_x = rng.randint(-8, 8)
    bias_y = rng.randint(-3, 3)
    vectors = []
    for c in range(columns):
        column = []
        for r in range(rows):
            vx = (amplitude_x * math.sin(2 * math.pi * c / 11 + offsets[0])
                  + 0.45 * amplitude_x * math.cos(2 * math.pi * r / 9 + offsets[1]) + bias_x)
            vy = (amplitude_y * math.sin(2 * math.pi * r / 13 + offsets[2])
                  + 0.6 * amplitude_y * math.cos(2 * math.pi * c / 15 + offsets[3]) + bias_y)
            column.append((int(round(vx)), int(round(vy))))
        vectors.append(column)
    return vectors


def edge_vectors(rng, width, height, n, phase):
    """Opposite vectors on the two sides of every stripe edge."""
    columns, rows = model.grid(width, height)
    limit_x, limit_y = limits(phase)
    vectors = []
    for c in range(columns):
        column = []
        for r in range(rows):
            side = 1 if c % n == n - 1 else -1 if c % n == 0 else 0
            sign = 1 if (r + c // n) % 2 else -1
            if side:
                vx = side * sign * rng.randint(limit_x * 6 // 10, limit_x)
                vy = -side * rng.randint(limit_y * 6 // 10, limit_y)
            else:
                vx = rng.randint(-limit_x // 4, limit_x // 4)
                vy = rng.randint(-limit_y // 4, limit_y // 4)
            column.append((vx, vy))
        vectors.append(column)
    return vectors


def clamp_vectors(rng, width, height, phase):
    """Vectors at, near and past the scaling clamps, and 16-bit extremes."""
    columns, rows = model.grid(width, height)
    limit_x = model.DX_LIMIT // phase
    limit_y = model.DY_LIMIT // phase
    choices_x = [-32768, 32767, -limit_x - 1, limit_x + 1, -limit_x, limit_x,
                 limit_x + 2, -limit_x - 2, 0]
    choices_y = [-32768, 32767, -limit_y - 1, limit_y + 1, -limit_y, limit_y,
                 limit_y + 2, -limit_y - 2, 0]
    vectors = []
    for _ in range(columns):
        column = []
        for _ in range(rows):
            vx = rng.choice(choices_x) if rng.random() < 0.8 else rng.randint(-32768, 32767)
            vy = rng.choice(choices_y) if rng.random() < 0.8 else rng.randint(-32768, 32767)
            column.append((vx, vy))
        vectors.append(column)
    return vectors


def reach_vectors(width, height, phase):
    """Vectors at the vertical clamps, down in the top block row and up in the others, with
    horizontal shifts of about 7.5 pixels in opposite directions.

    At a height of 16 and parity 0 the last pixels of a stripe and the first pixels of the next
    then read previous-field line 7 at the same beats, so a line cache that keeps its entries
    across the stripe edge gives wrong pixels.
    """
    columns, rows = model.grid(width, height)
    shift = round(7680 / phase)
    return [[(shift, 32767) if r == 0 else (-shift, -32768) for r in range(rows)]
            for _ in range(columns)]


def alternating_vectors(width, height, phase, shift_x, shift_y):
    """Vectors that alternate in sign from one block column to the next, scaled to shift_x pixels
    and shift_y lines at this phase."""
    columns, rows = model.grid(width, height)
    vx = shift_x * 1024 // phase
    vy = shift_y * 1024 // phase
    return [[(vx, vy) if c % 2 == 0 else (-vx, -vy) for _ in range(rows)] for c in range(columns)]


def max_shift_step(case, field):
    """Largest change of q between neighbouring pixels of a stripe line."""
    columns, rows = model.grid(case.width, case.height)
    worst = 0
    for start, stripe_width in model.stripes(case.width, case.n):
        for y in range(case.height):
            last = None
            for x in range(start, start + stripe_width):
                vx, vy = model.blend(field.vectors, columns, rows, x, y)
                q = model.horizontal_shift(model.scale(vx, vy, field.phase)[0])
                if last is not None:
                    worst = max(worst, abs(q - last))
                last = q
    return worst


# Cases

def build_fields(width, height, settings, vectors_for, pictures):
    """settings holds (phase, parity, table) per field."""
    fields = []
    for k, (phase, parity, table) in enumerate(settings):
        fields.append(FieldInput(phase, parity, table, vectors_for(k, phase),
                                 pictures[k + 1], pictures[k], 0))
    return fields


def field_vectors(rng, kind, width, height, phase):
    if kind == "smooth":
        limit_x, limit_y = limits(phase)
        return smooth_vectors(rng, width, height, limit_x // 3, limit_y // 3)
    return random_vectors(rng, width, height, phase)


def random_case(seed, width, height, n, settings, tables=None, vectors="random"):
    rng = random.Random(seed)
    pictures = [random_picture(rng, width, height) for _ in range(len(settings) + 1)]
    fields = build_fields(width, height, settings,
                          lambda k, phase: field_vectors(rng, vectors, width, height, phase), pictures)
    return Case(width, height, n, tables or [smooth_table()], fields)


def extend_case(case, seed, settings, vectors="random"):
    """Append fields drawn from a seed of their own, so that the fields before keep their content.

    The picture sequence goes on from the current picture of the last field.
    """
    rng = random.Random(seed)
    width, height = case.width, case.height
    pictures = [case.fields[-1].current] + [random_picture(rng, width, height) for _ in settings]
    fields = build_fields(width, height, settings,
                          lambda k, phase: field_vectors(rng, vectors, width, height, phase), pictures)
    return case._replace(fields=case.fields + fields)


def numbered(case, first, steps=None):
    """Number the fields from first on, modulo 16, each one above the field before unless steps
    gives field k another step from field k - 1."""
    steps = steps or {}
    number = first
    fields = []
    for k, field in enumerate(case.fields):
        if k:
            number = (number + steps.get(k, 1)) % 16
        fields.append(field._replace(number=number))
    return case._replace(fields=fields)


def case_workload():
    rng = random.Random(1001)
    width, height, n = 192, 176, 12
    pictures = natural_pictures(rng, width, height, 3)
    settings = [(96, 0, 0), (200, 1, 0)]
    fields = build_fields(width, height, settings,
                          lambda k, phase: smooth_vectors(rng, width, height, 30, 9),
                          pictures)
    return Case(width, height, n, [smooth_table()], fields)


def case_core_reset():
    case = random_case(1002, 96, 32, 4, [(64, 0, 0), (160, 1, 0), (32, 0, 0)],
                       vectors="smooth")
    more = [(112, 1, 0), (208, 0, 0), (48, 1, 0), (176, 0, 0), (24, 1, 0), (240, 0, 0),
            (128, 1, 0), (88, 0, 0), (192, 1, 0)]
    case = extend_case(case, 2002, more, vectors="smooth")
    case = extend_case(case, 3002, [(136, 0, 0), (56, 1, 0), (216, 0, 0)], vectors="smooth")
    more = [(72, 1, 0), (184, 0, 0), (40, 1, 0), (224, 0, 0), (104, 1, 0), (160, 0, 0)]
    case = extend_case(case, 4002, more, vectors="smooth")
    # Numbers from 12 on wrap from 15 to 0 between fields 3 and 4. Field 16 is 8 above field 15
    # and field 19 is 7 above field 18, the two edges of the skip rule.
    return numbered(case, 12, {16: 8, 19: 7})


def case_ctl_reset():
    case = random_case(1003, 96, 24, 4, [(128, 1, 0), (80, 0, 1)],
                       tables=[smooth_table(0), smooth_table(1)], vectors="smooth")
    more = [(40, 1, 1), (176, 0, 1), (96, 1, 1), (232, 0, 1), (16, 1, 1), (144, 0, 1),
            (200, 1, 1), (64, 0, 1)]
    return extend_case(case, 2003, more, vectors="smooth")


def case_out_backpressure():
    return random_case(1004, 104, 32, 4, [(100, 0, 0), (220, 1, 0)])


def case_clamps():
    rng = random.Random(1005)
    width, height, n = 96, 30, 4
    settings = [(255, 0, 0), (255, 1, 0), (128, 1, 0)]
    pictures = [random_picture(rng, width, height, extremes=True) for _ in range(4)]
    fields = build_fields(width, height, settings,
                          lambda k, phase: clamp_vectors(rng, width, height, phase),
                          pictures)
    return Case(width, height, n, [extreme_table(rng)], fields)


def case_table_reload():
    return random_case(1006, 96, 24, 4, [(48, 1, 0), (192, 0, 1), (112, 1, 1)],
                       tables=[smooth_table(0), smooth_table(1)], vectors="smooth")


def case_early_header_idle():
    return random_case(1007, 96, 24, 4, [(0, 0, 0), (144, 1, 0), (250, 0, 0)],
                       vectors="smooth")


def case_stripe_edges():
    rng = random.Random(1008)
    width, height, n = 136, 32, 2
    settings = [(176, 1, 0), (255, 0, 0)]
    pictures = [random_picture(rng, width, height) for _ in range(3)]
    fields = build_fields(width, height, settings,
                          lambda k, phase: edge_vectors(rng, width, height, n, phase),
                          pictures)
    return Case(width, height, n, [smooth_table()], fields)


def case_odd_width():
    case = random_case(1009, 202, 25, 12, [(72, 0, 0), (236, 1, 0)])
    # Two more fields at one pixel per cycle: vertical shifts of 6 lines, then horizontal ones of 4 pixels
    rng = random.Random(2009)
    width, height = case.width, case.height
    pictures = [case.fields[-1].current] + [random_picture(rng, width, height) for _ in range(2)]
    shifts = [(128, 0, 0, 6), (128, 1, 4, 0)]
    fields = [FieldInput(phase, parity, 0, alternating_vectors(width, height, phase, shift_x, shift_y),
                         pictures[k + 1], pictures[k], 0)
              for k, (phase, parity, shift_x, shift_y) in enumerate(shifts)]
    return case._replace(fields=case.fields + fields)


def case_stripe_caches():
    rng = random.Random(1011)
    width, height, n = 76, 16, 2
    settings = [(240, 0, 0), (200, 1, 0)]
    pictures = [random_picture(rng, width, height) for _ in range(3)]
    fields = build_fields(width, height, settings,
                          lambda k, phase: reach_vectors(width, height, phase), pictures)
    return Case(width, height, n, [smooth_table()], fields)


def case_random_stalls():
    case = random_case(1010, 100, 40, 3, [(255, 1, 0), (140, 0, 0)])
    rng = random.Random(2010)
    fields = [f._replace(header_spare=rng.randint(1, 0x7FFFFF)) for f in case.fields]
    return case._replace(fields=fields)


def case_geometry_change():
    rng = random.Random(1012)
    geometries = [(96, 24, 4), (124, 16, 3), (60, 40, 6)]
    settings = [(136, 0, 0), (88, 1, 0), (208, 0, 0)]
    fields = []
    for (width, height, n), (phase, parity, table) in zip(geometries, settings):
        previous = random_picture(rng, width, height)
        current = random_picture(rng, width, height)
        vectors = field_vectors(rng, "smooth", width, height, phase)
        fields.append(FieldInput(phase, parity, table, vectors, current, previous, 0,
                                 geometry=(width, height, n)))
    width, height, n = geometries[0]
    return Case(width, height, n, [smooth_table()], fields)


def case_geometry_change_count():
    # Streamed after geometry_change without a reset, so the numbers go on from its field 2
    rng = random.Random(1014)
    width, height, n = 20, 16, 2
    pictures = [random_picture(rng, width, height) for _ in range(129)]
    fields = []
    for k in range(128):
        phase = rng.randrange(256)
        vectors = field_vectors(rng, "smooth", width, height, phase)
        fields.append(FieldInput(phase, (k + 1) % 2, 0, vectors, pictures[k + 1], pictures[k], 0))
    return numbered(Case(width, height, n, [smooth_table()], fields), 3)


def case_held_first_beats():
    settings = [(120, 0, 0), (32, 1, 0), (200, 0, 0), (88, 1, 0), (160, 0, 0), (16, 1, 0), (232, 0, 0),
                (64, 1, 0), (144, 0, 0), (104, 1, 0)]
    return random_case(1013, 96, 16, 4, settings, vectors="smooth")


def case_hd1080i():
    rng = random.Random(1100)
    width, height, n = 1920, 540, 12
    pictures = natural_pictures(rng, width, height, 3)
    settings = [(128, 0, 0), (64, 1, 0)]
    fields = build_fields(width, height, settings,
                          lambda k, phase: smooth_vectors(rng, width, height, 30, 9),
                          pictures)
    return Case(width, height, n, [smooth_table()], fields)


CASES = {
    "core_reset": case_core_reset,
    "ctl_reset": case_ctl_reset,
    "out_backpressure": case_out_backpressure,
    "clamps": case_clamps,
    "table_reload": case_table_reload,
    "early_header_idle": case_early_header_idle,
    "stripe_edges": case_stripe_edges,
    "odd_width": case_odd_width,
    "random_stalls": case_random_stalls,
    "stripe_caches": case_stripe_caches,
    "workload": case_workload,
    "geometry_change": case_geometry_change,
    "geometry_change_count": case_geometry_change_count,
    "held_first_beats": case_held_first_beats,
}

ON_DEMAND = {
    "hd1080i": case_hd1080i,
}

SMOOTH_CASES = ("workload", "hd1080i")


# Files

def write_hex(path, name, words, digits):
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_cases.py (case %s)\n" % name)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def write_case(name, case, directory, taps_per_field):
    directory.mkdir(parents=True, exist_ok=True)

    config = [case.width, case.height, case.n, len(case.fields), len(case.tables), taps_per_field]
    geometry_words = []
    vectors = []
    current = []
    previous = []
    output = []
    for k, field in enumerate(case.fields):
        width, height, n = field.geometry or (case.width, case.height, case.n)
        number = k % 16 if field.number is None else field.number
        config += [field.table, len(vectors), len(current), len(previous), len(output)]
        geometry_words += [width, height, n, number]
        vectors += model.vector_beats(width, height, n, field.phase, field.parity,
                                      field.vectors, field.header_spare, number)
        current += model.current_window_beats(field.current, width, height, n, number)
        previous += model.previous_window_beats(field.previous, width, height, n, number)
        pixels = model.field_output(width, height, n, taps_per_field, field.phase,
                                    field.parity, field.vectors, case.tables[field.table],
                                    field.current, field.previous)
        output += model.output_words(pixels)
    config += [0, len(vectors), len(current), len(previous), len(output)] + geometry_words

    write_hex(directory / "config.hex", name, config, 8)
    for index, table in enumerate(case.tables):
        words = [word for taps in table for word in model.entry_words(taps)]
        write_hex(directory / ("coef%d.hex" % index), name, words, 8)
    write_hex(directory / "mv.hex", name,
              [(header << 32) | data for header, data in vectors], 9)
    write_hex(directory / "cur.hex", name,
              [(tuser << 65) | (tlast << 64) | data for tuser, tlast, data in current], 17)
    write_hex(directory / "prv.hex", name,
              [(tuser << 65) | (tlast << 64) | data for tuser, tlast, data in previous], 17)
    write_hex(directory / "out.hex", name,
              [(tuser << 33) | (tlast << 32) | data for tuser, tlast, data in output], 9)
    return len(output), len(vectors), len(current), len(previous)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*",
                        help="cases to generate (default: every committed case); "
                             "on demand: %s" % ", ".join(ON_DEMAND))
    parser.add_argument("--out", type=Path,
                        help="parent folder (default tests/cases, build/cases on demand)")
    parser.add_argument("--taps", type=int, choices=(3, 4), default=4,
                        help="TAPS_PER_FIELD of the expected output")
    args = parser.parse_args()

    names = args.cases or list(CASES)
    builders = dict(CASES, **ON_DEMAND)
    unknown = [name for name in names if name not in builders]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))

    print("%-22s %8s %6s %7s %7s %6s" % ("case", "pixels", "mv", "cur", "prv", "time"))
    for name in names:
        started = time.time()
        case = builders[name]()
        if name in SMOOTH_CASES:
            for field in case.fields:
                step = max_shift_step(case, field)
                if step >= 4:
                    sys.exit("%s: q changes by %d between pixels" % (name, step))
        parent = args.out or ROOT / ("build/cases" if name in ON_DEMAND else "tests/cases")
        sizes = write_case(name, case, parent / name, args.taps)
        print("%-22s %8d %6d %7d %7d %5.1fs" % ((name,) + sizes + (time.time() - started,)))


if __name__ == "__main__":
    main()
