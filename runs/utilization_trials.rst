Outline trials at global route
==============================

Three floorplans of the trial netlist (commit 0653a7c), each taken through
placement, the clock trees, repair and global routing with the same scripts,
to choose the outline that the next full run uses. Each changes one thing
that the first route's congestion pointed at.

.. list-table::
   :header-rows: 1

   * - floorplan
     - east region, channel 1, channel 2
     - wire length
     - gcell edges short of tracks
     - overflow
     - setup WNS at ss, hold WNS at ff
   * - 46% (first route)
     - 96.9, 94.1, 38.9 um
     - 4.57 m
     - 9,124
     - 9,479
     - -0.678, +0.126 ns
   * - 38%
     - 155.3, 107.9, 45.8 um
     - 4.20 m
     - 812
     - 580
     - +0.249, +0.151 ns
   * - 34%
     - 194.0, 121.7, 52.7 um
     - 4.03 m
     - 4,182
     - 3,031
     - -1.352, +0.151 ns
   * - 38% with 80 um between the lower SRAMs
     - 95.3, 107.9, 45.8 um
     - 4.49 m
     - 8,125
     - 7,905
     - +0.302, +0.133 ns

Wider gaps between the lower SRAMs took their width from the east region and
brought the congestion back there, so the east region matters more than the
vertical channels. The 34% outline routed worse than 38%, with its worst spot
in channel 2 at (2042, 455) um, which shows how much one placement draw moves
the result when the channels are this close to full. We took 38%, the best of
the three, and noted that it has no margin.
