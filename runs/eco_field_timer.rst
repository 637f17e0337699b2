Field timer ECO on release 1.2's routed layout, release 1.3
===========================================================

Release 1.3 adds the field timer (Pileus-FRC specification, Field timing
status) to release 1.2's routed 33% layout as a functional ECO, with the
stage ``flow/field_eco.tcl`` (``make eco_views``). The ECO netlist is the unit
and its glue synthesized alone (``make eco_netlist``, 309 cells, 98 flops, 6
clock gates). Release 1.2's database is rebuilt by ``make`` from its own
scripts and is the stage's start.

First attempt
-------------

The first stage (commit 3cd2a48) placed the new cells at the centre of their
pins with every old cell locked, gave the core half a branch of its own from
the output group's root gate, whose leaves all stand in the south-east corner,
hung the control half's gates on a new buffer in the ``ctl_clk`` tree, and
inserted the scan flops into chains 0, 4 and 6. On an earlier ECO netlist of
312 cells it passed sign-off's frozen, placement, routing, antenna, slack,
clocks, electrical and equivalence checks, but missed two of the ECO's
targets: 448 cells added against 400, and 871 nets rerouted in sign-off's
count, which includes the new nets, against the 700 that stand for 300 of
release 1.2's nets and up to 400 new ones. On the ECO netlist that ships
(uncertainty of 1.0 ns in its synthesis) the post-route retune moved the
control gates' buffer behind a delay cell of the tree, and the gates' clock
pins read 463.5 ps at tt against the 150 ps limit. The stage printed the
figure but wrote the database.

Causes and fixes
----------------

Of the 164 cells beyond the netlist, 73 were slew buffers on the new nets,
where small cells of the ECO netlist drove wires stretched by the spread of
the flop groups, 63 were hold cells in chains of two or three on each read
data input, and 26 were clock buffers. Of the 486 nets of release 1.2 that
changed, 107 had pins changed by the ECO and the rest were moved by the
router around the new cells, most by small jogs within 200 um of them. The
second attempt went to these causes:

* The control gates' driver is always a clock buffer of drive 2 or more, and
  it joins the tree only at a net that a clock buffer drives.
* The stage writes its database only when every clock pin, old and new, is
  within 150 ps at tt and every new endpoint meets setup at ss and hold at ff.
* Each new D input short of hold gets one ``dlygate4sd3_1``, and each clock
  group one ``clkbuf_16`` leaf while it spans under 160 um.
* The new logic is placed again with its flops and gates held, and a new cell
  that drives more than 0.4 ns of slew on placement estimates is upsized.
* The new pins on the write data inputs join the nets behind release 1.2's
  existing buffers on them, not the port buffers' outputs.
* Release 1.2's untouched nets are routed first and give way last.

.. list-table:: Variants of the second attempt (stage's own counts; hold is that of the ECO's endpoints at ff and, after the slash, of the whole layout)
   :header-rows: 1

   * - variant
     - cells added (netlist, clock, hold cells, repair)
     - release 1.2's nets rerouted (pins changed)
     - new nets
     - worst new clock pin at tt
     - setup, ECO endpoints at ss
     - hold at ff
   * - first attempt, ECO netlist of 309 cells
     - 472 (308, 26, 0, 138)
     - 486 (107)
     - 471
     - 463.5 ps
     - +0.044 ns
     - +0.103 / +0.037 ns
   * - v1, one driver class for the control gates, stage checks, setup margin 0.1 ns
     - 458 (308, 26, 0, 124)
     - 470 (107)
     - 457
     - 98.0 ps
     - +0.131 ns
     - +0.102 / +0.069 ns
   * - v2, one hold cell for each short input, hold margin 0.05 ns, one leaf for each 160 um
     - 432 (308, 14, 34, 76)
     - 484 (107)
     - 429
     - 140.1 ps
     - +0.339 ns
     - +0.064 / +0.064 ns
   * - v3, new logic placed again, upsized past 0.4 ns of slew, ``clkbuf_16`` leaves
     - 418 (308, 14, 34, 62)
     - 478 (106)
     - 418
     - 97.6 ps
     - +1.299 ns
     - +0.054 / +0.008 ns
   * - v4, taps behind delay cells skipped
     - 416 (308, 19, 44, 45)
     - 444 (104)
     - 415
     - 101.6 ps
     - +0.282 ns
     - +0.062 / +0.038 ns
   * - v5, taps on clock buffers only
     - 408 (308, 16, 33, 51)
     - 452 (104)
     - 408
     - 102.3 ps
     - +0.489 ns
     - +0.053 / +0.053 ns
   * - v6, as v5 with upsizing past 0.3 ns (rejected)
     - 427 (308, 17, 39, 63)
     - 495 (103)
     - 423
     - 86.4 ps
     - +0.424 ns
     - +0.064 / +0.064 ns
   * - v7, write-data pins behind release 1.2's buffers
     - 372 (308, 12, 27, 25)
     - 318 (103)
     - 372
     - 122.1 ps
     - +0.295 ns
     - +0.060 / +0.059 ns
   * - v8, one buffer for each reset and scan enable tree (rejected)
     - 378 (308, 12, 27, 31)
     - 341 (85)
     - 378
     - 123.6 ps
     - +0.143 ns
     - +0.064 / +0.064 ns
   * - v9, v7 with release 1.2's untouched nets routed first
     - 389 (308, 12, 27, 42)
     - 213 (103)
     - 389
     - 122.3 ps
     - +0.415 ns
     - +0.059 / +0.059 ns
   * - v10, v9 with hold margin and hold-cell threshold 0.1 ns (taken)
     - 392 (308, 12, 27, 45)
     - 213 (103)
     - 392
     - 122.5 ps
     - +0.175 ns
     - +0.101 / +0.078 ns
   * - v11, copy flops' leaves aimed 0.06 ns early (reverted)
     - 393
     - 203 (103)
     - 393
     - 122.7 ps
     - +0.135 ns
     - +0.100 / +0.078 ns

