Pileus-FRC verification checks
==============================

Pileus-FRC is verified in the first place by its top-level testbench, whose
thirteen runs compare every output beat with the reference model, and by the
sign-off command, which repeats twelve of them on the netlists and judges the
layout. The thirteenth, ``held_first_beats``, runs in ``check_idle_gate``. A few properties of the block fall between the two. The bench starts
every run with the resets and never looks at an output while it is unknown,
it checks one kit at a time, and its fields are far smaller than the 1080i
field the block is built for. No other check measures the idle power that the clock
gates are there to save, and the scan chains are stitched and counted but
never shifted. The checks below cover these, and the skew at the port
registers against the port budgets. One more runs the bench's reset runs on
any sky130 netlist, since sign-off runs them only on the netlists that it
builds itself, and another reads the netlist for values that the core reset
clears and that more than one control register takes, which no simulation
without delays can show. The last looks inside the block during the bench's runs, at
the root gates, the queue reads, the line caches and the line counts of line
starts, where some of the sign-off's mutants change nothing that the bench
sees. Each one is a make target, and each has a
twin target that plants a fault in a generated copy of its input and passes
only when the check refuses it.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 28 24

   * - target
     - what it runs
     - passes when
     - planted fault
   * - ``check_xstates``
     - A small harness on the sky130 RTL in the simulator, four states, from
       an all-X start through both resets
     - No control output is unknown at any edge of its clock from the
       synchronized release on
     - ``s_axil_bvalid`` without its reset
   * - ``check_streams``
     - The ``workload`` run on the sky130 netlist and on the IHP reference
       netlist, gate level with the kits' cell and SRAM models
     - Both runs pass and their output streams are bit-identical, beat for
       beat
     - ``m_out_tdata[5]`` inverted in the sky130 netlist
   * - ``check_resets``
     - The runs ``core_reset``, ``ctl_reset`` and ``table_reload`` on a
       sky130 netlist, gate level with the kit's cell and SRAM models, from
       an all-X start
     - Every run ends in ``BENCH PASS`` with exit code 0 within 600 s
     - the asynchronous reset of ``cfg_width[5]`` moved from the control
       reset to the core reset
   * - ``check_idle_gate``
     - The bench's run ``held_first_beats`` on the RTL
     - ``BENCH PASS``: with every partial mix of held first beats of the
       next field, the three readys are low from the ninth quiet cycle on
     - the busy terms under which a held first beat counted as intake work
       (the RTL of commit f34ef3b)
   * - ``check_reset_crossings``
     - The structure of the synthesized sky130 netlist, with the pin roles of
       the kit's Liberty views
     - Every value that the core reset clears asynchronously reaches at most
       one ``ctl_clk`` register, and no control register takes more than one
       of its bits from them
     - an asynchronous clear from the core reset on ``u_coef.coef_ack``
   * - ``check_scan``
     - A shift of random bits through all eight chains of the stitched
       netlist, both clocks at 40 ns, ``scan_en`` and ``test_mode`` high
     - Every chain returns its bits at ``scan_out`` exactly its length later
     - the scan input of one flop tied low
   * - ``check_power``
     - The ``workload`` run on the sky130 netlist with activity in two
       windows, and power of each window on the layout database
     - Idle standard-cell power is at most 15% of active, and at least 90% of
       the flops are behind a clock gate
     - the five root clock gates replaced by clock buffers
   * - ``check_port_clocks``
     - Timing of a layout stage with its clock trees
     - The skew of each clock at its port registers is within the limit
       derived below
     - two delay cells before the clock pin of one port register
   * - ``check_field``
     - Run ``hd1080i`` of the testbench in Verilator on the RTL, one whole
       1920 x 540 field, smooth and then the thirteen stress fields at the
       corners of the throughput bound (Pileus-FRC specification,
       Throughput)
     - Every beat of each field matches the model and each field takes at
       most 1,250,000 cycles
     - the field's last expected beat changed
   * - ``check_taps3``
     - The testbench with the dut at ``TAPS_PER_FIELD = 3`` on the runs
       ``clamps``, ``stripe_edges``, ``stripe_caches``, ``odd_width`` and
       ``random_stalls``, whose cases the model writes at three taps
     - Every run ends in ``BENCH PASS`` with all of its case's output beats
       checked, and shows the bench and the dut at three taps
     - the expected output computed at four taps, with the cases labelled
       three-tap
   * - ``check_survivors``
     - The bench's twelve runs on the RTL, with a second top that watches the
       root gate enables, the queue reads, the cache fills and the line counts
       inside the dut
     - Every run ends in ``BENCH PASS`` and keeps every rule of the second top
       (Surviving mutants below)
     - each mutant that survives the sign-off's draw, applied to a copy of the
       RTL
   * - ``check_distribution``
     - The report of ``make clock_census`` on the routed layout, with the
       sign-off run's reset slacks where the census read them
     - The mean ``clk`` insertion at ss is at most 3.5 ns, no flop or clock
       gate clock pin passes 120 ps of slew at tt, the layout holds at most
       1,400 hold cells, and every release meets recovery at ss by +6.0 ns and
       removal at ff by +0.050 ns
     - release 1.3's census (``runs/clock_census_13.txt``), which misses
       them

