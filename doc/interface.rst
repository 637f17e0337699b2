Pileus-FRC interface
====================

The block has a core clock domain (``clk``) that carries the vector link, the
two window streams and the output stream, and a control domain (``ctl_clk``)
that carries the AXI4-Lite register port. The function is defined in the
specification (Pileus-FRC specification). Every stream follows the AXI4-Stream
valid/ready rule: a beat moves on a rising edge where both valid and ready are
high, and a source never lowers valid or changes data before the beat moves.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctl_clk``
     - in
     - 1
     -
     - control clock, 37.5 MHz, lags ``clk`` by 0 to 0.6 ns
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``ctl_clk``
     - write address (byte address, bits 1:0 ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``ctl_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``ctl_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``ctl_clk``
     - ignored, every write is a full word
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``ctl_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``ctl_clk``
     - always OKAY (0)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``ctl_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``ctl_clk``
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``ctl_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``ctl_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``ctl_clk``
     - always OKAY (0)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``ctl_clk``
     - read data handshake
   * - ``mv_valid``, ``mv_ready``
     - in, out
     - 1
     - ``clk``
     - vector link handshake
   * - ``mv_data``
     - in
     - 32
     - ``clk``
     - header (phase, parity and field number) or vector word
   * - ``mv_header``
     - in
     - 1
     - ``clk``
     - the beat is a header
   * - ``s_cur_tdata``
     - in
     - 64
     - ``clk``
     - current-field window beat, with the field number in ``[63:60]`` of the first beat
   * - ``s_cur_tvalid``, ``s_cur_tready``
     - in, out
     - 1
     - ``clk``
     - handshake
   * - ``s_cur_tlast``, ``s_cur_tuser``
     - in
     - 1
     - ``clk``
     - end of window line, first beat of field
   * - ``s_prv_*``
     -
     -
     - ``clk``
     - previous-field window stream, as ``s_cur_*``
   * - ``m_out_tdata``
     - out
     - 32
     - ``clk``
     - output pixel
   * - ``m_out_tvalid``, ``m_out_tready``
     - out, in
     - 1
     - ``clk``
     - handshake
   * - ``m_out_tlast``, ``m_out_tuser``
     - out
     - 1
     - ``clk``
     - last pixel of a stripe line, first pixel of the field
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains (``scan_out`` is low until the chains are inserted)

Registers
---------

Registers are 32 bits wide at 12-bit byte addresses. Reads of unmapped
addresses return 0, writes to them and to read-only registers are ignored, and
every response is OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x46524301
     - block identifier and version
   * - 0x004
     - CTRL
     - RW
     - 0
     - ``[0]`` TABLE_LOAD
   * - 0x008
     - STATUS
     - RO
     -
     - ``[0]`` TABLE_WRITABLE, ``[1]`` FIELD_ACTIVE, ``[2]`` CORE_IN_RESET, ``[31:16]`` FIELD_COUNT
   * - 0x00C
     - FIELD_SIZE
     - RW
     - 0x021C0780
     - ``[11:0]`` width ``W``, ``[25:16]`` height ``H``
   * - 0x010
     - STRIPE_BLOCKS
     - RW
     - 12
     - ``[3:0]`` stripe size ``n`` in blocks
   * - 0x014
     - FIELD_CYCLES
     - RO
     - 0
     - ``[23:0]`` core cycles of the last completed field, saturating at
       0xFFFFFF
   * - 0x018
     - FIELD_BUDGET
     - RW
     - 0x1312D0
     - ``[23:0]`` cycle budget of a field (1,250,000 by default)
   * - 0x01C
     - OVERRUN
     - RW1C
     - 0
     - ``[0]`` a field has passed its budget; write 1 to clear
   * - 0x400 + 4e
     - COEF0[e]
     - RW
     -
     - bits 31:0 of coefficient entry ``e`` (0 to 255)
   * - 0x800 + 4e
     - COEF1[e]
     - RW
     -
     - bits 63:32 of entry ``e``
   * - 0xC00 + 4e
     - COEF2[e]
     - RW
     -
     - bits 95:64 of entry ``e``

Unused register bits read as 0. TABLE_WRITABLE is 1 while TABLE_LOAD is set,
no field is active and the core is out of reset. FIELD_ACTIVE is 1 from the
start of a field to its end. CORE_IN_RESET is the core's reset state as seen in
the control domain. FIELD_COUNT counts fields completed since the last core
reset, modulo 65,536. Values outside the legal geometry (specification, field
geometry) give an undefined output but never stop the block from accepting a
core reset.

STATUS is sampled at the ``ctl_clk`` edge that accepts the read. FIELD_ACTIVE
and FIELD_COUNT are the core's values at that edge (from before an edge that
both clocks share, or from after it in a simulation without delays), and a core
reset clears them at the first ``clk`` edge after it asserts, as it clears
FIELD_CYCLES. CORE_IN_RESET, and the core term of TABLE_WRITABLE, change at the
second ``ctl_clk`` edge after the core's synchronized reset changes. A control
reset alone also sets CORE_IN_RESET until the control domain has seen the core
again, so a read accepted at the fourth ``ctl_clk`` edge after ``ctl_rst_n``
rises returns 1, and one accepted at a later edge returns the core's state.

