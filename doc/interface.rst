=========
Interface
=========

The engine takes returns on four ingress lanes, sends closed columns out on one AXI4-Stream port, and has an AXI4-Lite register port and a JTAG TAP.
The window, merge and drain rules that decide the stream's content are in the Specification, and the port timing budgets in the Integration notes.

rib_top ports
=============

Lane L uses bit L of ``in_valid`` and ``in_ready`` and bits [48L+47:48L] of ``in_data``.
Every output is driven from a flop, and there is no combinational path from an input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 13 50

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``in_valid``
     - in
     - 4
     - ``clk``
     - ingress word valid, per lane
   * - ``in_ready``
     - out
     - 4
     - ``clk``
     - ingress ready, per lane
   * - ``in_data``
     - in
     - 192
     - ``clk``
     - four 48-bit ingress words
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - stream beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - stream beat taken
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - two slot words
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat (255) of a frame
   * - ``m_axis_tuser``
     - out
     - 13
     - ``clk``
     - ``{layer[1:0], column[10:0]}``
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``axil_clk``
     - write byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``axil_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     - ignored, a write always writes the whole register
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``axil_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``axil_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - ``axil_clk``
     - read byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``axil_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``axil_clk``
     - read data handshake
   * - ``tck``
     - in
     - 1
     -
     - JTAG clock
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck`` rising
     - JTAG mode select and data in
   * - ``trst_n``
     - in
     - 1
     - async
     - JTAG reset, active low
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - JTAG data out, 0 outside Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, also opens the clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - takes the resets from the ports, held at 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - scan chain outputs, 0 in the RTL and stitched by the flow