The fault target of each check carries its name with ``_fault`` added, such
as ``check_scan_fault``. ``make checks`` runs the first eleven checks of the
table, and ``make check_faults`` runs their fault targets and that of the
view check (``check_views_fault``). ``make signoff`` runs the census and
``check_distribution`` after them, since the census takes the power check's
activity, and CI runs ``check_distribution_fault``.
Each check works in its own folder under ``build/checks`` and writes its
logs there. A check that cannot run (a missing netlist, a bench that prints
no verdict or none of the lines a check reads) fails.

Inputs
~~~~~~

The checks take their netlist and layout from make variables, so that the
same targets serve the placed layout now and the routed one later.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - used by
   * - ``CHECK_NETLIST``
     - the placed netlist, ``build/flow/6_placed.v``
     - streams, resets, scan, power
   * - ``CHECK_DB``
     - the database of that netlist, ``build/flow/6_placed.odb``
     - power
   * - ``CHECK_POWER_SPEF``
     - none, so wires are estimated from placement
     - power (give the ``tt_025C_1v80`` parasitics)
   * - ``CHECK_STAGE``
     - ``7_cts``, read from ``build/flow/7_cts.odb``
     - port clocks
   * - ``CHECK_TIMING_SPEF``
     - none, so wires are estimated from placement
     - port clocks (give the ``ss_100C_1v60`` parasitics)
   * - ``CHECK_CHAINS``
     - the chain report of the scan stitch
     - scan
   * - ``CHECK_BENCH``
     - the testbench's own file list
     - streams, resets, power
   * - ``RESET_CROSSING_NETLIST``
     - the clock-gated synthesis, ``build/synth/sky130_gates/frc.v``
     - reset crossings

For the routed layout, for example::

    make check_streams check_scan CHECK_NETLIST=build/flow/final/frc.v
    make check_power CHECK_NETLIST=build/flow/final/frc.v CHECK_DB=build/flow/final/frc.odb \
        CHECK_POWER_SPEF=build/flow/final/frc_tt_025C_1v80.spef
    make check_port_clocks CHECK_STAGE=final/frc CHECK_TIMING_SPEF=build/flow/final/frc_ss_100C_1v60.spef

The simulator's command line and options come from the tool notes in
``tools/``, like every other command of a design tool.

Reset state
-----------

The harness holds every input of ``frc`` low, the sinks' readies
(``m_out_tready``, ``bready``, ``rready``) included. A valid or response that
only a handshake would clear must then be cleared by the reset itself. The
simulation starts with every register and memory unknown, runs three clock
cycles, holds both resets low for six ``ctl_clk`` cycles and releases them
together. From the third edge after the release, where the synchronized
release has acted, every edge of each domain checks its control outputs for
200 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - domain
     - outputs checked
   * - ``clk``
     - ``mv_ready``, ``s_cur_tready``, ``s_prv_tready``, ``m_out_tvalid``,
       ``m_out_tlast``, ``m_out_tuser``, ``scan_out[7:1]``
   * - ``ctl_clk``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_bresp``, ``s_axil_arready``, ``s_axil_rvalid``,
       ``s_axil_rresp``, ``scan_out[0]``

Note that RTL simulation takes the else branch of an ``if`` on an unknown
condition, so a register that is loaded from an unknown condition can look
known here and still start unknown in silicon. The check is therefore aimed
at registers that hold their value, which is how a lost reset shows. The
planted fault is of that kind. Without its reset, ``s_axil_bvalid`` holds its
unknown start because ``bready`` stays low.

Stream comparison
-----------------

The testbench prints each output beat as ``STREAM <index> <tuser> <tlast>
<data>`` when it is given ``+print_stream``. The check runs ``+test=workload``
on both netlists, reads these lines and compares them in order. The indices
must run from 0 without a gap, both runs must end in ``BENCH PASS``, and the
number of beats must agree. The sky130 run uses the cell models with
``FUNCTIONAL`` and an empty ``UNIT_DELAY``, the IHP run the kit's cell models,
and both use the kits' SRAM models, with specify blocks off.

Reset runs
----------

Two runs of the bench assert a reset while the block is busy, and a third
changes the coefficient table between fields. ``core_reset`` resets the core
alone seven times in 21 fields, and checks that the streams meet again and
that the geometry and the coefficient table survive. ``ctl_reset`` resets
the control domain in a coefficient write burst and around the
configuration copy of each field. ``table_reload`` loads a second table
while a field waits for it. Sign-off's ``gatesim`` runs them on its own
synthesized and final netlists from random two-state starts. This check
runs them in the four-state simulator on whatever netlist it is given, such
as the placed netlist of the ``GATES=1`` variant. There, 411 inferred clock
gates take the place of the enable multiplexers of 5,847 register bits,
among them 22 of the 27 configuration bits.

The netlist and models are those of the stream comparison, and the three
runs go one after the other. A run passes when it prints ``BENCH PASS`` and
exits with 0. It fails when it does not start, prints no verdict or takes
more than 600 s (``--limit``), and an overrunning run is stopped.

The fault target moves the asynchronous reset of bit 5 of the programmed
width (``u_regs.cfg_width[5]``) from the control reset to the core reset in
a copy of the netlist. The bit is 1 in the reset cases (96 pixels) and 0 by
default (1920). ``core_reset`` then loses the width at its first core reset
and ``ctl_reset`` keeps it through the control reset, so both fail. The
other nine runs assert the two resets only together, and all of them pass
on the copy of the routed 33% netlist.