Variant v10 is taken. Its 84 cells beyond the netlist are 12 clock buffers,
27 hold cells (the 24 read data inputs, which miss hold by 0.20 to 0.36 ns
between the domains, OVERRUN and two budget flops) and 45 repair cells. Of
release 1.2's nets 213 are rerouted, 103 of them with changed pins. Holding the
other nets' wires as special nets while the changed ones route was not tried.

Result
------

``signoff run signoff/frc_eco.toml --record`` on the layout of commit 3148d86
(the stage of the second attempt, the patched bench and harness) wrote
release 1.3's rows of ``runs/signoff.csv``. Release 1.2's figures are those of
its own recorded run (``signoff_routed_33_gates``). The own checks are ``make
eco_checks`` on the same layout::

    PASS  drc          3 of 3 items passed, 1381 s
    PASS  lvs          11 of 11 items passed, 897 s
    PASS  frozen       5 of 5 items passed, 422 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  mutants      2 of 2 items passed, 343 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 3.9408e+06 (at most 3.58e+06) [open: release 1.3 is an ECO ...]
    SIGNOFF OPEN frc_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

.. list-table:: Release 1.2 and release 1.3
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, func at ss
     - +0.212 ns
     - +0.211 ns
   * - hold, func at ff
     - +0.026 ns
     - +0.027 ns, new paths +0.045 ns
   * - setup and hold, shift
     - +12.92 ns at ss, +0.074 ns at ff
     - +11.27 ns at ss (``s_axil_araddr[10]`` into the new read multiplexer),
       +0.045 ns at ff
   * - clock-pin slew at tt, limit 150 ps
     - 149.457 ps
     - 149.457 ps, the same pin; new pins at most 122.5 ps (stage)
   * - skew at the ``clk`` port registers, own check against 0.332 ns
     - 0.265 ns
     - 0.265 ns
   * - cells added, removed, resized, moved (targets 400, 0, 0, 0)
     -
     - 392, 0, 0, 0
   * - nets rerouted, new ones included (target 700)
     -
     - 614 (213 of release 1.2's, 392 new, by the stage)
   * - cell area
     - 504,142 um2
     - 509,759 um2
   * - standard-cell power at full load (``make check_power``)
     - 56.85 mW
     - 57.26 mW
   * - idle power, flops behind gates
     - 2.30 mW (4.0%), 98.3%
     - 2.32 mW (4.0%), 98.3%
   * - scan chains
     - 133 and 1,079 to 1,080 flops
     - 158, and 1,079 to 1,117 flops
   * - coverage, mutants
     - 100% and 100%; 26 of 30 and 17 of 20
     - 100% of lines and 99.79% of branches; 27 of 30 and 17 of 20
   * - IHP reference, setup at slow_1p08V_125C
     - +4.657 ns
     - +4.502 ns (``make eco_sta_ihp``)
   * - workload stream against the IHP reference
     - 35,299 beats identical
     - 35,321 beats identical (the patched bench)

Full-load power rose by 0.41 mW against the 0.18 mW predicted, since the
core half's branch from the output group's root gate (about 600 um of wire, a
delay cell and three ``clkbuf_16``) toggles in every cycle of a field. The
one branch that coverage misses is the saturation arm of the increment, which
no run reaches. One mutant of the draw falls in the field timer, and the bench
catches it.

Not run or left open: holding release 1.2's other wires as special nets while
the changed nets route; a third chain for the core flops, whose nearest link
lies 480 um away each way; the saturation of the count in simulation. The
clock pins of the new gates are within the limit in the stage's timing only,
since sign-off's clock-slew check reads the flops' clock pins.

Clean checkout
--------------

One ``make signoff`` from a clean checkout of commit 05f8244 rebuilt every
level, release 1.2's layout and the ECO on it, in 73 minutes, and ran both
sign-offs and both sets of own checks. The patched RTL's synthesis, which the
ECO's sign-off reads, was not yet a prerequisite of that target and was built
by hand before the sign-off reached it (commit e6c628e adds it). Release 1.2's
final DEF and netlist, the ECO's database, DEF and netlist, and the ECO
netlist all equal those of the build behind the recorded run byte for byte::

    SIGNOFF OPEN frc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN frc_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    PASS  35321 output beats bit-identical on both netlists
    PASS  3 reset runs end in BENCH PASS on the netlist, 105 s in all
    PASS  all 8 chains, 7790 flops, shift their pattern through
    PASS  idle power 4.0% of active (limit 15%), 98.3% of flops gated (limit 90%)
    clk            355        4.762        4.915        5.027      0.265      0.332       PASS
    floorplan and scan targets met, 1 known miss OPEN

The release run of the sign-off command on the same checkout at commit
e6c628e, ``signoff run signoff/frc_eco.toml --release``, fails on the die-area
goal alone, since its bars allow no open item::

    FAIL  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 3.9408e+06 (at most 3.58e+06) [open: release 1.3 is an ECO ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL frc_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
