BIST and TAP simulations on the final netlists
==============================================

The TAP and the memory BIST are simulated by ``tb/rib_netlist_tb.v`` in Icarus on the RTL and on
the final netlists of both levels. The top's ``final.v`` is read with the slice's ``final.v``
under ``u_slice0`` to ``u_slice3``, the kit's standard cell models and the kit's two-port SRAM
models. The top's sign-off simulates its final netlist with the slices as RTL, while these runs,
like the scan shift simulation, put the slice netlist under the top. ``make netsim-rtl`` and ``make netsim`` run the
bench without delays, and ``make netsim-timed`` with the delays of an SDF of each corner. The logs
are in ``build/netsim/``. The runs below read the slice's final netlist and SPEF of 2026-12-25
09:18 and the top's of 2026-12-26 06:44. The zero-delay runs are of commit 747f123 and the timed
runs of commit 7a425bd, which differ in comments only.

Verilator, the simulator of the design's bench and of ``signoff``, cannot run the kit's cell
models. Their flip-flops clock the delayed copies of ``CLK`` and ``D`` that the specify block's
``$setuphold`` makes, which Verilator ignores (SPECIFYIGN), so a ``sg13g2_dfrbp_1`` with ``D`` at
1 stays at 0. Icarus connects those copies to the pins. Icarus in turn cannot compile
``tb/rib_top_tb.sv``, because its reference model keeps queues inside a class and uses
associative arrays. The new bench is therefore plain Verilog with a few SystemVerilog strings,
and it checks the TAP and BIST without the model.

What the bench checks
---------------------

=================  ======================================================================================
Run                Checks
=================  ======================================================================================
``+test=tap``      IDCODE from ``trst_n`` and its length of 32 bits, the ID register, BYPASS and all
                   twelve unlisted codes as a 1-bit register that captures 0, Capture-IR loading 0001 on
                   every IR scan, reset by five ``tms``-high edges from Shift-DR, Pause-IR and
                   Run-Test/Idle, ``trst_n`` at its minimum of 4 ``tck`` cycles in Shift-DR with ``tms``
                   low on the second edge after release, ``tdo`` at 0 outside the shift states and during
                   ``trst_n``, BIST_CTRL written with 0 and Test-Logic-Reset with BIST_CTRL selected
                   starting nothing
``+test=bist``     a start refused while CTRL.ENABLE is 1 (TAP and STATUS), one March C- started through
                   the TAP and polled through the TAP and AXI4-Lite, STATUS and BIST_RESULT after it, the
                   clear after it, and the engine enabled again
``+test=fault``    March C- with a stuck read bit on slice 3 slot SRAM 2 and store SRAM 1, which
                   BIST_STATUS and BIST_RESULT must show exactly, then a run without faults that must
                   clear them
``+test=faults``   five runs in which SRAM n is faulty when bit k of n + 1 is set, so that each of the
                   20 fail bits is set and cleared in its own pattern, then a run without faults
=================  ======================================================================================

Every SRAM macro carries a check (``tb/rib_sram_check.v``) of its own pins. At each clock edge no
enable (``A_MEN``, ``B_MEN``, ``A_BIST_MEN``, ``B_BIST_MEN``) may be high at the last edge before
or the first edge after a change of ``A_BIST_EN`` and ``B_BIST_EN``, which must be equal and known.
At the end each SRAM must have seen one rise and one fall of the BIST enable for each run, and
5 x words reads on port A and writes on port B for each march. The bench fails when fewer than
20 checks are in place.

The stuck bit is forced on bit 13 of ``A_DOUT`` (at 1 for even SRAM numbers, 0 for odd ones). In
the netlist and RTL runs every SRAM macro is replaced by ``tb/rib_sim_sram.v``, which holds the
kit model, the check and the force, so no path into the netlist is written in the bench. The
SRAM number comes from the instance path and follows the bit order of BIST_RESULT (4 s + k for
slot SRAM k of slice s, 16 + k for store SRAM k).

Zero-delay netlist runs
-----------------------