A write to FIELD_SIZE or STRIPE_BLOCKS is used from the next field start on,
and the field in progress keeps its copy. A header taken early does not fix the
geometry of its field. To change the geometry at a known field, software sets
TABLE_LOAD, waits for TABLE_WRITABLE, writes the registers and clears
TABLE_LOAD. The next field to start then uses the new values, and FIELD_COUNT
tells which field that is.

FIELD_CYCLES, FIELD_BUDGET and OVERRUN are new in release 1.3. Release 1.2
reads 0 at their addresses. A field starts in the first core cycle in which
FIELD_ACTIVE is 1 and ends in the first cycle in which its last pixel is in the
output FIFO, the last in which FIELD_ACTIVE is 1. The running count of a field
is 1 in its start cycle and grows by one in each later cycle of the field, up to
0xFFFFFF. When the field ends, FIELD_CYCLES takes the count of its end cycle,
which is the field's length in core cycles, and keeps it until the next field
ends. A field that is dropped by a core reset never ends and leaves no length.

At the ports, the start cycle is the cycle before ``mv_ready`` first rises
after the field's header was accepted. A header that is dropped for its field
number (specification, field numbers) raises ``mv_ready`` too, without a
start. The end cycle is the cycle before the
field's last pixel is first offered on ``m_out`` (``m_out_tvalid`` high),
provided that no earlier pixel is still waiting in the output FIFO. That holds
whenever ``m_out_tready`` has been high in every cycle from the field's start
cycle until its last pixel is offered. The length is then the number of cycles from the rise of
``mv_ready`` to the first offer of the last pixel, both counted. After cycles
with ``m_out_tready`` low, that count is at least the length and at most the
length plus the number of those cycles. ``mv_ready`` rises in the cycle after
the start whether or not a vector is offered. For example, a
field whose ``mv_ready`` rises in cycle 100 and whose last pixel is first
offered in cycle 5,099 has a length of 5,000, with its start in cycle 99 and
its end in cycle 5,098.

A field uses the budget that FIELD_BUDGET holds in its start cycle. It passes
its budget in the cycle of the field in which its running count becomes the
budget plus one, so a budget of 0 is passed in the start cycle of every field, and one of
0xFFFFFF is never passed because the count saturates. OVERRUN is set at the
``ctl_clk`` edge that ends that cycle, or at the next core edge when that is
not a ``ctl_clk`` edge. It therefore holds 1 from the first or the second core
cycle after the pass.

At an edge that both clocks share, ``ctl_clk`` follows ``clk`` by 0 to 0.6 ns.
The control domain's flops then take the core registers' values from before
that edge, as the timing of the paths between the domains ensures. A
simulation without delays, in which ``ctl_clk`` lags, takes the new values
instead, so there a pass in a cycle that begins at a ``ctl_clk`` edge sets
OVERRUN at that edge, two core cycles (one ``ctl_clk`` cycle) earlier. The rows below give both outcomes
where they differ. It then stays set until software writes 1 to bit 0. A write of 0 leaves
it. A field that ends in the cycle in which it passes its budget sets OVERRUN
and leaves a FIELD_CYCLES of its budget plus one. A field whose length equals
its budget never sets OVERRUN.

A core reset alone clears FIELD_CYCLES and drops the running count with the
field in progress. FIELD_BUDGET and OVERRUN keep their values. A control reset
alone returns FIELD_BUDGET to 1,250,000 and OVERRUN to 0, and keeps
FIELD_CYCLES and the running count. The field in progress keeps the budget that
it took at its start. A field that passes its budget while the control domain
is in reset does not set OVERRUN. If a control reset asserts during a field's
start cycle, the budget that the field takes may mix old and default bits, so
only whether that field sets OVERRUN is affected.

Coefficient words have no reset value. An access to a coefficient word waits
until no field is active, so its response can take as long as the rest of the
field in progress. With no field active, the core out of reset and no other
coefficient access ahead, the response rises at the fourth ``ctl_clk`` edge
after the edge that accepts the access. In a simulation without delays it rises
at the third when the core's acknowledgement changes at an edge that both
clocks share, as it does when the back end's clock gate is already open.

Timing of transfers
-------------------

* A write completes when both the address and the data have been accepted; the
  block accepts them together. For a register, ``bvalid`` rises at the
  ``ctl_clk`` edge that accepts the transfer, so the response can be taken at
  the next edge. For a coefficient word it rises after the core's
  acknowledgement.
* For a register read, ``rvalid`` rises with the read data at the edge that
  accepts the address, so the data can be taken at the next edge. For a
  coefficient word it rises after the core's acknowledgement.
