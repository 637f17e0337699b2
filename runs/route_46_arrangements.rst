Global route at 46%, arrangements from the data flow
====================================================

First of three attempts at the 46% outline with the frozen netlist (commit
394bb0e, 2363.0 x 1479.7 um core), judged at global route. The earlier
attempts (``route_46_*`` of commit bac3810) changed placement settings and
channel shares on one arrangement. Their records put the cause in where the
line caches of ``u_win_rd`` stand: the lanes and the pairs are mixed across
the tiers, so a line's beats come out of three bands.

Cause
-----

Each queue macro is read on both ports, and its two ports' data pins lie on
opposite long edges, so every macro sends read data into two bands.
``scripts/floorplan_buses.py`` counts the read data of each lane by band on
each floorplan record. A lane needs 180 bits from its three macros, and in
every arrangement at least 90 of them must cross a tier, because no band can
face both edges of a macro. The mixed arrangement spreads a lane over three
bands, the others over two. We tried the three arrangements that the data flow
suggests, all with the met4 straps of the time (27.14 um):

- ``lanes``: one tier a lane, the pairs side by side, port A of all six queue
  macros into channel 2, which gets three times the height of channel 1.
- ``columns``: each pair in one tier, so that both pairs of a lane face
  channel 1 with port A, and the vector and coefficient RAMs in a south tier
  facing up.
- ``center``: the coefficient tier between the luma tier (north) and the
  chroma tier (south), each lane's port A facing its own channel.

Result
------

``make PLAN=name MET4_PITCH=27.14 global_route``. Tier crossing is the
busiest gcell cut across the middle and south tiers on met2 and met4, from
``scripts/congestion_regions.py``.

.. list-table:: Global route at 46%, met4 straps every 27.14 um
   :header-rows: 1

   * - arrangement
     - overflow at the end of global routing
     - after the repair
     - gcell edges short after rerouting
     - tracks across the second, third tier
     - setup WNS after the repair
   * - mixed (reference)
     - 28,797
     - 7,178
     - 24,584
     - 1,120, 1,165
     - -3.264 ns
   * - lanes
     - 23,215
     - 13,894
     - 21,230
     - 954, 1,074
     - +0.677 ns
   * - columns
     - 25,022
     - 12,510
     - 20,792
     - 1,200, 1,948
     - -0.096 ns
   * - center
     - 28,798
     - 14,038
     - 26,958
     - 3,169, 1,331
     - +0.133 ns

No arrangement comes near a route. The tiers are crossed by 1,000 to 2,000
tracks at the busiest cut, against the 90 read bits a lane and about 60
address and control bits that the buses need, and the 314 um of gap in a
tier carries about 1,000. In ``lanes`` the placement shows why
(``lanes_units_46.png``, luma caches and read registers red, chroma blue,
filter orange, blend green, addressing yellow): the caches of each lane lie on
both sides of their tier. Of the 940 nets that cross the luma tier, 175
belong to the luma previous-field cache, and of the 1,178 across the chroma
tier, 260 and 68 to the chroma caches (``scripts/tier_crossings.py`` on the
placed DEF). The filter, the blend and the addressing stretch
along the 2.4 mm bands in every arrangement. The reference itself moved from
22,823 to 28,797 tracks between two runs whose floorplans differ by half a
micron in one gap, so differences of a fifth between arrangements are within
the spread of the router.

What remains: the straps in the gaps (``route_46_straps``) and where the
line caches stand (``route_46_caches``).
