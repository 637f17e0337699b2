Pileus-FRC specification
========================

Pileus-FRC turns each pair of interlaced input fields into one output field at a
new temporal phase and parity. For every output pixel it blends the four nearest
8x8 block motion vectors into a per-pixel vector, scales that vector by the
field's temporal phase, picks a vertical filter phase from it, and filters four
lines of the current field with four motion-compensated lines of the previous
field. The previous-field lines are first interpolated horizontally to a quarter
pixel. One 10-bit 4:2:2 pixel (a luma and a chroma sample) leaves per core clock.

The block runs at 75 MHz on sky130hd (level ``frc``). The same RTL is synthesized
for IHP SG13G2 as the reference (``frc_ihp``). Only the memory, clock-gate and
reset-synchronizer wrappers differ between the kits. Ports and registers are
listed in the interface description (Pileus-FRC interface), and the review of
this plan is kept in the design review (Pileus-FRC design review).

Field geometry
--------------

A field is ``W`` columns by ``H`` lines, with ``W`` and ``H`` from the
FIELD_SIZE register and the stripe size ``n`` (in blocks) from STRIPE_BLOCKS.
Legal values are ``W`` even with ``8n + 4 <= W <= 2046``, ``16 <= H <= 544`` and
``2 <= n <= 12``. The default is a 1080i field, 1920 x 540 at ``n = 12``.

The vector grid has ``C = ceil(W/8)`` block columns and ``R = ceil(H/8)`` block
rows. Block ``(c, r)`` covers columns ``8c`` to ``8c+7`` and lines ``8r`` to
``8r+7``, and its vector applies at its centre ``(8c+4, 8r+4)``.

The field is processed in vertical stripes, left to right, and in raster order
inside each stripe. Inner stripe edges sit on block centres, so a stripe needs
its own ``n`` block columns and the last block column of the stripe to its left.

* Stripe 0 starts at column 0 and is ``8n - 4`` columns wide.
* Each following stripe is ``8n`` wide while more than ``8n + 4`` columns remain.
* The last stripe takes the rest, at most ``8n + 4`` columns.

Stripe ``s`` starts at ``xs(s) = 8sn - 4`` (``xs(0) = 0``) and owns the block
columns ``sn`` to ``min(sn + n, C) - 1``. For 1920 columns at ``n = 12`` this
gives 20 stripes (92, 18 x 96 and 100 columns) and 68 block rows, the last one
half used. The testbench workload field of 192 columns gives a 92-column and a
100-column stripe. A width of 200 gives three stripes (92, 96 and 12).

Output order is stripe by stripe, line by line inside the stripe (``y = 0`` to
``H - 1``), and pixel by pixel inside the stripe line.

Vectors and header
------------------

The motion estimator sends one header beat and then ``C x R`` vector beats per
field, in stripe order: stripe by stripe, block row by block row (``r = 0`` to
``R - 1``), and left to right over the stripe's own block columns.

.. list-table:: Vector link words
   :header-rows: 1

   * - beat
     - ``mv_header``
     - bits
     - meaning
   * - header
     - 1
     - ``[7:0]``
     - temporal phase ``s`` in 1/256 of the field interval (0 to 255)
   * - header
     - 1
     - ``[8]``
     - output parity ``p`` (0 or 1)
   * - header
     - 1
     - ``[15:12]``
     - field number ``f`` (modulo 16), other bits are ignored
   * - vector
     - 0
     - ``[15:0]``
     - horizontal component ``vx``, signed, quarter pixels
   * - vector
     - 0
     - ``[31:16]``
     - vertical component ``vy``, signed, quarter field lines

Blend
~~~~~

The per-pixel vector at ``(x, y)`` is the bilinear blend of the four nearest
block vectors. With ``gx = x - 4`` and ``gy = y - 4`` (floor division and
modulo on negative values):

* ``c0 = floor(gx / 8)``, ``wx = gx mod 8``, and likewise ``r0``, ``wy`` from ``gy``
* ``ca = clamp(c0, 0, C-1)``, ``cb = clamp(c0 + 1, 0, C-1)``, ``ra = clamp(r0, 0, R-1)``, ``rb = clamp(r0 + 1, 0, R-1)``
* ``v = ((8-wx)(8-wy) V(ca,ra) + wx(8-wy) V(cb,ra) + (8-wx)wy V(ca,rb) + wx wy V(cb,rb) + 32) >>> 6``

Each component is blended on its own, and ``>>>`` is an arithmetic shift
(floor). Past the picture edge the clamp uses the edge block.

Temporal scaling
~~~~~~~~~~~~~~~~

The blended vector is scaled by the phase, in 1/1024 pixel and 1/1024 line:

* ``dx = clamp(vx * s, -32768, 32768)`` (at most 32 pixels)
* ``dy = clamp(vy * s, -6144, 6144)`` (at most 6 field lines)

Vertical phase
~~~~~~~~~~~~~~

The output line ``y`` of parity ``p`` lies at ``P = 1024y + 512p - 512 + dy``
in 1/1024 lines of the previous field. Its whole line is ``b = P >>> 10`` and
its phase is the 7-bit fraction ``P[9:3]``, taken from the two's-complement
value (``P = -612`` gives ``b = -1`` and phase 51). The coefficient address is
``a = {p, P[9:3]}`` (8 bits).

Lines and columns
~~~~~~~~~~~~~~~~~

With ``T = TAPS_PER_FIELD`` (4, or 3 in the smaller build) and ``i = 0`` to
``T - 1``:

* current-field line ``i`` is ``clamp(y - 1 + i, 0, H-1)``
* previous-field line ``i`` is ``clamp(b - 1 + i, 0, H-1)``

The horizontal displacement in quarter pixels is ``q = (dx + 128) >>> 8``,
from -128 to 128. The previous-field samples of line ``i`` are taken from its luma samples
``L(x)`` and chroma samples ``K(x)``:

* luma ``A = L(xl)`` and ``B = L(xl + 1)``, with ``xl = x + (q >>> 2)`` and ``fl = q & 3``; ``B = A`` when ``fl = 0``
* chroma ``A = K(xc)`` and ``D = K(xc + 2)``, with ``xc = x + 2 (q >>> 3)`` and ``fc = q & 7``; ``D = A`` when ``fc = 0``

Chroma neighbours are two columns apart, so the interpolation stays on one
colour-difference component of the 4:2:2 pair. The column positions come from
the previous-field window, which extends 34 columns past the stripe on each
side. The sample positions stay within ``x - 32`` and ``x + 32``.

Horizontal interpolation
~~~~~~~~~~~~~~~~~~~~~~~~

* luma ``Yp = ((4 - fl) A + fl B + 2) >> 2``
* chroma ``Cp = ((8 - fc) A + fc D + 4) >> 3``

Both results are 10-bit and unsigned.

Filter
~~~~~~

The coefficient entry at address ``a`` holds eight signed 12-bit taps
``t0`` to ``t7``, with unity at 1024. Taps ``t0`` to ``t3`` weight the current
lines and ``t4`` to ``t7`` the previous lines. At ``T = 3`` the taps ``t3``
and ``t7`` are ignored, and the table is expected to be loaded with
three-tap phases. For each lane (luma and chroma):

``out = clamp((sum over i < T of t_i Xc_i + t_(4+i) Xp_i + 512) >>> 10, 0, 1023)``

where ``Xc_i`` are the current-field samples at column ``x`` and ``Xp_i`` the
interpolated previous-field samples. Both lanes share one coefficient read.

Window streams
--------------

Each frame-store stream carries the windows of one field, stripe by stripe and
line by line (``0`` to ``H - 1``). A window line is sent as ``ceil(w / 3)``
beats of three pixels, where ``w`` is the window width.

.. list-table:: Window beat
   :header-rows: 1

   * - bits
     - content
   * - ``[20k+9 : 20k]``
     - luma of pixel ``k`` (``k`` = 0, 1, 2)
   * - ``[20k+19 : 20k+10]``
     - chroma of pixel ``k``
   * - ``[63:60]``
     - field number ``f`` in the first beat of the field (``tuser`` set),
       ignored in other beats

Pixel ``k`` of beat ``j`` is window column ``3j + k``. Columns past the end of
the window line in its last beat are ignored. ``tlast`` is set on the last beat
of each window line and ``tuser`` on the first beat of the field.

The current-field window of stripe ``s`` is the stripe's own columns. The
previous-field window adds 34 columns on each side, from ``xs(s) - 34`` to
``xe(s) + 34``, where ``xe(s)`` is the stripe's last column, so it is 68
columns wider than the stripe. Columns outside the picture are supplied by the frame store
(it repeats the luma and chroma of the edge column) and the block uses them as given. The widest
windows at ``n = 12`` are 100 columns (34 beats) and 168 columns (56 beats).

The block counts beats from the geometry and does not check ``tlast``, and it
ignores ``tuser`` inside a field.

Field numbers
-------------

The motion estimator and the frame store number the fields modulo 16. The
header and the first beat of both windows of one field carry the same number
``f``. Between fields each window intake takes beats and drops them until one
with ``tuser`` set, and holds that beat. The vector intake holds the next
header in the next-field register. The numbers are compared once the header
and both first beats are held, and a field starts only when all three carry the
same number.

When the numbers differ, each stream that is behind drops what it holds,
together with the rest of that field, and waits for the start of its next
field, while the others keep theirs:

* a window stream is behind when its number is 1 to 8 below the header's
  (modulo 16), and it then drops its held beat and every beat up to the next
  ``tuser``
* the header is behind when a window's number is 1 to 7 above it, and it is
  then dropped with its vectors up to the next header

The comparison is repeated until the three numbers agree. For example, after a
core reset the vector link may next deliver header 6 while both windows restart
at field 5, because header 5 had been taken before the reset. Both windows then
drop field 5, and field 6 starts with its own header, vectors and windows. The
header only moves on while a window is ahead of it, so the streams meet at the
first field that all three deliver, as long as no window is more than 7 fields
ahead of the header or more than 8 behind it. A window 8 fields ahead counts as
8 behind and is dropped, and larger offsets pair fields whose numbers agree
modulo 16. Sources that number every field 0 lose this protection but otherwise
work as before.

Output stream
-------------

One beat per pixel, in output order, with luma in ``[9:0]``, chroma in
``[19:10]`` and zeros above. ``tlast`` marks the last pixel of each stripe
line and ``tuser`` the first pixel of the field.

Field sequence
--------------

A field can start when the sequencer is idle, the header and both first window
beats wait with the same field number, the control domain is out of reset, the
table-load bit is clear and no coefficient access is pending. In the first cycle
in which all of this holds, the sequencer copies the geometry registers into a
staging register. If the condition has held throughout, the fourth cycle after
that one is the field's start cycle (``fld_start`` high, FIELD_ACTIVE first 1),
and the copy is then taken over with the header's phase and parity. Otherwise
the copy is discarded and taken again once the condition holds. Every unit uses
only the field's copies, so a register write never changes a field in progress.
The first cycle of the condition begins at the edge that takes the last of the
header and the two first window beats. At the ports, when nothing else holds the
start off, the start cycle therefore begins four ``clk`` edges after that edge,
and ``mv_ready`` rises at the fifth.

A coefficient access counts as pending from the third ``clk`` edge after the
``ctl_clk`` edge that accepts it. A field whose start cycle begins at one of the
two edges before that still starts, and the access waits for that field to end.
A write that sets TABLE_LOAD holds off every field whose start cycle begins
after the edge that accepts it.

The wait protects the copy against a control reset. That reset clears the
registers at once, asynchronously, while the core sees it only through a
two-flop synchronizer. A copy taken on the edge at which the reset asserts can
therefore hold a mixture of old and default bits (a stripe size of 10 with a
default of 12 can be read as 14), and the synchronized flag falls at most two
cycles after that edge, before the field would start.

A header that arrives during a field waits in the next-field register, so it
never changes the field in progress. A second header waits on the link
(``mv_ready`` low) until the first is taken. The first window beats of the next
field are taken and held once the field in progress has ended, and the other
vectors and beats of a field only after it has started. The field ends when
its last pixel has entered the output FIFO.

Field timing status
-------------------

A field with large vector differences can overrun its slot (Throughput), and
software then has to repeat the previous output field. Release 1.3 therefore
reports each field's length and flags a field that passes a cycle budget while
it is still running. The registers are FIELD_CYCLES, FIELD_BUDGET and OVERRUN
(Pileus-FRC interface, Registers). Release 1.2 reads 0 at their addresses.

A field starts in the cycle in which the sequencer's ``fld_start`` is high,
which is the first cycle with FIELD_ACTIVE set, and ends in the cycle in which
``out_field_done`` is high, the last cycle with FIELD_ACTIVE set and the first
in which the field's last pixel is in the output FIFO. A start and an end never
fall in one cycle, because a field can start only while none is active.

At the ports the start cycle is one cycle before ``mv_ready`` rises for the
field's first vector. The vector intake opens the link in the cycle after the
start whether or not a vector is offered, because the sequencer starts a field
only with every root gate open, and a field keeps them open (Idle and clock
gating). The end cycle is one cycle before the last pixel is offered on
``m_out``, when the output FIFO holds no earlier pixel, because the FIFO takes
the pixel at the end of the cycle before ``out_field_done`` and the stream
register offers it a cycle after that. The testbench checks FIELD_CYCLES from
these two port events. While ``m_out_tready`` has been high in every cycle from
the field's start until its last pixel is offered, the FIFO is empty ahead of
the last pixel and the port length equals FIELD_CYCLES. After cycles with ``m_out_tready`` low
the last pixel can wait behind earlier ones, and the port length is then at
least FIELD_CYCLES and at most FIELD_CYCLES plus the number of those cycles.

A unit of its own, the field timer, holds the new registers. Its core half runs
on the output group's gated clock, except FIELD_CYCLES, which runs on the free
clock so that a core reset can clear it at a clock edge (Resets). The output group's enable includes the
active flag and the start condition, with the hang-over of three cycles, so the
gate is open from before a field starts until at least three cycles after it
ends, and every change of the core half falls in a cycle with the gate open.
The control half runs on the ungated ``ctl_clk``, as the configuration
registers do, and not on the control domain's gate, which only AXI4-Lite
activity opens, because a pass must reach OVERRUN while software is not
accessing the block.

* The running count of a field is 1 in its start cycle and then grows by one
  each cycle, saturating at 0xFFFFFF. The core half keeps the count of the cycle
  before, and forms the count of the current cycle by incrementing it (from 0 in
  the start cycle).
* At the end, FIELD_CYCLES takes the count of the end cycle.
* The field takes the value of FIELD_BUDGET in its start cycle, directly from
  the control register in that cycle and from its own copy, taken at the end of
  that cycle, afterwards.
* The field passes its budget in the cycle of the field (FIELD_ACTIVE set) in
  which the count of the cycle before equals the budget and is not 0xFFFFFF.
  This is the cycle in which the running count becomes the budget plus one. A
  budget of 0 is therefore passed in the start cycle, and 0xFFFFFF never. After
  the end, the count and the budget copy keep their values, and no pass is
  taken from them, so a field whose length equals its budget never sets
  OVERRUN.
