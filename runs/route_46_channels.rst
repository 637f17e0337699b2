Global route at 46%, channels sized by their logic
==================================================

Second attempt on the 46% outline, commit bac3810. The first attempt showed
that the overflow inside the SRAMs comes from nets whose ends stand in two
channels. This one asks whether the channels are sized for the logic that
should live in them.

Cause
-----

The floorplan shares the spare height by the SRAM pins that face each channel
(510, 210 and 216), which gives channel 2 only 38.9 um although all six read
ports B open into it. We attributed every synthesized cell to a unit through
the registers that it feeds and mapped the units on the reference placement
(area in thousands of um2, buffers of the repairs apart):

.. list-table::
   :header-rows: 1

   * - unit
     - north strip and gaps
     - channel 1
     - middle gaps
     - channel 2
     - south gaps
     - south strip
     - east region
   * - ``u_win_rd`` (line caches, 146)
     - 8.1
     - 33.9
     - 1.6
     - 12.4
     - 6.8
     - 39.6
     - 40.4
   * - ``u_filter`` (70)
     - 20.2
     - 41.4
     - 5.1
     - 0.4
     - 0
     - 0
     - 0
   * - ``u_blend`` (51)
     - 10.6
     - 26.6
     - 13.6
     - 0.4
     - 0
     - 0
     - 0
   * - ``u_addr`` (41)
     - 0.5
     - 0
     - 1.5
     - 5.0
     - 14.1
     - 20.2
     - 0
   * - ``u_out`` (16)
     - 0
     - 0
     - 4.8
     - 4.5
     - 6.3
     - 0
     - 0.7

The line caches, a third of the logic, are split over four places. The
previous-field caches stand in the east region and the south strip
(``prv_cache_y``: 173 flops east, 187 in the south strip), although their
data comes out of channel 2, and the output formatter stands in the middle
and south gaps, far from its east pins. The budget of guide length against
the tracks of each region shows where this costs (reference, demand over
supply after the power grid's rails and straps):

.. list-table::
   :header-rows: 1

   * - region
     - met1
     - met2
     - met3
     - met4
   * - channel 1 (94.1 um)
     - 59%
     - 42%
     - 82%
     - 32%
   * - channel 2 (38.9 um)
     - 84%
     - 43%
     - 92%
     - 24%
   * - south strip (56.4 um)
     - 56%
     - 46%
     - 80%
     - 33%
   * - east region (106.6 um)
     - 30%
     - 66%
     - 47%
     - 95%
   * - gaps between lower SRAMs (60 um)
     - 11 to 25%
     - 38 to 91%
     - 24 to 43%
     - 46 to 128%

The channels' horizontal layers and the gaps' met4 are full. Channel 2 has
the least room and the most through traffic.

Fix tried
---------

The spare height was shared 42 : 40 : 18 between channel 1, channel 2 and the
south strip, by the area of the logic that each should hold (filter, blend
and coefficients for channel 1, line caches, interpolation and output for
channel 2, addressing and the previous-field writes for the south strip).
After the grid steps the channels came out at 73.4, 66.5 and 49.5 um.

.. list-table::
   :header-rows: 1

   * - figure
     - reference
     - channels by logic
   * - overflow of the first route (edges short)
     - 7,886 (7,613)
     - 8,301 (8,005)
   * - overflow after repair on the routes (edges short)
     - 5,767 (7,380)
     - 9,387 (8,730)
   * - overflow in channel 1, channel 2, south strip
     - 5, 843, 66
     - 645, 567, 422
   * - share inside SRAM outlines
     - 73%
     - 62%
   * - wire length
     - 4.47 m
     - 4.85 m
   * - ``clk`` setup WNS at ss, after repair on the routes
     - -0.011 ns
     - -0.713 ns (28 endpoints)

Channel 2 improved, but channel 1 and the south strip took its place, and the
placer did not move the caches. ``u_win_rd`` put 17.5 in channel 2, 34.5 in
the south strip and 38.2 in the east region, while the extra room in channel 2
went to ``u_out``, ``u_addr`` and ``u_win_in_cur``. The caches follow their
tags and the addressing in the south strip and the interpolation in the east,
not only their read data. Each channel is needed at about its present height,
so moving height between them cannot close the route, and the pin shares
stay.
