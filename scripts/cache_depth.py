#!/usr/bin/env python3
"""Previous-field beats per pixel for 1080i fields whose block vectors alternate by block column.

Part 1 counts, from the model's per-pixel shift, the beats that the four previous lines of
each pixel need (beats jb and jb + 1 of the read plan) and the beat boundaries crossed, by
pair, for the three-entry caches of the RTL and for an unbounded cache.

Part 2 runs a cycle model of the P0 issue rules (needed reads on port B then port A of each
pair, a pending write on port A ahead of a read unless the pixel issues, prefetches on free
ports) over one steady-state line of every stripe, with the RTL's three-entry caches and with
deeper caches of D entries per line that prefetch up to the rightmost column a later pixel can
use. It gives cycles per stripe line and an estimate of the field's cycles.
"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import frc_model as model

WIDTH, HEIGHT, N = 1920, 540, 12
PHASE = 128
MARGIN = 34
Y = 100
PARITY = 0


OFFSET = 0


def vectors(amplitude):
    """Scaled amplitude in pixels; vectors are not limited here, the scale clamps per pixel.

    OFFSET (unscaled quarter pixels) is added to every vector; 2 moves q by one quarter pixel,
    so that the shifts are no longer whole multiples of two pixels.
    """
    vx = amplitude * 1024 // PHASE
    columns, rows = model.grid(WIDTH, HEIGHT)
    return [[(vx + OFFSET, 0) if c % 2 == 0 else (-vx + OFFSET, 0) for _ in range(rows)] for c in range(columns)]


def shifts(amplitude):
    """q of every column of the field (the field has no vertical variation)."""
    grid = vectors(amplitude)
    columns, rows = model.grid(WIDTH, HEIGHT)
    result = []
    for x in range(WIDTH):
        vx, vy = model.blend(grid, columns, rows, x, Y)
        dx, dy = model.scale(vx, vy, PHASE)
        result.append(model.horizontal_shift(dx))
    return result


def plan(column, q):
    """Lowest window column, beat, and beats needed by one previous line."""
    u0 = column + MARGIN + 2 * (q >> 3)
    jb, r0 = divmod(u0, 3)
    straddle = (q & 7) != 0 and r0 != 0
    return u0, jb, ([jb, jb + 1] if straddle else [jb])


def previous_lines(y):
    base = (1024 * y + 512 * PARITY - 512) >> 10
    return [model.clamp(base - 1 + i, 0, HEIGHT - 1) for i in range(4)]


# Part 1: demand without port limits

def demand(amplitude):
    qs = shifts(amplitude)
    stripes = model.stripes(WIDTH, N)
    lines = previous_lines(Y)
    rows = []
    for s, (start, width) in enumerate(stripes):
        rtl_cache = {line: {} for line in lines}
        seen = {line: set() for line in lines}
        for column in range(width):
            q = qs[start + column]
            u0, jb, needed = plan(column, q)
            need_rtl = [0, 0]
            need_first = [0, 0]
            prefetch_rtl = [0, 0]
            for line in lines:
                cache = rtl_cache[line]
                for j in needed:
                    if cache.get(j % 3) != j:
                        need_rtl[(j + line) % 2] += 1
                    if j not in seen[line]:
                        need_first[(j + line) % 2] += 1
                        seen[line].add(j)
                for j in (jb, jb + 1, jb + 2):
                    if cache.get(j % 3) != j and j not in needed:
                        prefetch_rtl[(j + line) % 2] += 1
                    cache[j % 3] = j
            rows.append((s, column, q, jb, len(needed), need_rtl, prefetch_rtl, need_first))
    return qs, rows


def summary(amplitude):
    qs, rows = demand(amplitude)
    middle = [r for r in rows if r[0] == 1]
    width = len(middle)
    crossings = [abs(middle[k + 1][3] - middle[k][3]) for k in range(width - 1)]
    need = [sum(r[5]) for r in middle]
    need_pair = [max(r[5]) for r in middle]
    total = [sum(r[5]) + sum(r[6]) for r in middle]
    first = [sum(r[7]) for r in middle]
    over = sum(1 for r in middle if max(r[5]) > 2)
    return {
        "amplitude": amplitude,
        "q_range": (min(qs), max(qs)),
        "max_rise_q": max(qs[x + 1] - qs[x] for x in range(WIDTH - 1)),
        "crossings_max": max(crossings),
        "crossings_mean": sum(crossings) / len(crossings),
        "need_peak": max(need),
        "need_pair_peak": max(need_pair),
        "need_mean": sum(need) / width,
        "reads_mean": sum(total) / width,
        "first_mean": sum(first) / width,
        "first_skip_start": sum(first[24:]) / (width - 24),
        "pixels_over_pair": over,
        "width": width,
    }


# Part 2: cycle model of the issue stage

def stripe_line(start, width, qs, depth, lead, writes, carried):
    """Cycles of one stripe line from cold caches. The cache maps (line, entry) to a beat.

    carried writes of the line before must be done before the first pixel issues (residency of
    line y + 8); the intake offers one beat per cycle and its beats alternate pairs.
    """
    lines = previous_lines(Y)
    cache = {}
    pending = [("old", k) for k in range(carried)] + [("new", k) for k in range(writes)]
    written_line = Y + 9
    cycles = 0
    column = 0
    stalls = 0
    reads = 0
    while column < width:
        cycles += 1
        q = qs[start + column]
        u0, jb, needed = plan(column, q)
        if depth == 3:
            low, frontier = jb, jb + 2
        else:
            low = (column + MARGIN - 32) // 3
            frontier = min((column + MARGIN + 32) // 3 + lead, max(low, jb - 1) + depth - 1)

        # Needed misses and prefetch candidates by pair
        need = [[], []]
        fetch = [[], []]
        for line in lines:
            for j in needed:
                if cache.get((line, j % depth)) != j:
                    need[(j + line) % 2].append((line, j))
            for j in range(low, frontier + 1):
                if j in needed or cache.get((line, j % depth)) == j:
                    continue
                # An entry is taken over only when its beat lies left of every later pixel
                held = cache.get((line, j % depth))
                if held is not None and held >= low:
                    continue
                fetch[(j + line) % 2].append((abs(j - jb), line, j))
        for p in (0, 1):
            fetch[p] = [(line, j) for _, line, j in sorted(fetch[p])]

        resident = column > 0 or not any(kind == "old" for kind, _ in pending)
        go = resident
        issue = go and all(len(need[p]) <= 2 for p in (0, 1))
        if pending:
            kind, k = pending[0]
            write_pair = (k + written_line - (1 if kind == "old" else 0)) % 2
        else:
            write_pair = None
        wrote = False
        for p in (0, 1):
            grants = []
            write_here = write_pair == p
            a_read = False
            if go:
                if need[p]:
                    grants.append(need[p].pop(0))
                elif fetch[p]:
                    grants.append(fetch[p].pop(0))
                if write_here and not issue:
                    pass
                elif need[p]:
                    grants.append(need[p].pop(0))
                    a_read = True
                elif write_here:
                    pass
                elif fetch[p]:
                    grants.append(fetch[p].pop(0))
                    a_read = True
            if write_here and not a_read:
                wrote = True
            for line, j in grants:
                cache[(line, j % depth)] = j
            reads += len(grants)
        if wrote:
            pending.pop(0)
        if issue:
            column += 1
        else:
            stalls += 1
    return cycles, stalls, reads, len(pending)


def field_cycles(amplitude, depth, lead=1, repeat=4):
    """Cycles of one steady-state line of every stripe (the last of repeat lines), per stripe
    (width, cycles, stalls, reads), and the field's estimate."""
    qs = shifts(amplitude)
    total = 0
    per_stripe = []
    for start, width in model.stripes(WIDTH, N):
        writes = -(-(width + 2 * MARGIN) // 3)
        carried = 0
        for _ in range(repeat):
            cycles, stalls, reads, carried = stripe_line(start, width, qs, depth, lead, writes, carried)
        per_stripe.append((width, cycles, stalls, reads))
        total += cycles
    return total, per_stripe


def period(amplitude, first=16, count=16):
    """Per-pixel plan over one period of stripe 1, from its column `first` on."""
    qs = shifts(amplitude)
    start, width = model.stripes(WIDTH, N)[1]
    lines = previous_lines(Y)
    rows = []
    previous = plan(first - 1, qs[start + first - 1])
    for column in range(first, first + count):
        q = qs[start + column]
        u0, jb, needed = plan(column, q)
        crossed = jb - previous[1]
        reach = max(needed)
        pairs = [0, 0]
        for line in lines:
            for j in needed:
                pairs[(j + line) % 2] += 1
        rows.append((start + column, q, u0, jb, crossed, len(needed), pairs,
                     abs(crossed) + (1 if len(needed) > 1 and len(previous[2]) == 1 else 0)))
        previous = (u0, jb, needed)
    return rows


def main():
    print("Per-pixel plan over one period (stripe 1, lines %s)" % previous_lines(Y))
    for offset in (0, 2):
        global OFFSET
        OFFSET = offset
        for amplitude in (32, 64):
            print("amplitude %d, offset %d quarter pixels unscaled" % (amplitude, offset))
            print("x | q | u0 | jb | crossed | needed per line | needed by pair (4 lines)")
            rows = period(amplitude)
            for r in rows:
                print("%d | %d | %d | %d | %+d | %d | %s" % (r[0], r[1], r[2], r[3], r[4], r[5], r[6]))
            crossed = [abs(r[4]) for r in rows]
            print("sum of beat boundaries crossed per line over the period: %d, net %d" % (
                sum(crossed), sum(r[4] for r in rows)))
    OFFSET = 0

    print()
    print("Demand at one pixel per cycle, stripe 1 (96 pixels), four previous lines")
    header = ("amp", "q range", "max q step", "cross max", "cross mean", "need peak", "pair peak",
              "need mean", "rtl reads mean", "first mean", "first mean w/o start", "px over 2/pair")
    for offset in (0, 2):
        OFFSET = offset
        print("offset", offset)
        print(" | ".join(header))
        for amplitude in (0, 8, 12, 16, 32, 64):
            s = summary(amplitude)
            print("%3d | %s | %d | %d | %.2f | %d | %d | %.2f | %.2f | %.2f | %.2f | %d of %d" % (
                amplitude, s["q_range"], s["max_rise_q"], s["crossings_max"], s["crossings_mean"],
                s["need_peak"], s["need_pair_peak"], s["need_mean"], s["reads_mean"], s["first_mean"],
                s["first_skip_start"], s["pixels_over_pair"], s["width"]))
    OFFSET = 0

    print()
    base, _ = field_cycles(0, 3)
    overhead = SMOOTH_MEASURED - base * HEIGHT
    print("Cycle model: field cycles = 540 x one steady line of each stripe + %d (prefill and line" % overhead)
    print("starts, from the measured smooth field). D = 3 is the RTL's rule, D > 3 the deep cache.")
    depths = (3, 6, 8, 12, 16, 20, 22, 24)
    for offset in (0, 2):
        OFFSET = offset
        print("offset %d | " % offset + " | ".join("D=%d" % d for d in depths))
        for amplitude in (0, 8, 12, 16, 32, 64):
            cells = []
            for depth in depths:
                total, per_stripe = field_cycles(amplitude, depth)
                cells.append(format(total * HEIGHT + overhead, ","))
            print("%3d | %s" % (amplitude, " | ".join(cells)), flush=True)
    OFFSET = 0

    print()
    print("Port use per stripe line of stripe 1 (96 pixels): reads, writes, cycles, stalls")
    for offset in (0, 2):
        OFFSET = offset
        for amplitude in (32, 64):
            for depth in (3, 24):
                total, per_stripe = field_cycles(amplitude, depth)
                width, cycles, stalls, reads = per_stripe[1]
                writes = -(-(width + 2 * MARGIN) // 3)
                print("offset %d amp %d D=%d: reads %d, writes %d, cycles %d, stalls %d, port load %.2f" % (
                    offset, amplitude, depth, reads, writes, cycles, stalls, (reads + writes) / (4 * cycles)))
    OFFSET = 0

    print()
    print("Beats a deep cache must hold: beats from column x - 32 to x + 32 plus the lead")
    for lead in (0, 1, 2):
        held = max((c + MARGIN + 32) // 3 + lead - (c + MARGIN - 32) // 3 + 1 for c in range(96))
        print("lead %d: %d beats" % (lead, held))


SMOOTH_MEASURED = 1048409

if __name__ == "__main__":
    main()