* The pass crosses to the control domain as a pulse of two core cycles (the
  pass itself and a register of it), so exactly one ``ctl_clk`` edge sees it,
  since every other core edge is a ``ctl_clk`` edge. OVERRUN is set at that
  edge and cleared at an edge that accepts a write of 1 to it, and a set at the
  same edge wins.

Every other core edge is also a ``ctl_clk`` edge, which follows it by 0 to
0.6 ns. The paths between the domains are timed with hold met at such a shared
edge, so the control domain takes the core registers' values from before it.
In a simulation without delays the lagging ``ctl_clk`` edge takes the new
values instead. A read of FIELD_CYCLES at the edge that ends a field's end
cycle then returns the new length, a pass in a cycle that begins at a
``ctl_clk`` edge sets OVERRUN at that edge, and a budget of 0 written at the
edge that begins a field's start cycle is copied but not passed, because the
pass register has already fallen when the next ``ctl_clk`` edge looks at it.
The interface description gives both outcomes, and the testbench expects the
simulated ones.

The field timer takes the write strobe of the register port for its two
writable registers and puts its read word into the register read data at the
addresses that read 0 before. Its registers change only on a field's start, end
or pass and on register writes, so a read at the edge at which one of them
changes returns the value before the change.

A core reset alone drops the field in progress, so the running count stops
and FIELD_CYCLES returns to 0, as FIELD_COUNT does. FIELD_BUDGET and OVERRUN,
in the control domain, keep their values. A control reset alone returns
FIELD_BUDGET to 1,250,000 and OVERRUN to 0 and leaves the core half alone, so
the running field keeps its count and its budget. A pass while the control
domain is in reset is lost. The budget is copied from the other domain without
the staging that protects the geometry (Field sequence), and paths from the
reset pins are bounded by half a cycle (Resets), so a control reset that asserts during
a field's start cycle can give that field a budget that mixes old and default
bits. Only whether that field sets OVERRUN can then be wrong, and software that
resets the control domain sets the budget again anyway. A core reset that
asserts in the cycle of a pass or the cycle after can clear the pass register
before the ``ctl_clk`` edge that would take it, so such a pass may or may not
set OVERRUN. FIELD_CYCLES is cleared at a ``clk`` edge (Resets), so a read of
it accepted as a core reset asserts returns the old length or 0.

Pipeline
--------

The front end may stall. Its last register, P0, holds the per-pixel vector, the
pixel's position and its read plan. From P0 on the pipeline never stalls and has
a fixed latency of nine cycles to the output register.

.. list-table:: Pipeline
   :header-rows: 1

   * - stage
     - work
   * - F1, F2
     - pixel counters, vector fetch, blend
   * - F3
     - temporal scaling and clamps
   * - F4
     - lines, columns, beat numbers and coefficient address (the read plan)
   * - P0
     - issue: line residency, queue read schedule, output credit
   * - P1
     - coefficient and queue addresses registered
   * - P2
     - macros latch the addresses, data arrives after the falling edge
   * - P3
     - tap word and queue words registered after the macro pins, pixel select
   * - P4
     - selected samples registered, horizontal interpolation, tap word copy
   * - P5
     - interpolated samples and second tap-word copy registered
   * - P6, P7
     - multiplication in two register stages
   * - P8
     - adder trees
   * - P9
     - rounding, clipping, output register

A pixel is issued from P0 only when all of the following hold:

* at the first pixel of a stripe line, every window line that the line can use
  is resident (current lines up to ``y + 2``, previous lines up to ``y + 8``,
  both clamped to ``H - 1``)
* every queue beat that the pixel needs is in its line cache or is read in the
  same cycle on a free port
* the output FIFO has room for this pixel and every pixel in flight

Coefficient path
~~~~~~~~~~~~~~~~

The sky130 macros return data after the falling edge and may drive only a
small load, so their read data is buffered at the pins and registered in the
half cycle that follows (P3). The floorplan does not hold the P3 registers at
the pins, and the placer puts some of them more than a millimetre away. On the
routed 33% layout the worst read path still keeps +2.02 ns at ss with the
SRAMs' typical delays taken 1.75 times (``make sram_paths``). The tap word then
takes two more register stages on its way to the 2 x 2T multipliers. The P1
address registers of a queue pair drive both of its macros, which stand in
different tiers, and have the whole cycle for it.

Memories
--------

.. list-table:: Macros
   :header-rows: 1

   * - use
     - size
     - sky130
     - IHP reference
   * - coefficient table
     - 256 x 96
     - 3 x ``sky130_sram_1kbyte_1rw1r_32x256_8`` (port 0)
     - 2 x ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   * - vector RAM
     - 512 x 32
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (port 0)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   * - current-field queue
     - 2 x 512 x 32
     - 2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - previous-field queue
     - 4 x 512 x 32
     - 4 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 4 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``

Coefficient table
~~~~~~~~~~~~~~~~~

Entry ``a`` is a 96-bit word with tap ``t_i`` in bits ``[12i+11 : 12i]``. Word
``w`` (bits ``[32w+31 : 32w]``) sits in macro ``w`` on sky130. The table is
read once per pixel and is written only between fields.

Vector RAM
~~~~~~~~~~

.. list-table:: Vector RAM map
   :header-rows: 1

   * - addresses
     - content
   * - ``16 (r mod 4) + (c - sn)``
     - block row ``r`` of the current stripe ``s``, own columns
   * - ``256 + 128 b + r``
     - saved-column bank ``b``, block row ``r``

Four block-row slots let the vector intake run up to two rows ahead of the
blend. When the intake writes a vector of the last own column of stripe ``s``
(``c = sn + n - 1``, not in the last stripe), it also writes it to saved bank
``(s + 1) mod 2``, and the blend of stripe ``s + 1`` reads its left column from
that bank. Two banks are used in turn because the blend of stripe ``s`` still
reads bank ``s mod 2`` while stripe ``s + 1`` arrives. The intake of stripe
``s + 1`` starts only when the blend has finished stripe ``s``, and it writes
row ``r`` only when the blend no longer needs row ``r - 4``.

Window queues
~~~~~~~~~~~~~

A queue word holds three 10-bit samples of one component (sample ``k`` in
bits ``[10k+9 : 10k]``), with luma and chroma in separate macros at the same
address. Window lines are written in arrival order into a ring of line slots
that continues across stripes and fields. The slot counters are cleared only by
a core reset.

.. list-table:: Queue maps
   :header-rows: 1

   * - queue
     - slots
     - beat ``j`` of window line ``L`` in slot ``k``
   * - current field
     - 15 of 34 beats
     - address ``34k + j``
   * - previous field
     - 18 of 56 beats
     - pair ``(j + L) mod 2``, address ``28k + (j >> 1)``

The pair rule puts neighbouring beats of a line in different pairs, and
neighbouring lines start in different pairs, so the four previous lines of a
pixel, which cross a beat boundary on the same pixel, split two to each pair.
Queue writes use port A. Current-field reads use port B, and port A for a read
that is needed at once, which then takes precedence over a pending write.
Previous-field reads use port B of each pair, and port A of the pair for a
second read that the pixel needs, so a pixel can issue with up to two needed
reads in each pair. That port A read goes ahead of a pending write only when the
pixel issues in the same cycle. While the pixel waits, the write goes first,
because on narrow stripes the intake rather than the reads limits the rate.
Port A of a pair with no pending write also takes a prefetch.

A slot is freed when no later pixel can use its line. At output line ``y`` the
current lines below ``y - 1`` and the previous lines below ``y - 8`` are freed,
and at the end of a stripe all its lines are freed. A stripe needs at most 17
previous lines at once (``y - 8`` to ``y + 8``), which leaves one slot for the
intake to run ahead.

Line caches
~~~~~~~~~~~

Each of the eight lines of a pixel has a three-beat cache, chosen by line
number modulo four, with beat ``j`` in entry ``j mod 3``. A previous line
needs beats ``j`` and ``j + 1`` at a beat boundary and prefetches ``j + 2``. A
current line needs beat ``j`` and prefetches ``j + 1`` and ``j + 2``. Needed
reads have priority over prefetches, and a prefetch never delays a queue
write. The caches are cleared when the last pixel of a stripe issues.

Throughput
~~~~~~~~~~

One pixel per cycle holds while the reads that a pixel needs fit the ports:
one current-field beat on port B (port A takes a second), and up to two
previous-field beats in each pair. A smooth vector field needs far less,
because each line then needs a new beat only every three pixels. Where
neighbouring block vectors differ more, the front end stalls for each read that
does not fit. Each stripe also needs a prefill of about ten previous-field
lines (about 550 cycles at ``n = 12``) before its first pixel, and each stripe
line waits one cycle at its start, because its four current lines need their
first beat from one macro pair. For a 1080i field these parts add up to
1,058,600 cycles against the 1,048,409 measured, so about 10,000 cycles of
them overlap other work. Where the overlap falls was not measured.

The cycle counts in this section are those of the four-tap build. The
three-tap build reads one previous line fewer, so it runs at the same pixel
per cycle and takes the same smooth 1080i field, but where the front end stalls
it can take far fewer cycles (1,048,062 against 1,473,517 for block vectors 32
pixels apart, RTL of commit f34ef3b).

The limit lies in the blend's slope. When the scaled horizontal displacement
rises by ``d`` pixels per output pixel, the previous-field samples move
``d + 1`` columns per pixel, and each of the four previous lines needs
``(d + 1) / 3`` new beats per pixel. With four read ports for the previous
field, which also carry its writes, a slope of 2 (neighbouring block columns 16
pixels apart) still runs at one pixel per cycle, and a slope of 3 (24 pixels
apart) costs a few stalls per rising span. From a slope of 4 the reads exceed
the ports, and no arbitration over these macros can keep one pixel per cycle.

A vertical difference costs reads as well, because it changes the line that
each previous-field cache holds. Block vectors that alternate by ``V`` lines
move the blended vertical displacement by ``V/4`` lines per pixel, so at 6
lines a new line enters a cache at almost every pixel (1,525,439 over the
1,036,800 pixels of a field, against one without a vertical difference). The
caches are chosen by line modulo four, so an entering line takes the cache of a
line still in use and its beat cannot be prefetched. It is read in the pixel's
own cycle, and two beats are read when the pixel straddles a beat boundary,
which it does when the chroma fraction is not zero and its lowest sample is
not the first of its beat. With block vectors that alternate by ``H`` pixels
the blended displacement moves in steps of ``H/4`` pixels, so the fraction
stays zero only when ``H`` is a multiple of 8. That is why the cost does not
grow with the horizontal difference. At 6 lines, 8 pixels straddle at no pixel
and 6 pixels at half of them (516,240), and the read stalls then spread evenly
over both macro pairs, so the limit is the ports' bandwidth and not an
alignment to one port.

The table gives the cycles of one field in the testbench's ``hd1080i`` run on
the RTL of commit 1877eec, whose read path is that of the frozen RTL. The
fields come from ``model/gen_stress.py``, and the two that overrun ran in a
copy of the testbench with a longer watchdog.

.. list-table:: 1080i fields with alternating block vectors (1920 x 540, ``n = 12``, one field each)
   :header-rows: 1

   * - block vectors, scaled
     - slope of the rising spans
     - cycles
   * - smooth (case ``hd1080i``)
     - under 1 quarter pixel
     - 1,048,409
   * - horizontal -4 and +4 pixels
     - 1
     - 1,048,088
   * - horizontal -8 and +8 pixels
     - 2
     - 1,048,088
   * - horizontal -12 and +12 pixels
     - 3
     - 1,208,457
   * - horizontal -16 and +16 pixels
     - 4
     - 1,482,978
   * - horizontal -32 and +32 pixels
     - 8
     - 1,634,963
   * - vertical -6 and +6 lines
     - 0
     - 1,048,088
   * - horizontal -8 and +8 pixels, vertical -6 and +6 lines
     - 2
     - 1,091,013

The second table gives the bound that the block meets, for each vertical
difference between neighbouring block vectors after scaling: the horizontal
difference up to which every field measured fits, the slowest of those fields
and the first one beyond. The fields alternate from one block column to the
next and were run on the RTL of commit f34ef3b, whose read path the current RTL
keeps, at every whole horizontal step from 1 pixel, with the negative vector in
the even block columns and output parity 0 (``-H`` in the table), and with all
four combinations of sign and parity at 3 to 6 pixels and 4 to 6 lines. The
slowest field within each bound is one of the stress fields of ``make
check_field`` (run record ``throughput_bound``).

.. list-table:: Throughput bound of 1080i fields (1920 x 540, ``n = 12``, one field each)
   :header-rows: 1

   * - vertical difference
     - horizontal difference that fits
     - slowest field within
     - first field beyond
   * - none
     - 24 pixels
     - +12 pixels: 1,208,457
     - -13 pixels: 1,285,380
   * - 2 lines
     - 20 pixels
     - -9 pixels, -1 line: 1,175,266
     - -11 pixels, -1 line: 1,293,926
   * - 4 lines
     - 20 pixels
     - -9 pixels, -2 lines: 1,229,107
     - -11 pixels, -2 lines: 1,310,064
   * - 6 lines
     - 16 pixels
     - -7 pixels, -3 lines: 1,185,263
     - -9 pixels, -3 lines: 1,281,370
   * - 8 lines
     - 12 pixels
     - -6 pixels, -4 lines: 1,218,495
     - -7 pixels, -4 lines: 1,287,580
   * - 10 lines
     - 10 pixels
     - +5 pixels, +5 lines: 1,243,412
     - -6 pixels, -5 lines: 1,261,312
   * - 12 lines, the whole clamp
     - 8 pixels
     - +3 pixels, +6 lines, parity 1: 1,244,323
     - +5 pixels, +6 lines, parity 1: 1,274,242

A field therefore fits its 1.25 million cycles at 60 fields per second while
neighbouring block vectors differ by at most 24 pixels horizontally with no
vertical difference, 20 pixels with up to 4 lines, 16 with 6, 12 with 8, 10
with 10 and 8 with the whole 12 lines of the clamp. The bound is not a straight
line. Some wider fields fit, such as 16 pixels with 12 lines (1,092,056
cycles), whose 8-pixel steps straddle no beat, but each step of the table is
the largest below which no field measured overruns. Fields beyond the bound
overrun, and the miss stands in ``signoff/pending``. Larger differences over a
whole field do not fit the six queue macros. At an object edge they cost a few
stalls each and are absorbed by the margin of the field slot.

Vector differences beyond 24 pixels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section works out why a whole field whose block vectors alternate by more
than 24 pixels overruns, and whether deeper previous-field line caches could
carry it. The answer is that the reads would fit but the caches would not.

Take a field at phase 128 whose scaled block vectors alternate between -32 and
+32 pixels from one block column to the next. The blend turns this into a
triangle along each line. The displacement rises by 8 pixels per pixel for
eight pixels and falls by 8 for the next eight, so the samples of a previous
line move 9 columns forward per pixel and then 7 columns back. A field that
alternates between -64 and +64 pixels blends to a ramp of 16 pixels per pixel,
and the temporal scaling clamps it to 32 pixels pixel by pixel. It becomes a
trapezoid that holds -32 or +32 pixels for five pixels around each block centre
and crosses between them in four steps of 16 pixels. Its swing is the same as
at 32 pixels, with twice the slope and flat tops.

