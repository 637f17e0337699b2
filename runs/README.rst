Runs
====

Each row is one layout run, newest last. Standard-cell area is the movable
cell area (taps and fill aside) at the run's last legalization. Timing
figures are on placement
estimates up to the trees, on global-route estimates at global route, and on
the kit's calibre extraction after detailed routing. Setup is at
``ss_100C_1v60`` and hold at ``ff_n40C_1v95``.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - ``clk`` WNS, TNS
     - hold WNS
     - overflow (gcell edges short)
     - router DRC
     - standard-cell area
   * - placed trial, 46% (0653a7c)
     - placement, ideal clocks
     - -0.517 ns, -3.64 ns
     - -0.259 ns
     -
     -
     - 452,190 um2
   * - placed after the path fixes, 46% (d2bc297)
     - placement, ideal clocks
     - +0.559 ns, 0
     - -0.241 ns
     -
     -
     -
   * - clock trees and the first global route, 46% (0653a7c)
     - global route
     - -0.678 ns, -6.39 ns
     - +0.126 ns
     - 9,479 (9,124)
     -
     - 490,352 um2
   * - outline trials at global route (0653a7c)
     - global route
     - see the record
     -
     - 580 to 7,905
     -
     -
   * - first routed layout, 38% (d2bc297)
     - detailed route, views, sign-off
     - -0.176 ns, -0.176 ns (sign-off)
     - -0.355 ns (sign-off)
     - 5,674 (9,574)
     - 13,750 (router), 4,024 (KLayout)
     - 502,752 um2
   * - reference for the routing attempts, 46% (bac3810)
     - global route
     - -0.011 ns, -0.011 ns
     - +0.152 ns
     - 7,886 (7,613), after repair 5,767 (7,380)
     -
     - 497,690 um2
   * - no buffering in global placement, 46% (bac3810)
     - global route
     - -0.008 ns, -0.008 ns
     - +0.151 ns
     - 9,740 (9,530)
     -
     -
   * - channels sized by their logic, 46% (bac3810)
     - global route
     - -0.713 ns, -8.04 ns
     - +0.150 ns
     - 8,301 (8,005)
     -
     -
   * - density held at 0.70 in placement, 46% (bac3810)
     - global route
     - -0.308 ns, -2.41 ns
     - +0.115 ns
     - 13,755 (13,075)
     -
     -
   * - floorplan by routing demand, 27% (e3b0ea0 and ``route_30``)
     - global route
     - +0.322 ns, 0
     - +0.150 ns
     - 5 (5)
     -
     -
   * - 27%, ctl_clk lag as offset, routed
     - views, sign-off
     - +0.628 ns, 0 (sign-off)
     - +0.089 ns (sign-off)
     - 0 (0), after repair 96 edges
     - 0 (router), 2 npc.2 (KLayout), 6 antenna nets
     - 482,560 um2
   * - 29% and 31% (``route_30``)
     - global route
     - -0.271 ns and -0.049 ns
     - +0.152 ns and +0.150 ns
     - 0 and 395 (336)
     -
     -
   * - hand-off layout, 30% (``route_30``)
     - views, sign-off
     - +0.077 ns, 0 (sign-off)
     - +0.104 ns (sign-off)
     - 1 (1)
     - 0 (router), 0 (KLayout)
     - 486,972 um2
   * - placed, previous-field reads on port A, 46% (1877eec)
     - placement, ideal clocks
     - -1.552 ns, -1.552 ns
     -
     -
     -
     -
   * - placed, frozen RTL, 46% (dada0e1)
     - placement, ideal clocks
     - -0.473 ns, -0.693 ns
     - +0.360 ns
     -
     -
     -
   * - 30%, 25% and 24% with port A reads (``route_22``)
     - global route
     - -0.678 to +0.124 ns
     - +0.148 to +0.152 ns
     - 880 to 3,525
     -
     -
   * - hand-off layout, 22% (``route_22``)
     - views, sign-off
     - +0.220 ns, 0 (sign-off)
     - +0.082 ns (sign-off)
     - 2 (2)
     - 0 (router), 0 (KLayout)
     - 536,456 um2 (sign-off)
   * - four arrangements at 46%, met4 straps 27.14 um (``route_46_arrangements``)
     - global route
     - -3.264 to +0.677 ns
     -
     - 23,215 to 28,798 (20,792 to 26,958 after rerouting)
     -
     -
   * - met4 straps 108.56 um, four arrangements at 46%, and mixed at 217.12 um (``route_46_straps``)
     - global route
     - -0.229 to +0.103 ns
     -
     - 16,072 to 21,569 (14,096 to 18,901 after rerouting)
     -
     -
   * - line caches in regions or seeded, 46% (``route_46_caches``)
     - global route
     -
     -
     - 97,013 to 144,957
     -
     -
   * - placed, met4 straps 108.56 um, 46% (a11e6eb)
     - placement, ideal clocks
     - +0.311 ns, 0
     -
     -
     -
     -
   * - 26% to 40%, met4 straps 108.56 um (``route_33``)
     - detailed route
     - -0.153 to +0.631 ns (flow)
     - -0.060 to +0.056 ns (flow)
     - 3 to 7,423
     - 0 up to 35%, stopped above
     -
   * - hand-off layout, 33% (``route_33``)
     - views, sign-off
     - +0.310 ns, 0 (sign-off)
     - +0.105 ns (sign-off)
     - 237 (241 after rerouting)
     - 0 (router), 0 (KLayout, after the ECO's hole fill)
     - 543,704 um2 (sign-off)
   * - reference for the area recovery, 46% (e55dedb)
     - global route
     - -0.051 ns, -0.051 ns
     - +0.094 ns
     - 18,270 (17,477), 15,579 after rerouting
     -
     - 553,606 um2
   * - six clock-tree variants, 46% (``route_46_trees``)
     - global route
     - -1.253 to -0.147 ns
     - +0.099 to +0.150 ns
     - 16,402 to 19,545 at the end of global routing
     -
     -
   * - slew limit 1.2 ns in the layout steps, 46% (``route_46_area``)
     - global route
     - -0.100 ns on real paths
     - +0.135 ns
     - 20,257 (19,143), 18,504 after rerouting
     -
     - 565,077 um2 (global placement)
   * - clock gates for the enable registers, 46% (``route_46_area``)
     - global route
     - -0.217 ns, -0.217 ns
     - +0.079 ns
     - 11,077 (9,887), 10,323 after rerouting
     -
     - 546,372 um2 (global placement)
   * - clock gates, outlines of 36%, 38% and 40% (``route_46_area``)
     - global route
     - -0.871, -0.285, -0.744 ns
     - +0.145, +0.150, +0.040 ns
     - 4,934, 4,110, 3,087 after rerouting
     -
     -
   * - clock gates, 33%, placement density 0.62 (``power_gates_33``)
     - detailed route
     - +0.047 ns after the route repair (flow)
     - +0.151 ns (flow)
     - congestion 885 in the global route's own sum, against 205 below
     - 609 (router)
     -
   * - five clock-tree designs, gated netlist, 33%, density 0.62 (``power_trees_33``)
     - global route
     - -0.892 to +0.481 ns
     - +0.128 to +0.151 ns
     - 970 to 1,302 edges at the end of global routing
     -
     -
   * - release 1.2, clock gates, 33%, density 0.55 (``power_gates_33``)
     - views, sign-off
     - +0.212 ns, 0 (sign-off)
     - +0.026 ns (sign-off)
     - 220 (254 after rerouting)
     - 0 (router), 0 (KLayout)
     - 504,142 um2 (sign-off)
   * - release 1.3, field timer ECO on release 1.2's layout, first attempt (``eco_field_timer``)
     - ECO, views
     - +0.044 ns on the new paths (stage)
     - +0.037 ns (flow), new gates' clock pins 463.5 ps at tt
     - incremental
     - 0 (router)
     - 472 cells added
   * - release 1.3, second attempt (``eco_field_timer``)
     - ECO, views, sign-off
     - +0.211 ns, 0 (sign-off)
     - +0.027 ns (sign-off)
     - incremental, 213 of release 1.2's nets rerouted
     - 0 (router), 0 (KLayout)
     - 509,759 um2 (sign-off), 392 cells added
   * - folded RTL, release 1.2's flow, 33% (``fold_baseline``)
     - views
     - -1.215 ns, 9 endpoints (flow)
     - +0.027 ns (flow)
     - 3,383 to 4,552 at one channel mouth
     - 3,164 (router)
     -
   * - channel 2 at half density in global placement, 33% (``route_33_channel2``)
     - views
     - -0.150 ns on ``scan_en``, +0.039 ns on registers (flow)
     - +0.058 ns (flow)
     - 21 (68 after rerouting)
     - 0 (router)
     -
   * - band trees, tree stage and global route (``trees_33``)
     - global route
     - +0.664 ns after the route repair (flow)
     - +0.024 ns (flow)
     - as the reference's hotspot
     -
     -
   * - release trees, chains by leaf, hold margin 0.10 ns, stock tree (``resets_33``)
     - views, sign-off of slack and clocks
     - -1.174 ns (sign-off)
     - +0.062 ns (sign-off)
     - 2,816 (3,152 after rerouting)
     - 2,668 (router)
     -
   * - band trees with their port trees picked on the routes (``ports_33``)
     - views
     - +0.145 ns (flow)
     - +0.073 ns (flow)
     -
     - 0 (router)
     -
   * - the main line's layout, third run (``layout_33_bands``)
     - views, sign-off
     - +0.187 ns (sign-off)
     - +0.086 ns (sign-off)
     -
     - 0 (router), 4 (KLayout, ct.1_b)
     - 525,434 um2 (sign-off)
   * - the main line's layout, fourth run, repairs to the setup goal (``layout_33_bands``)
     - views, recorded sign-off
     - +0.368 ns (sign-off)
     - +0.073 ns (sign-off)
     -
     - 0 (router), 10 (KLayout, ct.1_b)
     - 527,204 um2 (sign-off)
   * - the repaired RTL on that flow, from synthesis (``release_14``)
     - views, sign-off
     - +0.303 ns (sign-off)
     - +0.090 ns (sign-off)
     -
     - 0 (router), 0 (KLayout)
     - 525,610 um2 (sign-off)
   * - held-net antennas, relays, hidden contacts (``release_14``)
     - views
     - +0.516 ns (flow)
     - +0.098 ns (flow)
     -
     - 0 (router)
     -
   * - release 1.4, relays by the way round the macros, detours routed again
       (76faed6, ``release_14``)
     - views, recorded sign-off
     - +0.429 ns (sign-off)
     - +0.092 ns (sign-off)
     -
     - 0 (router), 0 (KLayout)
     - 530,101 um2 (sign-off)
   * - trial, far spread gates moved to their leaves' middle (``release_14``)
     - views
     - +0.270 ns (flow)
     - +0.082 ns (flow)
     -
     - 12 at the route's time limit, 0 after the ECO (router)
     -
   * - gate copies on the far bands' trees (580fe4f, ``release_15``)
     - views, sign-off's timing groups
     - +0.446 ns (sign-off)
     - +0.079 ns (sign-off)
     -
     - 0 (router)
     -
   * - the kit's via resistances, ECO slew target 0.62 ns (0ffb7c9,
       ``release_15``)
     - views, recorded sign-off
     - +0.446 ns (sign-off)
     - +0.079 ns (sign-off)
     -
     - 0 (router), 0 (KLayout)
     - 528,470 um2 (sign-off)
   * - leaves kept to one region (aa8e849, ``release_15``)
     - views, sign-off's timing groups
     - +0.415 ns (sign-off)
     - +0.097 ns (sign-off)
     -
     - 0 (router)
     -
   * - release 1.5, pins over OpenROAD's antenna check buffered (629981c,
       ``release_15``)
     - views, recorded sign-off
     - +0.415 ns (sign-off)
     - +0.097 ns (sign-off)
     -
     - 0 (router), 0 (KLayout)
     - 532,045 um2 (sign-off)

