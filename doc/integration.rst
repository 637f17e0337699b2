Pileus-FRC integration notes
============================

The block is delivered as one flat hard macro ``frc`` for sky130hd, with the
IHP SG13G2 synthesis of the same RTL as the reference. These notes list what
chip integration receives and what it must provide at the block's pins. Ports
and registers are in the interface description (Pileus-FRC interface).

Hand-off views
--------------

``make views`` builds every view of the routed layout into
``build/flow/utilization_0.33/gates/final``. Release 1.5 is the hand-off. It
keeps release 1.4's RTL and placement, with the field timer in the RTL and
clock and reset trees designed from the floorplan, and the outline, the pins
and the ports of releases 1.2 to 1.4. The figures in these notes are those of
release 1.5, from the runs that each one names, unless another release is
named. Each earlier release is
rebuilt from its release commit, as the README says. The block is synthesized
with clock gates on the register enables, which lowers full-load power. The
layout uses the 33% outline, a die of 2503.7 x 1574.0 um, because the
specification's 46% outline (2383.1 x 1500.6 um) does not route on met1 to
met4 (see the README and the pending list). The block is therefore 10% larger
than the goal of the specification's limits.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - compared with when built (``make check_views``, part of ``make routed``)
   * - layout
     - ``frc.def``
     - ``make final``
     - the reference for the other views, written from the final database
   * - abstract
     - ``frc.lef``
     - ``make final``
     - the DEF's pins: the same 335 signal and 2 supply pins, each on the same
       layer and side with the same shape (110 on met2 north, 18 on met2 south,
       36 on met3 east, 171 on met3 west, VDD and VSS on met5), the die as its
       size, and met1 to met4 obstructed over the whole outline
   * - routed netlist
     - ``frc.v``, and ``frc_power.v`` with supply connections
     - ``make final``
     - ``frc.v`` is read with each corner's parasitics for the timing below,
       and sign-off's LVS compares the layout with the final netlist;
       ``frc_power.v`` is not compared
   * - parasitics
     - ``frc_ss_100C_1v60.spef``, ``frc_tt_025C_1v80.spef``, ``frc_ff_n40C_1v95.spef``
     - ``make final``
     - read without error in the timing comparison; the completeness of the
       annotation is not checked
   * - constraints
     - ``frc.sdc`` (functional mode), and ``constraints/frc_shift.sdc`` for scan shift
     - ``make final``
     - read in a session of each corner alone
   * - timing views
     - ``frc_ss_100C_1v60.lib``, ``frc_tt_025C_1v80.lib``, ``frc_ff_n40C_1v95.lib``
     - ``make timing_models``
     - the routed timing at the same corner on 38 arcs (19 ports of the five
       interfaces, rise and fall) within 10 ps plus 1%: setup arcs within 2.3
       ps, clock-to-output arcs within 54.8 ps at ss, 32.7 ps at tt and 22.4 ps
       at ff once the late derate of 1.05 is applied, which the views leave out
       of their clock-to-output arcs, so the parent applies its own
   * - layout stream
     - ``frc.gds`` (cells and SRAMs merged)
     - ``make gds``
     - the DEF: the top cell's box is the die, and it holds 3 full layouts of
       ``sky130_sram_1kbyte_1rw1r_32x256_8`` and 7 of
       ``sky130_sram_2kbyte_1rw1r_32x512_8`` with the outlines of their LEF

The first comparison found two faults in the views, which the final step now
avoids: the abstract obstructed met1 to met4 only where wires ran (93 to 99%
of the outline), and the constraints named the slow library in their driving
cells, so a session at tt or ff alone stopped reading them.

The IHP reference netlist is ``build/synth/ihp_gates/frc.v`` (``make
synth_ihp``), with its post-synthesis timing in
``build/synth/ihp_gates/timing.txt`` (``make sta_ihp``). It is synthesized with
the same clock gates on the register enables as the sky130 netlist.

Remap of memories and clock gates
---------------------------------

Only the wrappers differ between the kits. Every other RTL file is common.

.. list-table::
   :header-rows: 1

   * - wrapper
     - use
     - sky130
     - IHP reference
   * - ``frc_ram_coef``
     - coefficient table, 256 x 96
     - 3 x ``sky130_sram_1kbyte_1rw1r_32x256_8`` (``u_macro_0`` to ``u_macro_2``, one 32-bit word each, port 0)
     - 2 x ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (``u_macro_0``, ``u_macro_1``, word writes by bit mask)
   * - ``frc_ram_vec``
     - vector RAM, 512 x 32
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (port 0)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   * - ``frc_ram_queue`` (6 instances)
     - window queues, 512 x 32, port A read and write, port B read
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (port 0 as A, port 1 as B)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - ``frc_clock_gate`` (5 instances)
     - root clock gates, test enable on ``scan_en``
     - ``sky130_fd_sc_hd__sdlclkp_4``
     - ``sg13g2_slgcp_1``
   * - ``frc_reset_sync`` (4 instances)
     - reset synchronizers and reset-state flags, test-mode bypass
     - two flops and ``sky130_fd_sc_hd__mux2_1``
     - two flops and ``sg13g2_mux2_1``

