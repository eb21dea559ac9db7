============================
Thenardite-RIB specification
============================

The design
==========

Thenardite-RIB is the range-image binning engine of our long-range lidar processor.
It sits between the peak-finding front end and the point-cloud DMA, and the chip has one.
For every cell of a rolling window of 128 rows by 16 columns it keeps the best four returns of that cell, and it sends each column out as one frame once every lane has closed it.
We build it in IHP SG13G2 at 117.5 MHz as a top level, ``rib_top``, and one hardened slice, ``rib_slice``, which is placed four times (``u_slice0`` to ``u_slice3``).
The block has about 75,000 cells as placed (estimate) and 20 SRAMs.

A return takes this path:

- It arrives on one of four 48-bit valid/ready ingress lanes at the west edge and is registered there, and again midway along the west arm of the spine.
- At the die centre the window stage checks its column against the window and against what its lane has already closed.
- A 4x4 crossbar sends it to the slice that owns its row. Row r belongs to slice r mod 4, at row index r / 4.
- The slice queues it, reads the cell's list from its four slot SRAMs, merges the return into the list and writes the list back.
- When every lane has closed a column, the slices drain it one at a time into a double-buffered store at the centre, which sends it out at the east edge as 64-bit AXI4-Stream.

Registers sit behind AXI4-Lite in the ``axil_clk`` domain.
Memory BIST and a JTAG TAP are part of the RTL.
Port lists, data formats and the register map are in the Interface document.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Level
     - Job
   * - ``rib_ingress``
     - top
     - input register, skid buffer and ``in_ready`` of one lane
   * - ``rib_west_pipe``
     - top
     - pipeline register midway along the west arm
   * - ``rib_window``
     - top
     - window check, lane state, close tokens, dropped-return events
   * - ``rib_crossbar``
     - top
     - round-robin arbitration per slice, token fan-out, credits, spine registers
   * - ``rib_drain_sched``
     - top
     - drain turns and grants, base column
   * - ``rib_store``
     - top
     - four 256x32 store SRAMs holding two column buffers
   * - ``rib_stream``
     - top
     - AXI4-Stream output
   * - ``rib_axil_bridge``
     - top
     - AXI4-Lite handshakes in the ``axil_clk`` domain
   * - ``rib_regs``
     - top
     - registers, active settings, enable, flush and BIST sequencing, event counters
   * - ``rib_tap``
     - top
     - IEEE 1149.1 TAP with BIST control and status
   * - ``rib_mbist``
     - both
     - March C- controller, one in each slice and one for the store
   * - ``rib_slice``
     - slice
     - input queue, insertion pipeline, drain, four slot SRAMs

Latency
-------

Counting the edge that accepts a return at ``in_`` as edge 0, a return with no contention reaches its list at edge 9.
The drain waits for the four slice stages after the last close, so a return is always in its list before the column is read out.