The previous-field window holds three columns per beat, so in stripe 1 the -32
and +32 field moves the lowest sample of pixels 109 to 116 through window
columns 27, 36, 45 and on to 90. Its beat moves from 9 to 30, three beat
boundaries per pixel. The read plan needs only the beat that the samples land
in (``jb``) and the one after it when the pixel straddles two beats, which
happens when the chroma fraction is not zero and the lowest sample is not the
first of its beat. At phase 128 and whole-pixel vectors the chroma fraction is
always zero, so each line needs one beat per pixel. We also count fields with a
quarter pixel added to every scaled displacement, which straddle as an ordinary
field does.

Demand at one pixel per cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The four previous lines of a pixel are consecutive, so two of them start in
each pair, and beats ``j`` and ``j + 1`` of a line lie in different pairs. The
read side has four ports, two in each pair. Port A also takes the queue writes,
55 beats per 96-pixel stripe line (0.57 per cycle), so 3.43 beats per cycle are
left for reads on average. The table counts the previous-field beats for stripe
1 from the model's sample positions. A cache that reads every beat that the
samples cross is listed as contiguous, and a cache that holds columns
``x - 32`` to ``x + 32`` of each line as a deep cache.

.. list-table:: Previous-field beats per cycle, stripe 1 (96 pixels), four lines
   :header-rows: 1

   * - block vectors, scaled
     - beat boundaries crossed per line and pixel, peak
     - present caches, peak (per pair)
     - present caches, mean
     - contiguous, peak (per pair)
     - contiguous, mean
     - deep cache, mean over the stripe line
   * - -32 and +32, whole pixels
     - 3
     - 4 (2)
     - 4.00
     - 12 (6)
     - 10.6
     - 2.13
   * - -32 and +32, plus a quarter pixel
     - 3
     - 8 (4)
     - 6.50
     - 12 (6)
     - 10.6
     - 2.27
   * - -64 and +64, whole pixels
     - 6
     - 4 (2)
     - 2.04
     - 24 (12)
     - 11.4
     - 2.20
   * - -64 and +64, plus a quarter pixel
     - 6
     - 8 (4)
     - 3.21
     - 24 (12)
     - 11.4
     - 2.21

With the present three-beat caches, a whole-pixel field at -32 and +32 needs a
new beat in every line for every pixel, in the falling spans too, because the
samples jump back past the cache. That takes both ports of both pairs in every
cycle. The pixels still issue, but the queue writes, which yield to these
reads, wait until the next stripe line starts. There the line residency holds
the first pixel until line ``y + 8`` is written, one beat per cycle, so each
stripe line takes 96 + 55 = 151 cycles, as measured. With a quarter pixel
added, a pixel needs up to four beats in one pair and stalls as well. The clamp
helps the -64 and +64 field, whose flat tops need a beat only every third
pixel.

A deep cache reads each beat of a line once. In the steady state a line then
takes a new beat every third pixel, 1.33 beats per cycle for the four lines as
in a smooth field, and the mean over a stripe line rises to about 2.2 because
every stripe line starts with empty caches. Together with the writes that is
2.7 to 2.8 of the four ports.

Cache depth
^^^^^^^^^^^

At the bottom of a falling span a pixel reads near column ``x - 32``, and a few
pixels later the rising span reaches ``x + 32``. So the cache of a line must
hold every beat from column ``x - 32`` to ``x + 32``, and prefetch one beat
past that. That is 24 beats a line (23 without the extra beat), up to 23 beats
ahead of the beat that the pixel reads.

The table gives the cycles of one field. The measured column comes from the
testbench's ``hd1080i`` run with a longer watchdog on the present RTL, on fields
from ``model/gen_stress.py`` and ``model/gen_wide.py``. The other columns come
from a cycle model (``scripts/cache_depth.py``) that applies the issue rules of the read
side to one line of every stripe, with the prefill and line starts of the
measured smooth field added. On the six fields measured it lies 0.3% to 3.9%
above the present RTL. Its figures for deeper caches are estimates.

.. list-table:: Cycles of a 1080i field by cache depth in beats per line
   :header-rows: 1

   * - block vectors, scaled
     - measured, 3
     - model, 3
     - model, 12
     - model, 16
     - model, 20
     - model, 24
   * - -16 and +16, whole pixels
     - 1,482,978
     - 1,487,429
     - 1,048,409
     - 1,048,409
     - 1,048,409
     - 1,048,409
   * - -32 and +32, whole pixels
     - 1,634,963
     - 1,639,169
     - 1,358,369
     - 1,119,689
     - 1,048,409
     - 1,048,409
   * - -32 and +32, plus a quarter pixel
     - 1,852,749
     - 1,865,429
     - 1,511,189
     - 1,378,889
     - 1,217,429
     - 1,216,889
   * - -64 and +64, whole pixels
     - 1,193,323
     - 1,240,109
     - 1,048,409
     - 1,048,409
     - 1,048,409
     - 1,048,409
   * - -64 and +64, plus a quarter pixel
     - 1,487,878
     - 1,499,849
     - 1,313,009
     - 1,172,609
     - 1,173,689
     - 1,172,609

Every field fits its 1.25 million cycles from a depth of 20 beats. The
whole-pixel field at -64 and +64 already fits with the present caches, because
of its flat tops, but the same field with a quarter pixel added does not. The
stalls that remain at 20 beats fall in the first eight pixels of each stripe
line, whose caches start empty.

Area
^^^^

A beat holds 30 bits of luma and 30 of chroma, so a line cache of 20 beats has
1,200 data flops and the four previous lines 4,800, against 720 today. We
assume a scan flop of 30 um2 and a 2:1 fill multiplexer of 11.3 um2 per bit.
With an even depth each entry is filled from one pair only, from its port A or
port B register. Each line selects two words (beats ``jb`` and ``jb + 1``) of
60 bits from its entries, with (D - 1) / 3 four-input multiplexers of 22.5 um2
per bit, rounded up. Each entry keeps a valid bit and a 6-bit beat tag, and we
allow 10,000 um2 for hits, the prefetch pointer and grants. The present caches
(36,500 um2 for the two lanes) and their tags are subtracted. All figures are
estimates (``scripts/cache_area.py``).

.. list-table:: Deeper previous-field caches against the outline
   :header-rows: 1

   * - depth
     - data and tag flops
     - cells added
     - cells with scan
     - share of the 46% outline
     - share of the 33% layout
     - die at 33%
   * - 16
     - 4,328
     - 194,500 um2
     - 621,000 um2
     - 66.6%
     - 48.0%
     - 4,533,000 um2
   * - 20
     - 5,400
     - 259,100 um2
     - 685,600 um2
     - 73.5%
     - 53.0%
     - 4,730,000 um2
   * - 24
     - 6,472
     - 312,900 um2
     - 739,400 um2
     - 79.3%
     - 57.2%
     - 4,895,000 um2

The placement area of the 46% outline is 932,650 um2, of which the cells with
scan take 426,514 um2 (45.7%). A depth of 20 fills 73.5% of it. That outline
does not route at 45.7% already, and the added logic is the kind that crosses
the SRAM tiers, since each entry is filled from read registers on both long
edges of its macros. On the 33% layout the same cells fill 53.0% of the
1,293,217 um2 between the macros, while the mixed arrangement routes clean only
up to 35%. Keeping 33% would take a die of about 2745 x 1723 um (4,730,000
um2), 32% over the specification's die-area limit of 3,580,000 um2. The 4,500
flops that it adds would also take the scan chains from about 1,080 to about
1,720 flops each, against the limit of about 1,100.

Pixel select
^^^^^^^^^^^^

The pixel select runs in P3, from the read registers and the caches to the P4
registers. Each line picks one of three entries, the source (port A, port B or
the cache), a sample out of five and the line's tap. In placed timing at ss of
the present netlist on the 46% outline the worst select path (chroma sample D)
takes 10.19 ns against 11.98 ns required, so 1.79 ns remain, and the other
samples keep 2.30 to 3.10 ns. The path starts at the plan register that steers
the select, whose decoded selects fan out to every entry. A 20-entry select
adds two levels of four-input multiplexers (about 1.4 ns), one more buffer
level on the entry index, which then drives about seven times as many inputs
(about 0.5 ns), and longer wires across caches about seven times as large. That
does not fit in the 1.79 ns (estimate).

A register stage after the select would make the path from P0 to the output
register ten cycles, against the nine that the window queues and the output
formatter are sized for. To keep nine, the two words of each line would be
picked in P1 and P2 from the entry index in the read plan. A cache fill lands
three cycles after its grant, so the beats granted in the two cycles before
would have to be forwarded from the read registers. That adds about 960 flops
and 40,000 um2 (estimate) to the figures above.

Outcome
^^^^^^^

No depth fits. Caches of 16 beats or fewer leave the quarter-pixel field at -32
and +32 at 1.38 million cycles or more, and even they fill 66.6% of the 46%
outline. From 20 beats every field fits its cycles, but the block then needs
73.5% of the 46% outline, which does not route at 45.7%, or a die 32% over the
limit at 33%, and its pixel select no longer fits the nine-cycle pipeline
without 960 more flops. The block therefore keeps its three-beat caches, and
fields fit up to the bound of Throughput (24 pixels without a vertical
difference, 8 pixels with the whole clamp). Larger differences at object edges
are absorbed by the margin of the field slot.

Coefficient access
------------------

The coefficient table is loaded over AXI4-Lite. Software sets the table-load
bit, the sequencer finishes the field in progress and starts no new one, and
the STATUS register then shows the table as writable. The writes run until
software clears the bit. A coefficient access without the bit waits in the
same way, for the end of the field in progress, and the next field starts after
it.

The control domain holds the access in address and data registers without
reset and raises a request. The core domain performs the access when the table
is free and the control domain is out of reset, generating the write strobe
itself, and raises an acknowledgement. The control domain then completes the
AXI4-Lite transfer and lowers the request, and the core lowers the
acknowledgement (a four-phase handshake). A reset of either domain in the middle
of the handshake therefore never writes a wrong row.

Clocks
------

``clk`` is the 75 MHz core clock. ``ctl_clk`` is divided outside the block from
the source of ``clk`` and runs at 37.5 MHz. Its rising edges follow every other
rising edge of ``clk``, and at the block's pins ``ctl_clk`` lags ``clk`` by 0 to
0.6 ns. Paths between the domains are timed as synchronous paths. The
constraints give ``ctl_clk`` 0.3 ns of source latency and add 0.3 ns of
uncertainty to the paths between the two clocks, which covers the whole
window for setup and hold without charging it to paths that start and end on
``ctl_clk``. Hold is repaired against it. The ``ctl_clk`` tree
is built toward the insertion delay of the ``clk`` tree.

Resets
------

Each domain has its own asynchronous reset (``rst_n`` for ``clk``,
``ctl_rst_n`` for ``ctl_clk``) with a synchronized release. No port accepts a
transfer while the logic behind it is in reset.

A core reset alone drops the field in progress, the next-field header, the
held window beats, the queues' contents, the output FIFO and any vectors held.
It keeps the registers and the coefficient table, except FIELD_CYCLES of
release 1.3, which returns to 0 (Field timing status). After it, the vector intake
discards beats until a header, the window intakes discard beats until
``tuser``, and the field numbers decide at which field the three streams meet
again (field numbers).

A control reset alone returns the registers to their defaults and drops a
pending AXI4-Lite transfer. The core finishes its field with the configuration
latched at the field start, and starts no new field until the control domain is
out of reset.

Each domain's reset state reaches the other through a two-flop synchronizer,
and a domain takes requests or configuration from the other only while that
flag says the other side is out of reset. The control domain's copy is also
cleared by the control reset, so after a control reset alone STATUS reports the
core in reset until the copy refills at the fourth ``ctl_clk`` edge after the
release (Pileus-FRC interface, Registers).

That flag falls two edges after the reset, so it cannot guard a value that the
reset itself clears. Where the control domain reads a core value in several
registers, or as bits of one word, an asynchronous clear could reach some of
them before a ``ctl_clk`` edge and others after it. A response could then be
lost or given twice, or a read could return a word of old and cleared bits. The
core reset therefore clears the four values that the control domain reads this
way at a ``clk`` edge, in registers on the free clock that sample the
synchronized reset, and the control domain reads them over ordinary
synchronous paths:

.. list-table::
   :header-rows: 1

   * - core value
     - control registers that read it
   * - acknowledgement of a coefficient access (``coef_ack``)
     - the request, both pending flags, both response valids and the read data
   * - field-active flag for the control domain (``st_field_active``)
     - STATUS bits 0 and 1, and the reload of a waiting request (``coef_we``,
       ``coef_entry``, ``coef_word``)
   * - FIELD_COUNT (``st_field_count``)
     - 16 bits of the read data
   * - FIELD_CYCLES (``field_cycles``)
     - 24 bits of the read data

The status flag is a copy of the sequencer's ``fld_active``, which keeps its
asynchronous clear for the core's own units. The register that samples the
reset is the only one that can go metastable, and the control domain reads it
no earlier than the next core edge, about 13 ns later. A read accepted as a
core reset asserts therefore returns the values of before the reset or those
after it, and a coefficient access whose acknowledgement is cleared is either
completed at once or held and performed again after the reset, with one
response in both cases.

The other core values that the control domain reads need no change. The
budget pass (``pass``, from ``fld_active``, and its register ``pass_held``)
reaches only OVERRUN, a single register, so a core reset at a pass sets it or
not, as the interface allows. The read data of a coefficient word has no reset
and is loaded only with the acknowledgement. In the other direction, the core
copies the configuration only after three cycles of a live control domain
(Field sequence), and a control reset that clears the request as the core
starts an access can only let the core write the held word into its own row,
since the access registers have no reset. The budget that a field copies in
its start cycle is the one value left unguarded (Field timing status).

The release meets a clock only at the synchronizers, so the constraints check
no hold from the reset ports. They bound every path from a reset port by a
maximum delay from the pin, without clock latency, of half its clock's cycle
(6.667 ns from ``rst_n``, 13.333 ns from ``ctl_rst_n``). That bound is the half
cycle that Budgets and margins gives the reset ports, and it covers the paths
through the registers' clear-to-output arcs as well.

Idle and clock gating
---------------------

The block idles through a dropped field and through vertical blanking. Four
root clock gates sit next to the core clock's entry, one for each unit group:
intake (vector and window intakes), front end (blend and addressing), back end
(queue reads, interpolation, coefficients, filter) and output. The sequencer
closes a group's gate when the group has no work, a few cycles after its last
activity. Every group has work from the cycle in which a field's start
condition holds until the field ends, so all four gates are open throughout a
field and for at least three cycles after it. The sequencer, the gate enables and each port's ready and capture
registers stay off the root gates. A ready is low while its group is gated,
and a valid on any input or a pending coefficient access opens the gates.

