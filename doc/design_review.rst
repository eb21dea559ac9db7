=============
Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it.
They worked concrete cases through it and reported only faults that they could show.
A second review read the plan against the requirements again and found six more cases, listed as S1 to S6.
Every fix below is in the specification.
The last column names the bench run or flow run that covers each case, and says where that run has not been made yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 0 sends rows 5, 1, 5 in one column, so the second row-5 return reads its cell before the first one's write and merges when the first list is in no stage, and the first return is lost.
       With rows 5, 1, 9, 5 the read meets the write on one edge and gets undefined data.
     - high
     - Merge forwards from the merge register and the two lists written in the previous two cycles, newest first.
       A read that meets a same-address write is suppressed.
     - ``+test=hazards``
   * - R2
     - A slice that keeps inserting while it waits for the drain grant writes back at the same edges as clears issued one cycle after their reads, so writes collide on port B.
     - high
     - Each clear goes in the write-back slot, three cycles after its read.
     - ``+test=columns`` (inserts for the next column on every cycle around each grant)
   * - R3
     - At the wrap from 2047 to 0 an unsigned compare drops every return as behind and the base stops.
       Starting at column 700 deadlocks the engine, and a lane that skips from marker 99 to column 120 holds column 100 for good.
     - high
     - Column compares modulo 2048, a start-column register loaded at enable, and an item for column c closes every earlier column of its lane.
     - ``+test=columns``
   * - R4
     - Event counters on ``axil_clk`` sample a one-cycle ``clk`` pulse on alternate edges and miss half of the events.
     - medium
     - Counters on ``clk``, up to four events a cycle, read over the timed synchronous path.
     - counters compared with the model at every checkpoint of every run, ``+test=config`` for events on all four slices in one cycle
   * - R5
     - Lane 3 enabled while slice 0 drains column 100 sends a return for column 100, row 8, which lands in cell {4, 2} and appears in the frame of column 116.
     - high
     - Lane enables take effect when the base advances, and a return for a column that its lane has closed or its slice has drained is dropped and counted.
     - ``+test=lanes``
   * - R6
     - The clear after BIST adds 32 credits to the 32 after reset and the crossbar overruns a queue.
       BIST started while ``m_axis_tready`` is low mid-frame overwrites the store under a valid frame.
     - high
     - BIST is accepted only with the engine disabled and the stream between frames, its start resets the functional state, and credits are set, never added, when a clear ends.
     - ``+test=bist``
   * - R7
     - ``axil_rst_n`` alone returns the lane enables to all lanes, so a silent lane stalls every column, and flips the sort key over sorted lists.
     - medium
     - The core keeps active copies of every setting, reset by ``rst_n`` alone.
     - ``+test=config`` (``axil_rst_n`` in mid-traffic)
   * - R8
     - The divider delays ``axil_clk`` against ``clk``, and no hold check sees it with both clocks at zero offset.
     - medium
     - The accepted offset range is stated, and the SDC models it as source latency at the middle of the range with half the range added to the uncertainty between the two clocks.
     - ``signoff`` timing of the routed top in every mode and corner with the SDC's offset model: hold +0.035 ns at the fast corner, setup +0.052 ns in the working build of commit b1d3fbe, whose whole sign-off passes (``runs/signoff.rst``, Whole sign-off of both levels at commit ca5f19c)
   * - R9
     - Fed down the arms alone, 146 mA over 1,210 um of TopMetal1 drops about 19.5 mV, 1.6% against the top's 1.0%.
     - high
     - Symmetric TopMetal1 corridors of about 8% of the slice width per rail for top straps (estimate 0.74%), and each tap on a local widening of the ring.
     - IR estimates on the placed grids of both levels (``runs/slice_placement.rst``, ``runs/top_placement.rst``); ``signoff`` ``ir`` passes at both levels, and at 1.25 times the virus power the top drops 0.682% (VDD) and 0.600% (VSS) against its 1.0%, the slice 0.056% (``make ir-reports`` in the working build of commit b1d3fbe, ``runs/virus_ir.rst``)
   * - R10
     - Rows recur every 32 beats, so with data alternating every other cycle a cell gets eight identical returns a column and seven are dropped without a write, which signs off IR at about 80% of the virus power.
     - medium-high
     - A cell's returns differ in range by more than the gate and rise in reflectivity, and the bench reports the list update share, at least 99%.
     - ``+test=workload`` prints ``FIGURE list_update_pct 100``; on the final netlists of both levels the virus window (1,742 cycles) holds ``A_MEN``, ``B_MEN`` and ``B_WEN`` of each slot SRAM high in 97.8% to 98.6% of its cycles, the misses being close markers and cycles with an empty queue (``make virus-report``, ``runs/virus_ir.rst``)
   * - R11
     - Two store SRAMs side by side in a 380 um arm must be turned and leave about 264 usable tracks for about 275 nets, and their turned Metal4 supply pins run parallel to Metal5.
     - medium
     - 460 um arms, turned SRAMs facing a shared centre channel, macro grid on TopMetal1 with stacked vias.
     - top placement with the store SRAMs at R90 and R270 in a 459 um arm (``runs/top_placement.rst``); the top's global route has no overflow, and its sign-off ``routing`` check passes (``runs/signoff.rst``)
   * - R12
     - A 512x32 read leaves 0.96 to 1.06 ns, and an SRAM clock 0.7 ns later than its capture flops leaves about 0.3 ns.
     - medium
     - Capture flops on their SRAM's leaf clock buffer, never clocked earlier than it.
     - slice clock tree: each SRAM is clocked 13 to 110 ps ahead of its capture flops and every SRAM-to-capture path has at least +0.941 ns (``runs/slice_cts.rst``, placement parasitics); the slice's sign-off meets setup by +0.169 ns in every mode and corner, these paths included (``runs/signoff.rst``). At the top, whose 256x32 store SRAMs are read through a multiplexer into registers 840 to 1,020 um away, the capture registers stay on their own leaves and each SRAM takes a buffer of its own from the tree level above them, with delay cells where needed, so that it leads its earliest capture register at the slow and fast corners (rebuilt tree: SRAM clocks 4.527 to 4.582 ns against registers from 4.600 ns, read setup slack 0.857 to 1.135 ns at placement parasitics, ``runs/top_cts.rst``)
   * - R13
     - Slice ports at the middle of the port edge put about 690 signals along about 1,000 um of the spine, 58% of its Metal3 and Metal5 tracks.
     - low
     - Port gap and clock pin at the inner end of the strip, cutting the runs to about 200 um.
     - slice floorplan with the port gap at the inner end, held by the floorplan check; the top's global route has no overflow. With 235 pins over 137 um, the gap's pin access is the tightest place of the top's route: the route of the clean checkout ended its 30 iterations with five shorts on a strap pair's via stacks in front of ``u_slice1``'s gap. The top grid keeps its straps 12 um clear of each gap, and the rebuilt top's route ended with none there (2 shorts left, on the store channel's strap stacks, 1 h 28 min against 1 h 55 min). With the stacks narrowed to 8 cuts, the second rebuild's route (commit 444eed2) had 1 violation from its 14th iteration on, a short between two signal nets at a ``nor2_1`` in front of ``u_slice1``'s gap (2,045, 1,268 um), and ended its 30 iterations with it; the first ECO pass routed it away. The release run of commit 041f7dc repeated that route marker for marker (``runs/signoff.rst``, Release run). A trial that deals the slice's signal pins alternately to the gap and to the first 200 um of its east edge, beside the gap at the same inner corner (commit bb5cfbb, kept as ``runs/port_corner_trial.patch``), routed the top to 0 violations after its 22nd iteration in 43 min (1 h 48 min and 1 violation left after 30 iterations without it), for 4.7% more global-route wire; its slice then failed sign-off's clock slew, which commit 6e6675c of the trial fixes (slice SIGNOFF PASS in the trial's working build). With that slice the top routed clean again after 22 iterations in 41 min, but flat timing failed on the top's clock insertion (5.272 ns, 5.1 allowed) and a shift-mode hold of -0.060 ns, so the trial is not in the released flow (``runs/top_grid.rst``, ``runs/top_route.rst``, Second rebuild and Trial: ports over the port corner)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the base at 100 and lane 0 closed to 99, a return for column 116 waits ahead of the window without closing 100 to 115, so column 100 never closes and the engine deadlocks.
     - high
     - The window stage sends the close of c - 1 before the return waits, and slices do not wait for inactive lanes.
     - ``+test=columns``
   * - S2
     - Re-enabling the engine with a new start column leaves the lists of the last run in the slot SRAMs, and they appear in the new frames.
     - high
     - Enabling flushes the functional state and clears all cells.
     - ``+test=config`` (re-enable with a new start column and sort key)
   * - S3
     - All four lanes run and lane 2 of the front end falls silent, so column 100 never closes.
       Clearing its enable does nothing, because lane enables are taken only when the base advances, and the base waits for lane 2.
     - high
     - Lane enables are also taken at engine enable, and a disable applies at once, after the lane's accepted items, through a token in lane order.
     - ``+test=lanes``
   * - S4
     - With ``rst_n`` low and ``axil_rst_n`` high, a write to the range gate is accepted and answered OKAY, but its event reaches core flops held in reset and is lost.
     - medium
     - AXI4-Lite ready signals stay low while the core is in reset, the response follows the core's acknowledge, and SLVERR is given when a core reset intervened.
     - ``+test=access`` (write during core reset, and a core reset at every offset of a write and a read)
   * - S5
     - An asynchronously asserted ``rst_n`` changes core flops between edges, inside the setup window of ``axil_clk`` flops on timed paths.
     - medium
     - ``rst_n`` and ``axil_rst_n`` are asserted and released through two flops on their own clocks.
     - ``+test=access`` and ``+test=resets``; ``signoff`` timing of the routed top times the reset paths in every mode, and its ``constrained`` and ``slack`` checks pass (``runs/signoff.rst``)
   * - S6
     - Port budgets count from the mean clock arrival at our registers, so a clock tree of 3 ns insertion passes our own timing while the neighbours, balanced to 5.1 ns, lose up to 2.1 ns of the budget.
     - medium
     - Insertion at the port registers is held to 4.4 to 5.1 ns at the slow corner.
     - flat timing through both levels on the final netlists and SPEF: port registers from 4.601 ns, every ``core_clk`` sink 4.322 to 4.921 ns at the slow corner (``make flat-timing`` in the working build of commit b1d3fbe, ``runs/signoff.rst``, Mended drain control)
