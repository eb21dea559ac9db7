Top clock tree runs
===================

The top's trees are built by ``flow/top/cts.tcl`` (``make build/rib_top/cts.odb``) on the placed top
with the routed slice's views. The slice ``clk`` pins and the store SRAM clock pins are taken off
the clock net, and the tree builder makes the register trees of ``core_clk``, ``axil_clk`` and ``tck``.
Each store SRAM then takes a buffer of its own from a tree net one level above the leaves (first
runs hung them on register leaves as in the slice, ``flow/clock_leaves.tcl``). A trunk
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

Store SRAM buffers and near leaves
----------------------------------

The stage used to hang each store SRAM on a register leaf within 300 um and then move every
capture register clocked ahead of its SRAM onto a leaf no earlier than the SRAM's. Those leaves
lay up to 853 um from the registers, which then read up to 0.247 ns of clock slew at the typical
corner, and the finishing pass had to move them back after routing. The builder's own
``axil_clk`` and ``tck`` trees also left 34 registers 150 to 850 um from their leaf driver (the
TAP reset synchronizer at 847 um).

The capture registers now keep the leaves that the builder gave them. Each store SRAM gets a
buffer of its own beside a tree net of the level above the leaves, within 350 um of its clock
pins, and that buffer drives the wire to the SRAM's four clock pins. The net and the drive are
chosen so that the SRAM leads its earliest capture register by 40 ps at the slow corner and by
any amount at the fast one. We first put the buffer beside the SRAM, on a 280 um stub of the tree
net: SRAM 0 then led by 37 ps at the slow corner but came 12 ps late at the fast one, where the
wire weighs more, so the buffer now stands beside the net it taps. A register more than 150 um
from its leaf driver moves to the nearest leaf of its own tree with room, or else to a new leaf
buffer beside it, fed by a ``buf_8`` repeater two levels up the tree. Fed from one level up, the
new ``axil_clk`` leaves 700 um up the spine came 0.14 ns after the other ``axil_clk`` registers.

The stage was rerun on the working build's ``placed.odb`` (4 threads). Before is the working
build's stage, after is this one; placement parasitics throughout. Slew and distance come from a
separate OpenROAD session per corner on each ``cts.odb``, with that corner's Liberty alone:

==========================================  ==================  ==================
Figure                                      Before              After
==========================================  ==================  ==================
Farthest register from its leaf driver      853 um              148 um
Registers over 150 um from it               146 of 3,180        0
Worst register clock slew, typical          0.247 ns            0.041 ns
Worst register clock slew, slow             0.260 ns            0.064 ns
Worst store SRAM clock pin slew, typical    0.064 ns            0.083 ns
``core_clk`` insertion, slow                4.625 to 5.030 ns   4.625 to 4.952 ns
``axil_clk`` insertion, slow                5.707 to 5.801 ns   5.673 to 5.763 ns
Slice clock pins, slow                      3.484 to 3.495 ns   3.484 to 3.495 ns
Root delay cells (slice, clk, axil_clk)     8, 5, 7             8, 5, 7
Worst setup after the stage's repair        -0.143 ns           -0.126 ns
Worst hold after the stage's repair         -1.244 ns           -1.264 ns
Cells added by the stage                    1,310               1,286
==========================================  ==================  ==================

Registers by distance from their leaf driver:

==========  ======  =======  ========  =========  =========
Run         0-25    25-50    50-100    100-150    over 150
==========  ======  =======  ========  =========  =========
Before      1,715   1,160    121       38         146
After       1,808   1,206    127       39         0
==========  ======  =======  ========  =========  =========

Store SRAM clocks against their 32 capture registers each, late arrivals at the slow corner; the
lead is the earliest capture register less the SRAM, and the slack is that of the worst path
from ``A_CLK``:

=====  ======  ==========  ==============  ======  ==========
SRAM   Run     Clock (ns)  Capture (ns)    Lead    Slack (ns)
=====  ======  ==========  ==============  ======  ==========
0      before  4.758       4.749 to 4.843  -9 ps   1.190
0      after   4.654       4.703 to 4.747  49 ps   1.122
1      before  4.759       4.737 to 4.840  -22 ps  1.166
1      after   4.648       4.706 to 4.747  58 ps   1.215
2      before  4.769       4.818 to 5.029  49 ps   1.144
2      after   4.661       4.700 to 4.745  39 ps   1.121
3      before  4.772       4.855 to 5.030  83 ps   1.178
3      after   4.657       4.696 to 4.734  39 ps   1.025
=====  ======  ==========  ==============  ======  ==========

