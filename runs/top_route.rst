Top routing runs
================

The top is routed by ``flow/top/grt.tcl`` and ``flow/top/route.tcl`` on the routed slice's views
and repaired by ``flow/top/eco.tcl``. The first runs, below, decided how top signals treat the
slices.

======================================================  ===============  ===========================
Slice treatment at global route                         Overflow         Outcome
======================================================  ===============  ===========================
Region adjustment 1.0 over the slices, Metal2 to        1,537            crossings at the slice
TopMetal1; adjustments 0.65, 0.5, 0.15                                   edges, most at capacity 0
Obstructions on Metal2 to Metal4; adjustments 0.5,      287              along the east slices'
0.4, 0.15                                                                west edges, most Metal5
Obstructions on Metal2 to TopMetal1; 0.3, 0.3, 0.05     0                setup -14.3 ns: the core
                                                                         reset tree went round a
                                                                         slice (3.8 ns in a stage)
Obstructions on Metal2 to Metal4; 0.3, 0.3, 0.05        0                repair_design's buffers
                                                                         over the slices stop the
                                                                         legalizer (DPL-0036)
======================================================  ===============  ===========================

The last setting stands. ``repair_design``'s own legalization failure is now let pass, and the few
cells that it leaves over a slice (5 in the last run) are moved to the slice's nearest inner edge
before legalization. The obstructions are removed before detailed routing.

Timing at global route
----------------------

The run on the slice's final views with 0.3, 0.3 and 0.05 gave -11.10 ns before repair and
-5.66 ns after it, against -0.25 ns with placement parasitics on the same netlist and tree.

Diagnosis (global route of the tree-stage database alone, ``build/rib_top/cts.odb``, same
settings): the worst path starts at ``u_back.u_stream.sending``, whose four pins lie within
460 um of each other in the spine, and its net carried 1.03 pF (5.3 ns of wire). Its route guide
runs west to the channel beside the north-west store SRAM, north to the die's top edge, east
along it to the die's east edge, south and back west: about 5 mm. The router had cleared its
overflow with 43 extra iterations, and these detours are what they left. Counting the guides that
cross the cut x = 2,000 um inside the spine (242 um high): 807 nets on Metal3 and Metal5, 206
of them the slices' drain data, against about 400 Metal3 tracks (at 0.3) and about 550 Metal5
tracks. The hub between the store SRAMs is the one place where every east-west net passes.

Three trials from the same database, global route and timing only:

============================================  =========  ===========  ==============  ============
Setting                                       Overflow   Route time   Setup (slow)    Setup TNS
============================================  =========  ===========  ==============  ============
0.3, 0.3, 0.05 above (before)                 0          4 min 22 s   -11.096 ns      --
0.15, 0.1, 0.05 on Metal4, 0 above            0          31 s         -1.402 ns       -31.8 ns
the same with -critical_nets_percentage 20    0          31 s         -1.398 ns       -31.0 ns
the same with -use_cugr                       0          4 s          -1.434 ns       -25.5 ns
============================================  =========  ===========  ==============  ============

Total wire demand fell from 392,434 to 319,308 gcell tracks. The second row stands: the timing-
driven option gained nothing, and CUGR, which has not been taken through detailed routing here,
was left aside. The worst path is now the register read mux from ``u_axil_bridge.reg_address`` to
``u_regs.reg_read_data`` across the ``axil_clk`` to ``core_clk`` crossing, with weak gates on
long nets that repair resizes.

Tie cells and antennas
----------------------

The next run's antenna repair at global route stalled: after jumpers, 48 violations remained and
the repair placed 16,292 diodes, then spent over 20 minutes in its next check. The same repair,
one round, on the repaired database (``grt_repaired.odb``, which the stage now keeps) placed
19,402 diodes, 19,261 of them on one net: the output of a single ``sg13g2_tiehi`` that drove 527
pins, every mask pin of the four store SRAMs on both sides of the hub among them. The top had no
``repair_tie_fanout``, which the slice has. With one tie cell a pin (526 tiehi and 274 tielo
cells) at the start of the global-route stage, the repair found 138 violations, jumpers took them
to 51 and 113 diodes to none, and timing after repair read setup -0.092 ns (TNS -0.220 ns) and
hold -0.142 ns at the slow and fast corners with both loaded.

Detailed route
--------------

``flow/top/route.tcl`` on that global route (8 threads) finished with 0 router violations after
23 optimization iterations, 0 antenna violations (``check_antennas``), 245,785 filler cells,
2,401,834 um of wire and 211,061 vias. The iterations fell from 23,704 violations to 80 by the
14th, and the last 80 took about 1.5 hours of the run's 3 hours 10 minutes. In the report of the
10th iteration (279 markers) they sat at the east side of the hub (x 2,000 to 2,200 um, y 1,000
to 1,400 um), beside the port gaps of the two east slices, most of them Metal2 shorts to VSS and
Metal2 spacing. The database is ``build/rib_top/route.odb``.

Timing ECO, first attempt
-------------------------

``flow/extract.tcl`` extracted ``route.odb`` and the slow pass of ``flow/top/eco.tcl`` read
``route_slow.spef`` (one corner loaded; 156 drivers reported unannotated). Routed timing at the
slow corner, func mode, before any repair::

   worst slack max -1.516
   worst slack min 0.080
   [INFO RSZ-0094] Found 286 endpoints with setup violations.
   0* | ... | -1.516 | -301.0 | -72.4 | 286 | u_regs.reg_read_data\[2\]$_DFFE_PN0P_/D

So the routed top is 1.4 ns worse than its global route read (-0.092 ns with both corners
loaded), with the worst endpoints again at the register read mux across the ``axil_clk`` to
``core_clk`` crossing. The repair then stopped::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer2559/X' and net
   'net2559' at grid (1760400, 615600): found route to 1 pins, expected 2

