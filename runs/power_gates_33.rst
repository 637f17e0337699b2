Clock gates on the register enables at 33%, release 1.2
========================================================

The first attempt of the power recovery (Pileus-FRC specification, Power at
full load), laid out in release 1.0's outline (33%, die 2503.7 x 1574.0 um)
with the flow of commit 001c402 and the RTL of commit 394bb0e.

Cause
-----

The census of release 1.0 puts 64% of its 71.94 mW of standard-cell power on
clock edges. The 4,728 registers with enable multiplexers clock in every cycle
in which their root gate is open, although the enables of the window reads,
which hold 2,712 of them, are high in 29% of cycles. Each such register costs
3.68 uW for its clock alone, against 3.05 uW for one without a multiplexer.

Change
------

Synthesis with ``GATES=1`` puts a clock gate (``sdlclkp_2``, test enable on
``scan_en``) on each enable: 411 gates on 5,847 bits, 158 enable flops left,
cell area with scan 377,142 um2 against 426,514 um2. At the frozen netlist's
placement density of 0.62 the gated layout did not route. Its global route
overflowed where the read logic of the window caches gathers (congestion 885
against 205 at x 1,600 to 1,800 um, y 400 to 800 um) and 609 violations
stayed after detailed routing. The flow now scales the density by the cell
area ratio (0.55 for this netlist, 0.62 for the frozen one), and the layout
routed with none. The ECO's hole fill of the 33% layout named a net of the
frozen netlist and shorted two nets of the gated one, so hole fills are now
keyed by netlist as well.

Results
-------

Both layouts are in the 33% outline. Power is ``make power_census`` on the
routed views (full load, tt parasitics). Timing is sign-off's.

.. list-table:: Standard-cell power at full load by group (mW)
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.2
   * - clock tree cells
     - 19.39 (1,009 cells)
     - 18.05 (1,893 cells)
   * - root and inferred clock gates
     - 0.06 (14)
     - 1.69 (416)
   * - registers with an enable multiplexer
     - 19.80 (4,728)
     - 0.25 (158)
   * - other registers without reset
     - 8.99 (2,453)
     - 14.56 (7,023)
   * - registers with reset
     - 1.87 (511)
     - 0.98 (511)
   * - repair buffers
     - 13.42 (13,091)
     - 12.50 (11,771)
   * - logic by unit
     - 7.67
     - 7.65
   * - logic rebuilt by timing repair
     - 0.34 (1,158)
     - 0.57 (2,343)
   * - hold buffers
     - 0.23 (1,613)
     - 0.43 (2,819)
   * - port buffers and antenna cells
     - 0.18
     - 0.18
   * - standard cells at full load
     - 71.94
     - 56.85 (-21.0%)
   * - of which the clock alone
     - 46.05
     - 32.12
   * - blanking
     - 4.33 (6.0%)
     - 2.30 (4.0%)

The registers' clock pins fall from 26.6 to 12.5 mW, more than the predicted
10.7 mW, because synthesis gates 1,119 more bits than the enable registers of
release 1.0 (the output FIFO's 379 bits among them, whose enable is high in
12.6% of cycles). The trees grow from 1,009 to 1,893 cells, with the mean
``clk`` arrival at the registers at 4.65 ns against 3.69 ns after the tree
step, yet draw 1.3 mW less, since the leaf nets behind closed gates are
quiet. The gates' own clock pins cost 1.6 mW, against the predicted 0.9 mW.
Hold repair adds 1,206 buffers: 618 on paths into scan inputs, since the
chains are stitched by placement and now link registers whose clocks come
through different gates, 473 on data paths, and the rest in front of SRAM
inputs and behind input ports. They draw 0.43 mW.

.. list-table:: Layout and timing
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.2
   * - standard cells without taps, fill and diodes
     - 46,861
     - 47,269
   * - setup at ss (sign-off)
     - +0.310 ns
     - +0.212 ns
   * - hold at ff (sign-off)
     - +0.105 ns
     - +0.026 ns
   * - flops behind clock gates
     - 92.5%
     - 98.3%

A smaller outline
-----------------

With less cell area and the scaled density, one smaller outline was tried at
global route: 36%, gated netlist, density 0.55, four threads (``make
UTILIZATION=0.36 global_route``). It leaves 2,653 gcell edges short after
rerouting, against 254 for the 33% layout of release 1.2 and 4,934 for the
gated netlist at 36% with the density of 0.62 (``route_46_area``), and its
setup after the route repair is -0.295 ns. ``make crossing_census`` gives the
busiest cut of each tier and channel against its supply:

.. list-table:: Tracks at the busiest cut, 36% with clock gates
   :header-rows: 1

   * - region
     - tracks
     - supply
   * - north tier
     - 776
     - 1,058 (73%)
   * - middle tier
     - 1,103
     - 1,295 (85%)
   * - south tier
     - 1,019
     - 1,295 (79%)
   * - channel 1, at x = 1,670 um
     - 347
     - 338 (103%)

The routed 33% layouts use at most 66 to 68% of a tier's supply
(specification, Targets for the 46% outline), and channel 1 runs over where
the read logic of the window caches gathers. The outline stays at 33%.

Trials that were not taken
--------------------------

Pricing slack and power in the timing-driven placement (slack beyond the
target spent on area and power, and registers lined up by their gated clock)
left 11,481 buffers from placement against 11,166 without it, so the repair
buffers are not set by timing, and it raised the global-route congestion from
205 to 2,253. A power recovery by downsizing on the tree-repair database of
release 1.0 changed 1,271 um2 and about 0.1 mW.

Not run
-------

Each layout was built once. The power check counts no toggle to or from the
unknown read data that the SRAM models drive between reads, in both releases.