Core reset crossings
--------------------

The core reset clears some core registers asynchronously, so the clear
reaches the control domain at any time against ``ctl_clk``. When one such
value feeds several control registers, each through its own logic, an edge
that comes as the clear arrives can let some of them take the cleared value
and others the old one. A coefficient access then loses its response or gets
two, and a read returns a word of mixed bits. Such a value must change only
at a clock edge, or enter the control domain through one register that settles
it for all of them (Pileus-FRC specification, Resets). In a simulation without delays every register sees
the clear on the same side of the edge, so the bench cannot show the fault and
we read it from the netlist instead.

The check reads a flat sky130 netlist and takes the role of every cell pin
from the Liberty views: the standard cells' ``tt_025C_1v80`` library in the
PDK and the SRAM views in ``build/kit/sky130``. Each flop, latch, clock gate
and SRAM gets its clock domain by tracing its clock pin back through
combinational cells and the clock pins of clock gates to ``clk`` or
``ctl_clk``. The sources are the core reset itself, which is the output of
the bypass multiplexer ``u_rst_core.u_bypass``, and every flop whose
asynchronous clear or set pin is driven from it through combinational cells.
From each source the check follows the combinational logic forward and stops
at the data and enable pins of sequential cells (a clock gate's enable
included). Clock and reset pins are not followed, and neither are scan inputs,
since they act only in test mode. The log lists every control register reached
with its sources, and then the rules that fail:

.. list-table::
   :header-rows: 1

   * - rule
     - fails when
   * - one register per source
     - a source reaches more than one ``ctl_clk`` flop or clock gate
   * - one bit per register
     - the sources together reach more than one bit of a control register
       (the flop name without its bit index, such as ``u_regs.s_axil_rdata``)

A cell without a Liberty view, a statement or connection that the check
cannot read, a clock that comes from neither clock port, an undriven or
unconnected reset pin and a missing file all fail the check. It takes about
5 s. The target depends on the netlist, so a change of the RTL is synthesized
first.

On the netlist of commit f34ef3b, before the core reset cleared these values
at a clock edge, it fails with five lines. ``u_coef.coef_ack`` reaches 48 control registers through
``coef_done`` and ``coef_start``, and the field-active flag
``u_seq.fld_active`` reaches 14. ``u_regs.s_axil_rdata`` takes all 32 bits
from them and from ``u_field_timer.field_cycles`` and
``u_seq.st_field_count``, and ``u_regs.coef_entry`` and ``u_regs.coef_word``
take 8 and 2 bits::

    FAIL  u_coef.coef_ack reaches 48 ctl_clk registers: u_regs.coef_entry[0], ...
    FAIL  u_seq.fld_active reaches 14 ctl_clk registers: u_field_timer.overrun, u_regs.coef_entry[0], ...
    FAIL  u_regs.coef_entry takes 8 bits from the core reset's sources ([0], ... [7]): u_coef.coef_ack, u_seq.fld_active

The core reset itself reaches only the first stage of ``u_sync_core_alive``.
On the current RTL the check passes, with 456 sources that reach two control
registers: OVERRUN (from ``fld_active``, ``fld_start`` and the held pass) and
that first stage.

The fault target gives one flop (``RESET_CROSSING_FLOP``, by default
``u_coef.coef_ack``) an asynchronous clear from the core reset in a copy of
the netlist. A flop without a reset pin becomes a ``dfrtp_1`` with its clock,
data and output, a flop with one has that pin moved, and a flop that the core
reset clears already is left as it is. The target passes only when the check
names that flop as reaching more than one control register.

Scan shift
----------

Chain 0 runs on ``ctl_clk`` and chains 1 to 7 on ``clk``, both at 40 ns with
``ctl_clk`` 0.3 ns behind, as the shift mode of the constraints has it. Both
resets are held inactive, so the test-mode bypass hands the flops the reset
pins. At each falling edge the harness samples ``scan_out`` and then puts the
next bit of a seeded random pattern on ``scan_in``. A bit that goes in before
rising edge ``k`` must appear at sample ``k + L`` of a chain of ``L`` flops,
with ``L`` taken from the stitch's chain report. The shift runs for twice the
longest chain plus 64 cycles, so every chain is filled with known bits and
then compared over more than its own length. A chain one flop longer or
shorter than its report fails on about half of the compared bits.

Idle power and clock gating
---------------------------

The testbench prints the windows as the figures ``active_start_ns`` and
``active_end_ns`` inside field 0, and ``idle_start_ns`` and ``idle_end_ns``
inside the dropped field between fields 0 and 1. The check first runs the
workload once to read them. It then runs the workload twice more, once for
each window, with the simulator writing the activity of every net of the
netlist from the window's start, and with a second top module,
``frc_power_window``, which ends the run at the window's end. The bench itself
is not changed for this.

The simulator writes net activity at the top of the flat netlist, but the
timer's SAIF reader takes activity on instance pins. The check therefore
rewrites the file with each net's activity on every cell pin of the net,
using the netlist that the database was written from. At least 95% of the
pins must get activity, or the netlist and the database do not belong
together.