The same sequence (``global_route -start_incremental``, ``repair_timing``) served the slice.

Timing ECO, second attempt
--------------------------

The routed timing was read path by path first (``route.odb`` with ``route_slow.spef`` and
``route_fast.spef``, one corner a session, func mode). At the slow corner the worst stages are
one-drive gates that drive long wires along and across the spine:

==============================================  ===================================  ========  =======  =======
Endpoint (slack)                                Stage                                Load      Slew     Delay
==============================================  ===================================  ========  =======  =======
``u_regs.reg_read_data[2]`` (-1.516 ns)         ``_21276_`` nand4_1 at y 1,002 um,   0.199 pF  3.52 ns  2.87 ns
                                                to a wire buffer at y 624 um
``u_front.u_window.g_lane[0].head_data[33]``    ``_19693_`` nor2_1 at x 1,241 um,    0.131 pF  1.67 ns  1.31 ns
(-1.42 ns)                                      to its load at x 1,766 um
==============================================  ===================================  ========  =======  =======

At the fast corner four endpoints miss hold, the worst -0.157 ns at the first scan step into
``u_axil_bridge.reg_address[7]`` (``SCD``).

``repair_timing``'s moves were then tried one at a time on the same database and SPEF (slow
pass of ``flow/top/eco.tcl``, stopped after the repair):

===============================================================  ===========================================
Trial                                                            Outcome
===============================================================  ===========================================
All moves, guides saved in the database (first attempt)          RSZ-0074 at ``net2559``
Buffering skipped (unbuffer, size, swap, clone)                  RSZ-0074 at ``net2559``
All moves, ``set_dont_touch`` on ``net2559``                     RSZ-0074 at ``net2559``
All moves, global route made afresh in the session               RSZ-0074 at ``net2559``; after a first
                                                                 sizing pass, RSZ-0074 at ``reg_address[5]``
Sizing pass, then ``repair_design``                              RSZ-0074 at ``net1`` (8 loads)
Placement estimates set before ``read_spef``                     EST-0104, inconsistent parasitics state
No global route in the session                                   crash in the router's callback on the
                                                                 first resize (``GRouteDbCbk``)
Sizing and pin swaps only                                        -0.671 ns, 5 endpoints
Sizing, then one buffer at each slow stage, sizing again         +0.104 ns on the session's estimates
===============================================================  ===========================================

Every move that restructures a net builds the net's tree from its global route, and on the
routed top that fails on more than one net; the cause inside the tool was not looked into. The
last row stands: ``buffer_slow_stages`` in ``flow/top/eco.tcl`` gives every output on a failing
path whose slow-corner slew exceeds 0.6 ns one ``sg13g2_buf_8`` at its own location that takes
all its loads (eight in the trial), and sizing runs again. The routes of the session are made
afresh with the global route stage's adjustments and slice obstructions, so that the changed
nets are routed as that stage routed them.

Outcome of the slow and fast passes (``make top-route``, flow of this record):

==================================================  ===========================================
Pass                                                Result
==================================================  ===========================================
Slow, on ``route.odb`` and ``route_slow.spef``      sizing: 157 cells up, 43 pin swaps, -1.516
                                                    to -0.671 ns; eight buffers at slews of 0.63
                                                    to 3.52 ns and 4 more resized: +0.104 ns on
                                                    the session's estimates; 492 nets routed
                                                    again, 0 violations after 27 iterations, 2
                                                    antenna violations repaired to 0 (36 min)
Fast, on ``eco_setup.odb`` and its fast SPEF        hold -0.296 ns over 38 endpoints with the scan
                                                    enable free, repaired to +0.050 ns with 14
                                                    cells (``mend_hold`` added none); 52 nets
                                                    routed again, 0 violations, 1 antenna
                                                    violation repaired to 0 (26 min)
==================================================  ===========================================

Timed on its own extraction (``make top-final-timing``), that database read, func mode: setup
-0.897 ns at the slow corner (TNS -11.504 ns) and hold +0.049 ns at the fast one; shift mode hold
-0.251 ns (slow) and -0.153 ns (fast). The worst setup path runs from ``scan_in[4]`` through ten
delay cells (6.0 ns at the slow corner) into ``u_axil_bridge.reg_address[7]/SCD``, and the next
ones from ``u_regs.core_ready`` through up to nine delay cells into ``s_axil_rdata``: at the
``core_clk`` to ``axil_clk`` crossings the divider's offset (1.25 ns setup, 1.05 ns hold
uncertainty) leaves a window that a delay cell, 2.5 times slower at the slow corner than at the
fast one, cannot be placed in from one corner alone. The shift-mode hold misses are at the reset
synchronizers' first stages, whose ports the functional SDC does not check for hold.

Both-corner pass
----------------

A third pass (``ECO_CORNER=both``) loads both corners with their own SPEF:

- ``buffer_electrical``: one ``sg13g2_buf_8`` at the pin of each driver that
  ``report_check_types`` lists for slew or capacitance (22: the BIST enable tree, the
  configuration registers' outputs and store SRAM data outputs).
- ``delay_reset_synchronizers``: one ``sg13g2_dlygate4sd3_1`` in front of each reset
  synchronizer's first stage, for the shift mode's hold.
- ``trim_hold_cells``: each hold cell on a path that misses setup is swapped for the fastest of
  ``buf_2``, ``dlygate4sd1_1`` and ``dlygate4sd2_1`` that keeps its hold slack at 0.05 ns and
  gains setup; 15 of 95 were swapped, and a second round found none more. The session then read
  setup -0.678 ns (``scan_in[4]`` to ``reg_address[7]/SCD``) and hold +0.049 ns.

After the swaps, ``report_worst_slack -max`` read -11.2 ns in that session while the worst path
of every group read -0.678 ns; the pass prints its figures from the path search.

The pass routed 237 nets again (24 cells added): 0 router violations, 1 antenna violation
repaired to 0; 245,232 fillers, 2,405,327 um of wire and 213,500 vias (37 min, 8 threads).

Balance pass's database
-----------------------

The both-corner pass's database (``build/rib_top/eco_both.odb`` since the closing pass below; it
was ``final.odb`` on the flow of 55dbe47), extracted by ``flow/extract.tcl`` and timed by ``make
top-final-timing`` (one mode and corner a session, own extraction):