Below the root gates, synthesis puts clock gates of its own on the register
enables. They are cells of the netlist, not of the RTL, so no wrapper holds
them:

.. list-table::
   :header-rows: 1

   * - release
     - sky130
     - IHP reference
   * - 1.2
     - 411 x ``sky130_fd_sc_hd__sdlclkp_2`` on 5,847 bits, test enable on ``scan_en``
     - 1,014 x ``sg13g2_slgcp_1`` on 5,833 bits (the kit's fanout limit of 8 splits the sets), test
       enable tied low
   * - 1.0
     - 9 x ``sky130_fd_sc_hd__sdlclkp_2`` on 119 bits
     - 43 x ``sg13g2_slgcp_1`` on 244 bits

The IHP reference gets no scan, so its gates' test enables stay tied low.

Pins
----

Signal pins stand on the block's edges, on met3 on the west and east edges and
on met2 on the north and south edges, and stay off the stretches where the
vector RAM and the third coefficient RAM lie flush with the west and east
edges. The supply pins are the met5 straps over the whole block. The abstract
(``frc.lef``) obstructs met1 to met4 over the outline.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``s_cur_*``, ``s_prv_*``, ``mv_*``
     - met3
   * - east
     - ``m_out_*``
     - met3
   * - north
     - ``s_axil_*``, ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``
     - met2
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - met2

Port budgets
------------

Each interface leaves the outside a share of its clock's cycle, in both
directions, and the block meets the rest at every corner. The budgets hold
with a ``buf_4`` driving each input and 20 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside's share (input and output delay)
   * - ``s_cur_*``, ``s_prv_*``
     - ``clk``
     - 6.0 ns
   * - ``mv_*``
     - ``clk``
     - 5.3 ns
   * - ``m_out_*``
     - ``clk``
     - 6.7 ns
   * - ``s_axil_*``
     - ``ctl_clk``
     - 13.3 ns
   * - scan ports and other inputs, functional mode
     - their clock
     - half the cycle
   * - every port, scan shift
     - 40 ns
     - 20 ns

Clocks and resets at the pins
-----------------------------

``clk`` must run at 75 MHz. ``ctl_clk`` must be divided from the source of
``clk`` at half its frequency, with each rising edge following a rising edge
of ``clk`` and lagging it by 0 to 0.6 ns at the block's pins. The block's
timing closes against exactly that window, and a wider one needs new timing.
In scan shift both clocks run at 25 MHz with the same lag.

The parent balances its own clock to the block's mean insertion delays, from
the pin to the registers' clock pins. The designed trees of releases 1.4 and
1.5 are about 1.6 ns shorter at ss than the stock trees of the releases
before. Their figures are the clock census of each routed layout, late
arrivals with the constraints' 5% derate (``make clock_census``, run records
``release_15`` and ``release_14``), and the earlier ones come from the whole
sign-off runs of release 1.3 (run record ``eco_field_timer``) and release 1.2
(``signoff_routed_33_gates``):

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, release 1.5
     - 3.48 ns
     - 1.93 ns
     - 1.29 ns
   * - ``ctl_clk``, release 1.5
     - 3.01 ns
     - 1.63 ns
     - 1.07 ns
   * - ``clk``, release 1.4
     - 3.47 ns
     - 1.93 ns
     - 1.29 ns
   * - ``ctl_clk``, release 1.4
     - 3.03 ns
     - 1.63 ns
     - 1.08 ns
   * - ``clk``, release 1.3
     - 5.07 ns
     - 2.78 ns
     - 1.83 ns
   * - ``ctl_clk``, release 1.3
     - 4.74 ns
     - 2.72 ns
     - 1.91 ns
   * - ``clk``, release 1.2
     - 5.07 ns
     - 2.78 ns
     - 1.83 ns
   * - ``ctl_clk``, release 1.2
     - 4.71 ns
     - 2.71 ns
     - 1.90 ns

The resets are asynchronous and active low, and each may be asserted alone.
The block synchronizes their release. No transfer is taken at the first two
edges of a clock after its reset input rises, and a transfer offered from the
first of them is taken by the fourth.
A core reset (``rst_n``) alone drops the field in progress, the queues, the
output FIFO and any held header or window beat, and keeps the registers and
the coefficient table. The sources may carry on sending, and the block
resumes at the first field that all three deliver. A control reset
(``ctl_rst_n``) alone returns the registers to their defaults and drops a
pending AXI4-Lite transfer, while the core finishes its field and starts no new
one until the control domain is out of reset. The first access after either
is an ordinary one, except that a STATUS read taken at the fourth ``ctl_clk``
edge after a control reset alone reports the core in reset (Pileus-FRC
specification, Resets).

Sources
-------

The motion estimator and the frame store must number the fields modulo 16,
with the same number in the header (``mv_data[15:12]``) and in the first beat of
both windows (``tdata[63:60]``). The block starts a field only when the three
numbers agree, and after a core reset alone it drops whatever stream is behind
until they do (Pileus-FRC specification, Field numbers). This holds while no
window stream is more than 7 fields ahead of the header or more than 8 behind
it. A window 8 fields ahead is dropped as if it were 8 behind, and larger
offsets pair fields whose numbers agree modulo 16. Sources that send 0
for every field still work, but then a core reset alone can pair the vectors
of one field with the windows of another for good.

