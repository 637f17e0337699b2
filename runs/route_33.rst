Routed layout at 33%, with the sparser met4 straps
==================================================

The three attempts at 46% missed (``route_46_arrangements``,
``route_46_straps``, ``route_46_caches``). The sparser met4 straps of the
second attempt changed what the mixed arrangement can carry most, so we
looked for the highest utilization at which it routes clean with timing met,
in place of the 22% of ``route_22``.

Sweep
-----

``make UTILIZATION=u final``. The runs marked as trials ran the same scripts
with four or five threads before the last change to the floorplan and ECO
scripts (the east gap at 46% moved by half a micron, and the ECO's last hold
round on the min RC came later). Trial and full runs at 30% and 33% gave the
same figures up to the ECO. Setup is at ss and hold at ff, both on the
extracted parasitics of the final step.

.. list-table:: Mixed arrangement, met4 straps every 108.56 um, commit 394bb0e netlist
   :header-rows: 1

   * - utilization
     - overflow at the end of global routing
     - after the repair
     - gcell edges short after rerouting
     - detailed route
     - setup, hold after the ECO
   * - 26% (trial)
     - 3
     - 119
     - 0
     - not run
     -
   * - 27% (trial)
     - 25
     - 248
     - 0
     - clean in 9 passes
     - +0.631, +0.056 ns
   * - 28% (trial)
     - 125
     - 532
     - 131
     - clean in 12 passes
     - +0.277, +0.053 ns
   * - 29% (trial)
     - 4
     - 1,086
     - 4
     - clean in 9 passes
     - -0.153, +0.017 ns
   * - 30%
     - 7
     - 1,618
     - 2
     - clean in 7 passes
     - +0.195, +0.043 ns (before the last hold round)
   * - 33%
     - 237
     - 989
     - 241
     - clean in 12 passes
     - +0.110, -0.060 ns; +0.042, +0.063 ns with the last hold round
   * - 34% (trial)
     - 515
     - 1,549
     - 549
     - clean in 12 passes
     - +0.080, -0.019 ns
   * - 35% (trial)
     - 1,024
     - 1,967
     - 720
     - clean in 21 passes
     - +0.052, +0.012 ns
   * - 35%
     - 4,508
     - 3,837
     - 3,484
     - 8,029 violations after 18 passes, stopped
     -
   * - 36% (trial)
     - 3,554
     - 4,250
     - 2,853
     - 4,307 violations after 21 passes, stopped
     -
   * - 38%, 40% (trials)
     - 7,423, 7,254
     - 6,038, 4,158
     - 5,713, 5,128
     - 110,856 and 83,907 violations after 6 passes, stopped
     -

Detailed routing closes up to 35%, but near the top its result turns on
details: the trial at 35% closed, the full run at 35%, whose floorplan
differs by half a micron in one gap, stopped at 8,029 violations. At 33% the
route closes in 12 passes with 241 gcell edges short after rerouting, and
timing closes once hold is repaired on the min RC. We take 33%, with the
trials at 34% and 35% as the margin that the flow's spread asks for.

Hold at ff
----------

At 33% the first ECO left five paths from ``clk`` into ``ctl_clk`` short of
hold at ff (the coefficient read-back into ``s_axil_rdata``)::

    Startpoint: u_coef.coef_rdata[6]$_DFFE_PP_ (clk)
    Endpoint:   u_regs.s_axil_rdata[6]$_DFFE_PP_ (ctl_clk)
    1.326 clock network delay, 1.820 data arrival
    1.637 clock network delay, 0.350 inter-clock uncertainty, -0.107 hold time
    -0.060 slack (VIOLATED)

The ECO's repair rounds read the max RC of ss for hold as well, while the
final step and sign-off time hold at ff on the min RC. A last ECO round now
repairs hold on the min RC rules. It brought hold to +0.063 ns and took setup
from +0.110 to +0.042 ns.

The read paths out of the SRAMs run from the falling edge to P3 registers
that the placer puts up to 1.6 mm from the pins, on SRAM timing views that are
typical only. ``make sram_paths`` gives their setup slack at ss as they are
and with the SRAM cell delays taken 1.75 times::

    sram                     from_typical   to_typical from_derated   to_derated
    u_ram_coef.u_macro_0            2.575        6.704        2.259        6.704
    u_ram_prv0_y.u_macro            2.914        8.298        2.565        8.298
    u_ram_prv1_y.u_macro            2.354        9.581        2.023        9.581
    u_ram_vec.u_macro               3.967       10.319        3.667       10.319

Layout
------

.. list-table:: The routed 33% layout
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2483.5 x 1553.1 um (1.599)
   * - die
     - 2503.7 x 1574.0 um, 3,940,761 um2 (goal 3,580,000 um2)
   * - standard cells without taps, fill and diodes
     - 46,861 (29,528 from synthesis, 14,249 timing and electrical repair, 1,613 hold, 1,009 clock tree, 293 port buffers, 169 antenna repair)
   * - detailed route
     - no violation

The sign-off of this layout is recorded in ``signoff_routed_33``.