A header or first window beat held for the next field is no work, because it
waits in its port buffer on the ungated clock. Between fields the gates
therefore close once the inputs are quiet, whichever of the three are held,
until a valid opens them again or the start condition holds. When all three
are held and their field numbers differ, the stream that is behind must be
dropped, and the sequencer counts that as intake work until the skip is done.
A window beat held without ``tuser`` between fields is work too, since the
intake drops it on the gated clock.
The control domain has its own gate, opened by AXI4-Lite activity.

Below the root gates, release 1.2 has synthesis put a gate on each register
enable (Power at full load): 411 gates on 5,847 bits, with 158 enable flops
left. In release 1.0 the registers kept their enables as multiplexers, with
only 119 bits behind nine inferred gates and 4,728 enable flops. The root gates
hold 7,047 flops in both releases, and the inferred gates alone 512 more in
release 1.2 (98.3% in all) and 67 more in release 1.0 (92.5%), by the idle
power check.

Power at full load
------------------

The cards sit many to a fanless frame, and the requirements cap idle power at
15% of full load, so the full-load figure sets both the heat and the idle
budget. We take full load as the workload's active window (148,107 to
610,157 ns of the workload run) and blanking as its idle window (610,837 to
650,173 ns), and measure both as the power check does: gate-level simulation
of the routed netlist, its activity annotated on every pin, and the timer's
power report with the tt_025C_1v80 parasitics. The SRAMs draw about 37.8 mW at
full load by their Liberty views, which nothing below changes, so the figures
are for the standard cells alone. Release 1.0 draws 71.94 mW at full load and
4.33 mW in blanking (6.0%). Idle through a dropped field is not measured
apart, since the block is then in the same state as in blanking.

Census of release 1.0
~~~~~~~~~~~~~~~~~~~~~

``make power_census`` splits the standard-cell power of a layout by group. It
runs the power check, reads the power of every instance, and runs the power
report a second time with every pin off the clock network held still, which
gives what the clock edges alone cost. Logic is charged to the unit of the
nearest register or SRAM that it feeds. For the routed 33% layout of release
1.0 (layout of commit a11e6eb, run record ``route_33``, hand-off commit
e55dedb) it gives:

.. list-table:: Standard-cell power of release 1.0 at full load
   :header-rows: 1

   * - group
     - cells
     - mW
     - of which the clock alone
   * - clock tree cells
     - 1,009
     - 19.39
     - 19.39
   * - root and inferred clock gates
     - 14
     - 0.06
     - 0.06
   * - registers with an enable multiplexer
     - 4,728
     - 19.80
     - 17.39
   * - other registers without reset
     - 2,453
     - 8.99
     - 7.47
   * - registers with reset
     - 511
     - 1.87
     - 1.74
   * - repair buffers
     - 13,091
     - 13.42
     -
   * - logic, by unit: filter, window reads, horizontal interpolation, blend, the rest
     - 22,839
     - 3.12, 3.08, 0.55, 0.34, 0.58
     -
   * - logic rebuilt by timing repair
     - 1,158
     - 0.34
     -
   * - hold buffers
     - 1,613
     - 0.23
     -
   * - port buffers and antenna cells
     - 610
     - 0.18
     -
   * - standard cells
     -
     - 71.94
     - 46.05

So 64% of the standard-cell power goes to clock edges: 19.4 mW in the trees,
of which 9.1 mW in the 559 leaf buffers with their nets, and 26.6 mW in the
registers' own clock pins. A register with an enable multiplexer
(``sedfxtp``) costs 3.68 uW at 75 MHz for its clock alone, one without
(``sdfxtp``) 3.05 uW. Data switching is small by comparison, and most of the
logic's share is in the repair buffers that carry its long nets.

The SRAM models drive unknown read data between reads, and the power check
counts no toggle to or from an unknown value. The read-data nets and the logic
right behind them are therefore undercounted, in every release alike.

Enable duty
~~~~~~~~~~~

The census also gives how often each enable is high, as the share of the
bits' cycles:

.. list-table:: Enables of the registers with a multiplexer, release 1.0
   :header-rows: 1

   * - unit
     - enables
     - bits
     - full load
     - blanking
   * - window reads
     - 304
     - 2,712
     - 28.9%
     - 2.4%
   * - addressing
     - 74
     - 722
     - 97.7%
     - 100.0%
   * - blend
     - 56
     - 529
     - 72.1%
     - 0.0%
   * - window intakes (current, previous)
     - 50
     - 446
     - 30.5%, 36.3%
     - 0.0%
   * - coefficients
     - 15
     - 128
     - 73.1%
     - 0.0%
   * - registers, sequencer, vector intake, output
     - 21
     - 191
     - 0 to 97.5%
     - 0.0%

The line caches and tags of the window reads are the bulk. Each cache line
has its own enable, high in 11% to 13% of cycles, and the 35 to 42 enables of
one cache add up to four or five high at a time. Their registers clock in
every cycle in which their root gate is open, so they spend most of their
clock power in cycles that change nothing. The root gates do not help at full
load, since every group has work in every line.

Hold and repair buffers
~~~~~~~~~~~~~~~~~~~~~~~

The census counts each hold buffer by the start and end of the chain of
buffers it sits in. Of the 1,613, 572 lie on paths into a scan input alone,
133 on paths that reach scan inputs and register data, 819 on data paths
between registers and logic, 53 on paths from input ports and 36 in front of
SRAM inputs. None lies on the SRAMs' read data. Hold buffers draw 0.23 mW in
all, so removing the 572 that serve scan alone (by stitching the chains by tree
leaf after the trees are built) would save under 0.1 mW and about 3,700 um2.
It is no power measure, so release 1.2 kept the stitching as it was, and
release 1.4 orders the chains by leaf for the hold cells' count (Scan order
and hold margin).

The repair buffers draw 13.4 mW. Of the 13,091, the placer's timing-driven
buffering adds 11,510, the later setup repairs 440 and the electrical repairs
1,141. They carry the long nets of the 2.5 mm die to the 0.75 ns slew limit of
the constraints, 8.3 mW of them behind logic and 5.1 mW behind registers. A
power recovery by downsizing on paths with slack (the repair's own mode for
it, tried on the tree-repair database of release 1.0) changed 1,271 um2 and
0.1 mW, because slew, not timing, sets these buffers.

The slew limit stays at 0.75 ns on every net. The SDC can hold a pin to a
limit only through the design, a clock or a port, not through a macro pin, and
sign-off holds the SRAM address and mask pins, whose own Liberty limit no cell
meets, to the SDC's design-wide limit. A looser design-wide limit would
therefore loosen those pins too. The 1.2 ns trial at 46% set its limit in the
layout steps alone, on every net including those pins, and its power was not
measured.

Candidates
~~~~~~~~~~

Each candidate is predicted from the census before it is laid out. For clock
gates, each enable register loses its clock cost (3.68 uW) and gains that of a
register without multiplexer clocked at its enable's duty (3.05 uW times the
duty). The leaf nets below a closed gate stay quiet, which is an upper bound
of 3.1 mW, since the leaf buffers that drive the gates keep switching. The
gates' own clock pins cost about 2.1 uW each, from the nine inferred gates of
release 1.0.

.. list-table:: Predicted change of full-load standard-cell power against 71.94 mW
   :header-rows: 1

   * - candidate
     - predicted change
     - cost
   * - clock gates from synthesis on the enables (the ``GATES`` variant)
     - registers -10.7 mW, quiet leaves at most -3.1 mW, gates +0.9 mW, tree growth 0 to +5 mW:
       -12.9 to -7.9 mW
     - about 411 gates; cell area -49,372 um2 with the gates; more tree cells and hold buffers; enable
       paths lose the 0.4 to 1.0 ns by which a gate's clock comes ahead of its registers'
   * - a few tens of gates through the RTL's clock-gate wrapper, one for each register array
     - under -1 mW
     - RTL change; the registers keep their multiplexers
   * - clock trees designed for the floorplan (trunk from the pin, root gates nearer their registers, strong cells)
     - -1 to -3 mW on the 10.3 mW above the leaves
     - hand-placed trunk; risk to the port-register spread
   * - power recovery by downsizing
     - about -0.1 mW (trial)
     - none
   * - hold buffers on scan paths removed by restitching
     - under -0.1 mW
     - restitch after the trees

An array-level gate is open whenever any of its lines is written. For the
caches, whose line enables add up to four or five per cycle, that is nearly
always, so the wrapper saves little unless each line gets its own gate, and
that is what synthesis does with every enable. The clock gates from synthesis
are therefore the candidate, with the trees as the second.

Synthesis gates an enable when its set has enough bits and its enable is timed
early enough. It splits sets above 16 bits, so the 520 enable nets of release
1.0 give 411 gates on 5,847 bits, more than the 4,728 enable registers because
it also gates registers whose hold path release 1.0 had built in logic. Of the
enable registers, 158 keep their multiplexers, for small sets and for enables
that synthesis takes as late (next subsection). The register term above
charged all 4,728, so it is about 3% high on that account.

Clock gates from synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate that synthesis inserts is the kit's gate with a test enable
(``sky130_fd_sc_hd__sdlclkp_2``, ``sg13g2_slgcp_1`` in the IHP reference
synthesis). The scan step wires every test enable to ``scan_en``, as for the
root gates, so in shift every gate passes its clock and every chain shifts
through all its registers. In capture each gate follows its own enable, so
the enable cones stay observable. The gates are cells of the netlist, not of
the RTL, which keeps its root gates behind the clock-gate wrapper.