* One write and one read can be in progress at the same time.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read and a write of one register in the same cycle
     - the read returns the value before the write
   * - a coefficient read and write both pending
     - when both arrive in the same cycle, or both wait for a field to end, the write is performed first and a read of the same word returns the new value; a read taken one control cycle before the write is performed first and returns the old value; at any other spacing the access accepted first is performed first
   * - a coefficient access or TABLE_LOAD set while a field is active
     - the field finishes with the old table, the access follows, and no new field starts until the access is done and TABLE_LOAD is clear
   * - a header while a field is active
     - held in the next-field register and used by the next field whose window beats carry the same field number
   * - a geometry register write while a field is active, or after the next header was taken
     - the field in progress keeps its geometry, and the write is used from the next field start
   * - a control reset at the cycle in which the next field's configuration is copied
     - the copy is discarded, and the field starts only once the control domain is out of reset, with the values the registers hold then
   * - a second header while one is held
     - ``mv_ready`` stays low until the first is taken at a field start
   * - vector beats of the next field while a field is active
     - ``mv_ready`` stays low until that field starts
   * - window beats of the next field while a field is active
     - ``s_cur_tready`` and ``s_prv_tready`` stay low until the field in progress has ended; each intake then takes the first beat of the next field (and at most one more) and holds it until that field starts
   * - held header and window beats with different field numbers
     - the streams that are behind drop their field and wait for their next one (specification, field numbers); no pixel is produced from a mixture of fields
   * - vector RAM writes against blend reads
     - the vector intake writes row ``r`` only when the blend has finished with row ``r - 4``, and a stripe only when the blend has finished the stripe before it, so no vector is overwritten before its last use and no vector is read before it is written
   * - saved-column banks
     - stripe ``s`` reads bank ``s mod 2`` while stripe ``s + 1`` writes bank ``(s + 1) mod 2``
   * - queue writes against reads of the same slot
     - a slot is written only after it is freed, and a line is read only after all its beats are written, so they never meet; the order of a write and a read on different slots of one macro is free
   * - current-field port A
     - a read needed at once takes precedence over a pending write, which then waits
   * - transfers while a domain is in reset
     - every ready and valid of that domain is low and no transfer is accepted
   * - the first cycle after a reset ends
     - no transfer is taken at the first two edges of its clock after the reset input rises, and a transfer offered from the first of them is taken by the fourth
   * - a core reset during a coefficient access
     - the access is held and completes after the core leaves reset, with exactly one response; if the core reset asserts as the acknowledgement is taken, the transfer completes at once or after the reset, and the word may be written twice with the same value
   * - a control reset during a coefficient access
     - the access is dropped without a response; if the core has already written the word, the word holds the new value
   * - beats after a core reset
     - vector beats are discarded until a header and window beats until a beat with ``tuser``, and the field numbers then decide at which field the streams meet
   * - vector and window beats of the next field
     - taken only once the field in progress has at most 17 of its pixels not yet accepted on ``m_out`` before the edge that takes the beat (the 16-entry output FIFO and the output register)
   * - an idle block
     - when no field is in progress and no input valid has been high in the current cycle or the 7 before it, ``mv_ready``, ``s_cur_tready`` and ``s_prv_tready`` are low (the intake gate is closed), whichever first beats of the next field are held, unless the next field's start condition holds (its start cycle then follows within four cycles), or all three are held with different field numbers and a stream is being dropped; a header offered to the idle block waits at most 2 cycles for ``mv_ready``
   * - a pass of the budget and a write of 1 to OVERRUN that take effect at the same ``ctl_clk`` edge
     - OVERRUN stays set
   * - a write to FIELD_BUDGET around the start of a field
     - the field uses the value held in its start cycle: a write accepted at the edge that begins that cycle is used by the field, and one accepted at the edge that ends it, or later, from the next field start on; in a simulation without delays a budget of 0 written at the edge that begins the start cycle is copied but not passed, so that field sets no OVERRUN
   * - a read of FIELD_CYCLES accepted at the edge that ends a field's end cycle
     - the read returns the length of the field before (the new length in a simulation without delays); a read accepted at any later edge returns the new length
   * - a read of OVERRUN accepted at the edge at which a pass sets it
     - the read returns the value before the pass; a read accepted at any later edge returns 1
   * - a field that ends in the cycle in which it passes its budget
     - OVERRUN is set and FIELD_CYCLES is the budget plus one
   * - a core reset that asserts in the cycle of a pass or in the cycle after
     - the order is free: OVERRUN may or may not be set by that pass
   * - a read of FIELD_CYCLES or STATUS accepted as a core reset asserts
     - the read returns the values before the reset or those after it (FIELD_CYCLES the old length or 0), never a mixture of the two
   * - ``m_out_tready`` low
     - the pipeline fills the 16-entry output FIFO and the front end stops issuing; no pixel is lost
