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

The figures behind each row, the causes found and the fixes taken are in the
run records: Placed trial, Placed at ss after the path fixes, Clock trees and
the first global route, Outline trials at global route, First routed layout,
the three attempts at 46% (``route_46_buffering``, ``route_46_channels``
and ``route_46_density``), and the floorplan by routing demand
(``route_30``). The overflow of the attempts is that of the first route. The
46% outline does not route, and the hand-off layout is the variant at 30%,
shown below (met4, met5 and the cells).

.. image:: frc_routed.png
   :width: 640

The whole recorded sign-off of the 30% layout (SIGNOFF OPEN, 28 checks
passed, mutants open) is summarized in the record ``signoff_routed_30``, and
its main figures are in ``signoff.csv``, which later runs are held to.

The ECO that brought the ``clk`` skew at the port registers within its limit
is recorded in ``eco_port_clocks``.