=====  ======  ===============================  ===============
Mode   Corner  Setup (TNS)                      Hold
=====  ======  ===============================  ===============
func   slow    -0.690 ns (-2.923 ns), 21 ends   +0.206 ns
func   fast    +2.601 ns                        +0.050 ns
shift  slow    +6.167 ns                        +0.206 ns
shift  fast    +7.623 ns                        +0.050 ns
bist   slow    -0.690 ns (-2.923 ns)            +0.206 ns
bist   fast    +2.601 ns                        +0.050 ns
=====  ======  ===============================  ===============

The misses left are the first scan step into ``u_axil_bridge.reg_address[7]/SCD`` (-0.69 ns), ten
``s_axil_rdata`` bits (-0.23 ns at worst), both across the crossing with hold cells on them, and
the register read mux and the ``pushed`` event counter inside ``core_clk`` (-0.20 ns at worst).
The closing pass below takes the first two; the read data's single cycle across the crossing
stays as the RTL has it. Taking ``s_axil_rdata`` one ``axil_clk`` cycle after the acknowledge, or
registering the read word on the core side a cycle earlier, would give those paths a whole cycle
and no hold cells; an RTL change after the freeze, whose reason is this record, not made.

Closing pass
------------

The sign-off run on the balance pass's database (``runs/signoff.rst``) and flat timing on it gave
the pass its targets. Its setup check from ``scan_in`` is false in the func and bist modes
(``constraints/rib_top_scan_capture.sdc``: with ``scan_en`` at 0 no register reads ``scan_in``,
which sign-off's ``equiv`` proves; the hold check stays). That file is read by this pass, by
sign-off's func and bist modes, by ``make top-final-timing`` and by flat timing; it is kept out of
``constraints/rib_top.*.sdc``, whose checksum every layout stage takes, since the stages before
this pass ran without it. With it the session read 20 endpoints failing, -0.228 ns at worst.

``flow/top/eco_close.tcl`` (``ECO_CORNER=close``, both corners with their SPEF):

- ``split_loads``: one ``buf_8`` at store SRAMs 2 and 3 takes their four BIST enable pins from the
  buffer by SRAMs 0 and 1 (sign-off: fanout 10 in the shift mode, 8 allowed).
- ``buffer_electrical`` as in the balance pass: one buffer at ``A_DOUT[26]`` of SRAM 1 (72.5 fF at
  sign-off, 64 allowed; its old buffer stood 230 um away).
- ``slice_clock_earlier``: the slice branch of the top's tree starts with delay cells from the
  tree stage; its first two (``dlygate4sd3_1`` and ``dlygate4sd1_1``, 0.54 and 0.23 ns at the slow
  corner) become ``buf_2``.
- ``move_hold_to_ends``: for each delay cell on a failing setup path a faster cell is tried; the
  hold misses that it causes are each paid for by a delay cell in front of the missing endpoint, if
  that endpoint's setup can bear it (sd1 0.081/0.185 ns, sd2 0.128/0.378, sd3 0.24/0.64 at the
  fast/slow corner, as read on this design), at most two a move. 11 cells were made faster and 11
  endpoint delay cells added; the session then read every ``s_axil_rdata`` path met.
- ``trim_hold_cells`` with the pins fetched after each swap: none swapped. (``replace_cell`` gives
  the instance new pins; the balance pass read the old ones. A probe of its trim on the balance
  pass's database with fresh pins showed why it swaps none there: at the crossing the short and the
  long path share their delay cells, so any faster cell breaks hold, e.g. ``hold2598`` as sd1:
  setup +0.183 ns, hold -0.023 ns.)
- ``mend_hold`` to 0.03 ns where setup has 0.5 ns: 8 delay cells, with the scan enable free.

21 cells were added and 200 nets routed again: 0 router violations after 12 iterations (43 min,
8 threads), 0 antenna violations, 245,150 fillers. The run was made in a scratch build folder and
its database copied in; it stopped with an error after ``write_db``, because ``flow/top/eco.tcl``
was edited while it ran and OpenROAD reads a script as it goes, so the DEF and netlist were
written from that database in a session of their own. The checksums of the ECO stages were then
taken again by hand (``make build/rib_top/checksums/eco.md5`` and ``eco_close.md5``, outputs
touched): the first three passes' code is unchanged but for the procedures' new optional arguments,
and those passes were not run again.

Trials of the pass, each from the balance pass's database, stopped before this one:

=====================================================  ============  ===================================
Trial                                                  Nets routed   Outcome
=====================================================  ============  ===================================
Slow-stage buffers with sizing                         613           sizing also made the crossing's
(``buffer_slow_stages 2 0.6``), axil_clk leaves                      hold cells faster: hold -0.119 ns
split, hold to ends with no cap                                      at ``s_axil_rdata[6]`` in the
                                                                     session; detailed route at 2,305
                                                                     violations after 7 iterations,
                                                                     stopped
The same, hold cells kept from the sizing              701           detailed route at 2,336 after 6
                                                                     iterations, stopped
Without slow stages and leaf splits, hold to ends      478           incremental global route stopped
with no cap (28 endpoint cells behind ``hold4895``)                  with GRT-0232 (congestion)
This pass plus slow-stage buffers without sizing       415           detailed route at 1,625 after 7
                                                                     iterations, stopped