The registers that stay off the root gates (the sequencer, the gate enables,
the ports' ready and capture registers) stay off them in the variant too, but
synthesis puts gates of its own on those that have enables, the capture
registers among them. Their clock then arrives through a gate like that of any
other gated register, and the port-register spread and the port budgets are
timed with the gates in place.

A gate's clock arrives ahead of its registers' by the gate's delay and its
share of the tree, 0.4 to 1.0 ns at ss (tree step of the gated layout), and
its enable path loses that much. At 75 MHz with 0.4 ns of setup uncertainty
and 5% OCV, an enable path inside ``clk`` keeps about 11.9 ns less the gate's
own setup, against about 12.9 ns at a multiplexer register. Sign-off times
every gate's enable as a clock gating check, with its own clock arrival.

The variant also needs an input delay on ``rst_n`` and ``ctl_rst_n`` for
synthesis alone. Every register with an asynchronous reset starts a path from
its reset port, through the clear-to-output arc, and the constraints bound
those paths only by a maximum delay (Resets). Synthesis gates no enable whose
cone holds a path that it takes as untimed, so with the bound alone it gated
119 bits. The input delay gives synthesis the same budget, half a cycle of
each port's clock, that sign-off checks with the bound, so the gates and their
enables are built for the check that later applies to them. Layout and
sign-off keep the bound, and the IHP reference's timing is read with the
shared constraints. ``ctl_rst_n`` reaches enables of the ``clk`` domain only
through control registers, and against the ``clk`` edge that follows, half a
``ctl_clk`` cycle leaves synthesis no budget, so it leaves those enables with
their multiplexers (part of the 93 bits that it reports as late). Sign-off
times them by the bound of 13.333 ns.

The function is unchanged, which equivalence with the RTL proves for the
functional mode, and the testbench's reset runs pass on the gated netlist
(``make check_resets``). Reset assertion is asynchronous in both releases, so
an enable that depends on a register with reset may change at any time while
the reset falls. A latch gate then passes either a whole clock pulse or none,
as a multiplexer register captures either its old or its new data. Only a
change inside the latch's setup window can leave it undecided, the same window
in which a multiplexer register would go metastable. Of the state that a core
reset keeps, the coefficient table is an SRAM whose address, data and write
flag come from control registers without reset (``coef_entry``,
``coef_wdata``, ``coef_we``), loaded only when a transfer is handed over. The
issue strobe in the core and the request flags are the only registers with
reset on the way, so a reset can stop a table access or make those registers
load the same pending transfer again, and the access is repeated after it.

Release 1.2 takes the clock gates from synthesis. Its routed layout in the
33% outline draws 56.85 mW at full load and 2.30 mW in blanking (4.0%), 21%
under release 1.0 and more than the prediction, because synthesis gates 1,119
bits beyond the enable registers and the trees draw 1.3 mW less for all their
884 added cells. The gates' clock pins cost 1.6 mW and hold repair adds 1,206
buffers (run record ``power_gates_33``). Trees designed for the floorplan, the
second candidate, saved at most 0.85 mW at placement and broke the skew bound
(run record ``power_trees_33``), so release 1.2 keeps the stock tree.

Clock and reset distribution
----------------------------

Up to release 1.3 the tree builder of the layout tool built both clock trees
over the whole die from the clock pins, with one skew bound, and the timing
repairs buffered the reset releases as they did any other net. This section
gives a census of what that made of release 1.3, from which the next layout's
trunks, taps and release trees are derived.

Census of release 1.3
~~~~~~~~~~~~~~~~~~~~~

Both clocks enter at the north edge, ``clk`` at x = 742.7 um and ``ctl_clk``
at x = 1355.4 um, and the five root gates stand in the north strip within
60 um of their pins. The tree builder takes each clock from its port through
the root gates and the gates that synthesis inferred down to the registers,
with the skew bounded at 0.15 ns. ``ctl_clk`` gets delay cells at its root
until its mean register arrival meets that of ``clk`` (flow notes, Clock
trees). The release of each reset leaves its synchronizer's second stage,
passes the test-mode bypass multiplexer and reaches the registers' RESET_B and
SET_B pins through the buffers that the repairs put in.

The next layout designs its own trunks, taps and release trees, so we
counted what the builder and the repairs made of release 1.3. Every figure
below is from release 1.3's routed layout, built from commit e6c628e, and was
measured by ``make clock_census`` with ``CLOCK_CENSUS_FINAL`` and
``CLOCK_CENSUS_REPORTS`` naming that build's final folder and stage reports,
and compared with the sign-off run of the same layout. Figures of release 1.2
come from the same target on release 1.2's layout of that build. The census
times the layout in one session for each corner (``ss_100C_1v60``,
``tt_025C_1v80`` and ``ff_n40C_1v95``), each with its own Liberty and the
layout's own SPEF of that corner, under the functional constraints with the
clocks propagated. Insertion delay runs from the block's clock pin to a sink's
clock pin, as the late arrival with the constraints' 5% derate, so
``ctl_clk``'s 0.3 ns of source latency is not part of it. Two runs gave the
same report byte for byte, and the report is kept as ``runs/clock_census_13.txt``.

Trees
^^^^^

.. list-table:: The two trees
   :header-rows: 1

   * - figure
     - ``clk``
     - ``ctl_clk``
   * - sinks
     - 7,632 flops and 20 SRAM clock pins
     - 158 flops
   * - cells that pass the clock on
     - 2,277, of which 413 clock gates
     - 50, of which 9 clock gates
   * - cells from the pin to a sink
     - 14 to 19, mean 16.5
     - 8 to 11, mean 9.9

.. list-table:: Cells of ``clk``'s tree by part
   :header-rows: 1

   * - part
     - cells
     - ``clkbuf``, ``clkinv``, ``clkdlybuf``
     - ``buf``, ``inv``
     - gates
     - area um2
   * - cell at the port
     - 1
     - 1
     - 0
     - 0
     - 9
   * - trunk to the root gates
     - 9
     - 6
     - 3
     - 0
     - 146
   * - root gates
     - 4
     - 0
     - 0
     - 4
     - 90
   * - below ``u_cg_back``
     - 1,000
     - 335
     - 478
     - 187
     - 12,488
   * - below ``u_cg_front``
     - 622
     - 173
     - 335
     - 114
     - 6,919
   * - below ``u_cg_intake``
     - 201
     - 54
     - 111
     - 36
     - 2,201
   * - below ``u_cg_out``
     - 134
     - 20
     - 82
     - 32
     - 1,190
   * - registers without a root gate
     - 293
     - 97
     - 160
     - 36
     - 2,689
   * - the ECO's branch (``eco_*``)
     - 13
     - 9
     - 0
     - 4
     - 273

Of the 1,864 buffers and inverters on ``clk``, 1,169 are general-purpose
``buf`` and ``inv`` cells and 695 are clock cells. ``ctl_clk`` has a
``clkbuf_4`` at its root behind four delay cells (three ``clkdlybuf4s50_2``
and a ``clkdlybuf4s18_1``, 3.25 ns at ss), 23 cells below ``u_cg_ctl``, 16
for its ungated registers and the ECO's five. Four antenna loads and a diode
hang on ``clk``'s nets as well.

Synthesis's 409 inferred gates on ``clk`` hold 5,821 flops, 3 to 16 each and
15 in the median, and the eight on ``ctl_clk`` hold 98.

.. list-table:: Root gates
   :header-rows: 1

   * - root gate
     - flops
     - SRAM clock pins
     - inferred gates
     - tree cells below
   * - ``u_cg_back``
     - 4,338
     - 18
     - 187
     - 1,000
   * - ``u_cg_front``
     - 1,728
     - 2
     - 114
     - 622
   * - ``u_cg_intake``
     - 529
     - 0
     - 36
     - 201
   * - ``u_cg_out``
     - 430
     - 0
     - 36
     - 134
   * - none (``clk``)
     - 607
     - 0
     - 36
     - 293
   * - ``u_cg_ctl``
     - 95
     - 0
     - 4
     - 23
   * - none (``ctl_clk``)
     - 63
     - 0
     - 4
     - 16

Insertion delay
^^^^^^^^^^^^^^^

.. list-table:: Insertion delay at the sinks, mean (min to max), ns
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
     - ss less ff per sink
   * - ``clk``
     - 5.084 (4.714 to 5.383)
     - 2.751 (2.556 to 2.910)
     - 1.810 (1.687 to 1.908)
     - 3.274 (3.027 to 3.505)
   * - ``ctl_clk``
     - 4.710 (4.699 to 4.731)
     - 2.565 (2.541 to 2.614)
     - 1.697 (1.677 to 1.738)
     - 3.014 (2.983 to 3.031)

The slow corner takes 2.8 times the fast one's insertion. The ``clk`` sinks
spread over 0.669 ns at ss and 0.221 ns at ff, and the SRAM clock pins sit at
the mean of the flops. With its source latency ``ctl_clk`` arrives 0.074 ns
before ``clk`` at ss and 0.187 ns after it at ff. The tree step balances the
two at ss with the 0.3 ns of source latency, which does not shrink at the fast
corner as the trees do.

.. list-table:: Where the insertion goes at ss, mean over each gate's sinks, ns
   :header-rows: 1

   * - root gate
     - sinks
     - trunk to the gate
     - gate
     - below the gate
     - total
   * - ``u_cg_back``
     - 4,356
     - 0.683
     - 0.440
     - 4.020
     - 5.143
   * - ``u_cg_front``
     - 1,730
     - 1.781
     - 0.406
     - 2.819
     - 5.007
   * - ``u_cg_intake``
     - 529
     - 1.850
     - 0.369
     - 2.865
     - 5.084
   * - ``u_cg_out``
     - 430
     - 2.610
     - 0.426
     - 2.011
     - 5.048
   * - none (``clk``)
     - 607
     -
     -
     -
     - 4.907
   * - ``u_cg_ctl``
     - 95
     - 3.287
     - 0.373
     - 1.048
     - 4.708

The back-end group sets the insertion. Its 4,356 sinks cover the whole die,
and its tree below the gate takes 4.0 ns at ss. The four ``clk`` gates stand
within 41 um of each other, yet the trunk reaches them at 0.68, 1.78, 1.85 and
2.61 ns, since the builder hangs the smaller groups' gates behind up to six
more trunk cells to meet the back end's arrival. The trunk also runs from the
north strip down to (814, 1250) um, in the north tier's gap, and back up to
the gates, so even the first gate sees the clock 0.68 ns after the pin. By region the mean insertion at ss
stays within 4.98 to 5.14 ns, so the spread lies inside each region and not
between them.

.. list-table:: Insertion at ss by region, ``clk``, mean (min to max), ns
   :header-rows: 1

   * - region
     - sinks
     - insertion
   * - north strip
     - 154
     - 4.979 (4.817 to 5.245)
   * - north tier
     - 1,092
     - 5.063 (4.745 to 5.283)
   * - channel 1
     - 1,682
     - 5.077 (4.846 to 5.335)
   * - middle tier
     - 886
     - 5.062 (4.832 to 5.383)
   * - channel 2
     - 1,003
     - 5.082 (4.714 to 5.383)
   * - south tier
     - 585
     - 5.138 (4.762 to 5.378)
   * - south strip
     - 1,531
     - 5.117 (4.847 to 5.381)
   * - east region
     - 719
     - 5.071 (4.892 to 5.176)

The regions come from the macro outlines, which the census checks against the
floorplan record. The tiers span y = 1123.0 to 1539.5, 605.5 to 1022.0 and
115.6 to 532.1 um, and the east region lies east of x = 2370.4 um between the
south tier's bottom and the middle tier's top. All ``ctl_clk`` sinks lie in the
north strip and the north tier.

Clock-pin slew
^^^^^^^^^^^^^^

The worst late slew at the clock pins, rise or fall, at tt is 146.1 ps at a
flop (``u_win_rd.p3_prv_a_c[1][15]``), 144.1 ps at an inferred gate
(``clockgate$_69``) and 180.3 ps at an SRAM's clock pin
(``u_ram_coef.u_macro_2/clk0``) on ``clk``, and 77.0 ps at a flop and 122.5
ps at a gate of the field timer on ``ctl_clk``. Sign-off reads the flops alone
and gives 149.457 ps with its own extraction. At ss the same pins read 241.5,
226.4 and 296.7 ps.

Single-fanout chains
^^^^^^^^^^^^^^^^^^^^

Of ``clk``'s 1,864 buffers and inverters, 470 drive a single cell, and 190 of
them sit in 66 runs of two or more: 92 on the registers without a root gate,
94 below the root gates, two on the trunk and two in the ECO's branch. The
longest runs pad registers that no gate delays.

.. list-table:: Longest runs on ``clk``, ss
   :header-rows: 1

   * - cells
     - first cell at (um)
     - run's delay
     - registers behind it
     - their distance from the pin
     - their insertion, without the run
   * - 11
     - (2426, 485), east region
     - 2.045 ns
     - 14, ``u_out`` pixel registers
     - 2,868 um
     - 4.893 ns, 2.848 ns
   * - 10
     - (2405, 507), east region
     - 1.900 ns
     - 20, ``u_out`` output registers
     - 2,700 um
     - 4.944 ns, 3.044 ns
   * - 8
     - (787, 1557), north strip
     - 1.552 ns
     - 40, ``u_seq`` and ``u_rst_core``
     - 222 um
     - 4.863 ns, 3.310 ns
   * - 8
     - (993, 1551), north strip
     - 1.430 ns
     - 6, ``u_seq``
     - 299 um
     - 4.817 ns, 3.387 ns
   * - 7
     - (324, 91), south strip
     - 1.269 ns
     - 16, ``u_win_in_prv`` capture registers
     - 1,859 um
     - 4.937 ns, 3.668 ns
   * - 6
     - (73, 510), west edge
     - 1.345 ns
     - 151, ``u_win_in_cur`` and ``u_mv_in``
     - 1,469 um
     - 4.978 ns, 3.633 ns

The sequencer, the gate enables and the ports' ready and capture registers
stay off the root gates by design, so their clock skips a root gate, an
inferred gate and the gated sub-trees. Without the runs these registers would
see the clock 1.4 to 2.2 ns before the mean of 5.08 ns, and the skew bound of
0.15 ns makes the builder pad them. Distance does not decide it. The output
registers 2.9 mm from the pin get 1.9 to 2.0 ns of runs and the sequencer
beside the pin 1.4 to 1.6 ns. The longest run that carries the clock over a
distance is the four-cell run below ``u_cg_out``, 2,136 um of the way from the
gate to the output formatter.

Hold cells
^^^^^^^^^^

The hold repair names its cells ``hold<n>`` and the ECO stage its delay cells
``eco_hold_<n>``. The layout carries 2,861 of them (2,834 and 27) on
18,483 um2. The stage logs count 2,819 from release 1.2's steps (1,296 at the
tree repair, 1,505 at global route and 18 in the ECO step) and 44 from the
field timer ECO, its 27 delay cells and 17 from its repair rounds, of which
two do not stand in the final layout. The count of 2,819 for release 1.2 and
27 for the ECO leaves out the 15 cells of the ECO's repair rounds, which take
the repair's own names.

Each cell is classed by its path of least hold slack at ff, with ``scan_en``
free as for the hold repair (every cell's least slack lies at ff). Skew is the
capture clock's late arrival less the launch clock's early arrival, less the
reconvergence credit and ``ctl_clk``'s source latency, and for an input port
the launch is the register from which the input delays count. The cause
follows from the path's slack without its hold cells' delay, with the wires
kept as they are. The path is inherent where it stays under 0 even without
the skew, needs the cells for the skew where only the skew puts it under 0,
and meets either within the repair's 0.15 ns margin or by more.

.. list-table:: Hold cells by the path they serve, ff
   :header-rows: 1

   * - class
     - cells
     - area um2
     - skew, mean (min to max)
     - inherent
     - skew
     - margin
     - by more
   * - input ports to registers (a)
     - 136
     - 1,056
     - 0.110 (0.022 to 0.207)
     - 0
     - 12
     - 108
     - 16
   * - scan inputs, 1,100 between flops and 8 from ports (b)
     - 1,108
     - 7,236
     - 0.135 (-0.012 to 0.305)
     - 0
     - 43
     - 740
     - 325
   * - ``clk`` into ``ctl_clk`` (c)
     - 79
     - 1,667 with the row below
     - 0.090 (0.007 to 0.169)
     - 75
     - 2
     - 2
     - 0
   * - ``ctl_clk`` into ``clk`` (c)
     - 147
     -
     - 0.260 (0.130 to 0.326)
     - 0
     - 0
     - 6
     - 141
   * - register data, SRAM inputs, output ports and two on the reset release (d)
     - 1,391
     - 8,524
     - 0.131 (-0.010 to 0.281)
     - 0
     - 49
     - 723
     - 619

Only the 75 cells on paths from ``clk`` into ``ctl_clk`` are inherent. There
the register of ``ctl_clk`` is clocked 0.39 ns after the launching one at ff
(2.005 against 1.615 ns), 0.30 ns of it the source latency, and the 0.35 ns of
hold uncertainty between the clocks comes on top, so those paths need delay
with any tree. The trees' skew alone puts the paths of 106 cells under zero. The scan hold
cells follow from the skew between neighbours of a chain, 0.135 ns in the
mean, since the chains are stitched by placement and not by tree leaf. The
port registers' clock comes 0.110 ns after the reference register's, and the
input delay of 0 ns leaves the port buffer and wire to cover it and the hold
time. Most cells, 1,579, serve paths that meet without their delay but within
the margin, and 1,101 serve paths that meet by more than 0.15 ns. Nearly all
hold cells went in at the tree repair and at global route on estimated
parasitics (2,801 of 2,861 by the logs), and the census does not say whether
taking them out would hold, since it leaves the wires as routed.

Reset release
^^^^^^^^^^^^^

The timer checks recovery and removal at the asynchronous pins (the census
sets ``sta_recovery_removal_checks_enabled`` to 1, which is also its default).
The functional constraints hold ``test_mode`` at 0, so the multiplexer passes
the synchronizer, and the delay bound on the reset ports covers only the way
to the synchronizers.

.. list-table:: Release trees
   :header-rows: 1

   * - figure
     - ``u_rst_core``
     - ``u_rst_ctl``
   * - reset pins
     - 496 (495 RESET_B, 1 SET_B)
     - 61 (43 RESET_B, 18 SET_B)
   * - cells on the release nets besides the multiplexer
     - 104: 58 from slew and load repair, 45 from timing repair, 1 hold buffer
     - 6: 2 from slew and load repair, 3 from timing repair, 1 hold buffer
   * - worst recovery at ss
     - +3.664 ns at ``u_win_in_prv.write_index``, 22 buffers (sign-off +3.749 ns)
     - +23.466 ns at ``u_field_timer.budget[7]``, 4 buffers
   * - worst removal at ff
     - +0.082 ns at ``u_mv_in.col_base[8]``, 3 buffers (sign-off +0.027 ns)
     - +0.236 ns at ``u_regs.cfg_blocks[1]``, 2 buffers
   * - synchronizer's clock arrival at ss and ff
     - 4.871 and 1.725 ns
     - 5.030 and 2.038 ns
   * - farthest register, its clock and release arrival at ss
     - ``u_out.write_pointer[3]``, 2,518 um, 5.004 and 13.002 ns
     - ``u_field_timer.budget[14]``, 258 um, 5.029 and 7.604 ns

The arrivals in this table count from the clock source, so those of
``ctl_clk`` hold its 0.3 ns of source latency.

The hold buffer of each tree stands between the second stage and the
multiplexer, so every release path passes it. The known worst recovery holds,
+3.75 ns at ``u_win_in_prv.write_index`` through 22 buffers, and one of the 22
is that hold buffer. The worst removal, +0.027 ns at ``u_mv_in.col_base[8]``
by sign-off, passes the multiplexer as every release does. It is tight
because a short branch meets a late clock. The release passes only three
buffers after the second stage, and the register's clock comes through the
intake gate and an inferred gate 0.11 ns after the synchronizer's at ff (1.835
against 1.725 ns).