The netlists are copied without their filler cells, and each flip-flop becomes a copy whose output
changes 0.1 ns after the clock edge (``tb/rib_sim_flops.v``). With zero-delay cells a flop deep in
the clock tree can otherwise be clocked after the flop ahead of it has changed. The SRAM models are
read with ``FUNCTIONAL``.

=================  ===========  ======  ========  ==========
Run                Design       Result  Cycles    Wall time
=================  ===========  ======  ========  ==========
``+test=tap``      RTL          pass    5,657     1 s
``+test=bist``     RTL          pass    7,899     2 s
``+test=fault``    RTL          pass    12,061    4 s
``+test=faults``   RTL          pass    35,041    10 s
``+test=tap``      final        pass    5,657     0.5 min
``+test=bist``     final        pass    7,899     1.0 min
``+test=fault``    final        pass    12,061    1.0 min
``+test=faults``   final        pass    35,041    2.4 min
=================  ===========  ======  ========  ==========

Cycles are ``clk`` cycles from power-on to the end of the run, and the wall times are those of
``make -j 2 netsim`` at commit 747f123. The netlist simulation builds in about 10 s (0.9 GB). Each march reached every SRAM with the expected
accesses, for example in ``build/netsim/netlist_bist.log``::

   SRAM 0: march 1 with BIST_EN high for 5123 cycles, 2560 reads and 2560 writes so far
   SRAM 16: march 1 with BIST_EN high for 2563 cycles, 1280 reads and 1280 writes so far
   BIST 1: faults 00000, done through the TAP 5404 cycles after the request, 22 polls (busy seen 21 times on the TAP, 20 on AXI4-Lite)

and the fault patterns of ``build/netsim/netlist_faults.log`` came back bit for bit::

   BIST 1: faults 55555, done through the TAP 5409 cycles after the request, ...
   BIST 2: faults 66666, done through the TAP 5402 cycles after the request, ...
   BIST 3: faults 87878, done through the TAP 5404 cycles after the request, ...
   BIST 4: faults 07f80, done through the TAP 5398 cycles after the request, ...
   BIST 5: faults f8000, done through the TAP 5404 cycles after the request, ...
   BIST 6: faults 00000, done through the TAP 5403 cycles after the request, ...

The netlist gives the same cycle counts as the RTL in every run.

Timed netlist runs
------------------

``flow/netsim_sdf.tcl`` reads both final netlists in OpenSTA at one corner, with the top's SPEF and
the slice's SPEF under each slice instance, and writes an SDF with ``write_sdf``. Icarus could not
read that SDF as written. Each limit below showed in its own error line, and the copy of the SDF
that the timed runs read works around it:

=====================================================================  ==================================================
Icarus message                                                         What the copy for Icarus does
=====================================================================  ==================================================
``Submodule u_front in port path not found!``, for each INTERCONNECT   leaves out the 206,706 INTERCONNECT lines
to a pin of a cell whose escaped name holds a dot, also with
``DIVIDER /``
``Cannot find u_axil_bridge in scope rib_netlist_tb.dut.``, for the    turns the escaped dots, slashes, brackets and
CELL ``u_axil_bridge\.last_was_write\$_DFFE_PN0P_``                    dollars of instance names into ``_``, as the
                                                                       netlist copy does with its escaped names
