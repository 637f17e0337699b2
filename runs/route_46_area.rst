Global route at 46%, less repair and fewer flop multiplexers
============================================================

Attempts of the area recovery at the 46% outline that change no function:
the slew limit that drives the repair, and clock gates in place of the
enable multiplexers of the registers. Both keep the outline of the frozen
netlist (core 2363.0 x 1479.7 um, mixed arrangement, met4 straps every
108.56 um) and are judged at global route against the reference of the flow
of commit e55dedb.

Slew limit
----------

Global placement's repair added 108,956 um2 (21.7% of the movable area), and
the crossing census found 82% of the nets across a tier buffered. The SDC
holds every net to 0.75 ns, a value chosen for the SRAM address and mask pins,
whose own Liberty limit no cell can meet. The trial held the logic nets to 1.2
ns in the layout steps instead (the Liberty's tables reach 1.5 ns at ss), to
see how much of the repair the limit causes.

Clock gates for the enable registers
------------------------------------

Synthesis mapped 4,728 registers to enable flops (``edfxtp_1``, 36.28 um2 as
the scan twin ``sedfxtp_1``), which are 40% of the synthesized area. It gated
only 119 bits, because the reset ports had a delay bound and no input delay,
so it took the enables that those resets clear as untimed. With the reset
ports given the same budget as an input delay for synthesis only, it puts 411
gates on 5,847 bits (74 keep a multiplexer), and 158 enable flops remain. The
cell area with scan falls from 426,514 to 377,142 um2 (-11.6%), and on IHP
from 815,714 to 740,173 um2, where setup improves from +4.464 to +4.657 ns
(``make sta_ihp GATES=1``). Equivalence of the placed netlist to the RTL
passes (``make equiv GATES=1``). The scan swap opens the 411
gates under ``scan_en``, and stitching gives the same eight chains (133 flops
on ``ctl_clk``, then 1,079 and six of 1,080). The new netlist is laid out in
the frozen outline with ``make GATES=1``, and in the larger outlines below
with ``make GATES=1 UTILIZATION=u``.

Result
------

.. list-table:: Global route at 46%, four threads
   :header-rows: 1

   * - figure
     - reference
     - slew limit 1.2 ns
     - clock gates
   * - placed area before and after placement repair
     - 502,517 to 611,473 um2
     - 502,517 to 565,077 um2
     - 450,399 to 546,372 um2
   * - repair cells, tree cells, hold buffers
     - 16,410, 627, 1,399
     - 
     - 15,247, 1,975, 2,349
   * - overflow at the end of global routing (edges short)
     - 18,270 (17,477)
     - 20,257 (19,143)
     - 11,077 (9,887)
   * - after the repair on the routes
     - 7,886
     - 7,062
     - 8,684
   * - gcell edges short after rerouting
     - 15,579
     - 18,504
     - 10,323
   * - setup WNS at ss after the repair (real paths)
     - -0.051 ns
     - -0.100 ns
     - -0.217 ns
   * - hold WNS at ff
     - +0.094 ns
     - +0.135 ns
     - +0.079 ns

The slew limit takes 46,000 um2 off placement's repair but routes worse. The
buffers that it saves stood on long nets, and without them the placer
spreads the same logic as before, so the crossings stay. The scan enable's
path into the test enables of the root gates fails at -1.281 ns after the
repair, a path that neither sign-off mode times, since ``scan_en`` is constant
in both. The 0.75 ns limit stays.

The clock gates cut the short edges by a third. The crossing census
(``make crossing_census GATES=1``) finds 594, 959 and 999 tracks at the
busiest cuts of the north, middle and south tiers, against 751, 1,034 and
1,135 for the reference, since the enable nets went (nets within a unit at
the south tier fell from 642 to 464 tracks) while the gated clocks added 76
tracks there. They cost three times the tree cells (the gated branches need
trees of their own), about 1,000 more hold buffers and 0.3 ns more clock
insertion, and the worst endpoint is then a clock gate's enable, whose clock
arrives about 1.6 ns before its registers'. The outline still misses by more
than 10,000 gcell edges, as the derivation predicted (Pileus-FRC
specification, Floorplan, Candidates for the 46% outline).

Clock gates at larger outlines
------------------------------

Since the gates cut the overflow at 46% by a third, we laid the gated netlist
out in the 36%, 38% and 40% outlines of the frozen netlist, to see whether a
die smaller than the 33% hand-off would route.

.. list-table:: Clock gates, global route, four threads
   :header-rows: 1

   * - outline
     - core
     - gcell edges short after rerouting (frozen netlist, ``route_33``)
     - setup WNS after the route repair
   * - 36%
     - 2449.0 x 1531.4 um
     - 4,934 (2,853)
     - -0.871 ns
   * - 38%
     - 2428.3 x 1520.5 um
     - 4,110 (5,713)
     - -0.285 ns
   * - 40%
     - 2409.9 x 1506.9 um
     - 3,087 (5,128)
     - -0.744 ns

All three stay far from the 241 short edges with which the 33% layout routes,
and the differences to the frozen netlist go both ways, within the spread of
the router. The gates save cell area but not the crossings that decide the
route, as the census predicts, so they bring no smaller die, and the hand-off
keeps the frozen netlist.

Not run: detailed routing, sign-off, the idle power check and the timing of
the placed netlist for either trial. The slew trial set the limit in the
layout steps only, not in the SDC that sign-off reads.
