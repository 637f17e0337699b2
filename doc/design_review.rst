Pileus-FRC design review
========================

The plan for the sky130 block was reviewed before design work by working
concrete cases through it: ordinary operation, limits with errors and mode
changes, and the area and timing budgets. The table keeps each finding with the
case that broke the plan, its severity, the fix now in the specification, and
the test or run that covers it. R11 to R14 came from a second reading of the
plan after the first routed layout. Bench runs are those of the top-level
testbench. The status of each covering test is given in the README's results
table.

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

Two smaller corrections were made without a number. The outline at 46% is
3.54 mm² (2.38 x 1.49 mm), and the tap word runs along channel 1 rather than
straight down into the east region. The claim that the SRAM address pins need
drivers with 40 ps transitions at ss was not taken as a finding, because
sign-off holds pins with a slew limit that no cell meets to the limit in the
constraints when they are listed as macro pins.
