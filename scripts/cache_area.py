#!/usr/bin/env python3
"""Area estimate of deeper previous-field line caches against the 46% outline and the 33% layout."""

import math

FLOP = 30.0            # scan flop
MUX2 = 11.26           # sky130_fd_sc_hd__mux2_1
MUX4 = 22.52           # sky130_fd_sc_hd__mux4_2
LINES = 4
BITS = 60              # luma and chroma word of a beat
WORDS = 2              # beats jb and jb + 1 selected per line
CONTROL = 10000.0      # hit, frontier and grant logic, estimate
NOW_CACHES = 36500.0   # today's previous-field caches, both lanes (run record route_46_caches)
NOW_TAGS = 12 * 17 * FLOP

CELLS = 426514.0
MACROS = 2563907.0
PLACE_46 = 932650.0
CORE_33 = 2483.5 * 1553.1
PLACE_33 = CORE_33 - MACROS
GOAL = 3580000.0


def estimate(depth):
    data = LINES * depth * BITS
    tags = LINES * (depth * 7 + 10)
    select_cells = math.ceil((depth - 1) / 3)
    area = data * (FLOP + MUX2) + LINES * WORDS * BITS * select_cells * MUX4 + tags * FLOP + CONTROL
    return data, tags, area, area - NOW_CACHES - NOW_TAGS


print("depth | data flops | tag flops | new caches um2 | net added um2 | cells um2 | util 46% | util 33% | die at 33% um2 | over goal")
for depth in (16, 20, 24):
    data, tags, area, added = estimate(depth)
    cells = CELLS + added
    core = MACROS + cells / 0.33
    width = math.sqrt(core * 1.6)
    height = core / width
    die = (width + 20) * (height + 20)
    print("%d | %d | %d | %.0f | %.0f | %.0f | %.1f%% | %.1f%% | %.0f (%.1f x %.1f) | %.1f%%" % (
        depth, data, tags, area, added, cells, 100 * cells / PLACE_46, 100 * cells / PLACE_33,
        die, width + 20, height + 20, 100 * (die / GOAL - 1)))
print("today: cells %.1f%% of the 46%% outline, %.1f%% of the 33%% layout (placement area %.0f um2)" % (
    100 * CELLS / PLACE_46, 100 * CELLS / PLACE_33, PLACE_33))
print("free at 46%%: %.0f um2, free at 33%%: %.0f um2" % (PLACE_46 - CELLS, PLACE_33 - CELLS))