Power is computed on the layout database with the ``tt_025C_1v80`` cell
library and the functional constraints. Wires come from placement estimates
or from the routed parasitics at the same corner. Standard-cell power is the
total less the macros, because the SRAM models have typical views only and
their read energy is not the clock gates' business.

The gated share counts every flop whose clock pin is reached from a clock-gate
cell's ``GCLK`` through buffers and inverters only. A flop counts under the
root gates (``u_cg_*``) when one of them is on its path, otherwise under the
gates that synthesis inferred, and otherwise as ungated.

Skew at the port registers
--------------------------

The port budgets of the constraints count from the mean clock arrival at the
registers. A register whose clock comes ``d`` early or late against that mean
takes ``d`` from its port's share of the cycle. The tightest inside budget of
each clock sets the limit.

.. list-table::
   :header-rows: 1

   * - clock
     - ports
     - outside delay
     - inside budget
   * - ``clk`` (13.333 ns)
     - windows, in and ready
     - 6.0 ns
     - 7.333 ns
   * - ``clk``
     - vector link
     - 5.3 ns
     - 8.033 ns
   * - ``clk``
     - output stream
     - 6.7 ns
     - 6.633 ns
   * - ``ctl_clk`` (26.666 ns)
     - AXI4-Lite
     - 13.3 ns
     - 13.366 ns

We allow the spread (latest less earliest arrival) at a clock's port registers
5% of its tightest inside budget, which is 0.332 ns for ``clk`` and 0.668 ns
for ``ctl_clk``. The ``clk`` figure is about the setup uncertainty of 0.4 ns
that every path already gives up, so the worst port path loses at most that
much again. The script finds the port registers as the endpoints of timed
paths from the inputs and the startpoints of paths to the outputs, clock gates
aside, since their latches sit at the root by design and have the gating check
of their own. It reports the insertion delay of each clock, from its port to
the register clock pins, as least, mean and greatest, and the gap between the
mean insertion delays of the two clocks. The gap is reported only, because the
flow balances the two trees over all registers, where the paths between the
domains are. On a stage without trees the clocks are propagated through the
bare nets, so the check fails there.

Whole field
-----------

The model writes the case ``hd1080i`` (1920 x 540 at ``n = 12``, two fields)
into ``build/cases`` when the case is missing or older than the model. The
stress fields come from ``model/gen_stress.py`` into ``build/cases/stress``:
``alt_h8`` and ``alt_h12`` alternate the scaled horizontal displacement
between -8 and +8 and between -12 and +12 pixels from one block column to the
next, ``alt_v6`` the vertical one between -6 and +6 lines, and ``alt_h8_v6``
both. Fields with 16 and 32 pixels (``alt_h16``, ``alt_h32``) exceed the slot,
as the specification states, and are not part of the check. The
check builds the testbench with the testbench's own build script, so the
Verilator options are those of the sign-off runs, and runs ``+test=hd1080i``
with ``+cases=build/cases``. It passes when the run ends in ``BENCH PASS``,
the bench reports 1,036,800 output beats checked (the whole field), and the
figure ``field_cycles`` is at most 1,250,000.

Three-tap build
---------------

Sign-off does not let the testbench override the dut's parameters, so the
three-tap build is set from a second top, ``frc_taps3``
(``tests/taps3/frc_taps3.sv``). It sets ``TAPS_PER_FIELD`` of the dut and the
bench's own ``TAPS`` to 3 with ``defparam`` and prints both. On every run the
model writes the cases again into ``build/checks/taps3/cases``
(``model/gen_cases.py --taps 3``). The tables are the four-tap ones, and the
three-tap build ignores their taps ``t3`` and ``t7``. The bench refuses a case
whose taps word differs from its ``TAPS``, so the fault target labels
four-tap output as three-tap, and the bench must stop at the first beat that
differs. CI runs the check and its fault target.

Surviving mutants
-----------------

The sign-off command's mutants check runs the bench on mutants of the RTL,
and a mutant that passes every run survives. Our survivors change things that
no port shows in the twelve runs, such as a clock-gate enable or which beat a
queue port reads. A survivor gets a better test, and the design is never
changed to remove one. The bench, its cases and the constraints are locked by
the specification, so the tests live in a second top, ``frc_survivors``
(``tests/survivors/frc_survivors.sv``), which the simulator runs beside
``frc_tb`` in each of the twelve runs. It reads signals inside the dut by
their hierarchical names at every falling edge of ``clk``, reports the first
failure of each rule and ends with a summary of what it checked. Each rule
comes from a section of the specification.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - rule
     - specification
     - what the second top checks
   * - gates
     - Idle and clock gating, Field timing status
     - Each of the four root gates is open in every cycle with FIELD_ACTIVE
       set and in the three cycles after a field's end cycle. Its enable is a
       register with a hang-over of three cycles, so the gate is open in the
       four cycles after any cycle in which its group has work, and closed
       once the group has had none for four cycles. The work of a group is the
       sequencer's busy term for it.
   * - reads
     - Line caches, Window queues
     - Every queue read granted at P0 is a beat that the pixel needs or
       prefetches, in a line that it uses, on the pair that holds the beat,
       and not in its cache already. Needed reads go before prefetches,
       current-field port A takes needed reads only, and port A of a
       previous-field pair prefetches only while no write waits. The second
       top keeps its own copy of the cache tags from the grants.
   * - fills
     - Line caches
     - Three cycles after its grant, a cache entry holds the word that its
       port read for it.
   * - lines
     - Pipeline
     - A line start in P0 waits for every current line up to ``y + 2`` and
       every previous line up to ``y + 8``, both clamped to ``H - 1``. The
       second top counts the lines of the ring since the core reset from the
       pixels that issue.