=====================================================  ============  ===================================

All the changes that stalled the router sit in the spine between the store SRAMs, where the
bridge, the register file's read mux and the ``axil_clk`` leaves are placed; the cause of the
stall was not narrowed further (no trial changed one thing alone). The router's violation report
every few iterations (``detailed_route -drc_report_iter_step``) would show where; the ECO does not
ask for it.

Closing pass's database
-----------------------

``build/rib_top/eco_close.odb`` (``final.odb`` on the flow of 95f8a3b) is the closing pass's
database, extracted by ``flow/extract.tcl`` and timed in one session a mode and corner (the
commands of ``make top-final-timing``):

=====  ======  ===============================  ===============
Mode   Corner  Setup (TNS)                      Hold
=====  ======  ===============================  ===============
func   slow    -0.195 ns (-0.935 ns), 9 ends    +0.206 ns
func   fast    +2.602 ns                        +0.030 ns
shift  slow    +6.166 ns                        +0.206 ns
shift  fast    +7.623 ns                        +0.030 ns
bist   slow    -0.195 ns (-0.935 ns)            +0.206 ns
bist   fast    +2.602 ns                        +0.030 ns
=====  ======  ===============================  ===============

The misses left are inside ``core_clk`` or come from ``axil_clk``: the register read mux into
``u_regs.reg_read_data`` (-0.19 ns; ``a221oi_1`` and ``nand4_1`` stages with 1.0 to 1.3 ns slews
driving 50 to 70 fF) and the ``pushed`` event counter (-0.18 ns; its ``events_q[1]`` flop drives
128 fF at a 0.81 ns slew). Buffering those stages is what the trials above could not route.

Finishing pass
--------------

The sign-off run on the closing pass's database (``runs/signoff.rst``) left three items: 311 ports
with no buffer (``electrical``), 210 ps clock pin slew at ten register clock pins at the typical
corner (``clocks``) and the setup misses above (``slack``). Probes on that database (both corners
with their SPEF, one session) read:

- The ten slow clock pins: ``u_axil_bridge.reg_write_data`` flops at y 739 to 1,015 um in the
  spine's middle channel, on three ``axil_clk`` leaves (``clkbuf_4_6``, ``4_7``, ``4_10``) that
  stand at y 340 to 427 um, about 600 um south; and ``u_back.u_store.capture[6]`` on
  ``clkbuf_leaf_407_clk``. The same probe read the store SRAMs' clock pins at 0.23 to 0.52 ns at
  the slow corner (sign-off's electrical check: 0.437 ns at the typical corner against the SRAM's
  0.476 ns limit, passing), their leaves standing up to 1,100 um away in the hub and the east arm.
- The read mux: the slow stages are one-drive gates with no stronger cell in the kit
  (``a221oi_1``, ``nand4_1``, ``o21ai_1``) that drive 170 to 400 um from one channel of the
  spine to another, 0.85 to 2.07 ns a stage; two of them drive wire buffers that stand in another
  channel (``wire4152`` 330 um from its driver, ``wire4143`` 470 um). The counter's: an
  ``xnor2_1`` and a ``nand4_1`` driving 130 to 220 um, 0.87 ns each.

``flow/top/eco_finish.tcl`` (``ECO_CORNER=finish``, both corners with their SPEF, from the closing
pass's database):

- ``buffer_ports``: 200 input and 131 output ports get an ``sg13g2_buf_4``, the SDC's driving cell.
- ``split_far_clock_sinks 0.19``: on each ``axil_clk`` leaf net with a sink pin over 0.19 ns at
  the slow corner (about 150 ps at the typical one, as read on these pins), the sinks nearer the
  farthest sink than the leaf go to one ``sg13g2_buf_8`` at their middle: the three leaves, 3 of 4
  or 5 sinks each. The ``core_clk`` leaves are left whole (trials below).
- ``speed_up_stages 0.05 0.6``: every stage over 0.6 ns on a path under 0.05 ns of slack: 9
  cells made stronger (buffers to ``buf_8``, an ``inv_2`` to ``inv_8``, three ``nor2_1`` to
  ``nor2_2``), 10 wire buffers moved next to their drivers, 8 ``buf_4`` added after the gates
  that have no stronger cell.
- ``mend_hold 4 0.03 0.5`` as in the closing pass: 1 delay cell.
- ``settle_changed_cells``: each of the new, resized or moved cells goes into the free row sites
  nearest its target (within 80 um), so that the legalizer moves nothing. The closing pass's trials
  had let the legalizer make room in the spine's channels, and their router stalled.

In the session the pass read setup -0.393 ns afterwards, since a session that has read SPEF keeps
a split net's whole parasitics on the driver's side and reads each added buffer as delay alone
(a dry run with ``buf_4`` added after buffers instead of upsizing them read -0.858 ns); the
extraction afterwards judges it.

Trials of the pass, each from the closing pass's database in a scratch build folder, routed,
extracted by ``flow/extract.tcl`` and timed one mode and corner a session; flat timing with
``make flat-timing-*`` pointed at the trial's netlist and SPEF:

====================================================  ==================================================
Far clock groups                                      Outcome
====================================================  ==================================================
Every leaf over the limit split with a buffer at      routed clean; setup +0.033 ns; hold -0.139 ns at
the far group's middle, SRAMs 1 and 3 too (their      the fast corner (TNS -1.816 ns) at SRAM 3's and 1's
leaves' sinks all far)                                ``B_DIN`` pins, whose clocks came a stage later;
                                                      sign-off ``--only electrical,clocks``: both passed
The same, leaves with every sink far left             routed clean; setup +0.020 ns, hold +0.022 ns;
                                                      sign-off on it passed every check it finished
                                                      (DRC stopped unfinished for the next trials); flat
                                                      timing: SRAM 2's clock pins at 5.465 ns (5.097
                                                      before), spread 0.902 ns (0.7 allowed), hold
                                                      -0.047 ns