=====  ==========================================================
Edge   Stage
=====  ==========================================================
1      west-arm pipeline register
2      window check
3      crossbar
4      spine register (the slice's ``rx_`` inputs)
5      slice input register
6      read: address to port A of every slot SRAM
7      capture: read data registered beside the SRAM pins
8      merge: forward, compare and insert, into the merge register
9      write back to port B of every slot SRAM
=====  ==========================================================

Window
======

The window is the 16 columns starting at the base, which is the oldest column not yet drained.
Columns are 11 bits and every compare is made modulo 2048.
For a column c we take d = (c - base) mod 2048.
The column is in the window for d below 16, ahead of it for d from 16 to 1023, and behind it for d of 1024 and above.
Column x is at or before column y when (y - x) mod 2048 is below 1024.
The wrap from 2047 to 0 then needs no special case.

For each lane the window stage holds whether the lane is active and the last column that the lane has closed.
The item at a lane's head is handled as follows:

- A marker for column m sets the lane's closed column to m and sends a close token for m to all four slices.
  A marker at or before the closed column, or behind the window, is dropped without a count.
  Markers never stall.
- A return for a column that its lane has already closed, or that is behind the window, is dropped and counted (BEHIND).
- Otherwise, if the lane has not yet closed c - 1, the stage first closes c - 1 for that lane and sends that close token.
  It does so even when the return then has to wait, because a lane that skips columns or jumps ahead must not hold the base.
- A return ahead of the window waits at its lane head and stalls that lane.
  A return in the window goes on to the crossbar.

A column is closed when every active lane has closed it.
A disabled lane counts as having closed every column.

Crossbar and credits
====================

Each slice output of the crossbar chooses among the lanes by round robin.
A return goes to its own slice.
A token (close, lane disable or lane enable) goes to all four slices.
The lane head keeps a four-bit mask of the slices that still need the token and advances once all of them have taken it.
Tokens and returns of one lane therefore reach each slice in lane order, so a slice always sees a lane's close of column c behind every return of that lane for c.

Every item sent uses a credit of its slice.
A slice's credit counter is 0 while its ``rx_ready`` is low, is set to 32 when ``rx_ready`` rises, and gains one for each ``rx_credit`` pulse.
It is set and never added to when a clear ends, so a clear after BIST cannot double it.
The slice input queue has 32 entries and is bypassed when it is empty.

Slice insertion pipeline
========================

A cell is addressed in its slice as ``{column[3:0], row_index[4:0]}``, one word of each slot SRAM.
Slot k of a cell's list lives in slot SRAM k, and slot 0 holds the best return.
``LIST_DEPTH`` sets the number of slots and slot SRAMs.
It is 4. A depth of 3 was synthesized for comparison and takes the block further from the planned size (``runs/synthesis.rst``).

Merge rules
-----------

The merge stage applies these rules in order:

#. If any valid slot has a range within RANGE_GATE of the new return (absolute difference at most the gate), the return is dropped as a near-duplicate (DUPLICATE).
#. The return is ranked by the sort key, which is reflectivity with the higher first (SORT_KEY 0) or range with the lower first (SORT_KEY 1).
   It goes after every slot with an equal key, so equal keys keep the older return first.
#. If the list is not full the return is inserted (INSERTED).
   If it is full, a return that ranks strictly above the last slot is inserted and pushes the last slot out (INSERTED and PUSHED).
   Any other return is dropped (BELOW).
#. A changed list is written back to every slot SRAM.
   An unchanged list is not written.

Each outcome raises its own one-cycle pulse (``evt_insert``, ``evt_push_out``, ``evt_duplicate``, ``evt_below``), which the top counts.

Read timing
-----------

The 512x32 slot SRAM has a clock-to-output time of 6.62 ns at the slow corner.
After 250 ps of uncertainty, a 5% derate on the SRAM, 0.2 to 0.3 ns of flop setup and 0.05 ns of clock derate, a read leaves 0.96 to 1.06 ns of the 8.5106 ns period.
We therefore register the read data beside the SRAM pins and do nothing else in that cycle.
The capture flops of each SRAM hang on the same leaf clock buffer as its clock pin, so their clock is never earlier than the SRAM's.

Forwarding
----------

A read at edge e misses the writes at e, e+1 and e+2.
A write on the same edge gives undefined read data, because the SRAM has no conflict handling, and later writes land after the data was captured.
At merge a return therefore takes the first of these that holds its cell, newest first:

#. the merge register (the return one cycle ahead),
#. the list written at the previous edge, held with its address (two cycles ahead),
#. the list written two edges before, held with its address (three cycles ahead),
#. the captured SRAM data.

A read that meets a write to the same address on the same edge is suppressed (``rd_en`` low), and the list of that write is forwarded in its place.
Forward, compare and insert happen in one cycle, so returns to one cell may follow each other on every cycle without a stall.

Drain
=====

Once a slice has taken the close of column c from every active lane, it waits four cycles, so that every earlier return has been written, and raises ``dr_req``.
It raises no request while it clears its cells or while a lane-enable token waits in its queue, and a request falls again when such a token arrives, because the token reopens the column for the joining lane.
The slice drains columns in order, starting at START_COL.
While it waits for the grant it goes on inserting returns for later columns.
Stopping then would cost slice 3 up to 96 cycles a column and cut the rate to 2,667 returns per 1,000 cycles.

When granted, the slice reads the 32 cells of the column through the read slot, one a cycle, and sends each row's four slots as one 128-bit beat.
Beat i carries row 4i + s of slice s.
Each cell is cleared by a write of zeros in the write-back slot, three cycles after its read, so port B carries one write a cycle in order and a clear never meets a write-back of an insert.
Insertion stops for those 32 cycles, and the input queue takes up the lanes meanwhile.
A return for a column at or before the last column that the slice drained is dropped (LATE).

The scheduler grants the slices in order 0, 1, 2, 3 for the base column.
It grants slice s when it is that slice's turn, ``dr_req`` is high and a store buffer is free.
From the second cycle after a base advance at which a lane joins until the cycle after the lane's enable token reaches slice s, it does not grant slice s.
Every grant is therefore taken, and only a grant for the base column of the join can come before the token.
After slice 3 the buffer holds the whole column, the base advances by one, and the other buffer takes the next column.

Store and stream
================

The store is four RM_IHPSG13_2P_256x32 SRAMs forming two column buffers of 128 rows by four slots.
Slot k of row r is kept in store SRAM (k + r) mod 4 at address ``{buffer, r[6:0]}``.
A drain beat (one row, four slots) then writes all four SRAMs on port B, and a stream beat (slot k of rows 2b and 2b+1) reads two different SRAMs on port A.
The store's 5.3 ns read is registered like the slot SRAMs'.

The stream sends a full buffer as one frame of 256 beats, slot by slot.
While ``m_axis_tready`` stays high it sends one beat a cycle, so a frame takes 256 cycles.
When both buffers are full the scheduler grants no drain, the slice queues fill, credits run out and the lanes stall.

Throughput
==========

A slice takes one return a cycle, less 32 cycles per column for its own drain.
Our reference workload has columns of 1,024 returns, all four lanes valid every cycle, and rows of four different slices on the four lanes in each cycle, cycling over all 128 rows, with the stream sink always ready.
In cycle k lane L carries row 4 (k mod 32) + (L + k) mod 4, so every lane visits all four slices in turn.
Each slice then gets 256 returns a column and needs 256 + 32 = 288 cycles for them.
The ideal rate is 1024 / (256 + 32) = 3.556 returns a cycle.
We require at least 3,380 accepted returns per 1,000 cycles, which is 95% of that (3,378 rounded up), measured over whole columns after the first.
A queueing estimate of this workload gives 98.7% of the ideal rate with 32 queue entries and 76% with 2 (estimate).
The lane-to-slice mapping matters.
A lane holds one item at the crossbar, so while a slice drains and its queue is full, a lane whose next item is for that slice waits, and its items for the other slices wait behind it.
With each lane kept on one slice for 32 cycles at a time, a trial of the workload run fell to 3,052 returns per 1,000 cycles for this reason, so the reference workload rotates the lanes over the slices.

A frame takes 256 cycles on the stream, and with ``m_axis_tready`` high two idle cycles separate frames, so the stream sends one column per 258 cycles.
A column of N returns spread evenly keeps each slice busy for N/4 + 32 cycles, which is below 258 for N below 904.
Such columns are therefore limited by the stream and not by the slices.

The same run is our power virus.
With rows cycling every 32 cycles a cell gets eight returns a column.
Their ranges differ from each other by more than the range gate and their reflectivity rises, so every return inserts and rewrites all four slots while the low bits alternate.
Every slot SRAM then reads and writes in each cycle of the window with the drain running, except where no return reaches its list.
Those cycles are the column-close markers, which pass the pipeline without a read (four a column), and cycles in which a slice's queue is empty, which the run shows only in its first column.
On the final netlists the window (1,742 cycles, six columns) reads and writes each slot SRAM in 97.8% to 98.6% of its cycles, and each missed read leaves its write three cycles later empty (``make virus-report``, ``runs/virus_ir.rst``).
The bench reports the accepted rate as ``FIGURE returns_per_kcycle`` and the share of returns that changed their list as ``FIGURE list_update_pct``, which must be at least 99 in this run.

Configuration and control
=========================

Settings reach the core as AXI4-Lite writes.
The bridge in the ``axil_clk`` domain holds no register.
It passes each accepted access to the core as a level request with address, data and direction, held until the core acknowledges (a four-phase handshake over timed synchronous paths).
The core takes the access one ``clk`` cycle after it first sees the request, so the address, direction and write data have been stable for a whole ``axil_clk`` cycle when it reads or writes a register.
It loads the read data when it takes the access and raises the acknowledge two ``clk`` cycles later, so the read data is stable for a whole ``axil_clk`` cycle before the bridge samples it.
Each of the two waits costs one ``axil_clk`` cycle per access and lets its data cross as a multicycle path (see Clocking).
One access is in flight at a time.

The core keeps an active copy of every setting, reset by ``rst_n`` alone, so ``axil_rst_n`` never changes the running configuration.
The active copies are updated only at these points:

- SORT_KEY, RANGE_GATE, START_COL and LANE_EN are taken when the engine is enabled.
- A LANE_EN bit cleared while the engine runs disables its lane at once.
  ``in_ready`` of that lane goes low, and after the lane's accepted items a lane-disable token passes the window stage and goes to all slices.
- A LANE_EN bit set while the engine runs takes effect at the next base advance.
  The lane's closed column becomes the new base minus one, a lane-enable token carrying that column goes to all slices, and then the lane's ``in_ready`` may rise.
- A LANE_EN write during the clear that follows an enable acts as one made while the engine runs, from the cycle in which the engine starts running.
  A cleared lane is disabled then, and a set lane joins at the next base advance.

Each slice tracks the active flag and closed column of every lane from the tokens, in queue order.
A flush initialises them from ``cfg_lane_en`` and ``cfg_start_col - 1``.

Engine enable and disable
-------------------------

Writing CTRL.ENABLE from 0 to 1 starts the engine:

#. Any frame already in progress on the stream is finished.
   A full buffer whose frame has not started is discarded.
   From the write until the engine runs the scheduler grants no drain and the stream starts no frame.
#. A one-cycle flush resets the window, lane state, crossbar, credits, queues, slice lane state, drain scheduler and store pointers, and loads the active settings.
   The base becomes START_COL and each enabled lane's closed column START_COL - 1.
#. Every slice clears all 512 cells (512 cycles) with ``rx_ready`` low.
#. When every slice has raised ``rx_ready`` the credits are set, the engine runs (STATUS.ENABLED), and the ``in_ready`` of each active lane may rise.

Writing 1 while ENABLE is already 1 starts nothing.
An enable written during the clear after ``rst_n`` starts its flush, and a clear of its own, when that clear has ended.
Writing CTRL.ENABLE from 1 to 0 lowers every ``in_ready`` at once.
Items already accepted go on through the pipeline, and every column they complete still drains and streams.
Columns left open stay in the slot SRAMs until the next enable clears them.

If no lane is active while the engine runs, every column counts as closed.
The slices then drain and the stream sends empty frames one after another, with the base advancing one column a frame, until a lane joins or the engine is disabled.
With the engine disabled and no lane active the drain scheduler grants nothing, so the empty frames stop.

Resets
======

The block has three resets, all active low at the ports.
``rst_n`` and ``axil_rst_n`` are both asserted and released through two flops on their own clock, so no reset edge reaches other flops between clock edges.
Paths between ``clk`` and ``axil_clk`` are timed, and an asynchronous assertion would upset them.
``trst_n`` is asserted asynchronously and released through two ``tck`` flops.
Each reset clears only its own domain, and no port accepts a transfer while the logic behind it is in reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 40 13 35

   * - Reset
     - What it alone does
     - Minimum
     - Why that is long enough
   * - ``rst_n``
     - Clears everything on ``clk``: window, crossbar, credits, slices, scheduler, store pointers, stream, stored and active settings, counters and BIST results.
       After release the slices clear all 512 cells, and the engine stays disabled.
     - 16 ``clk`` cycles, ``clk`` running
     - Two edges for the synchronizer and one for the slice's own reset register.
       The bridge sees the core in reset at its next ``axil_clk`` edge (within two ``clk`` cycles) and withdraws its request well before release.
       The core's handshake outputs to the TAP must stay at their reset values for two ``tck`` edges (100 ns, 11.75 cycles) to pass the TAP's synchronizers.
       This gives 2 + 1 + 12 = 15 cycles, rounded up to 16.
   * - ``axil_rst_n``
     - Clears the AXI4-Lite bridge only.
       Stored and active settings, counters and traffic are unchanged.
     - 8 ``axil_clk`` cycles, ``axil_clk`` running
     - Two ``axil_clk`` edges for the synchronizer.
       The bridge's request then falls.
       An access that the core takes on that edge still raises its acknowledge two ``clk`` cycles later and drops it one ``clk`` cycle after that, so the bridge sees the acknowledge low from the second ``axil_clk`` edge after the request falls, and it must see it low on one more edge before release.
       This gives 2 + 2 + 1 = 5 cycles, and 8 leaves a margin of 3.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and drops its BIST request.
       A BIST run that the core has started completes, and a request that the core has not yet taken is lost.
     - 4 ``tck`` cycles
     - The request falls at once, and the core drops its acknowledge within three ``clk`` cycles (26 ns) through its synchronizer.
       The acknowledge is then low before the TAP's synchronizers sample it again after release, and 200 ns leaves a wide margin.

Slot and store SRAM contents are not reset.
The slot SRAMs are emptied by the clear after ``rst_n``, and the store is treated as empty through its pointers.
The resets may be asserted and released in any order and may overlap.
Port behaviour during and after each reset is given in the Interface document.

Memory BIST
===========

BIST runs March C- on all 20 SRAMs at the core clock.
The sequence is up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0, with all-zero and all-one words.
Reads go through port A and writes through port B, each in its own cycle, so a 512-word SRAM takes 10 x 512 = 5,120 cycles and a 256-word SRAM 2,560 cycles.
The slices run their own controllers through the SRAMs' BIST ports, and the top's controller tests the store.
``A_MEN``, ``B_MEN``, ``A_BIST_MEN`` and ``B_BIST_MEN`` stay low for one cycle either side of a change of the BIST enables, as the SRAM datasheet requires.

BIST is started through the TAP and read through the TAP and over AXI4-Lite.
A start is accepted only with the engine disabled and the stream between frames, and is otherwise refused (BIST_REFUSED).
A start during a march test is refused and the march goes on.
An Update-DR of BIST_CTRL with 1 while the previous request is still being acknowledged adds nothing.
An accepted start resets the core's functional state as a flush does, while keeping the results.
When the march ends the results are latched and the slices clear their cells as after ``rst_n``.
A fail bit per SRAM is held until the next start or ``rst_n``.

The start request crosses from ``tck`` to ``clk`` as a level through a two-flop synchronizer and is acknowledged by a level back the same way.
The status bits cross through two-flop synchronizers too.
They are quasi-static, and the fail bits are stable while the done bit is high.

Scan
====

The top ports carry eight scan chains.
Each is a segment of top flops followed by one of the two chains of one slice.
The ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 and clocks ``clk`` and ``axil_clk`` as ``scan_clk`` at 25 MHz.
``scan_en`` opens the clock gates, and ``test_mode`` takes the core and AXI4-Lite resets straight from their ports.
The TAP is not scanned, and no chain ends on the first stage of a synchronizer.

Clocking
========

================  ============  ============  ===================================================
Clock             Port          Period        Relation
================  ============  ============  ===================================================
``core_clk``      ``clk``       8.5106 ns     main clock, 117.5 MHz
``axil_clk``      ``axil_clk``  17.0212 ns    ``clk`` divided by two outside, synchronous
``tck``           ``tck``       50 ns         asynchronous to both
``scan_clk``      ``clk``,      40 ns         ``shift`` mode only
                  ``axil_clk``
================  ============  ============  ===================================================

Timing holds at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also checked at the fast corner.
Clock uncertainty is 250 ps for setup and 50 ps for hold.
The ``func`` and ``bist`` modes have the same constraints except for the SRAMs' BIST enables, held at 0 in ``func`` and at 1 in ``bist`` by case analysis.

``clk`` and ``axil_clk`` are one timing domain, and every path between them is timed.
In the ``func`` and ``bist`` modes two register paths are multicycle paths:

- The bridge's address, direction and write data into the core's registers have two ``clk`` cycles for setup, and their hold check stays at the edge that both clocks share.
- The register read data into the bridge has two ``axil_clk`` cycles for setup and no hold check.
  Apart from a core reset, which clears it through the reset path, it changes only at the edge where the core takes an access, and the bridge, which is then waiting for the acknowledge, never samples it there.

Assertions in the RTL check both in every testbench run, and the constraints give the reasons.
The chip's divider delays ``axil_clk`` against ``clk`` by a range of offsets, which we model in the SDC as source latency on ``axil_clk`` at the middle of the range, with half the range added to the uncertainty between the two clocks.
Setup and hold are then checked at both ends of the range (the range is in the Integration notes).
``tck`` crossings are two-flop synchronizers on level handshakes, each with a bounded ``set_max_delay``.

Insertion delay from a clock's pin to every flop and SRAM clock pin that it reaches, through both levels, is at most 5.1 ns, with skew within 0.7 ns.
The front end and the DMA balance their trees to the same 5.1 ns, and our port budgets count from the mean clock arrival at our registers.
For those budgets to hold across the block edge, the insertion delay at our port registers (``in_`` and ``m_axis_`` on ``clk``, ``s_axil_`` on ``axil_clk``) must lie between 4.4 and 5.1 ns at the slow corner.
That keeps the registers on either side of the edge within the same 0.7 ns that we allow inside the block.
The cap also limits how far clock buffers can spread from the south-edge clock pin.

Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, one per queue entry, with their test enable driven in ``shift``.

Clock trees
-----------

Each slice has its own tree from its ``clk`` pin in the port gap, built on the placed slice with leaves of at most eight sinks.
Its registers see the clock 1.10 to 1.39 ns after the slice pin at the slow corner, on the routed slice's parasitics.
The SRAM clock pins are taken off the clock net before the tree is built and hung on the leaf of their earliest capture register afterwards, and capture registers that would still be clocked ahead of their SRAM move behind it.

The top tree starts at the ``clk`` pin on the south edge.
A trunk of ``sg13g2_buf_8`` cells, one every 250 um, carries the clock to the die centre, where it splits in two.

- The slice branch drives one ``sg13g2_buf_8`` beside each slice ``clk`` pin, behind delay cells that bring the slice pins to 3.45 ns.
  The slices' registers then lie at about 4.55 to 4.85 ns.
- The register branch feeds the tree that the tree builder makes for the top's own registers and store SRAMs, behind delay cells that bring their mean arrival to 4.7 ns.
  The store SRAMs hang on register leaves as in the slice.
- ``axil_clk`` has its own tree from its pin, with delay cells that bring its mean arrival to 4.7 ns as well, so that the divider offset alone separates the two clocks.

The trunk is shared by both branches, so on-chip variation separates them only below the centre.
The delay cells are added one at a time, and each is stepped down to a shorter cell while the mean arrival overshoots its target by more than 50 ps.

Floorplan
=========

The first estimate below set the plan, and the sizes after the first synthesis follow it.

The die is a 3:2 rectangle.
The top region is a cross through its centre: a horizontal spine from the west edge to the east edge, and a vertical arm from the spine to the north and south edges.
The four slices sit in the quadrants (NW R0, NE MY, SW MX, SE R180), each with its port edge on the spine.
The only other gaps are plain margins of 25 um between the slices and the die edge, which hold the core ring.

- A slice holds four slot SRAMs of 685.49 x 219.77 um (602,600 um2) and an estimated 300,000 um2 of cells.
  At 53% utilization that needs (602,600 + 300,000) / 0.53 = 1.70 mm2.
- With a 250 um spine, 460 um arms and 25 um margins, the die is 2w + 510 wide and 2h + 300 high for slices of w x h.
  A 3:2 ratio and w x h = 1.70 mm2 give slices of about 1,583 x 1,076 um and a die of about 3,677 x 2,451 um (estimate).
- The spine holds the ingress pipeline in its west part, the window stage, crossbar and drain scheduler at the centre, and the stream pipeline in its east part.
  At 250 um it has about 1,190 east-west tracks on Metal3 and Metal5 (estimate).
  The 200 ingress wires run its whole west half, and the slices' ``rx_``, ``dr_`` and control nets (about 690) use it only near the centre.
- Each arm holds two store SRAMs beside the centre, turned R90 and R270 so that their pins face a shared channel on the arm's centre line, with the store BIST in the arm.
  A store SRAM is 702.83 x 136.97 um, so two fit side by side in an arm only when turned.
  In 380 um they would leave 106 um of channel, about 264 usable vertical tracks for about 275 nets.
  At 460 um the channel is 186 um, about 460 usable tracks (estimate).
  Turned, the SRAMs' Metal4 supply pins run east to west, so their macro grid crosses them on TopMetal1 with stacked vias.
- The AXI4-Lite block, the TAP and the test logic sit at the south end of the south arm.
  About 125 south pins could not pass a 25 um channel (about 114 vertical tracks), which is why this arm belongs to the top.
- Inside a slice, two strips of two slot SRAMs run along its north and south edges, with their pins facing a central band that holds the queue, the insertion pipeline, the drain and BIST.
  The band is about 636 um high (estimate).
  The strip on the port edge leaves a gap of about 200 um at its inner end, the end nearest the die centre in every orientation, through which the ports and the clock pin reach the band.
  This keeps the ``rx_`` and ``dr_`` runs along the spine to about 200 um, where a mid-edge gap would make them about 1,000 um.
- The ``in_`` pins are on the west edge at the spine and the ``m_axis_`` pins on the east edge at the spine.
  AXI4-Lite, JTAG, scan, clocks and resets are on the south edge at the arm.

After the first synthesis the slice's cells, with scan flops in, take 232,350 um2.
The slice core is then (602,600 + 232,350) / 0.53 = 1.575 mm2, and with the 3:2 die, the 460 um arm and the 25 um margins it becomes 1,521.12 x 1,035.72 um.
The die is 3,552.24 x 2,368.16 um, with an arm of 459.36 um and a spine of 241.92 um after snapping to the rows.
This outline is the one that the limits take as a goal at RTL freeze: ``die_area_um2`` of at most 8,412,273 um2 at the top, and a slice of 1,521.12 x 1,035.72 um (1,575,454 um2).
The port gap at the inner end of the south strip is 145 um wide and holds all 234 signal pins and the clock pin.
The pins stand two tracks apart on Metal2 and Metal4, clear of the via stacks under the TopMetal1 straps, and are placed once the grid is built.
These figures come from the placement runs in ``runs/``.

The slice routes signals on Metal1 to Metal5 and has its grid on Metal5 and TopMetal1, with its supply pins on TopMetal1.
The top routes signals up to TopMetal1 and uses TopMetal2 for power only.
Every SRAM sits behind a wrapper with its pins on the edge facing the logic.

Slice utilization
-----------------

The slice's utilization is the area of its placed instances, standard cells and SRAMs, over its core of 1,521.12 x 1,035.72 um (1,575,454 um2).
Filler and decap cells are left out, and tie cells, buffers and antenna diodes count.
The four slot SRAMs alone take 38.25% of the core.

The target of 53% sized the outline from the synthesized netlist with scan flops in.
Synthesis gave 808,116 um2 with the SRAMs (First synthesis and list depth), which is 205,516 um2 of cells.
Taking out its buffers left 194,620 um2, and scan flops in place of the flops brought it to 232,350 um2, so scan is already inside the 53%.
Placement then adds cells that the synthesized netlist does not have, in amounts set by the floorplan's wire lengths and by fanout:

- a buffer on every port (234 cells),
- a tie cell for every tied SRAM pin in place of one per wrapper (521 high and 272 low), since one tie cell drove up to 131 pins far past the SRAM's slew limit,
- design repair buffers on long and high-fanout nets, the scan enable's tree to its 2,599 flops among them (2,749 buffers in 362 nets when they were brought in),
- setup repair buffers and upsized cells.

The tie cells and the design repair alone took the cell area from 253,471 to 264,487 um2 and the utilization from 54% to 55% (Slice placement runs, Design repair after the spread).
On the slice of the build signed off at commit 8a5650a the placed figure is 55.7% (``make slice-channels``).
Its placed database, read by cell kind, splits the growth like this:

.. list-table:: Growth from synthesis to placement, build of commit 8a5650a
   :header-rows: 1
   :widths: 46 14 20 20

   * - Cells
     - Count
     - Area (um2)
     - Points of the core
   * - synthesized cells with scan flops, and the SRAMs
     - 10,255
     - 834,946
     - 53.00
   * - port buffers
     - 234
     - 2,123
     - 0.13
   * - tie cells, one per tied pin
     - 783
     - 5,682
     - 0.36
   * - design repair buffers
     - 2,714
     - 32,293
     - 2.05
   * - setup repair buffers and upsized cells
     - 148
     - 2,558
     - 0.16
   * - placed slice
     - 14,134
     - 877,602
     - 55.70

The floorplan check (``make slice-check``) and the channel check (``make slice-channels``) hold the placed slice to 53% within 3 points either way.
The upper side allows for what placement adds, 2.0 points in the placement run above and 2.7 points in the signed-off build, and keeps about 0.3 points (4,700 um2) of margin over the larger.
A slice that placement grows by more than that has an outline too small for its netlist and repair, and is sized again.
The lower side catches the opposite case, a netlist that has lost more than 47,000 um2 of cells (a fifth of them) against the outline.
On the slice built at commit 3901e0a the clock tree, the hold repair, the timing ECO and the antenna diodes add 3.1 points after placement, from 55.8% placed to 58.9% routed (``make slice-channels``), of which its 717 diodes take 0.25 points: 640 beside the macro pins and 77 from the antenna repair.
That figure is reported and not judged, because the 53% sizes the outline for placement, and the 47% left free at that target holds the tree, the hold cells and the routing.

Antennas at macro pins
----------------------

A macro's abstract carries no antenna figures for the metal and gates inside it (none for the slice, partial ones for the SRAMs), so neither level's router sees what lies on the other side of a macro pin.
Each level therefore puts an antenna diode (``sg13g2_antennanp``) beside its own side of every macro pin, and adds none where a diode of the net lies within 30 um.
Where the rows near a pin are full, legalization puts the diode farther: on the top of the build of commit 3901e0a, 106 guarded pins, most of them slice inputs along the slices' port edges, have no diode within 30 um (``runs/antennas.rst``).
The slice puts one beside each port pin, each gate that an input port drives, and each SRAM input.
The top puts one beside each slice input pin, each top gate that a slice output drives, and each SRAM input.
SRAM inputs driven by a tie cell take none, since the tie cell beside the pin is a diffusion of its own.
The kit's antenna deck, made strict so that a driver or diode counts only from the metal that joins it, runs on the GDS of each level with the macros inside, and any ratio above the technology LEF's limit fails it (``runs/antennas.rst``).
The top's last ECO stage (``flow/top/eco_mend.tcl``) puts a diode beside each gate that this check flagged on the layout before it, making room in the rows where none is.

Power plan
==========

The block has one supply, VDD and VSS, with each SRAM's VDDARRAY on VDD.
Our first power estimate is about 350 mW at the virus load, half of it from the 16 slot SRAMs reading and writing every cycle (estimate).

The limit is 2% static IR drop per rail at 1.25 times the virus power.
Drop is linear in current, so at the virus power it is 2% / 1.25 = 1.6%.
The drops of the two levels add, so we share that as 1.0% for the top (from the taps to the slice supply pins) and 0.6% for the slice (from its pins to its cells and SRAMs).

The core ring is on TopMetal2 with five taps per rail, three on the north side and two on the south side.
The top's TopMetal2 straps run east to west, so current from the taps must travel north to south on TopMetal1.

- Fed down the arms alone, the north half's 146 mA over 1,210 um of arm, with a quarter of the arm's TopMetal1 per rail, drops about 19.5 mV, which is 1.6% against the top's 1.0% (estimate).
- Each slice therefore keeps TopMetal1 corridors free for top straps, about 8% of its width per rail (about 127 um), symmetric about the slice's vertical centre line so that the corridors of all four orientations line up across the die.
  A resistor-grid estimate with these corridors gives about 0.74% for the top (estimate).
  The slice's own supply pins are its other TopMetal1 straps.
- Each tap lands where a group of top straps meets the ring, on a local widening of the ring.
  A 5 um ring drops about 10 mV in its first 100 um at a tap's 36 mA each way (estimate), and the 25 um margins give the ring that room.
- The virus current peaks in the slice band between the SRAM strips, on the Metal5 and TopMetal1 tracks that the straps use, so we design the band grid together with its routing.
- The corridors carry most of the top's current from the taps to the spine, so the top fills each with six pairs of 11.5 um straps (82% of its width).
  On the routed top of the earlier grid, five pairs of 10 um gave 0.899% (VDD) at 1.25 times the virus power, and the wider straps took the same database to 0.680% (``runs/top_grid.rst``).
- No top strap stands within 12 um of a slice's port gap, because its via stacks from Metal1 to TopMetal1 close Metal2 to Metal5 in front of the slice pins at every rail.
  The rails there are fed from the straps beside the gap.

On the real die the north taps at W/6 and 5W/6 fall about 194 um from the centre lines of the slices below them, and the south taps at W/4 and 3W/4 about 102 um from theirs.
Each slice therefore keeps two corridors from 86 to 210 um either side of its centre line (124 um, 8.2% of its width), which covers both offsets in every orientation.
Cells under a corridor are fed sideways by 0.64 um Metal5 straps on each Metal1 rail, joined to the slice's TopMetal1 straps on either side.

Tap positions are in the Integration notes.

Test plan
=========

A self-checking top-level testbench is written from this specification and the Interface document against a reference model, by someone other than the RTL's author.
Every run compares each frame and the event counters with the model.
Every frame is compared beat by beat, and every counter at each checkpoint. The README names the commit at which the runs marked as passing were last run.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 62 22 16

   * - Behaviour
     - Run
     - State
   * - Reference workload at no less than 3,380 returns per 1,000 cycles and a list update share of at least 99%, with its activity used for power
     - ``+test=workload``
     - passes
   * - Returns to one cell at gaps of 1, 2, 3 and 4 cycles on every lane pairing, near-duplicates at the gate's edges, full lists, equal keys, both sort keys
     - ``+test=hazards``
     - passes
   * - Column wrap from 2047 to 0, a start column other than 0, skipped columns, a return ahead of the window closing earlier columns, returns to the next column on every cycle around each drain grant
     - ``+test=columns``
     - passes
   * - Lanes disabled and enabled mid-traffic, a silent lane disabled, one out-of-order return per lane, a lane joining while the stream is held
     - ``+test=lanes``
     - passes
   * - Register map, SLVERR, event counters with events on every slice in one cycle, ``axil_rst_n`` in mid-traffic, re-enable with a new start column and sort key
     - ``+test=config``
     - passes
   * - BIST through the TAP before and after traffic, traffic after BIST, a start refused while running and during a stalled frame, IDCODE and BYPASS
     - ``+test=bist``
     - passes
   * - Each reset alone at its minimum length in mid-traffic, all resets together, from random settings and traffic, an access in the first cycle after each reset ends
     - ``+test=resets +seed=1`` and ``+seed=2``
     - passes
   * - A core reset at every cycle offset of a write and a read, ``axil_rst_n`` at every offset of a write, a write while the core is in reset
     - ``+test=access``
     - passes
   * - Stream back-pressure with the sink ready 35% of cycles under random traffic
     - ``+test=stall +seed=3``
     - passes
   * - Every queue entry as the head of a full queue during a drain, with each lane feeding one slice for 33 columns
     - ``+test=queues +seed=4``
     - passes
   * - A lane joining while slice 0 drains (its returns for the column after the join column kept), an enable after a run with no lane active, an enable over a stalled frame with closed columns behind it, a flush at each cycle around a frame start, lanes 0 and 3 joining while their enable token waits behind a full slice queue, and a slice request rising one cycle before, at and after the start of the grant hold
     - ``+test=lane_join,reenable_idle,reenable_discard,flush_frame_start,join_queued,join_request +seed=5``
     - passes
   * - A slice alone: a drain checked beat by beat, then grants at 0 to 540 cycles after the request that follows a clear with no lane active, each giving 32 beats at the same delay
     - slice bench ``rib_slice_tb`` ``+seed=5``, an extra bench of the slice's ``signoff`` configuration, which its mutant and coverage checks run and its bench check does not
     - passes
   * - BIST and TAP on the final netlist
     - TAP, BIST through the TAP and AXI4-Lite with the quiet cycle around each ``*_BIST_EN`` change, and a stuck bit on one slot and one store SRAM (``make netsim-rtl netsim netsim-timed``, bench ``rib_netlist_tb``)
     - passes on the RTL and on the final netlists of both levels, zero-delay and with the slow and fast SDF (``runs/netlist_sims.rst``)

.. list-table:: Checks outside the bench
   :header-rows: 1
   :widths: 62 22 16

   * - Behaviour
     - Run
     - State
   * - Shift through every scan chain
     - scan shift simulation (``make slice-scan-shift top-scan-shift``)
     - passes on the final netlists of both levels (eight top chains of 1,676 to 1,749 flops, working build of commit b1d3fbe)
   * - No control output unknown after reset
     - four-state Icarus simulation (``make xcheck``)
     - passes on the RTL, idle inputs only
   * - Timing through both levels
     - flat timing run (``make flat-timing``)
     - passes on the final netlists in every mode: setup +0.052 ns, hold +0.022 ns (working build of commit b1d3fbe)
   * - Insertion delay of 4.4 to 5.1 ns at the port registers
     - flat timing run, clock part
     - passes: port registers from 4.601 ns, every register and SRAM 4.322 to 4.921 ns, spread 0.599 ns (working build of commit b1d3fbe)
   * - Static IR drop at 1.25 times the virus power
     - IR run at the scaled power (``make slice-ir-virus top-ir-virus``)
     - passes on the final databases: top 0.682% VDD, 0.600% VSS; both levels together 0.618% and 0.531% (working build of commit b1d3fbe)
   * - Timing, layout, IR, DRC and LVS of each level
     - ``signoff`` run of each level
     - SIGNOFF PASS at both levels in the working build of commit b1d3fbe, from the checkout at commit ca5f19c: the slice 29 checks, the top 30 (``runs/signoff.rst``, Whole sign-off of both levels at commit ca5f19c)

RTL freeze
==========

The RTL was frozen at commit 3300137.
Both levels were taken from it to layout: the slice to GDS and sign-off, the top through its routing runs in ``runs/``.
Coverage of all bench runs together on it is 98.8% of lines and 95.4% of branches (CI, ``signoff run --only coverage``).
From there on an RTL change needs a reason from a report, a review finding or a failing test, and its commit message names that reason.
Two changes followed.

The first is in the register access handshake (commits aaf1729 and 4aae912).
The routed top's worst setup endpoint was ``u_regs.reg_read_data``, on the read multiplexer from ``u_axil_bridge``'s address, and its read data needed up to 1.93 ns of hold delay at the fast corner, because both crossings between ``axil_clk`` and ``core_clk`` were sampled in one clk cycle (``runs/top_route.rst``, ``runs/signoff.rst``).
The register file now takes an access one clk cycle after it sees the request and acknowledges two clk cycles after that, so the address, write data and read data are each stable for a whole ``axil_clk`` cycle before they are used, and the SDC bounds those paths as multicycle paths with RTL assertions behind them.
Coverage of all bench runs together with the change is 98.8% of lines and 95.7% of branches.

The second is in the drain, enable and stream control (commit 4a63389), for the failing cases that the combined bench run, the lanes run's join with the stream held and the slice's own bench now hold (Bench runs).
It is described in Drain, Engine enable and disable, and the Interface.
Coverage of all bench runs together with it is 99.1% of lines and 97.1% of branches (CI on commit 4e8edcd).