The summary also gives four counts that the verdicts below rest on: the
current-field port A fills of each cache entry, the cycles in which a line
start waits in F4c with another line count in F4b behind it, the cycles in
which only the current-field intake's held non-marker beat or pending start
keeps the intake group at work, and the blend's steps back to a stripe's
first column with bit 1 of ``walk_xs`` set. The intake count is taken from
the intake's own terms (``fld_pending`` and ``head_valid & ~mark_valid``)
against the rest of the group's work, the sequencer's skip term included,
and not from ``busy_intake``, so it still counts in a copy of the RTL that
leaves one of those terms out of the busy flag. ``make check_survivors``
passes when every run ends in ``BENCH PASS``, the second top prints its
summary in every run and no rule fails. ``SURVIVOR_RUNS`` and
``SURVIVOR_CASES`` run it on other cases, such as the 1080i field that
``make check_field`` writes::

    make check_survivors SURVIVOR_RUNS=hd1080i SURVIVOR_CASES=build/cases

The fault target applies each survivor of the sign-off's draw to a copy of
its RTL file in ``build/checks/survivors_fault`` by exact text edits, and
runs the twelve runs on each copy. An edit whose text does not occur exactly
once stops the target. The script records a verdict for each mutant. A
refused mutant must fail its rule in some run. An equivalent mutant, and the
one left open, must keep every rule in all twelve runs with its count at 0,
and the target fails when the count is not 0, because the verdict must then
be looked at again. It prints one line for each mutant.

.. list-table::
   :header-rows: 1
   :widths: 8 50 12 30

   * - mutant
     - edit in the copy
     - verdict
     - rule or count
   * - 7
     - ``~mark_valid`` forced to 0 in the busy flag of the current-field
       intake alone, so that a held beat counts as work only when it is a
       field marker (``rtl/frc_win_in.sv``)
     - open
     - cycles in which only that intake's held non-marker beat or pending
       start keeps the intake group at work
   * - 19
     - bit 1 of ``walk_xs`` cleared where the blend's walk steps back to the
       stripe's first column for the next line (``rtl/frc_blend.sv``)
     - equivalent
     - steps back to a stripe's first column with bit 1 of ``walk_xs`` set
   * - 24
     - the lowest-priority prefetch of pair 1 forced on entry 10 (cache 3,
       entry 1) whenever the entry lies in pair 1 (``rtl/frc_win_rd.sv``)
     - refused
     - reads
   * - 26
     - bit 4 of port A's chroma word cleared when it fills current-field entry
       7 (``rtl/frc_win_rd.sv``)
     - equivalent
     - port A fills of current-field entry 7
   * - 91
     - bit 1 of the output group's hang-over count read as 0
       (``rtl/frc_seq.sv``)
     - refused
     - gates
   * - 97
     - the output group's hang-over count decremented while it is 0 instead
       of while it is not (``rtl/frc_seq.sv``)
     - refused
     - gates
   * - 109
     - ``f4c_need_cur`` loaded in every cycle, not only when the front end
       advances (``rtl/frc_addr.sv``)
     - equivalent
     - cycles with a line start in F4c and another count behind it

The sign-off applies its mutants to a flattened netlist, and mutants 24 and
26 change one bit of an unrolled loop there, so the edits change the same
bit. We compared the copies once with that netlist and its mutant selected.
The copy of 24 gives the same field lengths in ``workload``, ``odd_width``,
``random_stalls`` and ``stripe_edges``, and the copies of 91 and 97 hold the
output gate's enable high in as many cycles of ``clamps`` as the netlist
does (11,987 and 23,225, against 11,991 without a mutant). CI runs the check
and its fault target, which take about 8 s and 50 s.

Results
-------

The rows are those of release 1.5, whose RTL is that of commit fc25c32, on
its routed hand-off layout at 33% (commit 629981c, run record
``release_15``), taken with the variables of ``make signoff``. The RTL rows
ran in the same session. CI repeats the reset state, the scan shift, the
stream comparison and the reset runs on the placed 46% layout of every build.
Times are the simulation or analysis times that each check's log gives,
taken with the sign-off command running beside the checks; a dash marks a
check whose log gives none.

