Mutant survivors
================

We took every mutant that survived the bench at either level and either gave the bench a check
that catches it or traced in the RTL why no legal input sequence at the ports reaches it. The draw
is ``signoff``'s own (default seed). Both levels run the same top-level bench, and the slice's mutants
are planted in all four slice instances of ``rib_top``.

The runs were ``signoff run signoff/rib_top.toml --only bench,mutants -j 3`` and the same with
``signoff/rib_slice.toml``, each with its own ``--out`` folder, once at commit ac5354b (before) and
once at commit 3876962, which holds the new bench checks (after). The RTL did not change between
them, and both runs drew the same mutants at each level. With no mutant on, every bench run passed
in both (16 of 16 items at the top, 14 of 14 at the slice).

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, all modules (bar 26 of 30)
     - Caught, control logic (bar 14 of 20)
   * - ``rib_top`` before
     - 27 of 30
     - 16 of 20
   * - ``rib_top`` after
     - 27 of 30
     - 16 of 20
   * - ``rib_slice`` before
     - 27 of 30
     - 17 of 20
   * - ``rib_slice`` after
     - 29 of 30
     - 19 of 20

At the top, mutants 12 and 22 were set aside by ``signoff``'s RAM rule and redrawn, and control
mutant 95 was proved equivalent. At the slice, mutant 29 and control mutants 92 and 101 were
proved equivalent.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 7 5 12 14 26 36

   * - Level
     - No.
     - Module
     - RTL line
     - Mutation
     - Outcome after the new checks
   * - top
     - 0
     - ``rib_window`` (lane 1)
     - ``rib_window.v:63``
     - ``~enable_pending`` stuck at 1 in ``live``
     - survives (the window head is empty whenever an enable is pending)
   * - top
     - 2
     - ``rib_store``
     - ``rib_store.v:59``
     - ``low_memory == INDEX`` stuck at 1 in ``read_enable``
     - survives (an extra read into a capture register that the stream does not select)
   * - top
     - 30
     - ``rib_tap`` status synchronizer, bit 18
     - ``rib_sync2.v:14``
     - second stage stuck at 0
     - survives (a BIST fail bit of slice 3, slot 2, which only an SRAM fault sets)
   * - top
     - 92
     - ``rib_window`` (lane 2)
     - ``rib_window.v:108``
     - ``load`` stuck at 1 as the condition of the head data load
     - survives (the head already holds the word that it would load)
   * - top
     - 103
     - ``rib_slice_drain`` (``u_slice2``)
     - ``rib_slice_drain.v:86``
     - drain request held high except in the cycle after a grant
     - survives (slice 2's turn comes after its own request would have risen)
   * - top
     - 107
     - ``rib_regs``
     - ``rib_regs.v:259``
     - case label ``BIST_START`` with bit 0 inverted, for ``bist_fail_any``
     - survives (differs only after a march that fails, which needs an SRAM fault)
   * - top
     - 108
     - ``rib_regs``
     - ``rib_regs.v:211``
     - ``cfg_clear`` never reset
     - survives (the flop loads 0 at the first ``clk`` edge of every reset)
   * - slice
     - 18
     - ``rib_slice_pipe``
     - ``rib_slice_pipe.v:94``
     - ``read_token`` set instead of cleared by a flush
     - caught by ``+test=config`` (lane 2 alone after a close ahead of the start)
   * - slice
     - 24
     - ``rib_mbist``
     - ``rib_mbist.v:69``
     - ``mem_wr_en`` inverted
     - caught by ``+test=bist`` (BIST over lists left in the cells)
   * - slice
     - 30
     - ``rib_slice_clear``
     - ``rib_slice_clear.v:46``
     - ``bist_mode`` never reset
     - survives (the flop loads 0 at the first ``clk`` edge of every reset)
   * - slice
     - 95
     - ``rib_slice_pipe``
     - ``rib_slice_pipe.v:290``
     - flush stuck at 0 for ``recent_list``
     - survives (the list taken at the flush never reaches a write or a drain)
   * - slice
     - 108
     - ``rib_mbist``
     - ``rib_mbist.v:115``
     - ``issue_write`` stuck at 0 in ``mem_rd_en``
     - caught by ``+test=bist`` (BIST over lists left in the cells)
   * - slice
     - 109
     - ``rib_slice_pipe``
     - ``rib_slice_pipe.v:160``
     - ``capture_late`` stuck at 0
     - caught by ``+test=lanes`` (late return after the join)

Mended drain control
--------------------

The RTL of commit 4a63389 moved the draw. On it, with only the bench of that time,
``signoff run signoff/rib_top.toml --only lock,design,bench,coverage,mutants`` (commit 59c8ffb)
caught 27 of 30 and 16 of 20 at the top. Two survivors were new: mutant 26 (``rib_front.v:117``,
``|enable_waiting`` stuck at 0 in ``enable_block``, the grant hold while the enable token waits
in the window) and control mutant 110 (``rib_window.v:139``, the next state of lane 0's
``enable_pending`` stuck at 0, so lane 0 never joins while the engine runs). The bench cases
``join_request`` and ``join_queued`` (commit b6886cd, in the combined run) catch both, and also a
hand-made slice whose request ignores an enable token waiting in its queue, which no earlier run
told apart; each was seen to fail on a copy of the RTL with the change. ``join_request`` puts the
slice's request one cycle before, at and after the first held cycle, with a gap measured on this
RTL (``JOIN_REQUEST_GAP``), and reports an error if the timing moves off that centre.

With them, CI on commit 4e8edcd caught 28 of 30 and 18 of 20 at the top (90% of control mutants
by all benches, 85% by the design's own bench alone); the survivors are 0, 2, 92 and 107, the same
mutations as in the table above. The slice's sign-off on commit 3fb9dd6 caught 29 of 30 and 19 of
20; its survivors are 95, as in the table, and 29 (``rib_slice_pipe.v:83``, ``read_column`` never
reset), which is read only with a valid item in the read stage, and every such item loads it
first (argued from the RTL, not proved).

New bench checks
----------------

- ``+test=bist``, BIST over lists left in the cells. Returns for an open column stay in the slot
  SRAMs, the engine is stopped and a march runs, which must pass with BIST_RESULT 0, and the engine
  then runs again from the cleared cells. Before, every march started on cells that a clear or a
  drain had zeroed, so a march that writes in its read cycles (mutant 24) or compares a read taken
  in its write cycles (mutant 108) read back only zeros and passed.
- ``+test=config``, lane 2 alone after a close ahead of the start. Lane 2 closes column 340, the
  engine is stopped and restarted at column 336 with lane 2 alone, and the frames of 336 to 339
  must hold every return. A flush that lets the last token through again (mutant 18) closes
  column 340 for lane 2 once more in slice 0, which then asks to drain column 336 during its clear
  and the drain never ends.
- ``+test=lanes``, late return after the join. With no lane active the stream is held until both
  store buffers are full, lane 3 is enabled, and one frame is let out, so the lane joins at the
  next base advance while the drain of the new base column waits for a buffer. One more frame is
  let out, and 40 cycles after its last beat lane 3 sends one return to that column for a row of
  slice 0. Slice 0 has drained the column by then, so the return must be counted in LATE and be
  missing from the frame (Interface, Where requests meet, lane enable and base advance). The model
  is told to expect exactly this return as late. This is the first check of the LATE counter with
  a non-zero value; with ``capture_late`` stuck at 0 (mutant 109) the return is inserted instead.
- ``+test=lanes``, lane 2 off and on again. Lane 2 is disabled and enabled in back-to-back register
  writes while its returns wait at the port, valid in every cycle, until it joins at a base
  advance. This is the sequence we tried against mutant 0, which it does not catch, as argued below.

Why the others survive
----------------------

These are traced in the RTL and not proved, since ``signoff``'s proof gave no answer for them
within its time limit.

- Top 0, lane-enable interlock. ``enable_pending`` rises only for a lane that the window counts as
  inactive (``rib_window.v:72``). A lane turns inactive through a flush, which empties every stage
  of the lane, or through a sent disable token, which enters the ingress after the last word taken
  at the port (``rib_ingress.v:133`` to ``140``). The ingress takes a word only while the lane is
  active (``rib_ingress.v:143`` and ``184``, ``in_ready`` registered from ``lane_open``), and the lane
  turns active again only when the enable goes out, which also clears ``enable_pending``. So
  ``head_valid`` is 0 in every cycle with ``enable_pending`` high, and ``live`` is 0 with or without
  the mutant.
- Top 2, extra store read. ``read_enable`` of one SRAM rises at every stream read instead of only
  for the two SRAMs of the pair. The stream shows ``capture[low_select]`` and
  ``capture[high_select]`` (``rib_store.v:107``), also while ``m_axis_tvalid`` is low
  (``rib_stream.v:193`` to ``195``). The select follows ``rd_layer`` and ``rd_pair`` two cycles
  late (``rib_store.v:101`` to ``102``), and these change only on a read (``rib_stream.v:100`` to
  ``104``), which reloads the two selected capture registers at the same delay. The extra read only
  reloads a capture register that is not selected, and it is read again before it is selected.
  The mutant costs power only.
- Top 92, window head load. With the head open and the skid empty, ``ready`` is high except in the
  cycle after a reset or flush (``rib_window.v:97``, ``101``, ``114``), so ``load`` is low only when
  the west-arm register holds no valid word. Its ``head_data`` is then the word that the window
  took last, which is the window's own ``head_data`` once the skid is empty, and a reset or flush
  leaves both registers as they are. Loading it again changes nothing.
- Top 103, slice 2 drain request. The scheduler grants slice 2 only at turn 2
  (``rib_drain_sched.v:45``), after slices 0 and 1 have drained the same column, so both have taken
  every close and disable token of that column. Slice 2 takes the same tokens in lane order, with at
  most its 32-entry queue, the spine register and its input register ahead of each, and it stops
  only for its own 32-cycle drain. It therefore takes the last token of the column within about 35
  cycles after slice 0 took it or after its own previous drain ended, whichever is later. Its turn
  comes at least 64 cycles after the first (two 32-beat drains) and 96 cycles after the second
  (three). The one case in which slice 2 may still wait for a lane is a lane joining at that base
  column, where the Interface (Where requests meet, lane enable and base advance) leaves it free
  whether the lane's returns for that column are dropped as late, so no check can tell the mutant
  from the RTL.
- Top 108 and slice 30, registers without a reset. Both flops are loaded at every ``clk`` edge.
  While the core is in reset, the input of ``cfg_clear`` (``engine_flush``) is 0 because
  ``engine_state`` is held at OFF (``rib_regs.v:164``), and the next value of ``bist_mode`` is 0
  because ``bist_start_q`` is held at 0 and the march controller is held idle
  (``rib_slice_clear.v:21`` to ``23``, ``rib_mbist.v:71`` to ``72``). A core reset lasts at least
  16 ``clk`` cycles with the clock running (Specification, Resets), so both flops are 0 from its
  first edge on. Up to that edge only logic that is itself in reset reads them. The slices enter
  reset one edge after the top (``rib_slice.v:47`` to ``51``), or at once in test mode, and what a
  slice samples from ``cfg_clear`` at that edge is cleared by the same reset.
- Slice 95, forwarded list at a flush. ``recent_list`` takes ``merge_list`` in the flush cycle
  instead of holding. The match registers keep their values through the flush, so in the next
  cycle the changed list may be selected, but only into ``merge_list``, which is neither valid nor
  written because the flush cleared the capture stage. The flush also clears ``recent_valid`` and
  ``merge_list_valid``, so in the following cycles no match selects the changed
  ``recent_list``, ``older_list`` or ``merge_list`` (``rib_slice_pipe.v:140`` to ``142``), and
  nothing is written or drained from them.
- Top 30 and 107, BIST fail status. Bit 18 of the TAP's BIST status stuck at 0, and a change in
  the state in which ``bist_fail_any`` is cleared around the start of a march, differ from the RTL
  only after a march that fails. No SRAM
  fault can be injected through the ports, so they are left to a fault-injection test.

Unchecked
---------

- The reasons above are argued from the RTL. None of the survivors has a proof.
- The fault-injection test for top 30 and 107 is not part of this bench and was not run here.
- Only ``signoff``'s default draw was run, and no other seed was tried.
- The bench runs table of the Specification's test plan does not yet list the new checks.
