Release 1.5: gate copies, the kit's via resistances and an open antenna check
=============================================================================

Release 1.5 keeps release 1.4's RTL, synthesis, floorplan, placement and
constraints, and changes the clock plan and the ECO step. Each row is one
layout of the 33% outline, rebuilt from the clock-tree stage on the placed
database of release 1.4 (commit 76faed6), at 8 threads. The "sign-off" rows
ran ``signoff run signoff/frc.toml --only clocks,slack,electrical,antenna``
unless the whole run is named.

.. list-table::
   :header-rows: 1

   * - run
     - setup at ss, hold at ff (sign-off)
     - what sign-off found
   * - a copy of each spread gate for its leaf drivers beyond the relay
       reach, on the far band's tree (commit 580fe4f)
     - +0.446, +0.079 ns
     - every clock item passes, and the shift-mode port skew row of the
       pending list has nothing left under it; one data pin,
       ``rebuffer3316/A``, at 0.7526 ns of slew at ss against 0.75 ns
   * - the kit's via resistances in the ECO and final extraction, the ECO's
       slew target at 0.62 ns (commit 0ffb7c9)
     - +0.446, +0.079 ns
     - electrical clean; the whole recorded run ended SIGNOFF FAIL on the
       goal for clock slew, 131.05 ps at tt at
       ``u_addr.f4c_slot_cur[0]$_DFFE_PP_/CLK`` against 120 ps
   * - a leaf driver's registers in one region unless within 200 um (commit
       aa8e849)
     - +0.415, +0.097 ns
     - clocks clean, clock slew 91.26 ps; one antenna net, ``net4760`` into
       ``u_ram_cur_y.u_macro/din0[24]``, met4 side-area ratio 511.20 against
       400
   * - trial: a diode beside that pin, routed to the pin's via (not taken)
     - not run
     - OpenROAD's check read the same 511.20 against 400, so the ECO step
       stopped
   * - a ``buf_2`` beside each pin over the rule by OpenROAD's antenna check
       (commit 629981c, release 1.5)
     - +0.415, +0.097 ns (whole recorded run)
     - SIGNOFF OPEN on the die area alone

Gate copies. At the tree stage the latest register arrival at ss fell from
4.250 ns (release 1.4, the two south-strip flops of ``u_win_rd.p1_plan``
behind a relay) to 3.646 ns. The plan makes 15 copies of 14 gates and keeps
one relay, where release 1.4 had 26 relays::

    release 1.4   relays 26, gate copies  0, leaf drivers 1,117, cells built 2,136
    copies        relays  1, gate copies 15, leaf drivers 1,117, cells built 2,049
    release 1.5   relays  1, gate copies 15, leaf drivers 1,161, cells built 2,100

The copies' enable and test-enable nets reach far; at global route the
worst flow path was ``scan_en`` into the test pin of ``clockgate$_77``
(+0.178 ns, a shift-mode path), and sign-off's setup in func stayed at
+0.446 ns.

Slew at ``rebuffer3316/A``. The net is a 2-pin net of 0.9 mm in the south
strip. The flow's extraction read 0.646 ns there and sign-off's 0.753 ns:
0.303 pF against 0.271 pF (coupling 0.180 against 0.121 pF) and 1,706 ohm
against 1,624 ohm. The platform's wire settings give via3 and via4 0.377 and
0.0058 ohm, against 3.41 and 0.38 ohm in the kit's technology LEF, and with
the kit's values the flow read 1,656 ohm. The rest is capacitance, so the
ECO's repair now aims 17% under the limit instead of 10% (134 slew repairs
and 163 buffers in its first round, against 52 and 64).

Clock slew at ``u_addr.f4c_slot_cur[0]``. Its leaf driver of
``clockgate$_288`` drives two registers 290 um apart, one in the south band
and one in a gap of the south tier. On this layout global routing sent the
leaf net round the crowded channel mouth, down to the die's edge, and the
leaf net's wire grew from 0.06 to 0.11 pF. The plan now splits such a leaf by
region (44 more leaf drivers), and sign-off's worst clock-pin slew is
91.26 ps at ``u_win_rd.prv_tag_beat[9][4]``.