.. list-table::
   :header-rows: 1
   :widths: 16 24 40 10 10

   * - check
     - input
     - figure
     - result
     - time
   * - reset state
     - RTL
     - every control output known at 224 ``clk`` and 111 ``ctl_clk`` edges,
       3 register reads
     - passes
     - 0.3 s
   * - stream comparison
     - routed netlist and IHP netlist, both with clock gates on the enables
     - 35,321 beats identical
     - passes
     - 6.5 s a netlist
   * - reset runs
     - routed netlist
     - ``core_reset`` 89,661 cycles, ``ctl_reset`` 64,457, ``table_reload``
       29,387
     - passes
     - 13 s
   * - scan shift
     - routed netlist
     - 8 chains, 7,791 flops (158, and 1,090 to 1,091 a chain), 2,246 cycles,
       through the clock gates that synthesis inserted and their copies
     - passes
     - 1.2 s
   * - power
     - routed, tt parasitics
     - active 66.165 mW of standard cells (clock 27.787), idle 3.475 mW
       (5.3%); release 1.4's bar of 57.26 mW is missed
     - fails, in ``signoff/pending``
     - 130 s
   * - flops behind clock gates
     - routed netlist
     - 98.3% (7,096 under root gates, 560 under inferred gates alone, 135
       ungated of 7,791)
     - passes
     - with power
   * - port clocks
     - routed, ss parasitics
     - ``clk`` 3.386 to 3.680 ns at 355 registers, skew 0.294 ns;
       ``ctl_clk`` skew 0.163 ns
     - passes
     - 2 s
   * - whole field, smooth
     - RTL
     - 1,036,800 beats checked, 1,048,409 cycles (1.011 a pixel)
     - passes
     - 20 s
   * - whole field, stress
     - RTL
     - the thirteen corner fields of the throughput bound, every beat
       checked, the slowest 1,244,323 cycles
     - passes
     - 18 to 24 s a field
   * - three-tap build
     - RTL at ``TAPS_PER_FIELD = 3``
     - 5 runs (``clamps``, ``odd_width``, ``random_stalls``,
       ``stripe_caches``, ``stripe_edges``), 47,976 beats checked
     - passes
     - 3.2 s
   * - surviving mutants
     - RTL of commit fc25c32, bench of bf57ada
     - 12 runs, 152,037 cycles with a line start in P0, 5,864 cycles with a
       non-marker beat held between fields, 9,743 line steps back to a
       stripe's first column, every rule kept
     - passes
     - 9 s
   * - reset crossings
     - synthesized netlist
     - 456 sources of the core reset reach 2 ``ctl_clk`` registers
     - passes
     - -
   * - idle gate
     - RTL, bench run ``held_first_beats``
     - the three readys low from the ninth quiet cycle on with every partial
       mix of held first beats
     - passes
     - -
   * - views
     - hand-off views against the routed layout
     - largest difference 46.3 ps at ss, 24.9 ps at tt, 16.3 ps at ff, within
       10 ps or 1%
     - passes
     - -

The earliest ``clk`` port registers are the sequencer's gate enables, which
stand next to the root gates at the clock entry and so get the shortest
branches. The tree builder bounds the skew over all sinks, not over this
subset, so the ECO stage of the layout balances them (run record
``eco_port_clocks``).

Before the routed layout of release 1.2 existed, the reset runs were run with
``make check_resets`` on release 1.0's routed 33% netlist
(``CHECK_NETLIST=build/flow/utilization_0.33/final/frc.v``) and on the placed
netlist of the ``GATES=1`` layout at 33% (``GATES=1 UTILIZATION=0.33
CHECK_NETLIST=build/flow/utilization_0.33/gates/6_placed.v``), twice each.
All twelve runs pass, and both netlists take the same number of cycles in
each run. The times give both repeats.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - release 1.0, routed
     - ``GATES=1``, placed
   * - ``core_reset``
     - 89,587
     - passes, 4.3 and 8.8 s
     - passes, 6.3 and 8.5 s
   * - ``ctl_reset``
     - 64,277
     - passes, 3.6 and 6.1 s
     - passes, 4.3 and 6.5 s
   * - ``table_reload``
     - 29,347
     - passes, 2.2 and 3.4 s
     - passes, 2.4 and 3.1 s

Every fault target was run on the routed 33% layout of commit a11e6eb, with
the variables of ``make signoff``, and each check refused its fault.
``check_resets_fault`` came later and was run on the routed 33% netlist
(``CHECK_NETLIST=build/flow/utilization_0.33/final/frc.v``).
``check_survivors_fault`` needs the RTL alone and was run on that of commit
fc25c32 with the bench of bf57ada, in 50 s.

.. list-table::
   :header-rows: 1

   * - fault target
     - what the check reported
   * - ``check_xstates_fault``
     - ``s_axil_bvalid`` unknown at all 99 checked ``ctl_clk`` edges
   * - ``check_streams_fault``
     - beat 0 differs (luma 680 against 648), and the sky130 run fails
   * - ``check_resets_fault``
     - ``core_reset`` stops at beat 3,968 (field 1, luma 698 against 776),
       and ``ctl_reset`` reads FIELD_SIZE as ``021c07a0`` after the control
       reset, against the default ``021c0780``
   * - ``check_scan_fault``
     - chain 6 wrong in 559 of 1,144 bits, from the first compared bit
   * - ``check_power_fault``
     - idle power 65.0% of active, 1.5% of flops gated
   * - ``check_port_clocks_fault``
     - ``clk`` skew 1.660 ns
   * - ``check_field_fault``
     - the bench stops at beat 1,036,799
   * - ``check_taps3_fault``
     - ``clamps`` stops at beat 2 (luma 1023 against 152)
   * - ``check_survivors_fault``
     - Mutants 24, 91 and 97 are refused in all twelve runs, first in
       ``workload``. Mutant 24 reads previous-field cache 3 entry 1 on pair 1,
       which the pixel does not use (cycle 11,625). Mutant 91 closes the
       output gate 3 cycles after the end cycle of field 0 (cycle 45,779), and
       97 leaves it open after 4 cycles without work, right after the reset
       (cycle 20). Mutants 7, 19, 26 and 109 keep every rule with their
       counts at 0.