``core_clk`` leaves: a copy of the leaf buffer        routed clean; hold -0.070 ns at SRAM 2's
beside it takes the far group                         ``A_ADDR[2]``: the rerouted net to the SRAM has
                                                      1,800 ohm (1,246 before) and 0.561 ns of slew at
                                                      the fast corner, over the SRAM's 0.38 ns
``core_clk`` leaves: a copy takes the near group      routed clean; setup +0.001 ns, hold -0.032 ns;
                                                      flat: SRAM 2 at 5.161 ns, hold -0.133 ns
``core_clk`` leaves left whole (the pass of commit    routed clean; setup +0.026 ns, hold +0.030 ns;
46f0714)                                              flat: insertion 5.120 ns, spread 0.559 ns, hold
                                                      -0.021 ns; ``capture[6]`` keeps its slow edge
====================================================  ==================================================

SRAM 2's clock pins read 5.097 ns in the top's own timing before the pass, at the 5.1 ns limit
(5.105 ns in flat timing after it, with no change to their leaf), so any new
stage or route on their leaf breaks the limit; the leaf also drives ``u_back.u_store.capture[6]``,
one of the ten slow clock pins.

In the pass that was kept, legalization moved no cell (0.0 um); 345 cells were added and 727 nets
routed again (8 threads): 0 router violations, then antenna repair and 0 violations and 0 antenna
violations again; the pass took about 15 minutes.

Final database
--------------

``build/rib_top/final.odb`` is the finishing pass's database, made in a scratch build folder from
the closing pass's database and copied in. The file that made it stopped at the ``core_clk``
leaves after collecting them with the ``axil_clk`` ones; commit 46f0714 collects the ``axil_clk``
leaves alone, which takes the same nets in the same order. The closing pass's outputs were renamed
``eco_close.*`` and the checksums of the ECO stages taken again by hand (``make
build/rib_top/checksums/eco.md5``, ``eco_close.md5``, ``eco_finish.md5``, outputs touched), since
``flow/top/eco.tcl`` changed only in the names of the passes that it serves; ``make top-route``
then had nothing to do. Extracted by ``flow/extract.tcl`` and timed by ``make top-final-timing``:

=====  ======  ===============================  ===============
Mode   Corner  Setup (TNS)                      Hold
=====  ======  ===============================  ===============
func   slow    +0.026 ns                        +0.209 ns
func   fast    +2.588 ns                        +0.030 ns
shift  slow    +5.965 ns                        +0.209 ns
shift  fast    +7.545 ns                        +0.030 ns
bist   slow    +0.026 ns                        +0.209 ns
bist   fast    +2.588 ns                        +0.030 ns
=====  ======  ===============================  ===============

The own checks on it and the slice's final database:

- ``make flat-timing``: setup passes in every mode (+0.026 ns at the slow corner); hold -0.021 ns
  at the fast corner in every mode from ``in_data`` and scan inputs to their first registers
  (-0.050 ns before the port buffers), removal -0.01 ns at ``u_axil_bridge.reg_write_data[7]`` in
  the shift mode; ``core_clk`` insertion 4.560 to 5.120 ns (5.1 allowed; over it: top registers of
  ``u_front`` up to 5.120 ns and store SRAM 2's clock pins at 5.105 ns), spread 0.559 ns, port
  registers from 4.846 ns.
- ``make top-scan-shift``: 8 chains of 1,673 to 1,745 flops shift. ``make top-channels``: passes.
- ``make top-ir-virus``: top 0.897% VDD and 0.692% VSS at 1.25 times the virus power, stacked with
  the slices 0.848% and 0.684%; 271.5 mW at the virus power (51.2 mW in the top's cells and store
  SRAMs); hot spots at the west arm's end by the ``in_data`` input buffers (0.865% and 0.637%
  before the pass).

Clean checkout's route and the router leftovers
-----------------------------------------------

The route of ``make signoff`` on a clean checkout of commit 4f0fb9e (the store SRAMs on near
leaves, 8 threads) followed the working build's until iteration 28 (iteration 0 is the first) and then stopped
improving:

=============  ======  ======  =====  ====  ===  ===  ===  ===  ===================
Iteration      0       2       4      10    15   20   25   28   29 to 41
=============  ======  ======  =====  ====  ===  ===  ===  ===  ===================
Violations     23,470  11,111  1,798  168   77   29   25   5    5
=============  ======  ======  =====  ====  ===  ===  ===  ===  ===================

The reports of iterations 30 and 40 are identical: five shorts within 20 um of each
other at x 2,027 to 2,044 um, y 1,262 to 1,289 um, in front of ``u_slice1``'s first port pins.
Each lies on or beside the stacked vias (Metal1 to TopMetal1, 5.6 um wide at every rail) of the
arm's TopMetal1 strap pair at x 2,030.6 to 2,046.6 um::

   Short  rx_data[57] / VSS                               Metal2  (2033.66, 1288.84)
   Short  _14268_ / net1013                               Metal2  (2037.98, 1274.39)
   Short  dr_data[168] / u_back.u_drain_sched.wr_data[16] Metal2  (2027.08, 1283.84)
   Short  _14260_ / VDD                                   Metal4  (2043.26, 1277.50)
   Short  _14281_ / VDD                                   Metal4  (2043.26, 1262.38)

Under those vias stand the antenna diodes of the slice's inputs and gates of the drain data
path (``sg13g2_antennanp``, ``o21ai_1``, ``a21oi_1``, ``nand2b_1``), whose pins the router can
reach only through the via pads. Iteration 42 ran for over 30 minutes on one thread, and
the run was stopped there at 15:45 UTC, 3 h 22 min after the route began (no database written).

