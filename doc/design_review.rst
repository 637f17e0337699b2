Pileus-FRC design review
========================

The plan for the sky130 block was reviewed before design work by working
concrete cases through it: ordinary operation, limits with errors and mode
changes, and the area and timing budgets. The table keeps each finding with the
case that broke the plan, its severity, the fix now in the specification, and
the test or run that covers it. R11 to R14 came from a second reading of the
plan after the first routed layout. R15 to R25 come from a review of the
floorplan derivation (Pileus-FRC specification, Floorplan) that worked from
the requirements and that derivation alone. R26 to R38 come from a review of
the derivation for the area recovery at the 46% outline (Floorplan, from
Crossing census at 46% on), done in the same way. R39 to R52 come from a
review of the derivation for the power recovery (Power at full load), done in
the same way. R53 to R65 come from a review of the field timing status of
release 1.3 and its ECO plan (Field timing status, and Release 1.3: the field
timing ECO), which worked from the requirements, the specification and the
interface description alone. Bench runs are those of the top-level
testbench. The status of each covering test is given in the README's results
table. R66 to R76 come from a review of the clock and reset distribution of
release 1.4 (Clock and reset distribution), which worked from the
requirements, the specification and the interface description alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With previous-field pairs chosen by beat index alone, the four lines of a
       pixel cross a beat boundary on the same pixel and put four reads on one
       macro's port B within three cycles. That is one stall every three pixels,
       about 750 pixels per kcycle and 1.39 million cycles for a 1080i field.
     - high
     - Pair chosen by beat index plus line, and a three-beat cache per line, so
       each macro serves two reads per boundary in three cycles.
     - Bench run ``workload`` (smooth fractional vectors) with its
       ``pixels_per_kcycle`` figure against the goal of 830.
   * - R2
     - Stripes with both edges on block centres cover columns -4 to 1915 of a
       1920-column field, and column-aligned stripes deadlock on the vectors
       of block 12. The number of block rows for 540 lines was not stated.
     - high
     - First stripe 8n - 4, inner stripes 8n, the last the rest. Edge blocks
       are used past the picture. 68 block rows. n at most 12.
     - Bench runs ``workload`` (92 and 100 columns) and ``odd_width``
       (202 columns: 92, 96 and 14).
   * - R3
     - The macros' clock, select and most address pins are met3 pins on the side
       edges, which abutted macros make unreachable. Side channels cut the
       planned east region from about 350 um to 170 to 230 um.
     - high
     - A vertical channel with rows on every used side, neighbours mirrored to
       share channels, and the outline and east region derived from the LEF.
     - The floorplan check in CI (orientation, keep-outs, pin sides), and the
       routed layout with gaps and channels sized by routing demand (run
       records of the 46% attempts and of the 30% and 22% layouts). The 46% outline
       itself does not route and is listed as open.
   * - R4
     - The sequencer that closes the root clock gates sat behind one of them.
       After the first field every gate stays closed, a header taken by a frozen
       ready is lost, and held coefficient writes never complete.
     - high
     - Sequencer, gate enables and port ready and capture registers on the
       ungated clock. Ready is low while its group is gated, and any input valid
       or pending coefficient access opens the gates.
     - Bench run ``early_header_idle`` (idle gaps, a header in the first cycle
       after idle, a coefficient read while idle) and the idle window of
       ``workload``.
   * - R5
     - 768 register writes take at least 1,536 core cycles against a gap of
       about 500 between fields, so a field runs with a mix of old and new
       taps.
     - medium
     - The table-load bit holds off the next field until software clears it,
       and STATUS shows when the table is writable.
     - Bench run ``table_reload``, which checks every field against exactly
       one table.
   * - R6
     - A control reset asserting just before a core edge clears the request
       flops driving the coefficient macro inside its setup window, so an
       arbitrary row can be written.
     - medium
     - Reset states cross through two-flop synchronizers, requests are taken
       only while the other side is out of reset, the write strobe is made in
       the core domain, the address and data registers have no reset, and the
       response follows the core's acknowledgement.
     - Bench runs ``ctl_reset`` (control reset in a table write, then a
       read-back of the whole table) and ``core_reset``. Crossings listed in
       the sign-off configuration.
   * - R7
     - The vector intake runs ahead of the blend, so the next field's header
       can arrive while the field in progress is still blended and would change
       its phase and parity.
     - medium
     - The header waits in a next-field register that the sequencer copies at
       the start of that field.
     - Bench run ``early_header_idle`` (headers as early as the link allows).
   * - R8
     - A single saved column is overwritten by the next stripe's vectors while
       the first columns of the stripe still need it, so 82,080 pixels of a
       1080i field blend a wrong left vector.
     - medium
     - Two saved-column banks used in turn.
     - Bench run ``stripe_edges`` (strongly different vectors on the two sides
       of every stripe edge, n = 2).
   * - R9
     - At 540 lines a 40,000-cycle workload never leaves stripe 0, so the
       handover, the saved column, the picture edges and the field end go
       unexercised.
     - medium
     - Workload field of 192 columns and 176 lines at n = 12, and a separate
       run of a whole 1080i field in RTL.
     - Bench run ``workload``, the stream comparison of the routed sky130
       netlist with the IHP netlist, and the whole 1080i field in RTL
       (verification checks).
   * - R10
     - With both clocks ideal at their ports, hold on paths from ``clk`` to
       ``ctl_clk`` is closed against 50 ps and misses by up to 0.17 ns at the
       fast corner, because an outside divider delays ``ctl_clk``.
     - medium
     - The window (``ctl_clk`` lags ``clk`` by 0 to 0.6 ns) is stated in the
       specification and modelled in the constraints as 0.3 ns of source
       latency with 0.3 ns of extra uncertainty between the clocks, hold is
       repaired against it, and the ``ctl_clk`` tree is built toward the
       ``clk`` tree's insertion delay.
     - Sign-off timing in ``func`` at ss, tt and ff on the routed layout
       (run record of the 22% layout), with the paths between the domains
       timed against the window.
   * - R11
     - A core reset alone, late in field N, drops header N+1, which the vector
       link had already delivered. The vector intake then discards the
       vectors of N+1 and takes header N+2, while the window intakes restart
       at the first beat of N+1. Every later field filters the windows of one
       field with the vectors, phase and parity of the next, and all
       handshakes stay legal.
     - high
     - Field numbers in the header and in the first beat of each window. The
       window intakes hold their first beat between fields, a field starts
       only when the three numbers agree, and a stream that is behind drops
       its field.
     - Bench run ``core_reset`` (sources that carry on through the reset, a
       window stream that skips and one that repeats a field, a header
       behind the windows).
   * - R12
     - Block vectors that alternate between -8 and +8 pixels from one block
       column to the next are legal, but on the rising spans each of the four
       previous lines needs a new beat for every pixel. With previous-field
       reads on port B only, that is 2 cycles per pixel there and about 1.56
       million cycles for a 1080i field.
     - high
     - Previous-field reads on port A as well, for a second read that a pixel
       needs at once, ahead of a pending write. The specification states the
       vector differences at which the block keeps its field slot.
     - The stress fields of the whole-field check (verification checks).
   * - R13
     - A control reset that asserts just before the edge at which the core
       copies the geometry clears the registers at once, while the core still
       sees the control domain as alive for two more edges. The copy can hold
       a mixture of old and default bits, such as a stripe size of 14.
     - medium
     - The copy goes to a staging register and is used only if the
       synchronized flag stays high for three more cycles.
     - Bench run ``ctl_reset`` (the control reset swept around the start of a
       field).
   * - R14
     - A header taken early leaves open which geometry its field uses when
       software writes the registers in between, and whether the vector
       intake and the sequencer agree on it.
     - low
     - Every unit already used the one copy taken at the field start. The
       interface description now says that a write is used from the next field
       start, and how to change the geometry at a known field.
     - Bench run ``geometry_change``.
   * - R15
     - The specification put the P3 registers at the macro pins, but nothing in
       the floorplan holds them there: at 46% the read data of
       ``u_ram_prv0_y`` reaches its P3 registers over up to 1,739 um, in a
       half cycle whose SRAM delay comes from a typical view only.
     - medium
     - The specification now says that P3 follows the pins within the half
       cycle and gives its margin. The flow reports setup into and out of every
       SRAM at ss, also with the SRAM cell delays 1.75 times as long (the kit's
       cells are 1.64 to 1.75 times slower at ss). The worst read path of the
       33% layout keeps +2.02 ns (``u_ram_prv1_y``).
     - ``make sram_paths`` on the routed layout (run record ``route_33``),
       sign-off timing.
   * - R16
     - The derivation left the routed outline open, and the flow notes still
       named a 22% layout that no longer existed.
     - high
     - The specification, the flow notes and the pending list give the 33%
       layout throughout.
     - Run record ``route_33``, ``make check_floorplan`` on it.
   * - R17
     - In the mixed arrangement the two macros of a pair stand in different
       tiers, so the shared address and select registers of a pair cannot stand
       at both: ``prv0_b_addr`` reaches ``u_ram_prv0_y`` over 2,411 um.
     - low
     - None needed: these registers have a full cycle, and sign-off meets setup
       on them. The specification says that P1 stands at one macro of a pair.
     - Sign-off timing of the routed layout.
   * - R18
     - The tier supply of about 1,000 tracks held only for the lower tiers.
       The north tier has 241 um of gaps, the via stacks under each met4 strap
       take some four met2 tracks, and the router counts met4 at its least
       pitch, so its overflow is not on the derivation's basis.
     - low
     - The specification gives the north tier apart and says which figures come
       from the router.
     - ``scripts/congestion_regions.py`` on each run.
   * - R19
     - The list of what must cross a tier left out the 96-bit tap word, the
       write data of ``u_ram_prv0_y``, the shared pair addresses and the port B
       address bits on the port A edge, about 250 to 300 bits for the middle
       tier. The attempts held only the line caches, and only in the lanes and
       columns arrangements, so the 46% miss is shown for these placements
       rather than for every floorplan.
     - medium
     - The specification lists every bus that crosses. Regions for the filter
       and the P3 and P4 registers in the mixed arrangement were not tried, and
       the pending row and the known gaps say so.
     - Run records ``route_46_arrangements`` to ``route_46_caches``.
   * - R20
     - The choice of the mixed arrangement did not follow from the figures: at
       46% columns left the fewest short gcell edges, and only mixed had its
       gaps sized by measured demand or was run below 46%.
     - medium
     - Columns was run at 33% and 36% beside mixed. It routes with less
       overflow (0 and 804 short gcell edges against 241 and 2,853) but misses
       setup at global route by 0.106 and 0.896 ns, where mixed meets it. Mixed
       stays for this layout, and columns is the candidate for the next one.
     - Run record ``route_33``.
   * - R21
     - The met3 supply of the bands ignored the via stacks under the met4
       straps, which take two of every eight met3 tracks at each strap column.
     - low
     - The specification notes the derating. It changes no conclusion: the
       bands at 46% are short of tracks either way.
     - ``scripts/congestion_regions.py``.
   * - R22
     - The block's pins spread along whole edges, so ``m_out_tvalid`` stands
       1,281 um from its register and 71 of the 110 north pins sit over the
       north macros.
     - low
     - None for this layout: every port budget is met at sign-off. Pin windows
       beside the logic of each interface are noted for the next floorplan.
     - Sign-off timing of the ports (``constrained``, ``slack``).
   * - R23
     - ``scan_en`` and ``test_mode`` enter at the south edge and drive the test
       enables of the root clock gates at the north edge, over 1.9 to 2.2 mm;
       at 46% that was the last failing path after repair.
     - low
     - None for this layout: both modes meet setup and hold at sign-off.
     - Sign-off timing in both modes.
   * - R24
     - The flow notes gave the old met4 strap pitch, and the plan derived no
       voltage drop for the sparser straps.
     - medium
     - The flow notes give 108.56 um. Sign-off measures 0.05% at the worst
       point, with ideal supplies at the met5 pins, which the integration notes
       state as the feed the parent must give.
     - Sign-off ``ir``.
   * - R25
     - The plan gave no wire budget for each stage of the nine-cycle path, and
       the pipeline's valid flags stand far from the output formatter.
     - low
     - The stages with the longest wires (P1 to P2 at 2.4 mm, the half cycle
       into P3, the tap word) have their margins in the specification, and
       every stage meets setup at sign-off.
     - Sign-off timing, ``make sram_paths``.
   * - R26
     - The derivation for the 46% outline rejected every combination of
       candidates, but its combined row credited less than its parts: the
       removals of each row together gave 838 tracks across the middle tier
       and 817 across the south tier, inside the 83% bar, and no row
       predicted the north tier or the bands.
     - must-fix
     - The combination is predicted class by class with the cache split, the
       north tier and the bands. R19 adds more than it removes and the split
       keeps the current caches whole (R31, R34), so the combination comes to
       about 735, 860 to 955 and 840 to 960 tracks. Nothing acts on the north
       tier, and every tier misses the targets of R27.
     - ``scripts/crossing_census.py`` on the 46% runs, run record
       ``route_46_area``.
   * - R27
     - The 83% bar rested on the spread of the overflow, which swings far more
       than demand: placed and routed net counts differ by 2 to 3%, the 33%
       layout uses 66 to 68% of each tier's supply and the 35% run, which does
       not route, 72 to 77%.
     - medium
     - The targets are the shares of the 33% layout in each region, measured by
       the same census on the 33% and 35% runs (514, 691 and 681 tracks at
       46%). The 83% bar stays as the weaker one, and the lower tiers miss both.
     - Census of the 33% and 35% runs.
   * - R28
     - The census gives a lower tier 1,016 free tracks, more than 314 um of gap
       carries gross (1,008) before the strap via stacks.
     - low
     - None: the census counts whole gcells at the edges of the gaps and the
       east region, and a difference under 2% changes no conclusion.
     - None.
   * - R29
     - The buses across the tiers were given as 250 to 300 and 150 to 200 bits;
       counted tier by tier they are about 239 and 143, and the port B address
       pins on the south macros' port A edges were not listed.
     - low
     - The Port buses subsection gives the count of each tier.
     - ``scripts/floorplan_buses.py``.
   * - R30
     - The split's area was 1,440 doubled flops, but the luma previous lines of
       the mixed arrangement fill from three bands, so a full split doubles
       1,800 bits (74,000 to 91,000 um2).
     - low
     - The split that is predicted keeps the current caches whole and adds
       1,080 flops, at least 45,000 um2 without the copied select logic.
     - None (not built).
   * - R31
     - The split's added wires were 88 a lane, but a current-field far edge
       needs 44, and the far edges also need the select steering (25 to 60
       wires a tier).
     - low
     - Recounted with the steering, for the cheapest split (R33).
     - None (prediction only).
   * - R32
     - The split's removed tracks (354 at the south tier) counted 87 tracks of
       the rest of the read unit that a split leaves in place; the named
       classes are 271.
     - low
     - The prediction gives 271 to 354 and 129 to 188 removed.
     - ``scripts/crossing_census.py``.
   * - R33
     - Cheaper splits were missed: current caches kept whole, and each far edge
       sending 12- and 13-bit partial sums of the interpolation (48 and 52
       wires a lane) rather than samples.
     - low
     - The prediction takes this split. It still leaves the lower tiers at 89
       to 101% of supply.
     - None (prediction only).
   * - R34
     - R19 was credited with the filter's 86 tracks in the east region, but a
       filter held in channel 1 receives the 160 interpolated sample bits
       across the middle tier from channel 2.
     - medium
     - The prediction puts the middle tier at about 1,110 tracks, worse than
       the reference, so R19 is not laid out. Held regions also made the
       placement worse in ``route_46_caches``.
     - Prediction, run record ``route_46_caches``.
   * - R35
     - No candidate was checked against the bands, although channel 2 must lose
       76 tracks and the split puts cache copies into channel 1 and the south
       strip, which are already over.
     - low
     - The targets cover the bands. No candidate lowers channel 1 or the south
       strip.
     - Census of the bands.
   * - R36
     - Census figures did not add up: placement's repair area against the
       rebuffer row, the reason rows against their total, and the north
       tier's share within one unit (46%, not more than half).
     - low
     - Corrected, with the stage at which each figure is counted.
     - None.
   * - R37
     - The specification said that synthesis adds enable gates below the root
       gates, while 4,728 registers kept their enable multiplexers.
     - low
     - The Idle section says what synthesis gates, and the clock gates for the
       enable registers are an attempt of their own.
     - Run record ``route_46_area``.
   * - R38
     - The parts of a 1080i field's time (pixels, line starts, prefill) add up
       to 1,058,600 cycles, more than the 1,048,409 measured.
     - low
     - The Throughput subsection states that about 10,000 cycles overlap other
       work, and that where they fall was not measured.
     - ``make check_field`` (hd1080i).
   * - R39
     - In shift, a register behind a gate that synthesis inserted holds while
       its neighbours shift if the gate's test enable is left undriven, and
       every chain loses bits (4,728 of 7,692 scan flops).
     - must-fix
     - The section names the inserted cell of each kit and says that the scan
       step wires every test enable to ``scan_en``, so gates follow their
       enables in capture.
     - ``make check_scan`` on the gated netlist (placed in CI, routed in
       ``make signoff``).
   * - R40
     - Gating every enable puts gates on the port capture registers, which the
       Idle section kept on the ungated clock. Their enable paths from the
       ports lose the gate's clock lead (7.333 ns falls to about 6.3 to 6.9 ns),
       and the port-register spread may grow.
     - medium
     - The Idle and power sections say that these registers stay off the root
       gates and that synthesis gates those with enables. Port budgets and the
       spread are timed with the gates in place.
     - Sign-off (port budgets, clocks), ``make check_port_clocks`` on the
       routed netlist of release 1.2.
   * - R41
     - The enable paths' loss is named but budgeted nowhere. Inside ``clk`` an
       enable keeps about 11.88 ns less the gate's setup, against 12.93 ns at a
       multiplexer register, 11.28 ns from ``ctl_clk``.
     - medium
     - The power section gives the loss and the budget left. Sign-off times
       each gate's enable as a gating check with its own clock arrival.
     - Sign-off slack (gating) of release 1.2.
   * - R42
     - The reset bound cited from Resets was not there, and the port rule of
       Budgets seemed to give the reset ports an input delay already.
     - medium
     - Resets gives the maximum delay from each reset port (6.667 and 13.333 ns)
       and says that it is the port rule for these ports. The power section
       says that only synthesis reads the input delay.
     - Sign-off (constrained, exceptions).
   * - R43
     - With half a ``ctl_clk`` cycle of input delay, paths from ``ctl_rst_n``
       into ``clk``-domain enables have no budget in synthesis.
     - medium
     - Synthesis leaves those enables with multiplexers (in the 93 bits it
       reports as late), which the section says. Sign-off times the paths by
       the 13.333 ns bound, and the IHP reference is timed with the shared
       constraints.
     - Sign-off slack, ``make sta_ihp``.
   * - R44
     - A reset during a table write could write another row if the issue
       register held the address together with the strobe.
     - medium
     - The section says that the address, data and write flag are control
       registers without reset, loaded only when a transfer is handed over, and
       that only the strobe and request flags have resets.
     - Bench runs ``core_reset`` and ``ctl_reset`` (RTL in sign-off, the gated
       netlist in ``make check_resets``).
   * - R45
     - About 411 gates for 520 enables, while the saving counted all 4,728
       enable registers.
     - medium
     - The section says how synthesis forms the gates (sets split above 16
       bits, small and late sets left) and that 158 enable flops remain, so
       the register term is about 3% high.
     - Power census of release 1.2.
   * - R46
     - The quiet-leaves term counts the leaf buffers as quiet, but they keep
       driving the gates' clock pins.
     - low
     - The term is given as an upper bound.
     - Power census of release 1.2.
   * - R47
     - Census sums did not close: the groups came to 71.80 mW, the hold classes
       to 1,408 of 1,613, and 681 repair buffers had no source.
     - low
     - Corrected (the rest of the logic is 0.58 mW, the hold classes and the
       repair sources are given in full), and the area change is named as the
       synthesis figure with the gates.
     - None.
   * - R48
     - The census layout was named by a commit that elsewhere names the 46%
       reference.
     - low
     - The census names the routed 33% layout, its run record and the hand-off
       commit.
     - None.
   * - R49
     - Hold at ff through the inserted gates was not quantified, on scan paths
       in particular.
     - low
     - The hold buffers of release 1.2 are counted by path in its census and
       the run record. Stitching by leaf is not taken up.
     - Power census and sign-off hold of release 1.2.
   * - R50
     - The idle requirement was checked only implicitly, the blanking window
       was not given, and the opening claim had no ground in the requirements.
     - low
     - The section gives both windows, the idle share of each release and the
       requirement that it follows. Idle through a dropped field is taken as
       blanking.
     - ``make check_power`` on release 1.2.
   * - R51
     - The inserted gates sit outside the clock-gate wrapper, and the kits'
       treatment was not stated.
     - low
     - The section and the integration notes name the inserted cell of each
       kit, and the remap table lists them. The IHP reference of release 1.2 is
       synthesized with them.
     - ``make sta_ihp`` and ``make check_streams`` on the netlists that ship.
   * - R52
     - The slew limit is kept for every net, but the 1.2 ns trial at 46% was
       laid out without a power figure.
     - low
     - The section says that the trial set its limit in the layout steps on
       every net, the SRAM pins included, and that its power was not measured.
     - None.
   * - R53
     - OVERRUN on the control domain's gate would miss a pass while software
       makes no access, since that gate opens only on AXI4-Lite activity (a
       1,208,457-cycle field with a budget of 1,200,000 and no access would
       leave it 0).
     - must-fix
     - The control half runs on the ungated ``ctl_clk``, which the specification
       now says with the reason. The ECO hangs it on the ungated tree, and the
       RTL names ``ctl_clk``.
     - The equivalence check of the ECO's netlist, which proves each register's
       clock and enable; the bench's overrun runs.
   * - R54
     - The plan relied on the output group's gate being open through a field,
       while the gating section said only that a group closes when it has no
       work; a gate closed during a stripe's prefill would stop the count.
     - must-fix
     - Idle and clock gating now states that every group has work from the start
       condition to the end of a field, as the sequencer's enables are built,
       and Field timing status cites it.
     - The bench's check of FIELD_CYCLES against the port count in every field
       of the workload, each of which has prefills.
   * - R55
     - The pass rule did not say that it holds only in the field's own cycles;
       the count and budget copy keep their values after the end, so a field
       whose length equals its budget would set OVERRUN after its end, and
       before the first field the registers are unknown.
     - must-fix
     - The pass is defined in cycles with FIELD_ACTIVE set, in both documents,
       and a field whose length equals its budget is stated to leave OVERRUN
       clear.
     - The bench's run with the budget equal to a field's length, followed by
       idle cycles; the four-state reset check reads OVERRUN after reset.
   * - R56
     - No outcome was given where a core reset meets a pass, or a read of
       FIELD_CYCLES meets a core reset.
     - medium
     - Two rows in Where requests meet: the order is free for the pass, and the
       read returns the old length or 0.
     - None, since the outcome is free; the reset runs check the values after
       each reset.
   * - R57
     - The port definition of the end holds only with ``m_out_tready`` high;
       under backpressure the last pixel waits behind earlier ones and the exact
       check fails.
     - medium
     - Both documents give the condition and a bound: the port count is at least
       FIELD_CYCLES and at most FIELD_CYCLES plus the cycles with
       ``m_out_tready`` low.
     - The bench's FIELD_CYCLES check, exact where the condition holds and by
       the bound in the backpressure run.
   * - R58
     - The start seen at the ports assumed that the intake gate is open at the
       start.
     - medium
     - The documents state that a field starts only with every root gate open,
       so ``mv_ready`` rises in the cycle after the start whether or not a
       vector is offered.
     - The bench's port count of the start in every field.
   * - R59
     - Inserting the 73 ``clk`` flops into the two or three nearest chains would
       take them past the 1,100-flop limit.
     - medium
     - Not taken as planned. The stitch and the floorplan check bound a chain
       at 1,100 plus 5% (1,155). Only chains 4 and 6 pass the unit, and the
       next chain lies 480 um away each way, so they take 36 and 37 flops
       (1,116 and 1,117) and the longest shift grows from 43.2 to 44.7 us;
       chain 0 grows to 158.
     - ``make check_scan`` on the ECO's netlist and its chain report.
   * - R60
     - Taking all fill out and filling again would count every fill cell as
       removed and added in the frozen check.
     - medium
     - The targets count cells other than fill. Sign-off's frozen check leaves
       fill cells out of its counts, so the stage takes all fill out and puts
       it back, and no fill-only rule was needed.
     - The frozen check of the ECO's sign-off.
   * - R61
     - The plan chose clock leaves by slew only, while a new pin on a leaf
       delays every flop on it and can break the 26 ps of hold at ff.
     - medium
     - Leaves are chosen by slew and by the hold slack of their flops, with a
       clock buffer where a leaf has no room, and hold at ff is read after
       placement.
     - Sign-off hold at ff on the ECO's layout.
   * - R62
     - The plan did not cover the IHP reference, which must come from the same
       RTL.
     - medium
     - The IHP reference of release 1.3 is synthesized from the patched RTL and
       timed at its slow corner, and the stream comparison uses it.
     - ``make eco_sta_ihp`` and ``make check_streams`` on the ECO's netlist.
   * - R63
     - Figures were off: 97 of the 98 flops are behind gates, full-load power
       rises by about 0.18 mW, and the synthesis slack left out sign-off's 5%
       derate.
     - low
     - Corrected, and the ECO's synthesis now takes 1.0 ns of uncertainty, which
       covers the derate.
     - The power check on the ECO's netlist and sign-off setup at ss.
   * - R64
     - Paths from the reset pins are bounded by half a cycle (13.333 ns from
       ``ctl_rst_n``), so a control reset anywhere in the start cycle, not only
       at its end, can mix the budget copy.
     - low
     - Reworded to a control reset during the start cycle.
     - None.
   * - R65
     - The interface said the field ends when its last pixel enters the FIFO,
       one cycle ambiguous, and had no row for a read of OVERRUN at the edge at
       which it is set.
     - low
     - The end is the first cycle with the last pixel in the FIFO, and the row
       is added.
     - None beyond the FIELD_CYCLES check.
   * - R66
     - Full-load power: the band trees' cells draw 4.8 mW more than the stock
       tree with every gate open (2.4 mW net of their smaller switched
       capacitance), against a bar equal to release 1.3's 57.26 mW, and fewer
       hold cells give back about 0.2 mW at most.
     - must-fix
     - Open. The power check on the routed layout gives the figure, and the
       miss is listed with it. Candidates are one ungated spine feeding
       every band with the root gates copied at the band heads, and leaf and
       tree cells sized down toward the slew bar.
     - ``make check_power`` on the routed layout.
   * - R67
     - Port register skew is met only at the tree stage (0.283 against 0.332
       ns), while the routes add 0.33 ns more to the lower bands than to the
       north strip, and every tree cell is held as built, so nothing can
       correct it once routed. The east region has no tree of its own.
     - must-fix
     - The routed spread at the port registers is measured on extracted
       parasitics, and the trees that hold port registers are balanced again
       from the routed estimate.
     - ``make check_port_clocks`` on the routed layout.
   * - R68
     - Removal keeps 0.03 ns above its bar with the least release delay of
       0.70 ns, on a lag of 0.37 ns of the register's clock behind the
       synchronizer's, which the band trees' spread between bands can pass.
     - must-fix
     - The least release delay is 0.90 ns at ff, which covers a lag of 0.50
       ns with 0.10 ns in hand, and removal is read from sign-off.
     - Sign-off's removal at ff behind both synchronizers, and
       ``check_distribution``.
   * - R69
     - The hold margin of 0.10 ns does not cover the loss of 0.097 ns from
       global route to sign-off at one end in a hundred, and the order by leaf
       leaves pairs between trees and the data paths.
     - must-fix
     - Sign-off's hold at ff in both modes decides. The margin is derived
       again from the band trees' own global route against their sign-off.
     - Sign-off goals on hold at ff, func and shift.
   * - R70
     - Insertion and slew keep 2.6% and 3.4% of room on global routes, and no
       step after routing can act on them.
     - medium
     - The routed figures are measured, and the balancing pad of the latest
       tree is dropped where it stands.
     - Sign-off's mean ``clk`` arrival and clock slew goals, and
       ``check_distribution``.
   * - R71
     - The hold-cell bar has no prediction, and the one run at 0.10 ns missed
       it (1,945 against 1,400).
     - medium
     - The count is taken by class on the routed layout of the band trees.
     - ``check_distribution``.
   * - R72
     - The crossings between the clocks are sound, but the plan gives no ff
       offset, and routing moves the balance taken at ss.
     - low
     - The offsets at ss and ff are reported at the tree stage and once
       routed.
     - The tree step's balance record and the clock census.
   * - R73
     - The root gates' clock now leads their registers' by about 2.8 ns at
       ss, which Clock gates from synthesis does not state, and the capture
       gates' lead comes out of the port budgets.
     - low
     - Stated here; the gating checks of sign-off cover the enables.
     - Sign-off's gating checks at ss and ff.
   * - R74
     - Scan, Budgets and margins and Hold and repair buffers described the old
       stitch and chain sizes.
     - low
     - Corrected, and the floorplan check bounds chains at 1,100.
     - ``make check_floorplan``.
   * - R75
     - The tree count, the ``ctl_clk`` trees' place, the polarity through
       inverter stages and the SRAM clock pins are not stated.
     - low
     - The planner's record lists every tree, its source and its cells, and
       the census reports the SRAM clock pins' slew.
     - ``reports/clock_bands.txt`` and ``make clock_census``.
   * - R76
     - The recovery of ``resets_33`` (+9.519 ns) exceeds what its latest
       release of 4.79 ns would allow, and whether the 6.667 ns bound from
       ``rst_n`` runs through the release tree is not stated.
     - low
     - The release of 4.79 ns was on ideal clocks. The bound from ``rst_n``
       runs through the synchronizers' clear arcs and the release tree, and
       sign-off times it with the rest of the slack check.
     - Sign-off's recovery report and its bound from ``rst_n``.

Two smaller corrections were made without a number. The core at 46% was
3.54 mm² (2.38 x 1.49 mm) for the first synthesis (3.50 mm² for the frozen
netlist), and the tap word runs along channel 1 rather than
straight down into the east region. The claim that the SRAM address pins need
drivers with 40 ps transitions at ss was not taken as a finding, because
sign-off holds pins with a slew limit that no cell meets to the limit in the
constraints when they are listed as macro pins.

The floorplan review also corrected smaller statements: the tier table gives
the orientations of each macro, port 1's clock pin lies on the top edge, the
gap widths are those of the floorplan record, the overflow figures are those
at the end of global routing, and the strip above the north tier holds five
rows (13.6 um).