The figures behind each row, the causes found and the fixes taken are in the
run records: Placed trial, Placed at ss after the path fixes, Clock trees and
the first global route, Outline trials at global route, First routed layout,
the three attempts at 46% (``route_46_buffering``, ``route_46_channels``
and ``route_46_density``), the floorplan by routing demand (``route_30``),
the routes with previous-field reads on port A (``route_22``), the three
attempts at 46% with the frozen netlist (``route_46_arrangements``,
``route_46_straps`` and ``route_46_caches``) and the sweep that found the 33%
layout (``route_33``), and the attempts of the area recovery at 46%
(``route_46_trees`` and ``route_46_area``), and the power recovery of release
1.2 (``power_gates_33`` and ``power_trees_33``), the field timer ECO of
release 1.3 (``eco_field_timer``), and the work toward release 1.4 on the
folded RTL (``fold_baseline``, ``route_33_channel2``, ``trees_33``,
``resets_33``, ``ports_33`` and ``layout_33_bands``, whose picture is
``layout_33_bands.png``), release 1.4 (``release_14``, with the throughput
bound in ``throughput_bound``) and release 1.5 (``release_15``). The overflow of the earlier attempts is that of
the first route, of the later ones that at the end of global routing. The 46%
outline does not route, and the hand-off layout is the variant at 33%, that of
release 1.5 shown below (met4, met5 and the cells, drawn by
``flow/picture.tcl`` at 2.4 um a pixel from the final DEF).