Two changes followed. The route stage now stops at 30 iterations (commit 6a8079d). Each ECO pass
reads its input stage's router report, moves every cell on a marker's nets out of the strap
pair's via column, blocks that column over the cell's row and two rows each side until the next
legalization, and routes the markers' nets again with the pass's own; its own route also stops
at 30 iterations, so that markers left there go to the next pass (commits b1b3882 to ba897e1).
On the global-routed placement with the report of iteration 30 the step moved the five cells
``antenna_slice_465``, ``_17022_``, ``_17024_``, ``_17025_`` and ``_17044_`` and kept them clear
of the vias through legalization (largest displacement 30 um).

The restarted route (commit 6a8079d, same global route) repeated the counts above and ended its
30 iterations at 18:00 UTC with the same 5 markers. ``check_antennas`` then found 46 net
violations, and ``repair_antennas`` put in 88 diodes without moving other cells. The antenna
round's route read 2,215, 1,057, 1,024, 254, 119, 94, 81, 79 and 79 violations, with iterations
of up to 9 minutes, and the run was stopped at 18:37 without a database. The working build's
route had ended with no antenna violation, so this round had not run there. The ECO's leftover
step has therefore not yet run on a routed database.

Antennas left to the ECO (commits 086790f to a10aadb)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage no longer puts diodes into its own route: it counts and reports the antennas
(``route_antennas.rpt``), and each ECO pass but the last puts in the diodes for its input
route's antennas before it legalizes, so that they are placed with the pass's other cells and
their nets are routed again with the pass's other changed nets (``flow/top/route.tcl``,
``flow/top/eco.tcl``). The same build's route ran again on commit 086790f from 18:48 UTC, repeated
the counts above iteration for iteration and ended its 30 iterations after 1 h 55 min of
detailed routing with the same 5 markers and 46 antenna violations (wire 2.393 m). The route
stage then wrote its database at 20:55. Worst setup slack on its extracted parasitics at the
slow corner: -1.179 ns (``u_regs.reg_read_data``).