Sign-off's own checks
---------------------

These checks neither repeat nor stand in for the sign-off command's. Its
``gatesim`` check runs every bench run on the synthesized and the final
netlist from random starts, but compares each with the model alone and never
one kit with the other. Its ``power`` check gives the power of the final
netlist on a workload, without the idle window or the gated share. Its
``clocks`` check holds the port registers near the mean arrival by a bar of
its own (500 ps from the mean in a design with macros), where the limit here
comes from the port budgets and is tighter.

The command passes its early checks on the placed layout of both kits in CI.
Its whole recorded run on the routed 33% layout of release 1.2 (run record
``signoff_routed_33_gates``), as that of release 1.0 (``signoff_routed_33``),
ends SIGNOFF OPEN: every check passes but the goal for the die area, which is
pending.

Release 1.3
-----------

Release 1.3 kept release 1.2's bench, harness and cases and carried its
changes to them as patches, applied to a copy with the RTL patch. They are
now the source's own, so the bench in ``tests/tb`` is release 1.3's. It keeps
the twelve runs and adds the field timer's checks to them (the bench's notes
list them by run). It times every field from the ports, the start before the
rise of ``mv_ready`` and the end before the first offer of the last pixel, and
keeps its own account of the three registers from those events, its own
writes and the reset pins. Every read of FIELD_CYCLES, FIELD_BUDGET or OVERRUN
in every run is compared with that account. The directed cases are the
budgets 0, 0xFFFFFF, the field's length and the length less one, a clear one
``ctl_clk`` edge before, at and after the set, writes of 0, budget writes at
the edges that begin and end a start cycle, reads at the edge that ends a
field, and each reset alone with an access to each new register in the first
cycle after it. The runs together take about 10 s of simulation against 6.4 s
before.

The bench expects the outcome of a simulation without delays at an edge that
both clocks share, where the control domain sees the core's new values. The
interface description gives both that outcome and the timed block's
(Pileus-FRC interface, Registers). The four-state harness reads the three
registers after reset and fails on an unknown bit. A copy of the RTL without
the reset of FIELD_BUDGET makes it fail with ``read data of 018 unknown``,
while release 1.2's harness passes that copy.

Every check of the table now runs on the folded design as it does on any
other, and CI runs the testbench, mutants and coverage on it through the
sign-off command. Release 1.3's own targets for its ECO layout (the checks on
the ECO's routed netlist and their fault twins) stay with that release.

Known gaps
----------

These are left open or only partly covered, and each is stated where it
matters as well.

* Fields whose neighbouring block vectors differ by more than the throughput
  bound across the whole field overrun the 1.25 million cycles (``alt_h16``
  takes 1,482,978 and ``alt_h32`` 1,634,963, RTL of 394bb0e, and
  ``alt_h5_v6_p1`` 1,274,242, RTL of f34ef3b). They are listed in
  ``signoff/pending`` and are not part of ``check_field``. The bound was
  measured with one sign and parity at most steps (Pileus-FRC specification,
  Throughput), so a field of another sign or parity just inside it may take
  more cycles than the table's slowest.
* Seven mutants survive the bench in the sign-off's draw on the RTL of
  commit fc25c32 with the bench of bf57ada. The draw catches 26 of the 30
  mutants drawn over all modules and 17 of the 20 in control logic, and sets
  one more aside by its own rule (17). The survivors are 7, 19, 24 and 26 of
  the first part and 91, 97 and 109 of the second. ``make check_survivors``
  refuses 24, 91 and 97, and 19, 26 and 109 are equivalent (table below).
  Mutant 7 is left open, because it changes only how soon the intake gate
  closes after beats that are dropped between fields, and with it how soon
  the next ready rises, for which no document gives a latency.
* The control reset is swept around a field start in whole cycles, 1 ns after
  a ``clk`` edge. Zero-delay simulation copies the default geometry where
  silicon could copy a mixture of bits, so the bench shows the hazard through
  the default copy, and the three-cycle wait covers both.
* The build with ``TAPS_PER_FIELD = 3`` passes five runs on the RTL
  (``check_taps3``) with four-tap tables. It has not been synthesized since
  the first freeze (22,699 cells), and sign-off runs only the four-tap build.
* The 46% outline does not route (pending row ``frc:goals:die_area_um2``).
  The census of its crossings and the prediction of each candidate are in the
  specification (Floorplan). Of the candidates, only the clock trees, the
  slew limit and the clock gates for the enable registers were laid out
  (``route_46_trees``, ``route_46_area``). Placement regions for the filter
  and the P3 and P4 registers, pin windows, the scan enable beside the root
  gates and the columns arrangement were judged by prediction alone, and the
  line-cache split was neither written nor laid out (design review R26 to
  R38). The ``GATES`` netlist was laid out at 46% only to global route.
* The SRAMs have typical timing views only. Sign-off times the paths through
  them as estimates, and ``make sram_paths`` gives their margin with the SRAM
  delays taken 1.75 times (+2.02 ns at the worst read path of the 33% layout).
* The workload run takes 50,801 cycles rather than about 40,000, since 11,105
  of them load the 768 coefficient words before field 0.
