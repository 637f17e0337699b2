Previous-field reads on port A, routed at 22%
==============================================

The RTL of commit 394bb0e reads the previous field on port A of both macro
pairs as well as on port B. Three of the four previous-field macros stand in
the south tier with port A facing the south strip, so their read data (90
bits), and the line caches that it fills, now pull ``u_win_rd`` into the
south strip. The 30% outline that routed the earlier RTL no longer routes.

Cause
-----

The first run at 30% kept the floorplan's demand figures of the earlier RTL.
Global routing left 3,525 tracks of overflow, and the detailed router stopped with
68,884 violations, most of them shorts in the gap between ``u_ram_prv1_y`` and
``u_ram_prv1_c`` and at its mouth into channel 2. ``scripts/congestion_regions.py``
on that route showed where ``u_win_rd`` had gone: the chroma line cache (360
flops), the previous-field tags and most port A read registers in the south
strip, the luma cache in the gaps and channel 2, and the P4 select registers
in channel 2. The busiest cut of the gap east of ``u_ram_prv1_y`` carried 197
met4 tracks against 145 free, channel 2 carried 186 on met1 against 155, and
71% of the overflow lay over the SRAMs, where nothing can be routed::

    region             width             met1             met2             met3             met4
    channel 2           73.4  186  128 /  155                   138   99 /  108
    south strip        111.6  237  184 /  236                   174  139 /  164
    south gap 2        144.9                   283  276 /  315                   197  194 /  145

Fix
---

The floorplan now holds the largest count of three routes for every region,
this one included (the table in ``flow/floorplan.tcl``): 197 tracks for the
gap east of ``u_ram_prv1_y``, 87 for the one west of it, 186 and 138 for
channel 2, 237 and 174 for the south strip, 149 and 113 for the north gaps.
Every need is then met only below 20.8%. A second run at 30% with these figures
moved the demand with the room (223 met4 tracks in the widened gap), so the
outline has to grow. At 24% the reroute closed, but the detours that it took
left setup 0.678 ns short, and at 22% the first global route already closes
with setup to spare. The routed layout is therefore the variant at 22%.

.. list-table:: Runs of commit 394bb0e judged at global route (setup at ss and hold at ff after repair on the routes)
   :header-rows: 1

   * - run
     - core
     - overflow at the end of global routing
     - overflow after the timing repair, before rerouting
     - setup WNS
     - hold WNS
   * - 30%, earlier demand figures
     - 2524.9 x 1580.3 um
     - 3,525 tracks
     - 2,335 tracks; the detailed router stopped at 68,884 violations
     - -0.324 ns
     - +0.150 ns
   * - 30%, new figures
     - 2524.9 x 1580.3 um
     - 2,814 tracks
     - 3,458 tracks
     - +0.124 ns
     - +0.152 ns
   * - 25%, new figures
     - 2613.7 x 1634.7 um
     - 880 tracks
     - 2,204 tracks
     - +0.019 ns
     - +0.151 ns
   * - 24%, new figures
     - 2635.3 x 1648.3 um
     - 217 tracks
     - 2,320 tracks, rerouted to no gcell edge short
     - -0.678 ns
     - +0.148 ns
   * - 22%, new figures
     - 2683.6 x 1678.2 um
     - 2 tracks
     - 220 tracks, rerouted to no gcell edge short
     - +0.143 ns
     - +0.150 ns

The routed layout and its sign-off are recorded in ``signoff_routed_22``.
