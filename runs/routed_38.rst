First routed layout
===================

Run of commit d2bc297 (the path fixes) on the floorplan at 38%, through every
step to the hand-off views (``make views``). It is the first layout with
wires, and it does not close: detailed routing leaves 13,750 violations.

Clock trees and repair
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``clk`` tree, register arrival at ss
     - 3.932 to 3.988 ns, 1,246 buffers
   * - ``ctl_clk`` tree, before and after the delay cells
     - 1.727 ns, then 3.892 ns (gap 0.071 ns)
   * - setup WNS at ss, after repair on placement estimates
     - +0.439 ns
   * - hold WNS at ff, after repair
     - +0.149 ns (669 hold buffers)

Global route
------------

The first route of this run had 5,564 gcell edges short of tracks. Setup on
its estimates was -1.278 ns (122 endpoints) and hold -0.079 ns, and the
repair that followed added 641 buffers and 982 hold buffers. The incremental
route after it ended with 9,574 short edges and 5,674 tracks of overflow::

    [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 232% near
    (2042.4, 469.2) um. With 18983 tracks over 115% and 9574 gcell edges short of free tracks ...

The worst place is again channel 2 next to the east region, between
``u_ram_prv0_y`` and ``u_ram_prv1_c``. With this netlist the 38% outline
routed far worse than the same outline did with the trial netlist (812 short
edges), so the trial's margin was a lucky draw and not a property of the
outline. Antenna repair on the global routes left no violation.

Detailed route
--------------

The router restarted from its wires several times and stalled between 20,000
and 30,000 violations before it ended at 13,750::

    Violations left: 5498 Short on met2, 1825 Metal Spacing on met3, 1806 Short on met3, 1699 Short on met4,
    1251 Short on met1, 959 Metal Spacing on met2, 317 Metal Spacing on met4, 285 Metal Spacing on met1.
      201 at ( 2230.61 503.25 ) - ( 2243.72 516.78 ): more nets than tracks

The met4 shorts are wires that the router laid across the SRAMs, whose
outlines block met4, where the global route had overflowed into them. The
routed antenna check found 615 nets (641 pins) over the ratios, and the wiring
check 52 faults. The ECO step was not run on this database: it reroutes in
every round, and a repair on shorted wires tells nothing, so ``11_eco.odb`` is
the routed database as it stands.

.. list-table:: Routed timing on the kit's calibre extraction
   :header-rows: 1

   * - check
     - ``clk``
     - ``ctl_clk``
   * - setup WNS at ss (max RC), TNS
     - -0.071 ns, -0.071 ns (1 endpoint)
     - +1.211 ns
   * - hold WNS at ff (min RC)
     - +0.099 ns
     - +0.089 ns

The setup miss ends at ``u_win_in_prv.room_q``, through a chain of full
adders in the intake's room count. The extraction had to keep its result
despite 1,918 shorts and opens, so these figures are only indicative.

What the next run needs
-----------------------

The channels can't carry this netlist on met1 to met4. Lowering the
utilization further did not help reliably in the trials, because the east
region and channel 2 stay the bottleneck. The floorplan has to give the east
region and channel 2 their own share of the width and height, rather than
what the tiers leave, for example by moving ``u_ram_prv0_y`` and
``u_ram_prv1_c`` west by one channel width or by splitting the filter and
output logic between the east region and channel 1. The repair at global route (641
buffers, 982 hold buffers and the resizing) took the short edges from 5,564
to 9,574, so the next run should repair there more lightly and leave hold to
the routed ECO.

Sign-off
--------

One whole run of the sign-off command on the final DEF and GDS ended in
``SIGNOFF FAIL``, with 20 checks passed. Every failed item is in the pending
list with its figure. The lines that decide it::

    FAIL  routing      4 of 18 items passed, 513 s
    FAIL  drc          3 of 14 items passed, 1188 s
    FAIL  lvs          9 of 11 items passed, 807 s
    FAIL  antenna      0 of 1 items passed, 164 s
    fail setup/func/ss_100C_1v60: -0.17554 ns (at least 0), u_win_rd.p4_fl[1]$_DFFE_PP_/Q to u_hinterp.prv_y[2][8]$_DFF_P_/D
    fail output_hold/func/ff_n40C_1v95: -0.3551 ns (at least 0), u_regs.s_axil_rdata[13]$_DFFE_PP_/Q to s_axil_rdata[13]
    fail slew/func/tt_025C_1v80: 337.41 ps (at most 150), u_regs.write_word[0]$_DFFE_PP_/CLK; 14 of 7173 pins over
    PASS  ir           2 of 2 items passed, 474 s
    PASS  equiv        6 of 6 items passed, 167 s

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack at ss, func and shift
     - -0.176 ns, +9.757 ns
   * - hold slack at ss, tt, ff
     - +0.212, -0.197, -0.355 ns
   * - mean register arrival at ss, ``clk`` and ``ctl_clk``
     - 4.528 ns, 4.039 ns
   * - mean register arrival at ff, ``clk`` and ``ctl_clk``
     - 1.680 ns, 1.670 ns
   * - router markers, DRC markers, LVS shorts
     - 13,012, 4,024, 103
   * - static IR drop
     - 0.04% (0.74 mV)
   * - power on the workload
     - 147.8 mW, of it 84.5 mW in the SRAMs
   * - standard-cell area, utilization of the core
     - 502,752 um2, 85.8%

The output hold misses on ``s_axil_rdata`` have two parts. The output delay
counts from a register near the mean arrival of ``ctl_clk``, so the check
launches at the 0 ns end of the clock's source latency and captures at its
0.6 ns end, which no common path takes back. On top of that the reference
register lies behind an inferred clock gate and is clocked 0.6 ns after the
``rdata`` flops. The flow's own timer read these ends as met (+0.089 ns at
ff), so they were never repaired; the next ECO works from sign-off's hold
report.

The ``ctl_clk`` tree met its target on placement estimates, but after routing
``clk`` arrives 0.49 ns later than ``ctl_clk`` at ss, while the two are level
at ff. The detours of the ``clk`` tree in the congested channels are the
likely cause, and the balance should be checked again on a clean route.

The IR figure comes from feeding the grid over all its 55 met5 pin shapes, so
it shows little until the real supply pads are given as sources. The structure
check first failed on 16 constant outputs and 18 unread inputs. All of them are
without function by the specification, so they are now listed under
``[[allow]]`` with their reasons, and a run of that check alone passed.