* The field timer's count saturates only after 16.7 million cycles, which no
  run reaches, so the saturation arm of its increment stays uncovered, and a
  budget of 0xFFFFFF is shown only not to be passed by a field shorter than
  it. Passes within a cycle of a core reset, passes in the two ``ctl_clk``
  edges after a control reset's release, and a budget mixed by a control reset
  in a start cycle are left to the documents, whose outcome there is free.
* Only one mutant of the draw falls in the field timer, so the mutants say
  little about the new unit (the bench catches it).

The survivors carry their numbers from the sign-off's mutant list. The
counts are those of ``make check_survivors`` on the RTL of commit fc25c32
with the bench of bf57ada, and of the same check on the 1080i field and the
``alt_h12`` stress field (``SURVIVOR_RUNS=hd1080i`` with
``SURVIVOR_CASES=build/cases`` and ``build/cases/stress/alt_h12``).

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - mutant
     - change
     - test or evidence
   * - 7
     - ``mark_valid`` stuck at 1 in ``~mark_valid`` in the busy flag of
       ``u_win_in_cur``
     - Not refused. The current-field intake's held beat then counts as work
       only while it is a field marker. During a field the active flag keeps
       the gate open anyway. Between fields a beat without ``tuser`` is held
       only as part of a field that the intake drops, and it goes in the
       first cycle with the gate open. The valid that brought it in
       keeps the gate open for the hang-over, so the mutant can only close
       the intake gate one or two cycles sooner when a stream stops right
       after such beats. The readies are then low sooner, which the
       interface's row for an idle block allows, and a beat offered in those
       cycles waits one cycle longer for its ready, for which the interface
       gives no latency. In the twelve runs such a beat is held in 5,864
       cycles, all in ``core_reset``, and the three input valids are high in
       every one of them, so the count is 0 and the mutant changes nothing in
       these runs. The two 1080i fields hold no such beat. A copy of the second top that left the three valids out
       of the other work counted 1,055 cycles in ``core_reset``, and the
       fault target then failed at mutant 7. That copy ran once, on
       ``core_reset``, outside the check.
   * - 19
     - bit 1 of ``walk_xs`` stuck at 0 where the walk steps back to the
       stripe's first column for the next line (``walk_x <= walk_xs``)
     - Equivalent. ``walk_xs`` is 0 at a field start and takes ``walk_xe +
       1`` at each stripe end. With ``n`` block columns to a stripe
       (``fld_blocks``), the first stripe ends at ``walk_xe = 8n - 5`` and
       every later one but the last at ``walk_xs + 8n - 1``, so every stripe
       after the first starts at a column of 4 modulo 8, and bit 1 of
       ``walk_xs`` is always 0. The last stripe ends at ``W - 1`` instead,
       but its ``walk_xs`` of ``W`` is written only as the walk stops, and no
       line starts from it before the next field start clears it. In the
       twelve runs the walk stepped back 9,743 times, and in each 1080i field
       10,780 times, with bit 1 at 0 every time. The mutant's twelve runs
       give the same counts.
   * - 24
     - ``prv_miss & p0_prv_prefetch2`` stuck at 1 for entry 10 (cache 3,
       entry 1) of pair 1
     - Refused by the read rule in all twelve runs. Pair 1 then takes entry
       10 as a prefetch whenever the entry lies in that pair, also when the
       pixel does not use cache 3 or holds the beat already. The data stays
       right, and every run takes the same number of cycles except
       ``early_header_idle`` (2 more), ``stripe_edges`` (4 fewer) and
       ``geometry_change`` (6 more).
   * - 26
     - bit 4 of ``p3_cur_a_c`` stuck at 0 in port A's fill of current-field
       cache entry 7
     - Equivalent. Current-field port A reads only a second needed beat
       (specification, Window queues). The four current lines need the same
       beat at a time, and port B reads needed beats first and then
       prefetches the next beat in cache order, one a cycle. The two pixels
       before each beat boundary therefore bring that beat into caches 0 and
       1, and a second need falls on cache 2 only at a line start, where the
       beat is 0 (entry 6). Port A filled entries 3, 6, 9, 10 and 11 (9,161,
       482, 23,437, 16,346 and 15,993 times) and no other entry in the twelve
       runs, and none other in the two 1080i fields. The fill rule watches
       every entry.
   * - 91
     - ``hold_out[1]`` stuck at 0
     - Refused by the gate rule in all twelve runs. The output gate closes in
       the third cycle after a field's end cycle, where the specification
       keeps it open (Idle and clock gating).
   * - 97
     - ``hold_out != 2'd0`` inverted in the hang-over count
     - Refused by the gate rule in all twelve runs. The count wraps from 0 to
       3 and then stays there, so the output gate opens right after the reset
       and never closes.
   * - 109
     - ``advance`` stuck at 1 as the load condition of ``f4c_need_cur``
     - Equivalent. A stalled F4c then takes the line count of the pixel in
       F4b, but the count is used only at a line start (specification,
       Pipeline). Behind a line start there is always the next pixel of the
       same line, with the same count, because stripes are at least 6
       columns wide and the blend takes both block columns of a line start at
       once and so walks its first two pixels back to back. The line rule
       checks the count at every line start, and in the 837 cycles of the
       twelve runs (5 in the smooth 1080i field) in which a line start waited
       in F4c, F4b was never empty and never held another count.
