Trial netlist placed at ss
==========================

Run of commit 0653a7c (``make timing picture``): synthesis of the whole RTL at
``TAPS_PER_FIELD = 4``, floorplan, power grid, scan swap, global placement,
scan stitching and detailed placement, then timing at ss_100C_1v60 with ideal
clocks, 5% derates and 0.4 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (sky130)
     - 26,523, of which 6,885 registers
   * - standard-cell area with scan
     - 376,394 um²
   * - core
     - 2326.2 x 1455.2 um (1.599 : 1), 45.8% starting utilization
   * - placed cells (taps aside)
     - 38,456
   * - setup on ``clk``
     - WNS -0.517 ns, TNS -3.639 ns over 13 endpoints
   * - setup on ``ctl_clk``
     - WNS +7.925 ns
   * - hold (ss, ideal clocks)
     - -0.259 ns, repaired after the clock trees
   * - scan chains
     - chain 0 (``ctl_clk``) 133 flops, chains 1 to 7 (``clk``) 964 or 965 each
   * - flops behind clock gates (synthesized netlist)
     - 6,679 of 6,885 (97.0%)

The worst paths start at the window streams' ``tuser`` inputs, which arrive
6.0 ns into the cycle and then pass 16 levels of the intake's acceptance
logic to its ready register (-0.517 ns and -0.406 ns), and at the addressing
stage's FIFO read, which feeds the line-limit compare of the next plan
(-0.44 ns). Both are within 5% of the period (-0.67 ns), which was the aim of
this run. They are shortened in the RTL before the clock trees are built, to
leave room for clock skew and routing.

Ten pins miss the 0.75 ns slew limit after placement repair, the worst at
1.80 ns on a buffer of the placement's own repair, and one pin misses its
capacitance limit by 0.03 pF. These are left to the repair after clock-tree
synthesis. The reset net was buffered by the timing-driven placement as a
chain 26 buffers deep, which meets recovery by 3.9 ns but is to be rebuilt as
a tree at clock-tree time.

.. image:: frc_placed.png