.. list-table:: Worst release slack of ``u_rst_core`` by unit, ns
   :header-rows: 1

   * - unit
     - reset pins
     - recovery at ss
     - buffers
     - removal at ff
     - buffers
   * - ``u_win_in_prv``
     - 52
     - +3.664
     - 22
     - +0.878
     - 10
   * - ``u_win_in_cur``
     - 52
     - +3.961
     - 22
     - +0.871
     - 10
   * - ``u_addr``
     - 30
     - +4.474
     - 21
     - +0.859
     - 10
   * - ``u_out``
     - 20
     - +4.788
     - 22
     - +1.549
     - 16
   * - ``u_win_rd``
     - 82
     - +4.794
     - 20
     - +0.775
     - 11
   * - ``u_filter``, ``u_hinterp``
     - 5
     - +5.496
     - 21
     - +1.903
     - 21
   * - ``u_coef``
     - 5
     - +6.295
     - 20
     - +1.561
     - 16
   * - ``u_seq``
     - 61
     - +6.403
     - 16
     - +0.180
     - 2
   * - ``u_blend``
     - 130
     - +6.658
     - 18
     - +0.610
     - 7
   * - ``u_field_timer``
     - 25
     - +6.727
     - 16
     - +1.318
     - 15
   * - ``u_sync_ctl_alive``
     - 2
     - +6.486
     - 16
     - +1.560
     - 16
   * - ``u_mv_in``
     - 32
     - +8.614
     - 9
     - +0.082
     - 3

Power
^^^^^

With the power check's full-load activity the tree's buffers and inverters of
both clocks draw the figures below at tt. The check keeps its clocks ideal,
and so does the table. With the clocks propagated the same cells draw 17.72
and 17.92 mW of 56.20 and 56.61 mW.

.. list-table:: Clock tree power at tt, full load
   :header-rows: 1

   * - group
     - release 1.2
     - release 1.3
   * - tree cells, both clocks
     - 18.05 mW
     - 18.25 mW
   * - root gates
     - 0.05 mW
     - 0.05 mW
   * - inferred gates (release 1.3 with the ECO's six)
     - 1.64 mW
     - 1.66 mW
   * - standard cells
     - 56.85 mW
     - 57.26 mW
   * - switched capacitance of ``clk``'s nets at tt, of which below the root
       gates
     - 80.5 pF, 70.1 pF
     - 81.2 pF, 70.1 pF

This confirms release 1.2's 18.05 mW of 56.85 mW in the power census (Power
at full load). Every
edge on ``clk``'s 81.2 pF at 1.80 V and 75 MHz would cost 19.7 mW, 86% of it
below the root gates.

For the next trees
^^^^^^^^^^^^^^^^^^

* The insertion is set by the back end's tree below its gate, 4.0 ns of the
  5.1 ns at ss. A trunk that brings that group's clock nearer its registers
  lowers the target of every other branch. The 1.1 to 1.9 ns by which the
  trunk reaches the other three gates after ``u_cg_back``, and the runs on the
  ungated registers, are padding toward it.
* The 92 run cells on the ungated registers make up for the missing gate
  levels, not for distance. A tap for those registers at the depth of the
  gated leaves, or a cell that matches a gate's delay, would replace them.
* Of the hold cells, only the 75 on paths into ``ctl_clk`` are inherent to the
  constraints. The scan cells follow the neighbours' skew of 0.135 ns, and
  most others serve the repair's margin.
* Removal, not recovery, is the tight check of the release, at the short
  branches behind the multiplexer into registers whose clock passes two gates.
  A release tree that keeps its first branch a few buffers deep, or a
  synchronizer clocked as late as the gated registers, would widen it.

The census does not measure the clock power of the registers' own pins, which
the power census gives apart, nor whether the hold cells of the last two
columns can go, which needs a timing run without them, nor the shift mode.
Sign-off's table of mean ``ctl_clk`` arrivals reads 0.27, 0.14 and 0.09 ns
below the census at ss, tt and ff, while an expanded path of its setup report
agrees with the census within 0.04 ns, and the reason was not found. For
``clk`` the two agree within 0.03 ns in the mean, and the worst recovery
within 0.09 ns. The census reads removal 0.06 to 0.15 ns looser than sign-off.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 rebuilds the layout from synthesis and designs the trees and the
release distribution from the census. Its bars on the routed 33% layout are
these, where release 1.3 had the figures of the last column. Sign-off holds
the first four rows as goals of ``signoff/frc.toml``, ``check_distribution``
the insertion, the gates' slew, the hold cells and the reset slacks from the
census, ``check_power`` the power, ``check_port_clocks`` the skew and
``check_floorplan`` the chains.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - release 1.3
   * - clock-pin slew at tt, every register and clock gate
     - at most 120 ps
     - 149.457 ps (flops), 144.1 ps (gates, census)
   * - hold at ff, func and shift
     - at least +0.050 ns
     - +0.027 ns, +0.045 ns
   * - setup at ss, func
     - at least +0.200 ns
     - +0.211 ns
   * - ``clk`` mean insertion at ss
     - at most 3.5 ns
     - 5.07 ns
   * - recovery at ss, removal at ff, every reset pin behind the synchronizers
     - at least +6.0 ns, +0.050 ns
     - +3.75 ns, +0.027 ns
   * - hold cells in the routed layout
     - at most 1,400
     - 2,861
   * - standard-cell power at full load, idle share, flops behind gates
     - at most 57.26 mW, 15%, at least 90%
     - 57.26 mW, 4.0%, 98.3%
   * - skew at the ``clk`` port registers
     - within 0.332 ns
     - 0.265 ns
   * - longest scan chain
     - at most 1,100 flops
     - 1,117

Band trees
~~~~~~~~~~

The census puts 4.0 ns of the 5.1 ns in the back-end gate's sub-tree, which
spreads over the whole die, and pads every other branch to it. At ss a root
gate takes 0.37 to 0.44 ns, an inferred gate about 0.37 ns, a clock buffer
between 0.26 and 0.29 ns, and a chain of ``clkinv_16`` about 0.40 ns per mm of
wire, against 0.72 ns per mm for ``clkbuf_16``, since on met3 and met4 the
cells' delay decides and not the wire's resistance. The sinks farthest from the
``clk`` pin lie about 3.3 mm away along the channels. A tree whose every sink
passes the port cell, its root gate, about 1.3 ns of repeated wire, one level
to the inferred gates, the gate and one level of leaf drivers therefore ends
near 3.0 ns at ss, and the mean of a balanced tree just below that.