Software changes the geometry between fields. A write while a field runs is
used from the next field start, and the procedure with TABLE_LOAD in the
interface description fixes the field at which a change applies.

A 1080i field fits its slot at 60 fields per second while neighbouring block
vectors differ by at most 24 pixels horizontally after scaling when they do
not differ vertically, and by at most 8 pixels when they differ by the whole
12 lines of the clamp, with steps between (Pileus-FRC specification,
Throughput). A motion estimator that can deliver larger differences over much
of a field must limit them, or the field overruns and software repeats the
previous output field (Field timing status below).

Field timing status
-------------------

Release 1.3 adds three registers that tell software how long fields take
(Pileus-FRC interface, Registers). FIELD_CYCLES gives the length of the last
completed field in core cycles, FIELD_BUDGET holds a cycle budget (1,250,000
after a control reset, the slot of a field at 60 fields per second), and
OVERRUN is set while a field is still running, one or two core cycles after it
passes its budget. The block has no interrupt output, so software polls.

A driver sets FIELD_BUDGET after every control reset, for example to 1,500,000
at 50 fields per second, or somewhat below the slot to be warned before the
slot ends. Before an output field is due, it reads OVERRUN. If OVERRUN is set,
it has the output stage repeat the previous output field, and it writes 1 to
OVERRUN to clear it. FIELD_CYCLES and FIELD_COUNT, read together after a field
ends, tell which field overran and by how much. A new budget is used from the
next field start, so a budget changed while a field runs does not move that
field's pass. A core reset alone clears FIELD_CYCLES and keeps the budget and
the flag. A control reset alone returns both to their defaults.

Power
-----

The block's supplies are the pins ``VDD`` and ``VSS``, the met5 straps of its grid
(27.2 um pitch), which the chip's grid must contact over the whole outline, at
every strap. Inside the block met4 straps every 108.56 um join the met5
straps to the rails. With every met5 pin held at the supply and 5 mW for each
SRAM, the static drop inside the block is 0.10% at the worst point (whole
sign-off run of release 1.5, run record ``release_15``). A parent
that feeds the straps only at their ends would see more. The chip's own drop
adds to the block's, so the 3% limit is to be shared between the levels.

.. list-table:: Power of the routed layout of release 1.5 (release 1.3 in parentheses)
   :header-rows: 1

   * - figure
     - value
     - run
   * - whole block on the workload, tt, 5 mW for each SRAM
     - 135.0 mW (128.4 mW)
     - sign-off (``release_15``, ``eco_field_timer``)
   * - standard cells, active part of the workload
     - 66.2 mW, clock 27.8 mW (57.3 mW, clock 20.0 mW)
     - ``make check_power``
   * - standard cells, idle window
     - 3.5 mW, 5.3% of active (2.3 mW, 4.0%)
     - ``make check_power``

Clock gating and idle
---------------------

Four root clock gates next to the ``clk`` entry (intake, front end, back end,
output) and one for ``ctl_clk`` close when their group has no work. With
the gates that synthesis adds on the register enables below them (411 in
release 1.2, and 6 more for the field timer in release 1.3), and 15 copies that
the layout makes of far-spread gates, 98.3% of the flops are behind a gate. Held first beats of the next field do not keep the gates
open, so the gates close through blanking whichever streams run ahead.
A valid on any input or a pending coefficient access opens the gates, and a
ready is low while its group is gated, so nothing needs to be done outside.

Scan
----

Scan uses mux-D flops in eight chains of the routed layout:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 (``scan_in[0]`` to ``scan_out[0]``)
     - ``ctl_clk``
     - 158 (133 in release 1.2)
   * - 1 to 7
     - ``clk``
     - 1,090 to 1,091 each, 7,633 in all (1,079 to 1,080 and 7,559 in
       release 1.2)

In shift both clocks run at 40 ns, ``test_mode`` is high, every clock gate
passes its clock and the reset synchronizers are bypassed. ``scan_en`` is high
while a pattern shifts and low for the capture edge. The shift mode times it
as an input of each clock with half of the 40 ns cycle, as every other port,
so the tester may change it up to 20 ns after a shift edge.
In functional use ``scan_en`` and ``test_mode`` are held low. ``make
check_scan`` shifts a pattern through every chain of the routed netlist.

Known misses
------------

All stand in the pending list with their figures.

* The die is 2503.7 x 1574.0 um (3,940,761 um2), 10% over the goal of
  3,580,000 um2 that the specification's 46% outline sets, because that outline
  does not route on met1 to met4 (run records ``route_46_*`` and ``route_33``).
* A 1080i field overruns its slot when neighbouring block vectors differ
  across the whole field by more than the bound of Sources above (24 pixels
  without a vertical difference, 8 pixels with the whole clamp).
* Full-load standard-cell power is 66.2 mW, 8.9 mW over release 1.3's, because
  the designed clock trees' buffers draw more.
