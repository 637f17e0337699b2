Clock trees and the first global route
======================================

Run of the trial netlist (commit 0653a7c) on the floorplan at 46%, with the
new steps from the clock trees to global routing. The trees and the repair
behind them closed timing on placement estimates, and global routing then
showed that the floorplan can't be routed.

Clock trees and repair
----------------------

The ``clk`` tree came out at a mean register arrival of 4.0 ns at ss, with
15 to 18 levels. The root gates sit at the north edge, and the branches below
them take about 2.6 ns to reach the south tier, so the builder pads the
ungated registers to match. ``ctl_clk`` was brought from 1.76 ns to within
0.09 ns of it by three delay cells at its root. Repair with the constraints
read again on the trees then gave, on placement estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - after the trees
     - after repair
   * - setup WNS at ss (``clk``)
     - -2.653 ns (469 endpoints)
     - +0.348 ns
   * - hold WNS at ff
     - -0.592 ns (``ctl_clk``, 146 endpoints)
     - +0.150 ns

The worst setup end before repair was ``clockgate$_7/SCE`` from ``scan_en``,
which the flow times with ``scan_en`` free. Repair added 2,172 buffers, took
out 3,548 and resized 13,240 cells, and hold took 699 buffers.

Global route
------------

::

    [WARNING GRT-9012] 26% of the die asks for more than detailed routing can fill, up to 236% near
    (2208.0, 441.6) um. With 31255 tracks over 115% and 9091 gcell edges short of free tracks ...
    [WARNING GRT-1285] 356 nets must cross the edge of the area from (1559.4, 62.1) to (2228.7, 517.5) um,
    but at these settings the router counts 283 tracks across it ...

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
   * - met1
     - 244,039
     - 139,208
     - 57%
   * - met2
     - 230,757
     - 147,698
     - 64%
   * - met3
     - 182,428
     - 126,353
     - 69%
   * - met4
     - 165,792
     - 76,800
     - 46%

The router could only finish with ``-allow_congestion``, with 9,479 tracks of
overflow. We binned the congestion report by place: 76% of the overflow lies
inside SRAM outlines, on gcells of no capacity, and reaches up to 200 um deep,
so these are routes that found no way round rather than crowded pin access.
The open areas held the rest, worst in the east region (96.9 um wide) and in
channel 2 (38.9 um) next to it. The SRAMs block met1 to met4 over their whole
outline, so every signal runs in the channels, and the cells stood at 59% of
the free core after the scan swap, port buffers, trees and repairs.

The detours showed in timing on the global routes: setup at ss fell to
-2.134 ns (997 endpoints) and hold at ff to -0.270 ns, and repair on the
routes won back setup only to -0.678 ns (18 endpoints). The run was stopped
here, before detailed routing.

Fix
---

The floorplan sizes the core for a lower utilization, which widens the east
region and the horizontal channels (the trials are in the next record).