Each clock source gets one tree for each band (strip or channel) in which it
has registers, 26 trees in all. The sources are the five root gates, which
stay beside their pins because every group has registers next to the pins and
moving a gate made its group later, and a buffer at each pin for the
registers that no root gate clocks. A tree is a ``clkinv_16`` spine down the
gap column below the ``clk`` pin (x of about 800 um), in stages of 650 um,
then a binary tree along the band's middle line with equal wire to every leaf
node. Leaf nodes drive taps, taps drive the inferred gates, and each gate drives
one level of leaf drivers beside its registers. The gates can't drive their
registers themselves, since an ``sdlclkp_4`` reaches 105 ps at tt on 0.03 pF,
which 16 flop clock pins take without wire. The leaf drivers are sized for at
most 0.06 pF each, which kept their pins under 85 ps at tt on placement
estimates and at 116 ps or less on global routes. A register that no gate
clocks sits behind a stand-in of the same delay (``clkdlybuf4s18_2``, 0.376
ns against the gate's 0.374 ns), which replaces the builder's padding runs.
The 120 gates whose registers spread widely hang on the leaf node in a tap's
place and reach their registers through buffers. The layout tool's tree
builder adds nothing, and every cell of the trees is held as built.

The trees are balanced by pads at their heads, next to the pin, 52 cells in
all, against the 136 delay cells of a first attempt that padded each tap to
the latest (run record ``trees_33``). The trees that hold ``clk`` port
registers are balanced on those registers alone, so that the port budgets see
their mean, and the ``ctl_clk`` trees are brought to the mean ``clk``
register arrival at ss with ``ctl_clk``'s 0.3 ns of source latency counted,
as before. The latest tree is the back-end gate's in channel 2, whose path at
ss takes 0.10 ns at the port, 0.43 ns in the root gate, 0.35 ns in the head,
0.48 ns in three spine stages, 0.72 ns in three tree levels, 0.26 ns in the
tap, 0.31 ns in the gate and 0.27 ns in the leaf driver.

.. list-table:: Trees on the placement of commit 1c2485e (run record ``trees_33``)
   :header-rows: 1

   * - figure
     - stock builder
     - drawn trunks and taps
     - band trees
   * - mean ``clk`` insertion at ss, tree stage and global route
     - 4.003, 4.514 ns
     - 3.773, 3.989 ns
     - 3.043, 3.412 ns
   * - the same at tt and ff, tree stage
     - 2.258, 1.552 ns
     - 2.133, 1.475 ns
     - 1.725, 1.194 ns
   * - worst clock-pin slew at tt, tree stage and global route
     - 152.8, 214.7 ps
     - 101.0, 133.7 ps
     - 94.9, 116.1 ps
   * - port register skew at the tree stage
     - 0.113 ns
     - 0.302 ns
     - 0.283 ns
   * - cells from the ``clk`` pin to a register
     - 14 to 18
     - 11 to 22
     - 9 to 12
   * - clock network cells' power at tt, every gate open, tree stage
     - 15.36 mW
     - 18.27 mW
     - 20.12 mW

The routes add more to the trees that reach the lower bands, 0.2 to 0.6 ns at
the port registers on global routes against the tree stage, so a balance
taken on placement estimates does not hold for the port registers once
routed: the first routed layout spread them over 0.937 ns. Two changes keep
them together (run record ``ports_33``). A gate whose registers lie in two
groups far apart (the previous-field intake's held data at the west edge and
in the south strip, 1,100 um apart) stands where its farthest leaf drivers are
equally far, since a long gated wire grows most once routed. And after global
route, and again on the extracted wires in the ECO step, the trees that hold
port registers get their pads picked anew: each first takes its quickest pads,
and every one but the latest is then brought to the latest by its last two
pads. Only pads change size, and the built cells keep their places from the
tree stage on. The routed spread at the ``clk`` port registers is then 0.174
ns.

The held nets get no repair from the flow, so three rules keep them within the
slew limit, the port registers' bounds and the antenna rule once routed. A
spread gate whose leaf drivers lie more than 1,200 um away along the way round
the macros gets a copy for them in each band where they lie: a gate with the
original's enable and test inputs, among those registers, on that band's tree
(15 copies at 33%). Its wire to a far leaf driver would otherwise break the
slew limit, or, halved by a buffer, bring the clock there more than 1.2 ns
after the mean in scan shift at ss (run record ``release_14``). A leaf driver
still beyond the reach from its gate's new place gets a ``clkbuf_16`` relay
half way (one at 33%). The hold on the tree nets is lifted for one antenna
repair with diodes alone at global route, after detailed routing and in the
ECO step, with the guides made again for the nets that the repair changes. A
held net whose wire exceeds twice its pin box plus 200 um is routed again,
since the router once reached a diode outside the guides of a 0.2 mm leaf net
over 2.4 mm.

The band trees reach the insertion with 0.09 ns to spare on global routes,
and the routes add most where the trees cross the lower tiers (3.52 ns in the
south strip against 3.19 ns in the north strip). They cost power: their
buffers' internal power is 9.5 mW against the stock tree's 5.8 mW, though they
switch less wire and pin capacitance (50.4 and 31.2 pF against 51.7 and 35.1
pF), so the full-load power is predicted about 4.8 mW over release 1.3's, over
its bar, unless the fewer hold cells give part of it back. The routed layout
drew 68.1 mW at full load (run record ``layout_33_bands``), 10.9 mW over, so
the prediction from the tree stage with every gate open fell short by half,
and the trees need an attempt that shares their spines and sizes their cells
to the slew bar (design review R66).

Reset release
~~~~~~~~~~~~~

Each synchronizer's second stage drives the bypass multiplexer through a
buffer of its own, and a ``buf_16`` beside the multiplexer starts a spine.
The spine runs down the gap that is free in every tier (x of 797.6 um for the
core reset, 1353.6 um for the control reset) and along each band, with a
``buf_16`` at least every 500 um and a buffer on every branch of a fork but the
longest. Leaves take up to 16 reset pins within 150 um on a ``buf_8``
(``buf_4`` below six pins). The core reset's tree has 24 spine and 7 branch
buffers and 51 leaves for its 496 pins, the control reset's 3 spine buffers
and 5 leaves for 61 pins, and both are held as built. The data pins that the
release also reaches (the other domain's synchronizer and a scan input) get a
branch of their own, which hold repair may pad.

Recovery has room, so the tree is shaped by removal. Removal at ff needs the
release to arrive after the register's clock by the removal time (0.18 to
0.20 ns), with 0.05 ns of uncertainty, where the register's clock lags the
synchronizer's. That lag was 0.37 ns behind the back-end gate on the stock
tree, and the band trees add up to 0.13 ns between the north strip, where the
synchronizers stand, and the lower bands once routed. Every leaf therefore
releases at least 0.90 ns after the synchronizer's clock at ff, which covers a
lag of 0.50 ns with 0.10 ns in hand, and a leaf that would be faster gets a
delay cell. With the first bound of 0.70 ns, routed with the stock clock tree
and signed off (run record ``resets_33``), recovery was +9.519 ns and removal
+0.113 ns behind ``u_rst_core``, and +23.613 and +0.530 ns behind
``u_rst_ctl``.

Scan order and hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stitch keeps the chains by place, now with 1,100 flops as a hard bound
(the seven ``clk`` chains hold 1,090 or 1,091 and chain 0 holds 158). Once the
trees stand, the tree repair step orders each chain again by tree leaf: the
flops of one leaf net follow each other, leaves are split at 80 um, and runs
of leaves are reversed where that shortens the chain. Then 6,750 of the 7,782
neighbours share a leaf net, against 3,187 in the stitch's order, for 144 mm
of scan wire against 130 mm, and the chain report is written again for the
checks.

The hold repairs kept 0.15 ns at the tree step and at global route. Compared
end by end with its sign-off, release 1.2's layout read hold 0.052 ns lower at
sign-off than at the tree step at one end in a hundred, and 0.097 ns lower
than at global route, mostly on scan inputs between leaves of different
branches, which the order by leaf removes. Both steps now keep 0.10 ns, the
0.05 ns of the bar and 0.05 ns for that loss. With the stock tree this took
the hold cells from 2,451 to 1,945, of which those on shift paths from 947 to
291, and sign-off read +0.0616 ns of hold at ff in both modes (``resets_33``).

Routing at 33%
~~~~~~~~~~~~~~

With release 1.2's flow the folded netlist overflowed where the 161 um gap
west of ``u_ram_prv0_y`` and ``u_ram_prv1_c`` opens into channel 2, because
global placement put the read unit's previous-field select beside that
corner (run record ``fold_baseline``). Global placement now holds the three
stretches of channel 2 between the middle and south SRAMs to half the target
density, by partial blockages that go again before legalization. A stretch may
hold about a third of its area in cells at global route for its corners to
keep 90% of their 265 tracks, and half the density gives that once the repairs
have added their fifth. Global route then ends 21 gcell edges short instead of
3,504, and detailed routing ends clean (run record ``route_33_channel2``).

Scan
----

Scan uses mux-D flops in eight chains (``scan_in[7:0]``, ``scan_out[7:0]``),
chain 0 in the ``ctl_clk`` domain and chains 1 to 7 in the ``clk`` domain, each
inside one clock domain, stitched by placement, ordered again by clock-tree
leaf once the trees stand (Scan order and hold margin), and at most 1,100 flops
long. In the ``shift`` mode both clocks run at 40 ns, ``test_mode`` is 1,
the clock gates pass through their test enable and the reset synchronizers are
bypassed. ``scan_en`` is timed in that mode as an input of the shift clocks,
with half of the 40 ns cycle like every other port, because it switches
between the last shift and the capture edge and must reach every scan flop's
select and every clock gate's test enable within a cycle. The functional mode
holds it at 0. No chain ends on a synchronizer's first
stage. The RTL declares the scan ports and ties ``scan_out`` low, and the flow
inserts the chains.

Budgets and margins
-------------------

The interfaces leave the outside a share of their clock's cycle, in both
directions, and the block keeps the rest. The scan ports and any other port
get half of their clock's cycle, and in shift every port gets 20 ns of the
40 ns cycle.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside
     - inside
   * - window streams, in and ready
     - ``clk``, 13.333 ns
     - 6.0 ns
     - 7.333 ns
   * - vector link
     - ``clk``
     - 5.3 ns
     - 8.033 ns
   * - output stream
     - ``clk``
     - 6.7 ns
     - 6.633 ns
   * - AXI4-Lite
     - ``ctl_clk``, 26.666 ns
     - 13.3 ns
     - 13.366 ns

The budgets count from the mean clock arrival at the registers, so a port
register whose clock comes early or late takes that from its port's share. The
spread of arrivals at a clock's port registers may be 5% of that clock's
tightest inside budget, 0.332 ns for ``clk`` and 0.668 ns for ``ctl_clk``. For
``clk`` that is about the 0.4 ns of setup uncertainty that every path already
gives up.

A 1080i field has 1,036,800 output pixels in a slot of 1.25 million cycles at
60 fields per second, so the block must deliver at least 829.4 pixels per
thousand cycles, and the limit is 830. The smooth field takes 1,048,409 cycles
(Throughput), which leaves a margin of 201,591 cycles for stalls at object
edges.

The 7,632 scan flops of ``clk`` share seven chains of 1,090 to 1,091, and the
158 of ``ctl_clk`` take one (release 1.0 had 7,559 and 133). A chain of at most about 1,100 flops shifts in 44 us at
the 40 ns shift clock.

The die adds 10 um on each side of the core for the pins and for the wires to
the SRAMs' outer pins, and the core edges are snapped to the site and row grid
(0.46 um and 2.72 um), which gives the 2383.1 x 1500.6 um die of the 46%
outline.

Floorplan
---------

The outline is fixed at RTL freeze by a starting utilization of 46%: the
synthesized standard cells with scan (426,514 um2 for commit 394bb0e) over the
core area less the ten macros (2,563,907 um2), at 1.6 : 1. That gives a core of
2363.0 x 1479.7 um and, with a 10 um margin, a die of 2383.1 x 1500.6 um
(3,576,080 um2), which the specification's limits carry as the goal
``die_area_um2`` of at most 3,580,000 um2. The macros take 73% of that core,
and they block met1 to met4, on which every signal runs, so the floorplan
decides the routing.

Port buses
~~~~~~~~~~

Every queue macro is read on both ports, and the sky130 macro has the data
pins of its two ports on opposite long edges. Its port A (port 0) carries the
write data and one read, its port B (port 1) the other read. The table gives
the buses of one macro of each kind, in orientation N, as
``scripts/floorplan_buses.py`` reads them from the abstracts and the
synthesized netlist. The same script lists every macro's buses for any
floorplan record.

.. list-table:: SRAM port buses in orientation N
   :header-rows: 1

   * - macro
     - bus
     - bits in use
     - edge
     - unit
   * - queue (six)
     - write data ``din0``
     - 32 (30 samples, 2 zero)
     - south
     - ``frc_win_rd`` (write registers)
   * - 
     - read data ``dout0``
     - 30
     - south
     - ``frc_win_rd`` (P3 registers, line caches)
   * - 
     - address ``addr0``, selects
     - 9, 2
     - 7 on the west side, 2 south
     - ``frc_win_rd``
   * - 
     - read data ``dout1``
     - 30
     - north
     - ``frc_win_rd`` (P3 registers, line caches)
   * - 
     - address ``addr1``, select
     - 9, 1
     - 5 on the east side, 2 north, 2 south
     - ``frc_win_rd``
   * - vector RAM
     - ``din0``, ``dout0``, ``addr0``
     - 32, 32, 9
     - south, address 7 west
     - ``frc_blend``
   * - coefficient RAM (three)
     - ``din0``, ``dout0``, ``addr0``
     - 32, 32, 8
     - south, address 7 west
     - ``frc_regs`` (writes), ``frc_coef`` (tap word)

The line caches of a lane (luma or chroma) take the read data of that lane's
three queue macros, 180 bits from six edges. A macro's two data edges always
face two different bands, so in every arrangement at least 90 bits of each
lane must cross a tier through a gap between two macros, whichever band holds
the caches. The arrangements differ in how many bands a lane spreads over. Other buses
cross a tier too: in the mixed arrangement the 96-bit tap word (from channel 1
to the filter), the write data of ``u_ram_prv0_y``, the shared address and
select nets of the pairs whose macros stand in two tiers, and the port B
address bits that lie on a macro's port A edge. Counted tier by tier, that is
about 240 bits across the middle tier (90 of read data, the 96-bit tap word,
30 of write data, 21 shared address and select bits of pair 0 and two port B
address bits) and about 145 across the south tier (90 of read data, 30 of
write data, the 21 shared bits of pair 0 and two port B address bits).

.. list-table:: Queue read data by band, in bits (scripts/floorplan_buses.py on each floorplan record)
   :header-rows: 1

   * - arrangement
     - luma
     - chroma
     - bits that must cross a tier
   * - mixed (the plan's tiers)
     - 60 in channel 1, 90 in channel 2, 30 in the south strip
     - 30, 90, 60
     - 90 a lane
   * - lanes: one tier a lane, port A of both into channel 2
     - 90 in channel 1, 90 in channel 2
     - 90 in channel 2, 90 in the south strip
     - 90 a lane
   * - columns: each pair in one tier, both pairs' port A into one channel
     - 60 north, 90 in channel 1, 30 in channel 2
     - 30, 90, 60
     - 90 a lane
   * - center: lanes north and south of the coefficient tier
     - 90 north, 90 in channel 1
     - 90 in channel 2, 90 south
     - 90 a lane

Supply and demand
~~~~~~~~~~~~~~~~~

At 46% the lower tiers leave 314 um of gap width each, the north tier 241 um,
and the bands about 210 um of height. After the power grid a micron of gap
carries 2.17 vertical tracks on met2 and 1.04 on met4 (with the met4 straps
every 108.56 um), so a lower tier can pass about 1,000 tracks and the north
tier about 760, less some four met2 tracks at each strap's via stacks and
less the cells' own wiring in the gaps. In a band, met3 loses two of every
eight tracks where a strap's via stacks cross it. The router counts met4 at
its least pitch, so its overflow figures are not on this basis. The global routes of every
arrangement at 46% asked for about 1,000 to 1,100 tracks across each lower
tier at the busiest cut, far beyond the about 240 and 145 bits that the buses
themselves need at the middle and south tiers. Most of that is logic that
the placer spreads along the 2.4 mm bands: the line caches of a lane straddle
their tier (in ``lanes``, 175 of the 940 nets across the luma tier belong to
the luma previous-field cache, and 328 of the 1,178 across the chroma tier to
the chroma caches), and the filter, the blend and the addressing stretch along
the whole band. The run
records ``route_46_arrangements``, ``route_46_straps`` and ``route_46_caches``
give the figures of each attempt.

.. list-table:: Global routes at 46% (commit 394bb0e), gcell edges short after rerouting
   :header-rows: 1

   * - attempt
     - mixed
     - lanes
     - columns
     - center
   * - met4 straps every 27.14 um
     - 24,584
     - 21,230
     - 20,792
     - 26,958
   * - met4 straps every 108.56 um
     - 15,579
     - 16,467
     - 14,096
     - 15,806

The arrangements differ by less than the spread of the router: the mixed
arrangement moved from 22,823 to 28,797 tracks of overflow at the end of global routing
between two runs whose floorplans differ by half a micron in one gap. The
sparser met4 straps take a third off the overflow of every arrangement, and a
pitch of 217.12 um gains nothing more, so what remains is the crossing demand
itself. Holding the line caches in regions of channel 2, or placing their
registers there first, made the placement worse (97,013 to 144,957 tracks of
overflow). The mixed arrangement stays, since no other does better at 46% and
its band heights and gap widths follow the demand measured on it.

The 46% outline therefore does not route, and the goal ``die_area_um2`` stays
open in the pending list with these figures. With the sparser straps the mixed
arrangement routes clean up to 35% in a trial, and the routed layout takes
33%, where routing and timing close with a margin against the router's spread
(run record ``route_33``): a core of 2483.5 x 1553.1 um and a die of
2503.7 x 1574.0 um (3,940,761 um2, 10% over the goal). The voltage drop with
met4 straps every 108.56 um is 0.05% of the supply against the 3% budget (run
record ``signoff_routed_33``).

.. list-table:: Macro tiers of the mixed arrangement
   :header-rows: 1

   * - tier
     - macros
     - orientation
     - faces
   * - north
     - vector RAM (west), three coefficient RAMs (east)
     - FN, N, FN, N
     - port 0 down into channel 1
   * - middle
     - ``cur_y``, ``cur_c``, ``prv0_y``
     - FS, S, FS
     - port A up into channel 1, port B down into channel 2
   * - south
     - ``prv0_c``, ``prv1_y``, ``prv1_c``
     - N, FN, N
     - port B up into channel 2, port A down into the south strip

The band heights and gap widths of this arrangement follow the measured
demand of each region (flow notes, Room between the SRAMs). Frame-store and
vector inputs are on the west edge, the output stream on the east edge, and
AXI4-Lite, clocks and resets on the north edge. Scan ports are on the south
edge. Signals use met1 to met4, and the power grid met4 and met5.

Crossing census at 46%
~~~~~~~~~~~~~~~~~~~~~~

To find what asks for the tracks across the tiers, every net of the 46%
reference (mixed arrangement, met4 straps every 108.56 um, layout of commit
e55dedb and RTL 394bb0e) was classed by ``scripts/crossing_census.py``. Each
standard cell takes the unit of the nearest register, the buffers and
inverters that the layout adds are looked through, so that a buffered net
counts once with its original driver and loads, and the tracks of each net come
from the route guides. The busiest cut of each tier is the one with the most
met2 and met4 tracks, and each band's busiest cut runs across its length. The
supply is that of ``scripts/congestion_regions.py``, the free tracks of the gaps
and the east region after the grid.

.. list-table:: Tracks at the busiest cut of each tier, by kind of net
   :header-rows: 1

   * - tier
     - nets
     - tracks
     - supply
     - within one unit
     - between units
     - SRAM buses
     - clock
   * - north
     - 649
     - 751
     - 779
     - 343
     - 283
     - 97
     - 27
   * - middle
     - 928
     - 1,034
     - 1,016
     - 544
     - 323
     - 126
     - 41
   * - south
     - 1,031
     - 1,135
     - 1,016
     - 642
     - 384
     - 69
     - 40

Nets that a unit sends to itself across a tier take 46% of the tracks at the
north tier, 53% at the middle and 57% at the south. At the south tier the
largest classes are the P3 read registers and the select logic that merges
them (178 tracks), the addressing (121), the rest of
the read unit (87), the filter (59) and the chroma previous-field cache (58
within itself, 35 from the read registers). At the middle tier they are the
addressing (103), the filter (86), the read unit (65, and 59 from the read
registers to it) and the coefficient path (55). The SRAM buses take 6 to 12%
of the tracks and the clock 4%. The bands are over the census's supply as well:
channel 2 by 23% (233 tracks against 189), the south strip by 16%, channel 1
by 9%, and the north strip by 17%. The busiest cuts of channel 2, the south
strip and the south tier all lie at the wide gap east of ``u_ram_prv1_y``,
where the placer stacks the chroma previous-field cache and its select
between the read registers of ``u_ram_prv1_c`` above and below
(``lanes_units_46.png`` shows the same for the lanes arrangement).

The nets were already as many after placement (948 and 1,068 logical nets
across the middle and south tiers), so the demand is set by where the
placement puts each unit, and the route adds about 1.1 tracks a net. Every unit
whose inputs come from both long edges of the queue macros (the read registers
and select, the caches, the addressing of both ports) spreads over both sides
of the tier, since its wire length is about the same anywhere between the two
edges. The same census of the 33% layout finds nearly the same tracks (960 and
940 at the lower tiers), which routes because its gaps are 38% wider.

.. list-table:: Cells that the layout adds at 46%, by reason (census of the global-route stage)
   :header-rows: 1

   * - reason
     - cells
     - area um2
     - added in global placement, placement, tree repair, route repair
   * - buffering for slew, load and timing (rebuffer)
     - 12,591
     - 77,049
     - 8,416, 0, 3,157, 1,018
   * - slew repair on legal placement (load_slew)
     - 2,068
     - 14,874
     - 0, 778, 58, 1,232
   * - clock trees
     - 625
     - 11,098
     - tree step
   * - logic rebuilt by timing repair (remap)
     - 1,628
     - 9,538
     - 0, 0, 898, 730
   * - hold buffers
     - 1,399
     - 8,597
     - 0, 0, 405, 994
   * - port buffers, antenna cells, capacitance repair, ties and others
     - 696
     - 4,520
     - 
   * - total
     - 19,007
     - 125,676
     - 

At the end of global placement the layout has added 12,690 cells and a net
77,149 um2 (20.4% of the 378,379 um2 that synthesis writes before the scan
swap), mostly buffers on nets whose ends stand far apart. Later steps resize
or remove part of them, so the rows above, which count the cells of the
global-route stage, are not the sum of the stages. Of the logical nets, 2,057
cross a tier, and 82% of them carry buffers, 7,018 in all
(50,340 um2, with a median half-perimeter of 584 um), while 2,578 nets between
two bands carry 3,393 and the 28,324 nets inside one band or tier 6,636. The
scan enable tree takes 997 cells. Buffers carry the crossings rather than
cause them. Of the tracks across each tier 77% run on buffered nets, but
without the buffers the same nets would cross.

Targets for the 46% outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same census of the routed 33% layout and of the 35% run, whose detailed
routing stopped at 8,029 violations, shows how much of each region's supply a
route of this floorplan can use. The 33% layout, which routes clean, uses the
shares in the table, and in the 35% run the tiers rise to 72% and 77% and
channel 2 to 125%. A candidate for the 46% outline must therefore bring every region
to the share of the 33% layout. The margin of a fifth that the router's spread
between runs asks for gives 83% of supply, a weaker bar, and the lower tiers
miss both.

.. list-table:: Tracks at the busiest cut against supply
   :header-rows: 1

   * - region
     - 33% layout (routes)
     - 35% run (does not route)
     - 46% reference
     - target at 46% (share of the 33% layout)
   * - north tier
     - 768 of 1,170 (66%)
     - 769 of 1,094 (70%)
     - 751 of 779 (96%)
     - 514
   * - middle tier
     - 960 of 1,406 (68%)
     - 960 of 1,330 (72%)
     - 1,034 of 1,016 (102%)
     - 691
   * - south tier
     - 940 of 1,406 (67%)
     - 1,023 of 1,330 (77%)
     - 1,135 of 1,016 (112%)
     - 681
   * - channel 1
     - 325 of 362 (90%)
     - 327 of 338 (97%)
     - 286 of 263 (109%)
     - 237
   * - channel 2
     - 296 of 263 (112%)
     - 329 of 263 (125%)
     - 233 of 189 (123%)
     - 212
   * - south strip
     - 357 of 376 (95%)
     - 376 of 351 (107%)
     - 350 of 301 (116%)
     - 286

The band supplies count met1 and met3 only where no rail or strap via stack
lies, which the router's own capacities do not, so a band can carry more than
100% of that figure. The tier supplies are the gaps' and the east region's
free met2 and met4 tracks, less the straps. The demand at the busiest cut
hardly moves with the outline (751 to 769 at the north tier, 940 to 1,135 at
the lower tiers), because it follows from how each unit spreads, so a smaller
outline misses by the supply that it loses. At 46% the lower tiers must lose a
third and two fifths of their tracks, the north tier a third.

Candidates for the 46% outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each candidate is predicted class by class from the census at 46%, with the
classes that it removes, the nets that it adds, and the cell area that it
changes. The line-cache split is taken in its cheapest form, which a review
of the derivation proposed (design review, R33). The current-field caches stay
whole, since their port A beats already cross raw as 30 read bits, and each
far edge of a previous-field line selects its samples and sends a partial sum
of the horizontal interpolation, 12 bits a luma line and 13 a chroma line, 48
and 52 wires a lane and edge. The select steering to the far edges adds 25 to
60 wires a tier. The split removes the read-register, select and cache
classes of the previous field (271 tracks at the south tier, and up to 354 if
the read registers' nets to the rest of the read unit go as well, 129 to 188
at the middle tier). It touches neither the north tier nor the north strip.

.. list-table:: Predicted tracks at the busiest cut at 46%, against the targets
   :header-rows: 1

   * - candidate
     - north (target 514)
     - middle (691)
     - south (681)
     - cell area
   * - reference
     - 751
     - 1,034
     - 1,135
     - 
   * - previous-field caches split by port edge, partial sums at the far edges
     - 751
     - 919 to 1,013
     - 906 to 1,024
     - +1,080 cache flops, at least +45,000 um2
   * - columns arrangement (its census)
     - 1,350
     - 1,155
     - 810
     - none
   * - filter held in channel 1 and the north gaps (R19)
     - about 800
     - about 1,110 (the 160 interpolated sample bits cross from channel 2)
     - about 1,075
     - none
   * - pin windows beside each interface (R22)
     - 751
     - about 1,010
     - about 1,100
     - none
   * - scan enable beside the root clock gates (R23)
     - about 745
     - about 1,015
     - about 1,115
     - none
   * - clock trees built for the bands
     - about 740
     - about 1,015
     - about 1,120
     - part of 19,700 um2 of trees and hold buffers
   * - clock gates for the 4,728 enable registers
     - about the same
     - about the same
     - about the same
     - about -41,000 um2 net of the gates
   * - slew limit of the Liberty, so that repair sizes before it buffers
     - the same
     - the same
     - the same
     - part of 77,149 um2 of placement buffering
   * - all of these but the columns arrangement and R19
     - about 735
     - 860 to 955
     - 840 to 960
     - about -40,000 um2

The split brings the lower tiers to 89% to 101% of supply, so it would not
pass even the weaker bar, and nothing touches the north tier, which stays at
about 94%, because its crossings are the coefficient path, the blend and the
filter in the north gaps. The combination misses the targets of the 33%
layout by about 220 tracks at the north tier and 160 to 280 at each lower
tier. Binding each line's reads to one port, which would spare the doubled
cache entries, loads port A with half the reads on top of 0.57 writes a
cycle. At a slope of 3 pixels (24 pixels between block vectors) the four
ports carry 0.98 to 1.14 beats a cycle each, and the port A half would need
1.12 to 1.29 (estimates from the demand at one pixel per cycle), so the
24-pixel stress field would overrun its 1.25 million cycles. No candidate
therefore goes ahead as a change of the read path, the RTL of commit 394bb0e
stays, and so does the mixed arrangement. The changes that cost no function were still laid out at 46%,
because their effect on placement can only be measured. They are the clock
trees built for the bands (run record ``route_46_trees``), the slew limit of
the Liberty and clock gates for the enable registers (``route_46_area``).

The clock gates did better than predicted. Their census (``make
crossing_census GATES=1``) finds 594, 959 and 999 tracks across the north,
middle and south tiers, 21%, 7% and 12% fewer than the reference, because the
enable nets of the registers were a large part of the nets that units send to
themselves (642 tracks at the south tier before, 464 after), while the gated
clocks add 76 tracks there. That is still 80, 268 and 318 tracks over the
targets, and the layout leaves 10,323 gcell edges short. Scaled by the
measured effect of the gates, the combination with the cache split would come
to about 580, 850 to 940 and 800 to 900 tracks, over every target still.

Release 1.3: the field timing ECO
---------------------------------

Release 1.3 added the field timer (Field timing status) to the routed layout
of release 1.2 as a functional ECO (release commit e6c628e). Release 1.2's RTL,
constraints, testbench and scripts stayed as they were, the RTL and testbench
changes were patches applied to a copy of the source, and the ECO was a
scripted layout stage on release 1.2's routed database. The patches, the
stage and the ECO's sign-off configuration are kept in that release's
history. The timer is now part of the source (Source changes after freeze),
and this section records how the ECO was derived. The figures below are
estimates from synthesis of the patched RTL and of the unit alone, unless a
run record is named.

Cells and registers
~~~~~~~~~~~~~~~~~~~

The unit holds 98 flops. Synthesis of the whole patched RTL gives 29,871 cells
against release 1.2's 29,335 (536 more, 7,790 registers against 7,692), but
most of the difference is synthesis restructuring the read multiplexer and the
write decoder of the register port. The ECO does not take that netlist.
Instead, the unit is synthesized alone together with its glue
(``eco/frc_field_timer_eco.sv``), which rebuilds the register port's write
strobe and read load from the nets that release 1.2 already has, and ORs the
unit's read word into the D input of the 24 low read data flops. In the cycle
in which the read data register loads a register's value, release 1.2's D
input carries 0 at the three new addresses, so the OR gives the patched
function, and the equivalence check proves it against the patched synthesis.
That netlist has 309 cells, 98 of them flops, and 3,690 um2, or about 4,300
um2 once the flops are swapped for their scan twins, about 0.9% of release
1.2's 504,142 um2 of standard cells.

The IHP reference is synthesized from the same patched RTL (``make
eco_synth_ihp``), and its post-synthesis timing at its slow corner is checked
as release 1.2's is (``make eco_sta_ihp``). It meets 75 MHz with 4.502 ns of
slack, against 4.657 ns for release 1.2, on a path outside the new unit.

.. list-table:: Registers of the field timer
   :header-rows: 1

   * - register
     - bits
     - clock
     - clock gate below the root
     - reset
   * - running count
     - 24
     - output group's gated clock
     - inferred, enable FIELD_ACTIVE
     - none, loaded at each start
   * - field's budget copy
     - 24
     - output group's gated clock
     - none, its hold multiplexer is shared with the start-cycle select
     - none, loaded at each start
   * - FIELD_CYCLES
     - 24
     - output group's gated clock
     - inferred, enable at the field end
     - core
   * - pass register
     - 1
     - output group's gated clock
     - none
     - core
   * - FIELD_BUDGET
     - 24
     - ``ctl_clk``
     - inferred, enable at a write to 0x018
     - control
   * - OVERRUN
     - 1
     - ``ctl_clk``
     - none
     - control

Clocks and idle power
~~~~~~~~~~~~~~~~~~~~~

Every core register of the unit sits below the output group's root gate, which
is closed in idle, and FIELD_BUDGET is behind an inferred gate, so 97 of the 98
flops are behind gates and the share stays at 98.3%. In idle only OVERRUN and
the clock pins of the two inferred gates on ``ctl_clk`` toggle. From release
1.2's census (about 1.6 uW for each flop's clock pin at 75 MHz with the
workload's gating) that is about 3 uW at 37.5 MHz, against release 1.2's idle
power of 2.30 mW. At full load the count, the budget copy and the pass register
clock in every cycle of a field. At about 3 uW for a flop clocked in every
cycle, that and the gates' own clock pins come to about 0.16 mW, and the
counter's data about 0.02 mW more, so full-load power should rise by about
0.18 mW (0.3%) and the idle share stay at 4.0%.

In the ECO, the gates and flops of the core half hang on the output group's
gated clock, and those of the control half on the ungated ``ctl_clk`` tree,
near where they are placed (Placement and scan gives the branch that the core
half needs). Release 1.2's worst clock-pin
slew at tt is 149.5 ps against the 150 ps limit, and its worst hold slack at ff
is 26 ps. A new pin on a leaf net slows its slew and delays the clock of every
flop on it, which eats hold slack of the paths that those flops capture. The
script therefore takes leaves whose slew leaves room for the new pins and whose
flops have hold slack to spare, and adds a clock buffer rather than load a leaf
past that. Hold at ff is read again after placement, before routing.

Timing
~~~~~~

The longest new path is the increment of the running count, which starts at
the sequencer's start flop. That flop stands in the west half of the core,
about 900 um from the register port, so the unit's synthesis takes 3 ns for
its clock-to-output and wire. Sign-off derates every delay by 5%, which on a
path of about 12 ns is 0.6 ns, so synthesis takes 1.0 ns of uncertainty, the
0.4 ns setup uncertainty and that derate. The 24-bit increment is a ripple
chain of about 20 cells, and the path ends at FIELD_CYCLES with 0.50 ns of
slack in synthesis at ss under those margins, and 1.68 ns by synthesis's
estimate of the layout. The 24-bit compare of the pass runs in parallel and is
shorter. The paths between the domains are the budget into the core copy
(from ``ctl_clk`` to ``clk``), the pass into OVERRUN and FIELD_CYCLES into the
read data (from ``clk`` to ``ctl_clk``). Each has a whole ``clk`` cycle, as
the existing paths between the domains do, and like them needs hold buffers
against the 0.3 ns of extra uncertainty between the clocks. The read path adds
one AND-OR level at the read data flops, whose paths from the AXI4-Lite ports
have over 10 ns of slack in release 1.2.

Placement and scan
~~~~~~~~~~~~~~~~~~

The unit's inputs come from the register port, at the north edge near x =
1,300 to 1,470 um, from the sequencer's active flop and the output FIFO's
end-of-field flop next to it, and from the start flop far to the west. The
script places each new cell at the centre of the pins that it connects to and
legalizes only the new cells, every cell of release 1.2 held in place, so the
unit lands in the gap between the first two coefficient RAMs and along the
north strip beside the register port (x = 1,126 to 1,532 um, y = 1,372 to
1,563 um), where the 33% layout leaves free sites.

The output group's tree has all its leaves at the output formatter in the
south-east corner, about 1,000 um east and 900 um south of the unit, so the
core half does not hang on one of its leaves. It gets a branch of its own from
the output of the root gate ``u_cg_out``: a delay cell and a driver beside the
gate, about 600 um of wire along the north strip, and buffers at the unit for
the new gates and for the flops without a gate.

Fill is taken out first and put back in the gaps that remain at the end.
Sign-off's frozen check leaves fill cells out of its counts, so that costs no
target.

The new flops become scan flops. The 25 flops of ``ctl_clk`` join chain 0,
which then holds 158, and the 73 flops of ``clk`` go into the ``clk`` chains
that pass nearest. The stitch keeps chains within 5% of 1,100 flops (1,155),
and so does the floorplan check. Only chains 4 and 6 pass the unit closely, and
the next chain's nearest link lies about 480 um away each way, so the two take
36 and 37 flops and hold 1,116 and 1,117. The longest chain then shifts in
44.7 us instead of 43.2 us. Each group is inserted between two neighbouring
flops of its chain, in the order of their places.

ECO targets
~~~~~~~~~~~

The frozen check compares the ECO's layout with release 1.2's routed DEF and
keeps its ports, pins, pin order, outline and placement. Its figures get these
targets in the ECO's sign-off configuration:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - cells added
     - at most 400, fill not counted
     - 308 of the unit's netlist (its tie cell is dropped) and up to about 90
       hold, clock and repair buffers
   * - cells removed
     - 0, fill not counted
     - no cell of release 1.2 goes away
   * - cells resized or moved
     - 0
     - no cell of release 1.2 is touched
   * - nets of release 1.2 rerouted
     - at most 300
     - about 95 existing nets gain or lose a pin (52 port and register
       outputs, 24 read data inputs, clock leaves, ``scan_en``, the broken
       chain links), plus neighbours that the router rips up

Sign-off's figure of rerouted nets also counts every new net, so its goal in
the ECO's configuration is 700, the 300 nets of release 1.2 and up to 400 new
ones, and the stage's own log gives both parts. The other bars are release 1.2's: every sign-off check at every corner, and
the project's own checks on the ECO's routed netlist (scan, four-state reset,
reset runs, port clocks, power and floorplan).

Source changes after freeze
---------------------------

The RTL was frozen at commit 394bb0e. The first change since is the field
timer of release 1.3, with its hookup in the register port and the top level,
which entered the source exactly as release 1.3 shipped it. Release 1.3 kept the
frozen RTL and carried the timer as a patch, because its layout was closed
and the change went in as an ECO. The next layout is rebuilt from synthesis,
and the testbench that reads the three registers is now the project's own, so
the timer is synthesized with the rest of the block for both kits and the
patch is gone. Synthesis of the folded RTL for sky130 gives 29,871 cells and
7,790 registers, the same netlist that the ECO's sign-off used as its
equivalence reference. Function, ports and registers are those of release 1.3.
Any further change to the RTL needs a reason from a report, a review or a
failing test, and is listed here with it.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The core reset clears the coefficient acknowledgement, a status copy of
       the field-active flag, FIELD_COUNT and FIELD_CYCLES at a ``clk`` edge
       instead of asynchronously, and FIELD_CYCLES moves to the free clock
     - A report showed that an asynchronous clear of the acknowledgement can
       reach some control registers before a ``ctl_clk`` edge and others after
       it, which loses a response or gives two, and that a read of these words
       as the reset asserts can mix old and cleared bits (Resets). The check
       ``make check_reset_crossings`` fails on the RTL before the change.
   * - A held first beat of the next field no longer counts as intake work
     - A report showed the intake, front-end and back-end gates held open
       through blanking while some but not all first beats of the next field
       waited, against the idle row of the interface and the idle power cap
       (Idle and clock gating). The testbench run ``held_first_beats`` fails
       on the RTL before the change.
