Global route at 46%, met4 straps from the drop budget
=====================================================

Second of three attempts at the 46% outline with the frozen netlist (commit
394bb0e), judged at global route.

Cause
-----

Signals cross a tier only in the gaps between SRAMs, on met2 and met4. In the
reference route of ``route_46_arrangements`` met4 in the gaps was asked for
100 to 150% of its tracks, while the grid took 16% of met4 there: a VDD and a
VSS strap, 1.6 um wide with their spacing, every 27.14 um, and the via stacks
from met1 up to each of them. The sign-off run of the 22% layout measured a
drop of 0.04% against the 3% budget, so the core grid has far more met4 than
the drop needs.

Fix
---

The met4 straps stand every 108.56 um, four times as far apart, in
``flow/power_grid.tcl``. They now take 4% of met4. The met5 straps, which
are the block's supply pins, keep their 27.2 um pitch. ``make MET4_PITCH=um``
builds another pitch for a trial.

Result
------

.. list-table:: Global route at 46%, ``make [PLAN=name] [MET4_PITCH=um] global_route``
   :header-rows: 1

   * - arrangement, met4 pitch
     - overflow at the end of global routing
     - after the repair
     - gcell edges short after rerouting
     - tracks across the second, third tier
     - setup WNS after the repair
   * - mixed, 27.14 um
     - 28,797
     - 7,178
     - 24,584
     - 1,120, 1,165
     - -3.264 ns
   * - mixed, 108.56 um
     - 18,270
     - 7,886
     - 15,579
     - 1,090, 1,148
     - -0.051 ns
   * - mixed, 217.12 um
     - 21,569
     - 9,859
     - 18,901
     - 1,117, 1,182
     - -0.173 ns
   * - lanes, 108.56 um
     - 16,116
     - 12,199
     - 16,467
     - 975, 1,109
     - +0.103 ns
   * - columns, 108.56 um
     - 16,072
     - 12,520
     - 14,096
     - 1,180, 2,042
     - -0.229 ns
   * - center, 108.56 um
     - 19,308
     - 11,921
     - 15,806
     - 3,306, 1,335
     - -0.013 ns

The sparser straps take about a third off the overflow of every arrangement.
Twice the pitch again gains nothing, so the rest is the crossing demand
itself, which the straps do not change: the tiers are still crossed by about
1,100 tracks. The 46% outline still misses by more than 14,000 gcell edges.

The straps matter much more where the demand is close to the supply. With
them, the mixed arrangement that routed at 22% routed clean up to 35% in a
trial and is laid out at 33% (``route_33``). The voltage drop of that layout,
0.048%, is in its sign-off record (``signoff_routed_33``).
