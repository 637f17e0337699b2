Global route at 46%, placement without buffering
================================================

First of three attempts to route the 46% outline, on commit bac3810 with the
floorplan as committed (channels 94.1, 38.9 and 56.4 um, east region
106.6 um). Each attempt is judged after the clock trees, their repair and
global routing. The reference is a run of the same commit without changes,
whose first global route overflowed by 7,886 tracks.

Where the overflow lies
-----------------------

We binned the congestion report of the reference by region with
``scripts/congestion_regions.py`` (the regions follow the SRAM tiers) and
drew the overflow over the macros. Of the 7,762 tracks of overflow in the
report, 5,636 (73%) lie inside SRAM outlines, on gcells that have no
capacity on any layer. They are not edge effects: 3,464 of the 4,311 gcells
lie more than two gcells inside the outline, the median depth is 46 um and
the deepest 205 um. Every SRAM top edge is 0.8 um above a 6.9 um grid line,
and a global route without timing weights (``-critical_nets_percentage 0``)
left the overflow at 7,680, so these are routes that found no room outside
rather than a grid or timing artifact. The picture shows two shapes: straight
vertical routes through ``u_ram_cur_y``, ``u_ram_prv1_c`` and the coefficient
RAMs, and blobs at the mouths where the vertical channels meet channel 2 and
the east region.

The routes inside the outlines belong almost all to nets made by placement
repair. Of the 49 mm of guides that lie deeper than one gcell inside an SRAM,
44 mm are on nets named ``net*``, each driven by a ``rebuffer*`` or
``load_slew*`` cell in one channel with its load in another. For example
``rebuffer12264`` (``inv_12``) stands in channel 1 at (682, 998) um and drives
``u_win_in_prv.line_beats[4]`` in channel 2 at (443, 500) um, straight across
``u_ram_cur_y``. Timing-driven global placement had inserted 10,217
``rebuffer`` cells (GPL-1013, +19% cell area) on the estimates of ideal
clocks.

Fix tried
---------

Global placement was run with ``-keep_resize_below_overflow 0``, so that it
leaves the netlist alone and repair happens on a legal placement and on the
built trees.

.. list-table::
   :header-rows: 1

   * - figure
     - reference
     - no buffering in placement
   * - buffers in placement, in tree repair
     - 10,217 + 1,096, 1,930
     - 5,149, 6,666
   * - cell area after placement
     - 458,310 um2
     - 425,698 um2
   * - overflow of the first route (edges short)
     - 7,886 (7,613)
     - 9,740 (9,530)
   * - overflow after repair on the routes (edges short)
     - 5,767 (7,380)
     - 8,031 (10,594)
   * - share inside SRAM outlines
     - 73%
     - 80%
   * - wire length
     - 4.47 m
     - 4.58 m
   * - ``clk`` setup WNS at ss, after repair on the routes
     - -0.011 ns
     - -0.008 ns
   * - hold WNS at ff
     - +0.152 ns
     - +0.151 ns

The buffers came back in the tree repair (6,666 inserted, 2,813 removed), and
the overflow rose by a quarter. The crossing nets follow from where the logic
stands, since a net whose ends lie in two channels must cross a tier whoever
buffers it. The placer's repair is therefore kept, and the next attempt looks
at why the logic is split between channels.