.. image:: frc_routed.png
   :width: 640

The whole recorded sign-offs of the 33% layouts (SIGNOFF OPEN, every check
passed but the goal for the die area) are summarized in the records
``signoff_routed_33`` (release 1.0) and ``signoff_routed_33_gates`` (release
1.2), and the release runs in ``signoff_release`` and ``signoff_release_12``.
The whole recorded sign-off of release 1.3 is in ``eco_field_timer``, that
of release 1.4 in ``release_14`` and that of release 1.5 in ``release_15``.
``signoff.csv`` holds the main figures of the last recorded sign-off of
``signoff/frc.toml`` (rows ``frc``), which later runs are held to: release
1.5's layout of commit 629981c.
Release 1.3's rows left with its configuration. The sign-offs of the 22% layout and, before the RTL changes
of the second plan reading, of the 30% layout are kept in
``signoff_routed_22`` and ``signoff_routed_30``.

The placed 46% rows come from the placement step's own timing on placement
estimates. The first of them missed on one path, from the previous-field
intake's line count through a 12-bit subtraction into its room register, and
commit 394bb0e moved the line taken in that cycle from the subtraction into
the compare. The second missed by 0.473 ns on the filter's adder tree, within
the 5% of the period that the placed target allows. With the sparser met4
straps the same netlist meets setup at placement with 0.311 ns to spare.

The ECO that brought the ``clk`` skew at the port registers within its limit
is recorded in ``eco_port_clocks``. The ECO stage also repairs the test_mode
net with its case analysis lifted (run record ``signoff_routed_22``).

``clock_census_13.txt`` is the census of release 1.3's clock and reset
distribution, written by ``make clock_census`` on that release's routed
layout, and the specification (Clock and reset distribution) presents it. The
census stops without a report when any part finds nothing or a report can't
be read, as it did on a final folder without SPEF and on one with empty SPEFs.