The first ECO setup pass on it (commit f0edadb) put in 88 diodes, all legal in place, and moved
the leftover markers' five cells clear of the via column (``antenna_slice_465`` to 2,028.31 um,
``_17024_`` to 2,027.35 um, ``_17022_``, ``_17025_`` and ``_17044_`` to 2,047.37 um). Its
``repair_timing`` then reported no setup violation. A probe on the same database showed why:
the worst setup slack read -1.179 ns on the SPEF, still -1.179 ns after ``repair_antennas``,
+0.854 ns after the pass's fresh global route, and -1.179 ns again once the SPEF was read again;
without ``repair_antennas`` the global route left the SPEF's figures alone. That pass was
stopped in its detailed route (12,679 violations after iteration 0). The pass now reads the
input's SPEF again after its global route whenever it put diodes in (commit a10aadb); in the
probe a short sizing run then took -1.179 ns to -0.424 ns, and the restarted pass's sizing and
slow-stage buffers took it to -0.337 ns on the session's figures before routing. That pass
routed 904 nets again (the working build's setup pass: 492), 46 of them the long nets that had
taken diodes, and its incremental global route stopped with GRT-0232 ("Routing congestion too
high") without a report. The incremental global route now allows its overflow, and the detailed
router takes it (commit 4974e2c). The congestion report that the same line names
(``eco_<corner>_congestion_incremental.rpt``) is not written by an incremental route: the
restarted pass's log has only the warning GRT-0115 ("Global routing finished with congestion"),
so where the overflow lay was not recorded (the line and its comment were corrected in the next
commit that changed the file).

That run of the setup pass (from 21:58) took its detailed route through 9,823, 2,651, 2,179,
1,078, 967, 818, 671, 603, 547, 526, 327, 300, 262, 257, 218, 166 and 101 violations after
iterations 0 to 16; from iteration 12 on each iteration took 13 to 17 minutes, mostly on one
thread. It was stopped at 23:42 in iteration 17, without a database. Its 904 rerouted nets came
from the legalizer making room for the 150 resized cells, the slow-stage buffers and the diodes.
A probe of the same pass up to its detailed route, with every new, resized or moved cell put into
free row sites near its place first (the finishing pass's ``settle_changed_cells``), settled 220
cells and came to 444 rerouted nets. Every pass now does so (commit 324c3d4, the procedures moved
to ``flow/top/free_sites.tcl``), and the setup pass started again at 23:43. Its detailed route
read 8,033, 2,357, 1,842, 1,074, 890, 830, 735, 683, 635 and 627 violations after iterations 0
to 9 (the run before: 526 after iteration 9), at 1 to 7 minutes an iteration, and it was stopped
at 00:23 in iteration 10 so that the session could end; no database was written. Halving the
rerouted nets therefore did not make this route converge faster. Where its markers lie is not
known, since the ECO's route writes its report only when it ends.

Router leftovers in the setup pass (commits 49aeed2 and 1df8316)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six probes of the same setup pass on the clean build's route (commit 3e945f0's flow, 4 or 5
threads each, ``detailed_route -drc_report_iter_step 1``, stopped at 12 iterations or earlier;
scripts and logs kept outside the repository) looked at where the slow route's markers lie and what puts
them there. The pass's sizing and buffers were the same in all of them (150 cells resized, -1.179
ns before the pass).

==========================================  ====  =======  ==================================  ===========
Probe                                       Nets  Largest  Violations after iterations 0 to 4  Near the
                                                  move     (after iteration 8)                 gap, it. 2
==========================================  ====  =======  ==================================  ===========
Commit 324c3d4: diodes, leftover cells      444   30.7 um  8,033 2,357 1,842 1,074 890         837
moved, via columns blocked until
legalization
No diodes in the pass                       383   30.7 um  8,719 2,596 2,199                   895
Wires kept on the 44 nets that only took a  444   30.7 um  8,048 2,411 1,911                   not counted
diode
No leftover step                            252   0.0 um   4,376 1,266 1,039 290 158 (53)      16
Leftover cells settled into free sites,     270   0.0 um   4,379 1,214 1,076 431 346 (254)     214
via columns kept free, no blockage at
legalization
Cells left in place, power via stacks at    252   0.0 um   4,373 1,263 1,035 261 142 (66)      13
the markers taken out (Via1 to Via4)
==========================================  ====  =======  ==================================  ===========

"Near the gap, it. 2" counts the markers of iteration 2 within the 200 um square at x 2,000 to
2,200 um, y 1,200 to 1,400 um, in front of ``u_slice1``'s first port pins.

The diodes were not what slowed the route. Blocking the via columns (x 2,030.75 to 2,046.37 um,
five rows around each moved cell) until legalization made the legalizer push out the cells that
already stood in them, up to 30.7 um, in the densest port gap, and the nets of those cells were
routed again there. Commit 49aeed2 took the fifth probe's way: the leftover cells move beside the
column, the pass's changed cells are settled into free row sites outside the columns, and nothing
else moves. Even so, the leftover area held 169 of that probe's 254 markers after iteration 8, on
the moved cells' nets (``_14260_``, ``_14268_``, ``_14269_``, ``dr_data[168]``) and their
neighbours: the three cells moved east of the column had gone into the last free sites between
it and ``u_slice1``'s port pins. Without the leftover step the five original shorts stayed
through iteration 8, and iteration 9 then took 16 minutes.

Three of the five shorts are signal wires on the Metal2 and Metal4 pads of the power grid's via
stacks (Via1 to Via4 at every rail under each TopMetal1 strap; the straps stand 45.6 um apart).
The sixth probe left every cell in place and took out the 12 vias of the three rail crossings
that those markers meet (``VDD`` at y 1,262.5 and 1,277.6 um, ``VSS`` at y 1,289.0 um, each Via1
to Via4; TopVia1 and the strap stay). The three supply shorts were gone from iteration 0; the two
signal shorts (``_14268_`` / ``net1013`` and ``dr_data[168]`` /
``u_back.u_drain_sched.wr_data[16]``, Metal2) stayed through iteration 12. The route read 57
violations after iteration 12 (iterations 0 to 12: 4,373, 1,263, 1,035, 261, 142, 90, 70, 67, 66,
66, 59, 57, 57), 29 of them Metal5 shorts in the square x 1,800 to 2,000 um, y 1,000 to 1,200 um
above store SRAM 3, and its iterations 9 to 12 took 13 to 26 s. Each ECO pass now takes out the
stacks at its input route's markers this way, and no cell is moved for them (commit 1df8316). The
rails keep their connections at the neighbouring straps; the three missing crossings' effect on
IR drop is left to the IR runs on the final database.

Clean checkout's ECO passes (commit 1df8316)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in the clean clone, pulled to commit 1df8316 and started at 01:52 UTC, reused
the slice and the top's route by their checksums and ran the five ECO passes, fill and GDS: the
top's ``final.gds`` was written at 02:53, the first from a clean checkout (``top_build`` step,
3,727 s with the route's extraction and the views). Setup and hold below are the slow corner's
on each pass's extracted parasitics (functional SDC with ``constraints/rib_top_scan_capture.sdc``;
the route read -1.179 ns), read by a short OpenROAD timing session outside the flow; the passes'
own in-session figures are in their logs. The hold pass's delay cells cost setup at the slow
corner (-1.976 ns), and the both-corner pass took them back, as in the working build.

======  ==========================  ======  ==============================  ========  =========  ======
Pass    Input antennas, leftovers   Nets    Router violations by iteration  End       Setup      Wall
                                    routed                                  antennas  (slow)     time
======  ==========================  ======  ==============================  ========  =========  ======
setup   46 (88 diodes); 5 markers,  252     4,373 1,263 1,035 261 ... 57    4         -0.593 ns  30 min
        12 power vias taken out             (it. 12), 19 (it. 13, 10 min),
                                            ... 1 (it. 22 to 27)
hold    4 (9 diodes); 1 marker, no  78      509 266 214 51 18 17 17 1 1 0   1         -1.976 ns  7 min
        power via near it
both    1 (2 diodes); none          97      1,334 235 201 41 24 22 22 0     0         -0.226 ns  7 min
close   0; none                     13      190 81 72 14 6 5 5 0            0         -0.229 ns  5 min
finish  0; none                     719     1,699 ... 0 (it. 12); antenna   0         +0.027 ns  12 min
                                            round (15 diodes) 622 ... 0
======  ==========================  ======  ==============================  ========  =========  ======

The setup pass's last marker (a Metal5 short between ``u_regs.count_duplicate[0]`` and
``net2558`` above store SRAM 3) went to the hold pass as a leftover with no power via near it,
and that pass's route cleared it. The finishing pass's clock step ran for the first time in a
pass: the top's ``core_clk`` sinks read 4.715 to 5.159 ns before it and 4.605 to 5.049 ns after
(``clock_clk_delay_3`` dlygate4sd1_1 to buf_2, -0.110 ns), and ``axil_clk`` 4.730 to 4.917 ns
before and 4.615 to 4.801 ns after (``clock_axil_clk_delay_1`` dlygate4sd3_1 to dlygate4sd2_1,
``clock_axil_clk_delay_7`` buf_2 to dlygate4sd1_1, -0.116 ns), on the close pass's parasitics.
The final database's worst setup paths are ``u_regs.reg_read_data[24]`` and ``[25]`` (+0.027
ns); worst hold at the slow corner +0.198 ns.

