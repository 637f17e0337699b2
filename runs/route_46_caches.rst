Global route at 46%, line caches held by their macros
=====================================================

Third of three attempts at the 46% outline with the frozen netlist (commit
394bb0e), judged at global route, with the met4 straps of ``route_46_straps``.

Cause
-----

In every arrangement the line caches of a lane stand on both sides of the
tier whose macros fill them (``route_46_arrangements``), because each cache
entry takes data from the P3 registers at both long edges of the macros.
In ``lanes`` they account for about a fifth of the nets across each lower
tier. If a lane's caches stood in the band that its port A faces, only the
read registers of port B (90 bits a lane) and the port B addresses would
cross.

Fix tried
---------

Two ways of holding the caches, in the arrangements whose port A faces one
channel:

- ``lanes_regions``: each lane's caches (the registers and the gates that the
  walk over the nets gives them, 36,500 um2 a lane with scan) in a placement
  region of channel 2, the luma caches in its upper half and the chroma caches
  in its lower half, each region as wide as the caches need at a density of
  0.55. ``columns_regions`` does the same in channel 1 of ``columns``, with
  the current-field caches over the current pair and each previous-field
  cache over its lane's column.
- ``lanes_seeded``: the 1,440 cache registers placed row by row in the same
  halves of channel 2 before global placement, at half the density of the
  rows, and held there while the rest is placed.

Result
------

.. list-table:: Global route at 46%, ``make PLAN=name global_route``
   :header-rows: 1

   * - plan
     - wire length after global placement (half perimeter)
     - area added by repair in global placement
     - overflow at the end of global routing
     - gcell edges short after rerouting
   * - lanes (``route_46_straps``)
     - 2.95 m
     - 20.1%
     - 16,116
     - 16,467
   * - lanes_regions
     - 3.61 m
     - 27.0%
     - 143,363
     - stopped
   * - columns (``route_46_straps``)
     - 3.10 m
     - 21.5%
     - 16,072
     - 14,096
   * - columns_regions
     - 3.35 m
     - 25.5%
     - 97,013
     - 184,756
   * - lanes_seeded
     - 3.68 m
     - 29.1%
     - 144,957
     - 77,142

Both ways make the route far worse. The placer treats a region as a fence:
the rest of the logic may not enter it, and the cells inside are spread over
it with little pull from the cells outside, so the wire length grows by a
tenth to a fifth and the repairs add more buffers. With the registers seeded,
the placer keeps them but moves the rest of ``u_win_rd``, the filter and the
blend into the gaps and the south strip, and the overflow grows ninefold. We stopped the repair of ``lanes_regions`` after its first
global route, since nothing after it could recover that much.

Holding cells by hand did not beat the placer here. What would cut the
crossing is an RTL change that selects each pixel's samples next to the
macros that hold them, so that fewer bits reach the caches from the far edge.
That means a new cache organization in ``frc_win_rd`` and a new round of
verification, and it is not part of this attempt.
