Floorplan by routing demand, routed at 30%
==========================================

Runs of commit e3b0ea0 with the floorplan, constraint and flow changes of this
record, at the utilization that ``make UTILIZATION=...`` gives. The 46%
attempts had shown that the gaps between the SRAMs (fixed at 60 um) carried
104 to 128% of their met4 tracks and channel 2 up to 92% of met1 and met3. The
floorplan now sizes every gap and channel by the tracks that cross it, and a
lower utilization only decides how much of that need each region gets. The
variant at 30% routes clean and is the layout that sign-off reads.

Sizing by demand
----------------

``scripts/congestion_regions.py`` now counts, from the route guides, the
tracks that cross each gap (met4) and each channel (met1, met3) at its busiest
gcell cut. On the 46% reference (commit bac3810) the worst lower gap needed 94
tracks on met4 against 60 free, and channel 2 98 on met1 against 82::

    region             width             met1             met2             met3             met4
    channel 2           38.9   98   89 /   82                    69   64 /   57
    east region        106.3                   205  196 /  231                   151  137 /  106
    middle gap 0        60.0                   126  124 /  130                    94   90 /   60
    south gap 2         60.3                   116  114 /  131                    81   80 /   60

Each region is given the width or height at which its count fills 85% of its
free tracks. With only the reference's counts every need was met at 27.2%, so
the first run (A) went to 27%. Its overflow moved into channel 2 and the gap
east of ``u_ram_prv1_y`` (144 tracks on met4 against 96), because the line
caches of ``u_win_rd`` stood in the south strip and channel 1 and crossed the
south tier to reach their read data. The floorplan now holds the larger count
of the two runs for every region (the table in the flow notes) and shares the
room in proportion to the needs when it can't meet them all. Run D is the same
27% outline with that split, and it took the overflow from 1,649 tracks to 5.

The 46% outline gets 46% of every need under this rule. Taken to global route
with the final scripts, it overflowed by 14,220 tracks on 13,968 gcell edges,
78% of it inside the SRAMs, which is worse than the 60 um gaps of the
reference (7,886). The narrowest gap there is 49.2 um, so the rule only says
how to share room that is missing, and the 46% outline stays a miss either way.

Two runs tried to hold the line caches in channel 2 with a placement region.
Set in the floorplan (B), the group lost all its cells at the scan swap, which
makes new flops, and the empty region kept every cell out of the channel. Set
in global placement (C), the region acted as a fence and the timing-driven
placement buffered 28.8% more area around it. Both were dropped.

.. list-table:: Runs judged at global route (setup at ss and hold at ff after repair on the routes)
   :header-rows: 1

   * - run
     - first route, gcell edges short (overflow)
     - after repair
     - setup WNS
     - hold WNS
   * - 46% reference (bac3810)
     - 7,613 (7,886)
     - 7,380
     - -0.011 ns
     - +0.152 ns
   * - A, 27%, counts of the reference
     - 1,597 (1,649)
     - 1,656
     - +0.363 ns
     - +0.151 ns
   * - B, 27%, region in the floorplan
     - 653 (706)
     - 824
     - +0.426 ns
     - +0.150 ns
   * - C, 27%, region in global placement
     - 86,524
     - 77,873
     - -1.838 ns before repair
     -
   * - D, 27%, counts of both runs
     - 5 (5)
     - 8
     - +0.322 ns
     - +0.150 ns
   * - 27%, with the ctl_clk lag modelled anew
     - 0
     - 96
     - -0.598 ns
     - +0.150 ns
   * - 29%
     - 0
     - 54
     - -0.271 ns
     - +0.152 ns
   * - 30%
     - 0
     - 0
     - -1.324 ns
     - +0.152 ns
   * - 31%
     - 336 (395)
     - 372
     - -0.049 ns
     - +0.150 ns
   * - 30%, platform LEF views and and2_0 padding (final)
     - 1 (1)
     - 1
     - -1.387 ns
     - +0.150 ns

Runs A to D used the constraints as committed, and the later runs the model of
the ``ctl_clk`` lag described below, which changes synthesis a little. Each
step up in utilization followed a run whose first route had no overflow. At 31%
the first route overflowed at the mouth of the gap east of ``u_ram_prv1_y``
into channel 2 (184% of the tracks at (1669.8, 496.8) um), and 30%, between
the two, had none before or after repair, so 30% is the highest utilization
that routes. The 29% run first stopped in the tree step, where the ``ctl_clk``
ladder overshot by 0.161 ns, and the ladder was mended before it ran again.

The setup misses after repair at 27% and 30% are one path, the reset trunk
from ``u_rst_core.stage[1]`` to the recovery checks. Hold repair puts a
``dlygate4sd3_1`` (1.13 ns) at its root against removal checks at ff that have
0.085 ns of their 0.15 ns margin, and the trunk then misses recovery at ss on
estimated wires. The routed ECO takes it back (+0.072 ns at the end), but the
hold margin on the reset trees is worth a look in the next run.

Output hold at s_axil_rdata
---------------------------