``Invalid/malformed COND`` at ``(COND A1 == 1'b0 & A2 == 1'b0``, and   keeps the unconditional IOPATH of each arc and
``Invalid/malformed IOPATH`` at ``(IOPATH RESET_B Q () ...)``, either  leaves out the 74,506 COND paths and the 13,576
of which drops the whole file                                          paths with one edge
``Invalid/malformed IOPATH`` at ``(IOPATH A_CLK A_DOUT[0] ...)``       gives each SRAM one path to the whole bus with the
                                                                       largest delay of its 32 bits
``Unable to match ModPath B_CLK -> B_DOUT``, on the 19 SRAMs whose     gives ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK``
``A_CLK`` and ``B_CLK`` share a clock leaf                             nets of their own in the netlist copy
=====================================================================  ==================================================

The kit's SRAM Liberty has no arc from the BIST clock pins, so their paths take the delays of
``A_CLK`` and ``B_CLK``. Without them the model keeps its own 1.0 ns. With these changes the SDF
of each corner places 144,554 paths on 81,874 cells, and a timed run fails on any line that
begins with ``SDF``. The timed runs read the SRAM models without ``FUNCTIONAL`` and keep the
kit's macros, so they have no SRAM checks and no stuck bit. The AXI4-Lite inputs change 7.7 ns
after the ``axil_clk`` edge, the port budget, because the clock reaches the registers about 5 ns
after the port.

===============  ======  ======  ======  =========
Run              Corner  Result  Cycles  Wall time
===============  ======  ======  ======  =========
``+test=tap``    slow    pass    5,663   7 min
``+test=bist``   slow    pass    7,895   8 min
``+test=tap``    fast    pass    5,663   7 min
``+test=bist``   fast    pass    7,895   9 min
===============  ======  ======  ======  =========

These runs were made on the build of commit 8a5650a. ``make netsim-timed`` on the second rebuild
(flow of commit e0e8ba4, ``runs/top_route.rst``; 2026-12-26 22:05 to 22:32 UTC, one thread, beside
other runs) placed 145,142 paths on 82,539 cells in the SDF of each corner (80 of them to a whole
bus), and passed. The SDF session's parasitic annotation report counted 1,529 drivers without
parasitics (``build/netsim/sdf_slow.log``); which nets they drive was not looked into.

===============  ======  ======  ======  =========
Run              Corner  Result  Cycles  Wall time
===============  ======  ======  ======  =========
``+test=tap``    slow    pass    5,674   6 min
``+test=bist``   slow    pass    7,955   7 min
``+test=tap``    fast    pass    5,674   6 min
``+test=bist``   fast    pass    7,955   7 min
===============  ======  ======  ======  =========

``build/netsim/timed_slow_bist.log`` of that run::

   BIST 1: faults 00000, done through the TAP 5395 cycles after the request, 21 polls (busy seen 20 times on the TAP, 20 on AXI4-Lite)
   run bist: 1 BIST runs, 7955 cycles
   BENCH PASS

The cycle counts differ from the zero-delay runs by the later AXI4-Lite inputs. Icarus runs no
timing check (``Timing checks are not supported``), so these runs show that the netlist works
with its cell delays and clock insertion, and a setup or hold miss would show only where it
changes what the bench reads. The wire delays that were left out reach 1.2 ns at the slow corner
(``electrical_94759.X`` to ``u_slice1.input14.A``), and 559 of them exceed 0.1 ns. Timing itself
stands on the flat timing run.

Mended drain control
--------------------

The working build of the mended drain, enable and stream control (RTL and flow of commit b1d3fbe,
``runs/signoff.rst``, Mended drain control; the slice's ``final.v`` of 2026-12-27 11:10 and the
top's of 14:42) was simulated with ``make -j 4 netsim netsim-timed`` from 15:48 to 16:31 UTC,
beside the top's sign-off run at 8 threads, and ``make netsim-rtl`` after it, at commit ca5f19c.
Every run passed. The SDF of each corner placed 145,894 paths on 82,999 cells (80 of them to a
whole bus) and left out 207,943 interconnects and 13,607 paths with one edge; the SDF session
counted 1,521 drivers without parasitics.

=================  ===========  ======  ========
Run                Design       Result  Cycles
=================  ===========  ======  ========
``+test=tap``      RTL          pass    5,663
``+test=bist``     RTL          pass    7,915
``+test=fault``    RTL          pass    12,069
``+test=faults``   RTL          pass    35,053
``+test=tap``      final        pass    5,663
``+test=bist``     final        pass    7,915
``+test=fault``    final        pass    12,069
``+test=faults``   final        pass    35,053
``+test=tap``      final, slow  pass    5,674
``+test=bist``     final, slow  pass    7,955
``+test=tap``      final, fast  pass    5,674
``+test=bist``     final, fast  pass    7,955
=================  ===========  ======  ========

The zero-delay netlist gives the RTL's cycle counts in every run. The fault patterns came back bit
for bit (``24000`` for the ``fault`` run's stuck bits on SRAMs 14 and 17; ``55555`` to ``f8000``
and ``00000`` in the ``faults`` run), each march done through the TAP 5,522 or 5,523 cycles after
the request in 22 polls, and 5,395 cycles in 21 polls in the timed runs. The poll loop reads the
TAP and AXI4-Lite in turn, so these counts move in steps of a poll; what moved them from the
earlier builds' was not looked into.

Bad inputs
----------

``make netsim-selftest`` runs four bad inputs from ``tests/cases/``, each of which must fail with
the error that names it.

==================================================  ============================================================
Bad input                                           Failure seen
==================================================  ============================================================
``netsim_fault_other_memory.args``, faults on       ``BIST_STATUS 240006, expected 140006`` and BIST_RESULT
SRAMs 14 and 17 expected on 14 and 16               ``00024000, expected 00014000``, on the RTL
``netsim_bist_enable_drop_with_last_read.patch``,   ``an enable is high around the BIST_EN change to 0`` on all
the BIST enable falls with the last read            20 SRAMs, on the RTL
``netsim_tap_dr_bit_stuck.sed``, D of               ``IDCODE after trst_n, 64 bits: ffffffffffffff81`` and eight
``u_tap.dr_shift[7]`` tied to 1                     more IDCODE and BIST_STATUS errors, on the final netlists
``netsim_sdf_escaped_instance.sdf``, one CELL       ``Cannot find u_tap in scope rib_netlist_tb.dut.``, on the
with its name as OpenSTA writes it                  timed netlist copy
==================================================  ============================================================

Mutants
-------

The top's mutant draw left a stuck bit of the BIST status to the TAP (mutant 30,
``u_tap.g_status[18].u_sync_status.second_stage`` stuck at 0, slice 3 slot SRAM 2) and the clear
of BIST_FAIL at a start (mutant 107, the ``BIST_START`` case constant in the logic of
``u_regs.bist_fail_any``) alive, because no port can make an SRAM fail. ``signoff/rib_top.toml``
now names this bench as an ``[[extra_bench]]`` with ``+test=tap`` and ``+test=faults``. There the
RTL is built unchanged, so ``tb/rib_sram_bind.sv`` binds the same check and stuck bit into the
kit's SRAM models, where the bit is forced on the model's port A read register.

``signoff run signoff/rib_top.toml --only mutants -j 2`` at commit 7a425bd (870 s,
``build/so_mut``) gives:

=========  ==================================  =====================
Draw       Before (top sign-off run)           With the extra bench
=========  ==================================  =====================
all        27 of 30 caught                     28 of 30 caught
control    16 of 20 caught                     17 of 20 caught
=========  ==================================  =====================

Both mutants are caught by ``rib_netlist_tb.test=faults``. An earlier run at commit e353996 with
``-j 1`` (1,606 s) gave the same. The survivors left are 0, 2, 92, 103 and 108, none of them in
the TAP or BIST. ``signoff`` counts an extra bench only outside a release, and notes
``all: 90.0% by the design's own bench alone, which is what binds at a release``. The design's
bench may not reach inside the design, so at a release mutants 30 and 107 stand again, within
the bars.

``signoff run signoff/rib_top.toml --only design,bench,coverage -j 2`` at commit 747f123
(``build/so_cov``) passes with the extra bench in place. Coverage reaches 99.0% of lines and 96.8%
of branches, against 98.8% and 95.4% by the design's bench alone.

Not run
-------

- The timed runs have no SRAM checks, no stuck bit and no ``fault`` or ``faults`` run, and no
  timing checks, interconnect delays, COND delays or one-edge paths (above).
- No run starts from random or all-ones flop states. Icarus starts the netlist at X, and the SRAM
  checks fail on any unknown enable after reset.
- BIST is started through the TAP alone, as the Interface document gives no AXI4-Lite start.
  A start refused during a stalled frame, and a request meeting ``rst_n`` or ``trst_n``, are in
  ``tb/rib_top_tb.sv`` (``+test=bist`` and ``+test=resets``) and not in this bench.
- The netlist runs read the one slice netlist under all four instances, as the top is built.
