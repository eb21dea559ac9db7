Top clock tree runs
===================

The top's trees are built by ``flow/top/cts.tcl`` (``make build/rib_top/cts.odb``) on the placed top
with the routed slice's views. The slice ``clk`` pins and the store SRAM clock pins are taken off
the clock net, and the tree builder makes the register trees of ``core_clk``, ``axil_clk`` and ``tck``.
The SRAM pins are then hung on register leaves as in the slice (``flow/clock_leaves.tcl``). A trunk
of six ``sg13g2_buf_8`` cells, one every 250 um, carries ``clk`` 1,403 um from its south pin to the
die centre, where the slice branch and the register tree part. Delay cells at each root bring the
mean arrivals to their targets, one cell at a time, each stepped down while it overshoots.

Targets
-------

The specification puts every register and SRAM at 4.4 to 5.1 ns from ``clk`` with skew within
0.7 ns. The top's registers are aimed at a mean of 4.7 ns. The routed slice clocks its registers
1.10 to 1.39 ns after its pin (slow corner, the slice's SPEF), so the slice pins are aimed at 3.45 ns.
The first runs aimed them at 2.9 ns, from the slice's placement figures with the SDC's driving cell
in the path, which would have put the slice registers at 4.0 to 4.3 ns.

Results
-------

Late arrivals at the slow corner, placement parasitics, from ``cts.log``::

   clock trunk: 6 buffers over 1403 um
   clock_slice_delay: 8 cells, mean arrival 3.477 ns
   clock_clk_delay: 5 cells, mean arrival 4.758 ns
   clock_axil_clk_delay: 6 cells, mean arrival 4.680 ns
   insertion core_clk: 4.625 to 4.948 ns over 3008 sinks
   insertion axil_clk: 4.675 to 4.769 ns over 70 sinks

With the slice's 1.10 to 1.39 ns inside, the slice registers sit at about 4.58 to 4.87 ns, and every
register of both levels lies between 4.58 and 4.95 ns (estimate from the two levels' separate
figures; the flat check across both netlists is ``make flat-timing``).

Repairs that the runs called for
--------------------------------

========================================================  ==================  =====================
Finding                                                   Before              Fix
========================================================  ==================  =====================
Recovery at the crossbar's ``RESET_B`` through one-drive  -0.42 ns            reset tree buffers to
reset fanout buffers (1.4 ns edges)                                           ``buf_8`` (543 + 11)
``u_regs.flush`` fanout to the west pipes through         -0.42 ns            ``buf_1`` not used
``buf_1`` chains                                                              at the top
Hold repair with ``test_mode`` free: the reset bypass     -3.03 ns, 3,631     ``test_mode`` held at
seen with the whole insertion as a removal miss           endpoints           0 during repair
========================================================  ==================  =====================

After repair the worst setup is -0.379 ns at ``u_axil_bridge.s_axil_rdata`` (``core_clk`` into
``axil_clk``). The path from ``u_regs.core_ready`` runs through seven hold delay cells that hold
repair put into the shared read-data cone. The window for these crossings is narrow: hold needs
about 2.1 ns of data path against the divider offset and the 1.05 ns of inter-clock uncertainty,
and setup allows about 7.2 ns. The worst hold is -0.797 ns at the first scan step into the
``axil_clk`` flops, which is timed only with ``scan_en`` free under the functional clocks.

Store SRAM leaves within reach (commit e3b05ea)
-----------------------------------------------

The routed top's sign-off read 0.3824 ns of slew at store SRAM 2's four clock pins at the fast
corner (the SRAM's limit is 0.38 ns) and 167 ps at ``u_back.u_store.capture[6]`` on the same leaf
at the typical corner (150 ps allowed): ``hang_sram_clocks`` had put each store SRAM on the leaf
of its earliest capture register, and those registers sit behind the read multiplexer, 842 to
1,022 um from the SRAMs' ``A_CLK`` pins in these runs. The SRAMs now take the earliest leaf whose
driver lies within 300 um of ``A_CLK``; ``follow_sram_clocks`` then moves the capture registers
clocked ahead of them, as before.

Trials of the tree stage, one session each (4 threads), on the working build's placed top
(``placed.odb``) unless named; placement parasitics, slow corner for
setup and insertion, fast corner for hold:

===================================  =============================  ==========  =========  ===========================
Run                                  SRAM leaf driver to ``A_CLK``  Setup (ns)  Hold (ns)  ``core_clk`` insertion (ns)
===================================  =============================  ==========  =========  ===========================
working build                        1,100 um (SRAM 2)              -0.246      -1.246     4.625 to 4.991
nearest leaf of the tree             20 to 135 um                   -0.125      -1.281     4.514 to 5.190
earliest leaf within 300 um (kept)   183 to 255 um                  -0.143      -1.244     4.625 to 5.030
kept, both targets 0.08 ns lower     183 to 255 um                  -0.202      -1.268     4.477 to 4.883
kept, placement with port-gap bands  137 to 232 um                  -0.047      -1.297     4.492 to 4.891
===================================  =============================  ==========  =========  ===========================

The nearest leaf clocked the SRAMs so late that 11 of their capture registers moved to leaves at
5.15 to 5.19 ns. The working build's ``cts.log`` does not give the leaf distances (the
message that prints them is new); SRAM 2's leaf driver was measured 1,100 um away on the routed
top. The fast-corner slew at ``A_CLK`` on the kept leaves read 0.046 to 0.055 ns
(placement parasitics; the sign-off figure is the routed one, which has not been made). Lowering
both root targets was not kept: the closing ECO pass turns the first two delay cells of the slice
branch into ``buf_2`` by name, tuned on the branch of eight cells that the 3.45 ns target builds,
and the lower target built two cells.

Setup and hold are the stage's last figures in ``cts.log``, after its repair, as for the working
build.

What went unchecked
-------------------

- Every figure rests on placement parasitics and the slice's Liberty views.
- The arrivals inside the slices are not traced through the views here; the flat check does that.
