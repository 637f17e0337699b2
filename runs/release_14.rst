Release 1.4: the repaired RTL laid out from synthesis
=====================================================

Release 1.4 lays out the RTL with the field timer folded in and the two
repairs of the core reset's crossings and the idle gate, with the band trees,
release trees and port trees of ``layout_33_bands``. The whole-block flow takes
about ten minutes from placement to the views at 8 threads. Each row is one
layout of the 33% outline, rebuilt from the clock-tree stage unless noted.

.. list-table::
   :header-rows: 1

   * - run
     - setup at ss, hold at ff
     - held clock nets
     - other
   * - repaired RTL on the flow of ``layout_33_bands`` (commit fc25c32),
       from synthesis
     - +0.303, +0.090 ns (sign-off)
     - 28 nets over the antenna ratio, 5 leaf-driver inputs over the slew
       limit at ss
     - DRC clean by chance, since the flops on the control reset's release
       tree landed elsewhere
   * - diodes on the held nets, relays beyond 1,400 um straight, the flops'
       hidden contacts held (commit cec69c3)
     - +0.516, +0.098 ns (flow)
     - 0 antenna nets; ``clockgate__53_leaf_2/A`` 1.27 ns and
       ``u_addr.p0_cur_base[27]/CLK`` 1.04 ns at ss
     - router clean
   * - relays by the way round the macros, guides made again after each
       diode repair, detours routed again (commit 76faed6, release 1.4)
     - +0.429, +0.092 ns (sign-off)
     - clean
     - sign-off SIGNOFF OPEN on the die area and one shift-mode skew item
   * - trial: far spread gates moved to the middle of their leaves (not
       taken)
     - +0.270, +0.082 ns (flow)
     - 9 pins over the slew limit at ss, the worst
       ``u_cg_back_u_cell_stand_in_43/A`` at 1.229 ns, and one antenna net
       (``clockgate__183_leaf_1_net``, 427.12 against 400), by sign-off's
       antenna and electrical checks alone
     - the router left 12 violations at its 25-minute limit in the detailed
       route, which the ECO step's route then cleared

The second row's two slew misses had two causes. A leaf driver 1.1 mm from its
gate's buffer in a straight line sat in the south strip and was reached by
2,095 um of wire through the channels, so the relay rule now measures the way
round the macros that the planner draws, and relays from 1,200 um (26 relays).
A leaf net of 0.2 mm was routed over 2,426 um, because the antenna repair on
the routed database put a diode just outside the net's route guides. The
repair now runs between ``global_route -start_incremental`` and
``-end_incremental``, so that the guides follow, and a held net with more than
twice its pin box plus 200 um of wire loses its wires and is routed again::

    clockgate__53_leaf_2/A    net clockgate__53_fanout_2_net    wire 2095.43 um  (second row)
    clockgate__53_leaf_2/A    net clockgate__53_relay_2_net     wire  795.16 um  (release 1.4)
    u_addr.p0_cur_base[27]    net clockgate__281_leaf_3_net     wire 2426.24 um  (second row)
    u_addr.p0_cur_base[27]    net clockgate__281_leaf_3_net     wire  164.01 um  (release 1.4)

The relays cost one miss. The inferred gate of ``u_win_rd.p1_plan`` stands in
the middle tier by most of its registers, and two of them lie in the south
strip, so in scan shift at ss they get the clock 1.285 ns after the mean
against the bound of 1.2 ns. From the gate's clock pin the way takes 1.74 ns::

    clockgate$_53/GCLK          sdlclkp_4    8 loads    0.672  3.142
    clockgate__53_fanout_1/X    clkbuf_16    1,035 um   0.646  3.788
    clockgate__53_relay_1/X     clkbuf_16      974 um   0.630  4.417
    clockgate__53_leaf_1/X      clkbuf_4                0.467  4.884   (ss, min path, late clock)

The trial of the last row moved the 13 spread gates whose farthest leaf lay
beyond the relay reach to the band nearest the middle of their leaves. It
took the planned long wires off those gates, but the detailed route left 12
shorts and spacing faults at its time limit, ten of them near (770 to 840,
600 to 645) um, and the layout kept a stand-in net over the slew limit and one
antenna net, so it was set aside before its skew was judged. A copy of the gate beside the far registers, on the
south band's tree, is the next step.

Sign-off of release 1.4
-----------------------

The whole recorded sign-off (``signoff run signoff/frc.toml --record``) of
commit 76faed6 ends SIGNOFF OPEN, with every check passed except the two items
in ``signoff/pending``::

    PASS  antenna      1 of 1 items passed, 126 s
    PASS  electrical   19 of 19 items passed, 136 s
    PASS  slack        42 of 42 items passed, 143 s
    OPEN  clocks       15 of 16 items passed, 293 s
            fail port_skew/shift/ss_100C_1v60/clk: 1.2851 ns (at most 1.2), u_win_rd.p1_plan[5]$_DFFE_PP_/CLK at 4.651, mean 3.366; 1 of 7633 port registers over
    PASS  lvs          11 of 11 items passed, 738 s
    PASS  drc          3 of 3 items passed, 1121 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 3.9408e+06 (at most 3.58e+06)
    SIGNOFF OPEN frc (not signed off): 27 passed; open: clocks, goals; not applicable: frozen, rebuilt, levels, faults, record

Its goals: setup at ss in func +0.429 ns (at least +0.2), hold at ff +0.092 ns
in func and in shift (at least +0.05), clock slew 96.13 ps (at most 120) and a
mean ``clk`` arrival at ss of 3.366 ns at the port registers (at most 3.5). The
run took 19 minutes.

The project's own checks of ``make signoff`` on the same layout pass, except
``check_power`` (67.509 mW at full load against the bar of 57.26 mW, idle 5.2%)
and ``check_distribution`` (1,656 hold cells against 1,400). The views agree
with the layout within 41.5 ps at ss, so the view miss of ``layout_33_bands``
is gone. The clock census gives a mean ``clk`` insertion of 3.473, 1.929 and
1.285 ns at ss, tt and ff, and a clock-pin slew at tt of 105.8 ps at the gates
and 93.8 ps at the flops.

``make signoff`` in a clean checkout of the release commit 0b77ee5, with a
build folder of its own, rebuilt synthesis and the layout in 63 minutes to a
final DEF equal byte for byte to that of the recorded run. Its sign-off ended
SIGNOFF OPEN on the same two items, with the record check passing against
``signoff.csv``, and its own checks failed only on power and hold cells, with
the same figures.

Not run: a release run of the sign-off (``--release``), which fails on any
open item, and the three-tap build through layout.