The parameter ``IDCODE`` (32 bits, default ``32'h1A5B_0001``, bit 0 must be 1) sets the TAP's IDCODE and the ID register.

rib_slice ports
===============

Every slice output is driven from a flop.
Every input is registered at the slice edge before use, except ``clk``, ``rst_n`` (registered once inside), ``scan_en`` and ``test_mode``.
The parameter ``LIST_DEPTH`` (3 or 4, default 4) sets the number of slot SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized in the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chains, unused and 0 in the RTL
   * - ``rx_valid``
     - in
     - 1
     - item valid, sent only against a credit, at most one a cycle
   * - ``rx_data``
     - in
     - 49
     - slice item
   * - ``rx_credit``
     - out
     - 1
     - pulse, one queue entry freed
   * - ``rx_ready``
     - out
     - 1
     - high when out of reset, not clearing and not in BIST
   * - ``dr_req``
     - out
     - 1
     - column ready to drain, held until granted.
       Low while the slice clears its cells.
       Falls without a grant from the second ``clk`` edge after a lane-enable token arrives, and the top grants no slice from the second cycle after the join's base advance until the cycle after the token reaches it.
   * - ``dr_grant``
     - in
     - 1
     - one-cycle grant, taken only while ``dr_req`` is high
   * - ``dr_valid``
     - out
     - 1
     - drain beat valid, exactly 32 beats on consecutive cycles a fixed delay after each grant
   * - ``dr_data``
     - out
     - 128
     - ``{slot3, slot2, slot1, slot0}`` of one row
   * - ``cfg_clear``
     - in
     - 1
     - flush pulse: reset the functional state, take the ``cfg_`` values, clear all cells.
       A drain in progress stops, with at most one more ``dr_valid`` beat, in the cycle after the pulse.
   * - ``cfg_sort_key``
     - in
     - 1
     - 0 reflectivity, 1 range
   * - ``cfg_range_gate``
     - in
     - 16
     - range gate
   * - ``cfg_start_col``
     - in
     - 11
     - first column to drain
   * - ``cfg_lane_en``
     - in
     - 4
     - lanes active after the flush
   * - ``evt_insert``, ``evt_duplicate``, ``evt_below``, ``evt_push_out``, ``evt_late``
     - out
     - 1 each
     - one-cycle event pulses
   * - ``bist_start``
     - in
     - 1
     - pulse
   * - ``bist_busy``
     - out
     - 1
     - march test running
   * - ``bist_fail``
     - out
     - 4
     - per slot SRAM, held until the next start or ``rst_n``

The ``cfg_`` values are stable whenever ``cfg_clear`` pulses and while the engine runs.
``rx_ready`` and ``dr_req`` are low from the second ``clk`` edge after a ``cfg_clear`` or ``bist_start`` pulse, and until then show the state from before it.
With ``LIST_DEPTH`` 3, slot 3 is always zero.

Data formats
============

Ingress word, 48 bits
---------------------

=========  ===============  ===============================================
Bits       Field            Note
=========  ===============  ===============================================
[47]       marker           1 for a column-close marker
[46:40]    channel          row, 0 to 127
[39:29]    column           compared modulo 2048
[28:13]    range
[12:5]     reflectivity
[4:0]      pulse width
=========  ===============  ===============================================

A marker uses only bit 47 and the column.
A marker for column c on a lane says that the lane sends nothing more for any column up to c, and a return for column c says the same for every column before c.

Slot word, 32 bits
------------------

=========  ===============  ===============================================
Bits       Field            Note
=========  ===============  ===============================================
[31]       valid            an empty slot is all zeros
[30:29]    lane             ingress lane of the return
[28:13]    range
[12:5]     reflectivity
[4:0]      pulse width
=========  ===============  ===============================================

Slice item, 49 bits (``rx_data``)
---------------------------------

=========  ===============  ===============================================
Bits       Field            Note
=========  ===============  ===============================================
[48:47]    kind             0 return, 1 close, 2 lane disable, 3 lane enable
[46:45]    lane
[44:34]    column           last column closed (close), base - 1 (enable)
[33:29]    row index        row / 4
[28:13]    range
[12:5]     reflectivity
[4:0]      pulse width
=========  ===============  ===============================================

A return goes to slice row mod 4, and the other kinds go to all four slices.

Stream frame
------------

A frame is one column, 256 beats long, in four layers of 64 beats.
Layer k carries slot k of every row.

=================  ==========================================================
Beat n = 64k + b   Content
=================  ==========================================================
``tdata[31:0]``    slot k of row 2b
``tdata[63:32]``   slot k of row 2b + 1
``tuser[12:11]``   k
``tuser[10:0]``    column
``tlast``          1 on beat 255 only
=================  ==========================================================

While the engine runs, frames come out in column order from START_COL on, one for each column.
The stream keeps the AXI4-Stream rules: ``m_axis_tvalid`` is never withdrawn before the beat is taken, and data is held until ``m_axis_tready``.
Whether ``m_axis_tvalid`` has gaps inside a frame is free, but while ``m_axis_tready`` stays high a frame takes 256 cycles and consecutive frames start at least 258 cycles apart (exactly 258 when the stream is the limit).

Ingress handshake
=================

A word is taken at each ``clk`` edge at which ``in_valid`` and ``in_ready`` of its lane are both high.
The engine puts no rule on ``in_valid`` or ``in_data`` between transfers.
``in_ready`` of a lane is low during ``rst_n``, while the engine is not running, while the lane is not active, and when the lane's skid buffer is full (a return waiting ahead of the window, or no credit for its slice).

AXI4-Lite registers
===================

Accesses
--------

The bridge starts a write once both ``awvalid`` and ``wvalid`` are high, and then raises ``awready`` and ``wready`` together for one cycle.
It starts a read on ``arvalid`` in the same way.
When a read and a write both wait, it starts the one whose type differs from the last access it served, or the write if it has served none since ``axil_rst_n``.
One access is handled at a time, and a new one is not accepted until the response of the last has been taken.
The access is performed in the core, and then the response is given:

- OKAY for a mapped address, with read data for a read.
- SLVERR for an address that is not in the map, or when the core reset stopped the access (see below).
  An access answered with SLVERR has no effect.

With the core out of reset, ``rvalid`` or ``bvalid`` rises at the third ``axil_clk`` edge after the edge that completes the address phase.
Two of those three cycles are spent on timing between the clocks.
The core takes an access one ``clk`` cycle after it first sees the request, so the address, direction and write data are stable for a whole ``axil_clk`` cycle when it uses them.
It acknowledges the access two ``clk`` cycles after it takes it, so the read data is stable for a whole ``axil_clk`` cycle before the bridge samples it.

An address that is not a multiple of 4 is not in the map.
A write to a read-only register is ignored and answered OKAY.
Unused bits read as 0.
A write takes effect in the core at some cycle between its acceptance and its response, and a read samples the core within the same span.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 16 51

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - ``IDCODE``
     - the ``IDCODE`` parameter
   * - 0x04
     - CTRL
     - RW
     - 0x000000F0
     - [0] ENABLE, [1] SORT_KEY, [7:4] LANE_EN
   * - 0x08
     - RANGE_GATE
     - RW
     - 0x00000000
     - [15:0] range gate
   * - 0x0C
     - START_COL
     - RW
     - 0x00000000
     - [10:0] first column
   * - 0x10
     - STATUS
     - RO
     - 0x00000002, then 0x00000000 when the clear ends
     - engine, clear and BIST state, active lanes, base (table below)
   * - 0x14
     - BIST_RESULT
     - RO
     - 0x00000000
     - [15:0] slot SRAM fail bits, slice s at [4s+3:4s], [19:16] store SRAM fail bits
   * - 0x20
     - ACCEPTED
     - RO
     - 0
     - returns taken at ``in_`` (markers are not counted)
   * - 0x24
     - BEHIND
     - RO
     - 0
     - returns dropped at the window stage
   * - 0x28
     - INSERTED
     - RO
     - 0
     - returns that changed their list
   * - 0x2C
     - DUPLICATE
     - RO
     - 0
     - returns dropped as near-duplicates
   * - 0x30
     - BELOW
     - RO
     - 0
     - returns dropped below a full list
   * - 0x34
     - PUSHED
     - RO
     - 0
     - slots pushed out of a full list
   * - 0x38
     - LATE
     - RO
     - 0
     - returns dropped for a column that their slice had drained
   * - 0x3C
     - FRAMES
     - RO
     - 0
     - frames completed on the stream

All values are reset by ``rst_n`` alone.
Reads of CTRL, RANGE_GATE and START_COL give the last written values, which are not always the active ones (see the Specification, Configuration and control).
=========  ===============  ==========================================================
Bits       STATUS field     Meaning
=========  ===============  ==========================================================
[0]        ENABLED          the engine runs (flush and clear done)
[1]        CLEARING         a slice clear is in progress
[2]        BIST_BUSY        from an accepted start to the end of the march test
[3]        BIST_DONE        set when the march test ends, cleared by the next accepted start
[4]        BIST_FAIL        any bit of BIST_RESULT
[5]        BIST_REFUSED     set when a start is refused, cleared by the next accepted start
[11:8]     LANE_ACTIVE      lanes that the window stage counts as active
[26:16]    BASE             the base column
=========  ===============  ==========================================================

The counters are 32 bits wide, wrap, are clocked by ``clk`` and count up to four events a cycle.
With the engine enabled and every accepted return processed, ACCEPTED equals BEHIND + INSERTED + DUPLICATE + BELOW + LATE.

JTAG TAP
========

The TAP follows IEEE 1149.1 with a 4-bit instruction register.
``trst_n`` or five ``tck`` cycles with ``tms`` high select IDCODE, and Capture-IR loads 0001.

===========  ===============  =====  =========================================================
Code         Instruction      DR     Data register
===========  ===============  =====  =========================================================
0001         IDCODE           32     the ``IDCODE`` parameter
1000         BIST_CTRL        1      Capture-DR loads 0, Update-DR with 1 requests a BIST start
1001         BIST_STATUS      24     captured status, below
1111         BYPASS           1      also every code not listed
===========  ===============  =====  =========================================================

=========  =============================================================
Bits       BIST_STATUS field
=========  =============================================================
[0]        busy
[1]        done (STATUS.BIST_DONE)
[2]        fail (any SRAM)
[3]        refused (STATUS.BIST_REFUSED)
[19:4]     slot SRAM fail bits, slice s at [4s+7:4s+4]
[23:20]    store SRAM fail bits
=========  =============================================================

The status reaches ``tck`` through two-flop synchronizers.
The fail bits are valid in any capture in which done reads 1.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During the reset
     - After release
   * - ``rst_n``
     - ``in_ready`` and ``m_axis_tvalid`` are low from the second ``clk`` edge after ``rst_n`` falls.
       A frame in progress is cut off.
       At power-up the outputs carry the flops' power-up values until the second ``clk`` edge with ``rst_n`` low, so neither the front end nor the DMA may take a transfer before that edge.
       ``s_axil_awready``, ``wready`` and ``arready`` are low no later than the third ``axil_clk`` edge after ``rst_n`` falls.
     - The slices clear their cells for 512 cycles and the engine is disabled, so ``in_ready`` stays low until an enable has completed.
       An AXI4-Lite access waiting at the release is accepted within four ``axil_clk`` cycles, and registers can be accessed during the clear.
   * - ``axil_rst_n``
     - The AXI4-Lite ready and valid outputs are low.
       Ingress and stream traffic go on unchanged.
     - An access waiting at the release is accepted within four ``axil_clk`` cycles.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset and ``tdo`` is 0.
     - The TAP stays in Test-Logic-Reset for two ``tck`` rising edges, whatever ``tms`` is.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Returns to one cell on consecutive or near cycles
     - The list is the one that inserting the returns one at a time, in the order the slice takes them, would give.
       No gap between them is needed and none is inserted.
   * - Returns to one cell from different lanes
     - The crossbar chooses the order between lanes, and that order is free.
       Each lane's own order is kept.
       The outcome differs only where the order matters (near-duplicates, equal keys), and any order that keeps each lane's order is correct.
   * - Marker and return on one lane
     - Lane order decides.
       A return taken before its lane's marker for that column is always in the frame.
       A return taken after it is dropped and counted in BEHIND.
   * - Marker and return on different lanes
     - The order is free and the outcome is the same.
       A column drains only when every active lane has closed it, so a return for it on another lane that has not closed it is always in the frame.
   * - Drain and insert in one slice
     - Inserts for other columns go on while the slice waits for its grant and stop for the 32 drain cycles.
       The window keeps returns for the drained cells (column + 16) out until the base has advanced.
       A return for a column that its slice has drained is dropped and counted in LATE.
   * - BIST start and traffic
     - A start while CTRL.ENABLE is 1, or while a frame is in progress, is refused (BIST_REFUSED) and traffic goes on.
       A start during a march test is refused and the march goes on, and a second BIST_CTRL request before the first is acknowledged adds nothing.
       An accepted start resets the functional state, and no frame comes out until the engine is enabled again.
       A start that would be accepted waits while a slice clear is in progress.
       A CTRL.ENABLE written to 1 during BIST takes effect when the march test and its clear have ended.
       When a start and an enable write reach the core close together, the order is free: either BIST is refused or the enable waits.
   * - Register write and its use
     - SORT_KEY, RANGE_GATE and START_COL written while the engine runs change only the stored value and are used at the next enable.
       A cleared LANE_EN bit stops the lane's ``in_ready`` before the write response.
       A set LANE_EN bit takes effect at the next base advance after the write.
       Traffic between the write's acceptance and its response may see the old or the new value.
   * - Counter read and events
     - The read value includes every event before the cycle in which the core takes the read, and events in the span between acceptance and response may or may not be counted.
   * - AXI4-Lite access and core reset
     - Ready signals are low while the core is in reset.
       An access that the core acknowledged before its reset is answered OKAY (a write is then undone by the reset).
       An access that it had not acknowledged is answered SLVERR and has no effect.
       Which of the two an access meets near the reset edge is free.
   * - AXI4-Lite access and ``axil_rst_n``
     - An access that the core had taken is performed and its response is lost.
       One that it had not taken is lost.
   * - BIST request and ``rst_n`` or ``trst_n``
     - A BIST run in progress at ``rst_n`` stops and its results are cleared.
       A start request in flight when either reset is asserted either runs once or is lost, and which is free.
       BIST_STATUS shows which.
   * - Lane enable and base advance
     - A lane enabled in the same cycle as a base advance joins at that advance or the next, and which is free.
       It joins with its closed column one below the new base, so its returns for any column of the window pass the window stage.
       A slice granted the base column before the lane's enable token reaches it drains that column without the new lane, so returns of the new lane for that one column can be dropped as late (counted in LATE).
       Every other slice waits for the new lane to close the column, and returns for later columns are kept.
   * - Engine enable and a frame in progress
     - The frame in progress finishes before the flush, and a full buffer that has not started streaming is discarded.
       From the enable write until ENABLED no drain is granted and no frame starts.
       Items still in flight from before the last disable are discarded by the flush.
   * - Engine disable and traffic
     - Every ``in_ready`` goes low before the write response.
       Accepted items still reach their lists, and every column they complete drains and streams.