Capture register clock slew on the clean build (probe)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``clocks`` check on the clean build's final database reads 289 ps at the typical corner
(150 allowed) at ``u_back.u_store.capture[30]``, and 8 of 3,180 clock pins over: the capture
registers ``capture[2]``, ``[3]``, ``[4]`` and ``[30]`` on ``clkbuf_leaf_225_clk`` (283 to 289
ps) and ``capture[1]``, ``[14]``, ``[16]`` and ``[18]`` on ``clkbuf_leaf_227_clk`` (250 to 252
ps). The registers stand in the east arm at x 2,287 to 2,437 um; both leaves stand at x 1,779 um
by store SRAM 3, where the tree stage now puts the SRAMs' leaves (commit e3b05ea). Store SRAM 2's
fast-corner slew, which the working build missed, is met.

A probe of the finishing pass (on the clean build's closing-pass database, scratch folder, 6
threads) let ``split_far_clock_sinks`` take ``core_clk`` leaves as well as ``axil_clk`` ones. It
split exactly these two leaves (4 of 8 sinks each, 844 and 748 um from the leaf) besides the two
``axil_clk`` leaves, and routed to 0 violations and 0 antenna violations. After extraction the
eight pins read at most 0.143 ns at the typical corner, setup +0.019 ns at the slow corner, hold
+0.021 ns at the fast corner (functional SDC with the scan-input bound). But the far groups were
already the latest ``core_clk`` sinks (5.057 and 5.037 ns on the final database), and the buffer
took them to 5.266 and 5.224 ns at the top's own slow-corner timing, over the 5.1 ns limit. The
pass was not changed.

A second probe gave each far group a copy of its leaf buffer (sg13g2_buf_16, fed from the leaf's
own input net, placed at the group's middle) instead of a stage more. Before routing, the pass's
own estimate put the latest ``core_clk`` sink at 5.077 ns (5.159 ns in the kept pass), and the
root step moved the tree by only -0.039 ns. Routed (0 violations, 0 antenna violations) and
extracted, the eight pins read at most 0.143 ns at the typical corner and setup +0.050 ns, but
the long wires now loaded the leaves' common input net: the copies' sinks read 5.387 and 5.376 ns,
the neighbouring leaves ``clkbuf_leaf_224_clk``, ``_225_`` and ``_227_`` 5.236 to 5.244 ns, and
hold at the fast corner -0.038 ns. Not kept either. Both probes' scripts and databases are
outside the repository.

Core clock insertion at the finishing pass (commit 5a83ed1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same routed database the top's ``core_clk`` sinks read 4.767 to 5.193 ns of insertion at
the slow corner (from ``clk``, 5% derate; 3,016 register and SRAM clock pins), over the 5.1 ns
that flat timing allows. The thirteen latest leaves sit in the hub (x 1,550 to 1,800 um) with
inputs at 4.86 to 4.90 ns and sinks up to 840 um from the leaf buffer. The tree stage's root
delay reached a mean of 4.761 ns against its 4.7 ns target (dlygate4sd3_1, dlygate4sd3_1,
dlygate4sd1_1, buf_2, buf_2). The working build's final database read 5.120 ns both in the top's
own timing and in ``make flat-timing``, so the top's own figure stands for flat timing's at the
top's sinks.

The finishing pass now gives the root delay cells other cells of the delay ladder. Single
changes on that database moved ``core_clk`` by -0.390 to +0.394 ns; the shortest step,
dlygate4sd1_1 to buf_2, gave 5.081 ns. Moved alone, the ``core_clk`` root took 0.176 ns of setup
from the register read paths from ``u_axil_bridge`` (``axil_clk``) into ``u_regs``, so the
``axil_clk`` root is moved by the nearest amount as well. The pass picked ``clock_clk_delay_1``
dlygate4sd3_1 to dlygate4sd1_1 and ``clock_clk_delay_4`` buf_2 to dlygate4sd2_1 (-0.194 ns:
4.573 to 4.999 ns), and ``clock_axil_clk_delay_1`` dlygate4sd3_1 to dlygate4sd1_1 and
``clock_axil_clk_delay_7`` buf_2 to dlygate4sd1_1 (-0.199 ns). In that probe no setup endpoint
within 0.3 ns of failing lost more than 0.02 ns; hold within 0.3 ns read 0.144 ns and more at
``u_slice1/rx_data`` and ``u_slice3/rx_data`` (top to slice). This has been run only in that
probe on the routed database before its ECO, not yet in a finishing pass.

What went unchecked
-------------------

- ``repair_timing``'s restructuring moves and ``repair_design`` fail with RSZ-0074 on the routed
  top; the cause inside the tool was not looked into, and the own buffering steps stand in.
- The buffers of ``buffer_slow_stages`` and ``buffer_electrical`` sit at their driver's pin. A
  session that has read SPEF keeps the whole net's parasitics on the driver's side of a split net,
  so it does not see what a buffer gains (the closing trials still read -0.20 to -0.35 ns at
  ``reg_read_data`` after buffering it); only the extraction afterwards judges them. The
  finishing pass's added buffers were judged that way, as a whole: no stage was timed alone.
- The store SRAMs' clock pins still read 0.23 to 0.52 ns at the slow corner (0.437 ns at the
  typical corner at SRAM 2, within the SRAM's 0.476 ns), their leaves 900 to 1,100 um away in the
  hub and the east arm, and ``u_back.u_store.capture[6]`` shares SRAM 2's leaf. The cause is the
  tree stage's clustering of the SRAM clock pins with far registers; the tree stage was not run
  again, and moving those leaves was not tried.
- The port-gap crowding at the east slices' inner ends, which cost most of the routing time, is
  not addressed.