Antenna at ``u_ram_cur_y.u_macro/din0[24]``. The net runs 230 um from
``rebuffer4760``, and its met4 wire at the SRAM pin reaches the driver only
through another met4 island. The layout tool's check credited the driver's
diffusion and read 517.33 against 2,956.40, and OpenROAD's check on the same
DEF read 511.20 against 400.00, as sign-off did. The ECO step now runs
OpenROAD's check on its DEF; on the layout of aa8e849 it found that one pin,
and the step stops when a net is left over the rule, which it did with the
diode. With a ``buf_2`` beside the pin its check found none.

Sign-off of release 1.5
-----------------------

The whole recorded sign-off (``signoff run signoff/frc.toml --record``) of
the layout of commit 629981c ends SIGNOFF OPEN, with every check passed and
the die area, in ``signoff/pending``, the only open item::

    PASS  antenna      1 of 1 items passed, 117 s
    PASS  electrical   19 of 19 items passed, 150 s
    PASS  slack        42 of 42 items passed, 161 s
    PASS  clocks       16 of 16 items passed, 291 s
    PASS  ir           2 of 2 items passed, 394 s
    PASS  mutants      2 of 2 items passed, 489 s
    PASS  lvs          11 of 11 items passed, 600 s
    PASS  drc          3 of 3 items passed, 917 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 3.9408e+06 (at most 3.58e+06)
    SIGNOFF OPEN frc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Its goals: setup at ss in func +0.415 ns (at least +0.2), hold at ff +0.097
ns in func and in shift (at least +0.05), clock slew 91.26 ps at tt (at most
120) and a mean ``clk`` arrival at ss of 3.358 ns at the port registers (at
most 3.5). The ``clk`` port registers lie within 0.345 ns of the mean at ss
in func (at most 0.5) and 0.629 ns in shift (at most 1.2, where release 1.4
had 1.285 ns). IR drop is 0.099% (1.78 mV on VSS), and the workload draws
135.0 mW at tt with 5 mW for each SRAM. Mutants: 26 of 30, and 17 of 20 in
control logic. Coverage: 100% of lines, 99.79% of branches. The run took 18
minutes at ``-j 10``.

The project's own checks of ``make signoff`` ran on the same layout
(``make -k UTILIZATION=0.33 checks check_views`` with the routed netlist and
parasitics, then ``make clock_census`` and ``make check_distribution``). All
pass except two of release 1.4's own bars, which stay in
``signoff/pending``:

* ``check_power``: 66.165 mW of standard cells at full load (clock 27.787
  mW) against 57.26 mW; idle 3.475 mW, 5.3%; 98.3% of 7,791 flops behind a
  gate.
* ``check_distribution``: 1,621 hold cells against 1,400. Its other bars
  pass: ``clk`` mean insertion at ss 3.480 ns, clock-pin slew at tt 103.4 ps
  at the gates and 90.1 ps at the flops, recovery and removal +6.586 and
  +0.737 ns behind the core synchronizer, +22.921 and +0.778 ns behind the
  control one.

The other figures: ``clk`` port register skew 0.294 ns at ss (at most
0.332), stream comparison 35,321 beats identical, reset runs ``core_reset``
89,661 cycles, ``ctl_reset`` 64,457 and ``table_reload`` 29,387, scan shift
of 8 chains and 7,791 flops, views within the limits with the largest
difference 46.3 ps at ss, the reset crossing check 456 sources reaching 2
control registers, and the idle-gate run passing. The clock census gives a
mean insertion of 3.480, 1.934 and 1.289 ns for ``clk`` and 3.007, 1.628 and
1.074 ns for ``ctl_clk`` at ss, tt and ff.

``make signoff`` in a clean checkout of the release commit f7b6f91, with a
build folder of its own, rebuilt synthesis and the layout in 52 minutes to a
final DEF equal byte for byte to that of the recorded run. Its sign-off ended
SIGNOFF OPEN on the die area alone, with the record check passing against
``signoff.csv`` (21 of 21 items), and its own checks failed only on power and
hold cells, with the same figures.

Not run: a release run of the sign-off (``--release``), which fails on any
open item.