The first sign-off read -0.355 ns at ff on ``s_axil_rdata`` while the layout's
timer read +0.089 ns. The constraints gave the 0 to 0.6 ns lag of ``ctl_clk``
behind ``clk`` as an early and a late source latency of ``ctl_clk``. That lag
is an offset against ``clk``, but a source latency range is also charged
between two ends of ``ctl_clk`` itself, so an output path launched at 0 ns and
was checked against a reference register clocked at 0.6 ns. The constraints now
set 0.3 ns of source latency and 0.3 ns of extra uncertainty between the two
clocks (0.7 ns setup, 0.35 ns hold), which times every crossing exactly as
before and drops the false 0.6 ns within ``ctl_clk``. No exception was added.
Both timers carried that 0.6 ns, so the 0.44 ns between them lies elsewhere,
most likely in the reference register. ``at_mean_arrival`` ranks the registers over the corners
that are loaded, which are ss and ff together in the layout's sessions and one
at a time in sign-off, so the two need not pick the same register. That part
was not traced further, because sign-off's output hold now passes at every
corner.

Skew at the port registers
--------------------------

The tree builder stays bounded at 0.15 ns. On the routed 30% layout (max RC
extraction at ss), ``make check_port_clocks`` reads 0.228 ns at the 340 port
registers of ``clk`` (limit 0.332 ns) and 0.075 ns at the 117 of ``ctl_clk``,
against 0.535 ns in the 38% trial, whose clock wires ran through a congested
route.

Routed layouts
--------------

Detailed routing closed in five passes at both utilizations, and the ECO then
repaired on extracted parasitics with incremental routing. The 27% layout went
through one whole sign-off, which failed two items: 6 nets over the antenna
ratios and 2 npc.2 markers. The layout had checked antennas with the kit's cell
LEF, which gives the diode a gate area on its pin, and sign-off with the
platform's, which doesn't. The layout now reads the platform's views. Both
npc.2 markers stand at an ``and2_0`` beside a ``buf_1`` or ``clkbuf_1``, so
``and2_0`` now gets the padding that ``conb_1`` has. The 30% run then also
showed two pins at 0.765 ns of slew in sign-off, against 0.75 ns, which the ECO
had left just under the limit, so the ECO aims 10% under it.

.. list-table:: Routed results (flow figures on the kit's calibre extraction, sign-off by its own)
   :header-rows: 1

   * - figure
     - 27%, before the view and padding fixes
     - 30% (hand-off)
   * - core, utilization as defined
     - 2530.9 x 1583.0 um, 27.0%
     - 2484.9 x 1555.8 um, 29.9%
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
   * - antenna, layout check and sign-off
     - 0 and 6 nets
     - 0 and 0
   * - setup WNS at ss, layout and sign-off
     - +0.509 ns, +0.628 ns
     - +0.072 ns, +0.077 ns
   * - hold WNS at ff, layout and sign-off
     - +0.046 ns, +0.089 ns
     - +0.049 ns, +0.104 ns
   * - sign-off DRC markers
     - 2 (npc.2)
     - 0
   * - standard-cell area, sign-off
     - 482,560 um2
     - 486,972 um2
   * - static IR drop
     - passed
     - 0.04% (0.77 mV)

Sign-off
--------

One whole run of the sign-off command on the 30% views ended in
``SIGNOFF OPEN``, with 28 checks passed and nothing failed. The two open items
are the testbench's mutants and the run record, both in the pending list::

    PASS  antenna      1 of 1 items passed, 100 s
    PASS  slack        42 of 42 items passed, 136 s
    PASS  routing      6 of 6 items passed, 408 s
    PASS  ir           2 of 2 items passed, 417 s
    PASS  lvs          11 of 11 items passed, 709 s
    PASS  drc          3 of 3 items passed, 1121 s
    SIGNOFF OPEN frc (not signed off): 28 passed; open: mutants, record

.. list-table:: Sign-off slack in the func mode (no failing endpoint, so every TNS is 0)
   :header-rows: 1

   * - check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup
     - +0.077 ns
     - +2.902 ns
     - +3.989 ns
   * - hold
     - +0.466 ns
     - +0.220 ns
     - +0.104 ns
   * - output hold (``s_axil_rdata``)
     - +0.899 ns
     - +0.453 ns
     - +0.285 ns
   * - recovery, removal
     - +0.102 ns, +0.576 ns
     - +5.993 ns, +0.294 ns
     - +6.417 ns, +0.179 ns

The worst setup path runs from ``u_hinterp.prv_c[1][3]`` into the filter's
lane 1. Power on the workload is 136.5 mW, of it 82.3 mW in the SRAMs. Cells,
taps and macros together cover 79.4% of the core by sign-off's count. The IR figure is still fed over all the met5 pin shapes, so it shows
little until the real supply points are given.

Not checked here: the routed netlist in the project's own scan, stream and
power checks (``make checks`` with ``CHECK_NETLIST`` on the final netlist),
and a second placement draw at 30%, which would show how much margin the
outline has. The 27% and 29% runs were not taken again with the final scripts.