At the end of the old stage only SRAMs 2 and 3 led, although it had moved the capture registers
at least 10 ps behind the SRAMs when it hung them. After the change the leads are 14 to 26 ps at
the typical corner and 3 to 9 ps at the fast one, where the old stage had -23 to 74 ps and -24 to
71 ps. The read paths keep 1.0 ns of setup slack or more. From ``cts.log``::

   far registers moved 34, leaves added 5
   u_back.u_store.g_memory\[0\].u_sram.u_macro: sg13g2_buf_8 beside clknet_6_42_0_clk, 304 um from A_CLK, 2.338 ns (fast 1.151), capture registers from 2.396 ns (fast 1.166)
   u_back.u_store.g_memory\[1\].u_sram.u_macro: sg13g2_buf_8 beside clknet_6_43_0_clk, 250 um from A_CLK, 2.334 ns (fast 1.152), capture registers from 2.389 ns (fast 1.159)
   u_back.u_store.g_memory\[2\].u_sram.u_macro: sg13g2_buf_8 beside clknet_6_9_0_clk, 153 um from A_CLK, 2.345 ns (fast 1.153), capture registers from 2.395 ns (fast 1.166)
   u_back.u_store.g_memory\[3\].u_sram.u_macro: sg13g2_buf_16 beside clknet_6_8_0_clk, 315 um from A_CLK, 2.343 ns (fast 1.153), capture registers from 2.389 ns (fast 1.163)
   clock_slice_delay: 8 cells, mean arrival 3.493 ns
   clock_clk_delay: 5 cells, mean arrival 4.753 ns
   clock_axil_clk_delay: 7 cells, mean arrival 5.713 ns
   insertion core_clk: 4.625 to 4.952 ns over 3008 sinks
   insertion axil_clk: 5.673 to 5.763 ns over 70 sinks
   store SRAM u_back.u_store.g_memory\[3\].u_sram.u_macro: clock 4.657 ns, capture registers 4.696 to 4.734 ns, read setup slack 1.025 ns
   clock pins to leaf driver: 0 over 150 um, farthest 148 um at u_tap.u_sync_ack.first_stage$_DFF_PN0_

The SRAM lines give arrivals before the root delays. The worst hold after the stage is still the
first scan step into the ``axil_clk`` flops (``u_axil_bridge.reg_address[7]``), which global
route repairs.

Global route was run once on each repeater (``flow/top/grt.tcl``, its last figures in
``grt.log``, after repair and the antenna step). With ``buf_16`` repeaters, the first try, the
``axil_clk`` registers of the read crossing came 12 to 36 ps later at the tree, and the global
route hold repair left ``u_axil_bridge.s_axil_rresp[1]`` at -0.59 ns and the ``s_axil_rdata``
bits near -0.3 ns. The ``buf_8`` repeaters were kept:

==========================  ==========  ==========  ==========  ==========
Run                         Setup (ns)  TNS (ns)    Hold (ns)   TNS (ns)
==========================  ==========  ==========  ==========  ==========
Before                      -0.098      -0.280      -0.146      -0.286
``buf_16`` repeaters        -0.244      -0.581      -0.587      -6.400
``buf_8`` repeaters (kept)  -0.383      -0.594      -0.069      -0.085
==========================  ==========  ==========  ==========  ==========

The kept run's worst setup is one endpoint of the register read crossing, whose window is
narrow as noted above::

   u_regs.reg_read_data[22]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.24   11.62   -0.38 (VIOLATED)
   u_regs.reg_read_data[24]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.24   11.31   -0.07 (VIOLATED)
   u_axil_bridge.reg_address[7]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    4.08    4.02   -0.07 (VIOLATED)

Not checked in this run
~~~~~~~~~~~~~~~~~~~~~~~

- Detailed routing, extraction and sign-off were not run on the new tree, so the routed slew and
  the flat insertion through both levels (4.4 to 5.1 ns, skew within 0.7 ns) are not measured.
  The setup miss at ``u_regs.reg_read_data[22]`` is left to the routed ECO passes. The top's
  sinks stay inside the old band at the tree (4.625 to 4.952 ns for ``core_clk``).
- The finishing pass still moves far clock pins after routing; on this tree it should find none,
  which is not checked. Its root delay tuning was made on the old tree, with the same cell counts.
- The typical corner is not loaded in the stage, so its figures come from the separate sessions.
- The fast-corner leads of 3 to 9 ps rest on placement parasitics.

Rebuilt top (commit 9d01bf8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the fitted estimates of ``flow/top/estimate_rc.tcl``, the 1.0 ns slew target of placement and
the register handshake change, the rebuilt placement gave the taps other arrivals. The latest tap
with room left SRAMs 0 and 1 0.33 and 0.48 ns ahead of their capture registers, and the top's sinks
spread over 0.83 ns (0.7 allowed)::

   insertion core_clk: 4.131 to 4.960 ns over 3011 sinks
   store SRAM u_back.u_store.g_memory\[1\].u_sram.u_macro: clock 4.131 ns, capture registers 4.614 to 4.650 ns, read setup slack 1.512 ns

The stage now puts delay cells between such a tap and the SRAM's buffer, each the longest of the
ladder that keeps the SRAM ahead of its registers at both corners (``DELAY AHEAD OF THE BUFFER``)::

   u_back.u_store.g_memory\[0\].u_sram.u_macro: sg13g2_buf_4 beside clknet_3_5_1_clk, 341 um from A_CLK, 1 delay cells, 2.380 ns (fast 1.157), capture registers from 2.445 ns (fast 1.183)
   u_back.u_store.g_memory\[1\].u_sram.u_macro: sg13g2_buf_4 beside clknet_3_5_0_clk, 261 um from A_CLK, 2 delay cells, 2.339 ns (fast 1.142), capture registers from 2.444 ns (fast 1.183)
   insertion core_clk: 4.489 to 4.960 ns over 3011 sinks
   insertion axil_clk: 5.569 to 5.745 ns over 70 sinks
   store SRAM u_back.u_store.g_memory\[0\].u_sram.u_macro: clock 4.582 ns, capture registers 4.615 to 4.641 ns, read setup slack 0.857 ns
   store SRAM u_back.u_store.g_memory\[3\].u_sram.u_macro: clock 4.527 ns, capture registers 4.619 to 4.650 ns, read setup slack 0.965 ns
   clock pins to leaf driver: 2 over 150 um, farthest 152 um at u_tap.g_status\[13\].u_sync_status.first_stage$_DFF_PN0_

The post-route step that moved far register clock pins to near leaves (``rehang_far_clock_sinks``
in ``flow/top/eco_finish.tcl``) is gone.
