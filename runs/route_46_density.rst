Global route at 46%, density held down in placement
===================================================

Third attempt on the 46% outline, commit bac3810, with the committed floorplan
(the first two fixes made the route worse and are not carried over).

Cause
-----

Routability-driven placement swells cells where its own routing estimate is
crowded and then lets the target density rise to make room for them. In the
reference it raised the target from 0.65 to 0.94 (GPL-0079), with the
estimate's top 5% of gcells at 1.45 of capacity. Our reading was that this
packs the channels' cells into clumps that the wires of the line caches and
the filter must then pass, while the north gaps and the gaps between the lower
SRAMs still have room (44 to 58% cell use in the north gaps).

Fix tried
---------

``-routability_max_density 0.70`` in global placement, just above the 0.65
that the cells need, so that the swollen cells are spread instead of packed.
The placer then settled at 0.776.

.. list-table::
   :header-rows: 1

   * - figure
     - reference
     - density held at 0.70
   * - overflow of the first route (edges short)
     - 7,886 (7,613)
     - 13,755 (13,075)
   * - overflow after repair on the routes (edges short)
     - 5,767 (7,380)
     - 9,508 (12,851)
   * - overflow inside SRAMs, channel 2, channel 1
     - 5,636, 843, 5
     - 9,461, 1,487, 743
   * - wire length
     - 4.47 m
     - 4.59 m
   * - ``clk`` setup WNS at ss, after tree repair and after repair on the routes
     - +0.498, -0.011 ns
     - +0.083, -0.308 ns (13 endpoints)
   * - hold WNS at ff, after repair on the routes
     - +0.152 ns
     - +0.115 ns

Spreading made every region worse. With 59% of the free area in cells after
the repairs, there is no slack area to spread into, and the longer wires add
demand in the same channels. The placer's own density is kept.

Outcome of the three attempts
-----------------------------

The 46% outline does not route globally on met1 to met4, and the miss stays
in the pending list. The best run is the reference itself (7,886 tracks of
overflow on 7,613 short gcell edges at the first route, 5,767 on 7,380 after
repair on the routes, ``clk`` -0.011 ns, hold +0.152 ns). Its cause, as the
three runs show it:

* The overflow inside SRAM outlines (73%) is real demand, not an artifact of
  the grid, the halos or the router's timing weights.
* It comes from the line caches of ``u_win_rd`` (146,000 um2, a third of the
  logic), which the placer splits between channel 1, the south strip and the
  east region, although their read data leaves the SRAMs in channel 2. Their
  wires, and the repair buffers on them, must cross a tier, and the gaps'
  met4 (104 to 128% of supply) can't carry them.
* No channel has height to spare. Taking height from channel 1 and the south
  strip for channel 2 moved the overflow into them.

What remains to try is to fix where the caches stand, for example a region for
``u_win_rd`` over channel 2, the east region and the mouths beside them,
together with its tags, which now pull it south. The lowest utilization at
which this floorplan routes without overflow was not measured.
