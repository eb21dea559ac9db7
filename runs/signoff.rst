Sign-off runs
=============

Slice
-----

``signoff run signoff/rib_slice.toml --record`` on the routed slice after its timing ECO (commit
0512dd3 and the flow of 13c5611) ends::

   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS rib_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=====================================  ===================
Figure                                 Value
=====================================  ===================
Setup slack, worst mode and corner     +0.258 ns
Hold slack, worst mode and corner      +0.056 ns
Clock latency (slow), skew             1.63 ns, 0.32 ns
Port skew                              0.23 ns
Power at the typical corner, workload  53.8 mW (SRAMs 35.9 mW)
Static IR drop                         0.53 mV, 0.044% against 0.6%
DRC markers                            0
Placed cells, logic cells              15,548, 10,241
Utilization (sign-off's count)         58.5%
=====================================  ===================

The figures are in ``runs/signoff.csv``. The kit's DRC deck with the extra rules took 51 minutes on
the slice.

Earlier runs on the same day each failed on something that the flow then fixed:

======================================================  ==========================================
Run's failure                                           Cause and fix
======================================================  ==========================================
``equiv``: 5 registers differ from the netlist          capture flops moved onto a gated leaf;
                                                        leaves now stay within their own tree
``electrical``: 202 ports meet logic unbuffered         port buffers, the scan ports by hand
``routing`` and ``drc``: 9,900 minimum-area markers     extraction dropped the router's patches;
                                                        databases are written before it
``slack``: -0.337, -0.054, then -0.181 ns               weak buffers, our extraction's via and
                                                        sheet resistances and its lack of the
                                                        corners' capacitance scale; the ECO now
                                                        repairs on sign-off's corners
``gatesim``: frames at cycle 0 from an all-ones start   the bench took notice of power-up values
======================================================  ==========================================

Top
---

Finishing pass's database
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rib_top.toml --record -j 8`` on ``build/rib_top/final.odb`` after the
finishing ECO pass (flow of commit 46f0714; the pending list had only the flat-timing row when the
run started) ended ``SIGNOFF FAIL rib_top (not signed off): 28 passed; failed: clocks,
electrical``:

============  =======================================================================
Check         Outcome
============  =======================================================================
passed        lock, design, size, structure, crossings, grid, equiv, bench, antenna,
              parasitics, slack, corners, macros, gatesim, constrained, exceptions,
              sdc, power, coverage, routing, ir, rtl, lvs, mutants, placement, drc
              (the kit's deck and the extra rules, 862 rules, 0 markers, 93 min; the
              slice and the SRAM as black boxes, density not checked), levels, goals
slack         passed: setup +0.02558 ns (func and bist, slow corner), hold +0.029602 ns
              (fast corner, every mode); 30,981 timed endpoints
electrical    failed: ``slew/*/fast_1p32V_m40C``, 4 pins over: store SRAM 2's clock
              pins at 0.3824 ns (at most 0.38, the SRAM's limit), in every mode;
              ``port_buffers`` passed
clocks        failed: ``slew/*/typ_1p20V_25C``, 167.04 ps (at most 150) at
              ``u_back.u_store.capture[6]``, 1 of 3,180 pins, in every mode
record        18 figures written to ``runs/signoff.csv`` (not compared): cell area
              448,707 um2, wire 2.420 m, power 264.3 mW, setup +0.02558 ns, hold
              +0.029602 ns, 17 exceptions, 424 excepted endpoints, largest bound
              25.5 ns
============  =======================================================================

Figures of the run: 25,248 placed cells (16,142 logic cells), static IR drop at the workload
8.42 mV (0.70%) against 1.0%, clock latency 5.60 ns, clock skew 0.36 ns, port skew 0.26 ns.

The two failing items are the same leaf of the top's clock tree (``runs/top_route.rst``,
Finishing pass): SRAM 2's clock pins were at 0.3664 ns at the fast corner on the closing pass's
database, and routes of the finishing pass beside the leaf's net raised its capacitance from
0.311 to 0.322 pF. Both have rows in ``signoff/pending`` since this run;
``signoff run signoff/rib_top.toml --only electrical,clocks`` with those rows (its own ``--out``)
ended ``SIGNOFF PARTIAL``, both checks OPEN on those items alone.

A run of the same checks but DRC on a trial of the pass that split SRAM 2's leaf (its far pins on
a buffer of their own) passed every check it finished, clocks and electrical among them; DRC was
stopped unfinished when flat timing showed that trial's SRAM 2 clock pins at 5.465 ns.

Closing pass's database
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rib_top.toml --record -j 10`` on ``build/rib_top/final.odb`` after the
closing ECO pass (flow of commit 95f8a3b, configuration and pending list of that time, with the
scan inputs' setup check false in the func and bist modes) ended ``SIGNOFF FAIL rib_top (not
signed off): 26 passed; failed: electrical, constrained; open: slack, clocks``:

============  =======================================================================
Check         Outcome
============  =======================================================================
passed        lock, design, size, structure, placement, equiv, antenna, crossings,
              bench, grid, parasitics, corners, coverage, macros, gatesim, power,
              routing, ir, rtl, mutants, lvs, drc (the kit's deck and the extra rules,
              0 markers, 116 min), levels, goals
record        18 figures written to ``runs/signoff.csv``: cell area 443,510 um2, wire
              2.411 m, power 263.8 mW, setup -0.19464 ns, hold +0.029941 ns, 30,953 timed
              endpoints. Its exception figures (17 exceptions, 412 excepted endpoints,
              largest bound 8.5 ns) are those of the false path; with the bound the
              ``--only`` run below read 424 and 25.5 ns, so the next full run's record
              check will differ there until it is recorded again
slack         open: setup -0.195 ns at the slow corner in func and bist, 10 endpoints
              (``u_axil_bridge.reg_address[5]`` to ``u_regs.reg_read_data[21]`` at
              worst); hold +0.030 ns
clocks        open: clock pin slew 210.4 ps at the typical corner (150 allowed), 10 of
              3,180 pins, at ``u_axil_bridge.reg_write_data``
electrical    failed: ``port_buffers``, 311 ports meet logic with no buffer or pad between.
              The item failed in the runs on the balance pass's database too, where the
              row ``rib_top:electrical:*`` covered it while its reason named only the
              capacitance and fanout items; it now has a row of its own
constrained   failed: no bound on the core_clk to axil_clk path from ``scan_in[4]`` to
              ``u_axil_bridge.reg_address[7]/SCD`` under the false path; the constraint
              file now bounds it (next table)
============  =======================================================================

``signoff run signoff/rib_top.toml --only constrained,exceptions,slack,sdc`` with the bound
(``set_max_delay 17.0 -ignore_clock_latency`` from ``scan_in``, commit 55f184d): constrained 26 of
26, exceptions 3 of 3, sdc 31 of 31 passed; slack as above (setup -0.19464 ns, 10 of 7,022
endpoints, TNS -0.9397 ns; hold +0.029941 ns).

Earlier runs on the balance pass's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only equiv,rtl`` with the slice scan inputs held at 0 under ``[[inserted]]`` and the
merged registers under ``[[retimed]]``: equiv 6 of 6 items passed and rtl 6 of 7, the seventh
being the stale pending row; both rows were then removed.

Three runs of ``signoff run signoff/rib_top.toml`` were made on the flow of commit 55dbe47, each
with its own ``--out``:

============================  ======================================  ==========================================
Run                           Database                                Outcome
============================  ======================================  ==========================================
first full run                the first final database (slow and      SIGNOFF FAIL: DRC with the extra rules
                              fast passes only)                       clean (108 min), LVS clean, levels passes;
                                                                      setup -0.904 ns, shift hold -0.283 ns,
                                                                      structure, electrical, gatesim, equiv, rtl
                                                                      open; stale pending rows failed
full run on the final         ``build/rib_top/final.odb`` after the   DRC with the extra rules clean (109 min),
                              both-corner pass                        LVS clean; the other checks as in the
                                                                      next row; stale pending rows failed
all checks but DRC, with      the same                                23 passed; open slack, electrical, clocks,
this commit's pending list                                            equiv, rtl, record; failed only on the
and a levels row                                                      levels row, which passes and is removed
============================  ======================================  ==========================================

Figures of the runs on the final database:

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup slack, func and bist, slow       -0.693 ns, 21 of 7,016 endpoints
Hold slack                             +0.050 ns, every mode and corner
Power at the typical corner, workload  263.8 mW, the slices at their own runs' 53.76 mW
Static IR drop, workload               8.11 mV (0.68%) VDD, 5.96 mV (0.50%) VSS against 1.0%
Cells, cell area (sign-off figure)     24,874 placed (fillers aside), 443,220 um2
Wire                                   2.40 m
=====================================  ==========================================

DRC markers on the final GDS: 0, with the kit's deck and its extra rules (density not checked).
The open items and their figures were then the rows of ``signoff/pending``:

- slack: the crossing and read-mux paths that ``runs/top_route.rst`` (Final database) names.
- electrical: one store SRAM output at 72.5 fF (64 fF allowed) and one BIST enable buffer with
  fanout 10 in the shift mode (8 allowed), left after the ECO's electrical buffers.
- clocks: slew of 209.6 ps at the typical corner (150 ps allowed) at ten ``axil_clk`` pins.
- equiv: the eight slice scan inputs that the flow stitches at layout; ``[[inserted]]`` takes top
  ports only, so the row starts with ``tool:``, and the top scan shift simulation, which passes on
  the final netlists, stands in.
- rtl: ``s_axil_wready``, ``s_axil_bresp[1]``, the BIST status registers of ``u_regs`` and store
  SRAM BIST address pins differ from the RTL or are not proved; ``equiv`` proves the final netlist
  equal to the synthesized one apart from the slice scan inputs. Two leads, reasoned from the RTL
  and not checked: ``s_axil_wready`` always equals ``s_axil_awready`` and ``s_axil_bresp`` equals
  ``s_axil_rresp``, so synthesis may have merged each pair's flops, and the BIST status registers
  take the slices' fail outputs, which the check sees as the slice's RTL on one side only.
- record: the top has no row in ``runs/signoff.csv``; no run was made with ``--record``.

Failures of the first full run that this commit's flow and files address: the bench judged
``in_ready`` at the first clk edge from a random start (gatesim, all eleven tests from one seed),
the constant response bits and unread write-data bits were not listed (structure), the shift
mode's reset synchronizer hold and the electrical violations (both-corner ECO pass).

Clean checkout
--------------

First attempt, commit 1af73fa. ``make signoff`` was started in a fresh clone with an empty build
folder, one session (8 threads at detailed routing, 4 elsewhere). It built the slice from
synthesis to GDS and its three Liberty views in 13 minutes, then the top's synthesis, floorplan,
placement, clock tree and global route (with antenna repair) in 19 minutes. The top's detailed
route ran for 4 hours and was stopped by the end of the session in its 39th iteration, at 7
violations, all of them within 30 um of ``u_slice1``'s port gap (``route_drc.rpt-30.rpt``: shorts
on Metal2 to Metal4 between the drain data nets, ``VSS`` and repair buffers at x 2,028 to
2,041 um, y 1,266 to 1,289 um). The working build's route had its last violations at the same
place. Nothing after the route ran, so this attempt made no GDS.

The clone's slice differed from the working build's from the clock-tree stage on, with the same
checksums of every input: the two ``cts.log`` files part at the capture registers that
``follow_sram_clocks`` moves (same count, other leaves), and repair then inserted 169 and 170
hold buffers. ``flow/clock_leaves.tcl`` sorted the capture registers and their nets by their Tcl
handles, which are memory addresses and change from one session to the next. Commit e3b05ea sorts
them by name; two slice clock-tree runs from the working build's placement then wrote identical
``cts.odb`` files (``cmp``), and the second attempt below, in another clone and session, wrote
the same file again from the same placement (which is identical to the working build's). The
working build's slice and top were made before this fix, so a build from the checkout does not
reproduce them bit for bit.

Second attempt, commit 6868317 (the fix above, the store SRAMs on near leaves, the port-gap
bands of the top's placement, and the slice's checks and the top's sign-off run beside the
top's layout and own checks): started 2026-12-25 07:14 UTC in a fresh clone with an empty build
folder. The slice reached GDS and views in 10 minutes; its sign-off (``-j 4``, 44 minutes, beside
the top's layout) failed two checks: ``slack``, setup -0.052802 ns at ``u_pipe.merge_list[126]``
(``runs/slice_route.rst``, Setup ECO on the clean checkout's slice), and ``record``, whose setup
figure lay more than 0.17 ns from the recorded +0.25764 ns. Its scan shift (2 chains) and channel
checks passed. The top reached detailed routing at 07:48 (global route: no overflow, setup
-0.248 ns and hold -0.170 ns after the stage's repair). As the slice was not signed off, this
attempt was left to route only as a measure of the port-gap bands: 27,455, 15,887, 14,115, 5,947
and 5,258 violations after iterations 0 to 4 (1,941 after iteration 4 in the working build's
route), and then stopped at 08:40 (``runs/top_placement.rst``, Port-gap bands).

Third attempt, commit 5f71486 (the slice's setup pass buffers slow stages): started
2026-12-25 08:25 UTC in a fresh clone. Its slice ECO buffered the same three stages as the trial,
and it reached the top's detailed route (27,035 violations after iteration 0) before it was
stopped at 09:06, once the first-iteration comparison had shown that the port-gap bands moved the
router's violations rather than removing them.

Fourth attempt, commit 4f0fb9e (bands removed; otherwise the third attempt's flow): started
2026-12-25 09:07 UTC in a fresh clone with an empty build folder.

- Slice, synthesis to GDS and views: 12 minutes. Its setup pass buffered the same three stages as
  the trial. Sign-off (``signoff run -j 4 signoff/rib_slice.toml``, 51 minutes, beside the top's
  layout): **SIGNOFF PASS**, 28 checks passed, not applicable lock, frozen, rebuilt, levels,
  goals and faults. Figures of that run: setup +0.16941 ns (``u_pipe.match_recent`` to
  ``u_pipe.merge_list[14]``), hold +0.056486 ns, 15,585 placed cells, 320,218 um2 of cells,
  1.393 m of wire, 53.74 mW, router violations 0, lines 99.07% and branches 99.17% covered,
  mutants 90% (control 85%). Scan shift (2 chains) and channels passed.
- Top: the tree stage gave the same figures as the trial on the working build's placement
  (setup -0.143 ns, ``core_clk`` insertion 4.625 to 5.030 ns; ``runs/top_cts.rst``), the global
  route no overflow, setup -0.098 ns and hold -0.146 ns after the stage's repair. Detailed route
  from 09:52: 23,470, 12,301, 11,111, 2,762 and 1,798 violations after iterations 0 to 4 (the
  working build's: 23,704 to 1,941), 168 after iteration 10 (279), 77 after iteration 15 at
  12:05 (79 after iteration 16). Of the 168 at iteration 10, 125 lay in the 200 um squares in
  front of the east slices' port gaps (x 2,000, y 1,000 and 1,200 um), as in every route so far.
  The working build's route needed 35 iterations to reach 0. The end of that session stopped
  the route during iteration 18 (77 violations after iteration 17; iteration 0 is the first).
- Resumed at 12:22 UTC in the same clone and build folder, without a pull (``make signoff``
  again). The slice stages and the top's stages up to global route were taken as built, since
  the checksums of their inputs had not changed; the slice's sign-off ran again and gave the same
  verdict and figures (SIGNOFF PASS, setup +0.16941 ns, hold +0.056486 ns, 2,978 s). The top's
  detailed route started again at 12:23 and repeated the first run's counts iteration for
  iteration, reached 5 violations at iteration 28 and kept them through iteration 41; iteration 42
  ran for over 30 minutes on one thread, and the run was stopped at 15:45
  (``runs/top_route.rst``, Clean checkout's route and the router leftovers).
- Restarted at 15:45 on commit 6a8079d (pulled into the same clone: the route stops at 30
  iterations, and the ECO passes take the router's leftovers; the other commits since 4f0fb9e
  change documents and the Makefile's restart points). The slice and the top up to global route
  were again taken as built; the slice's sign-off gave the same verdict and figures a third time
  (2,610 s), and the detailed route started from the global route again. It ended its 30
  iterations at 18:00 with the same 5 markers; the antenna round that followed (46 violations,
  88 diodes) stood at 79 router violations after 8 iterations when the run was stopped at 18:37,
  before the route stage had written its database.
- Route again from 18:48 on commit 086790f (pulled into the same clone: the route stage leaves
  its antennas to the ECO's first pass). It repeated the counts iteration for iteration, ended
  its 30 iterations with the same 5 markers and 46 antenna violations, and wrote its database at
  20:55 (``runs/top_route.rst``, Antennas left to the ECO).
- ``make signoff`` from 20:56 on commit f0edadb: the ECO setup pass put in the 88 diodes, but its
  sizing found nothing to repair, because the pass's global route had replaced the SPEF's
  parasitics after ``repair_antennas``; the run was stopped at 21:07 in that pass's detailed
  route. Again from 21:11 on commit a10aadb (the SPEF read again): the sizing and slow-stage
  buffers worked as in the working build, and the pass stopped at 21:51 with GRT-0232 in its
  incremental global route. The slice's sign-off of that run, beside it, gave **SIGNOFF PASS** a
  fourth time (28 checks, 2,456 s), with scan shift and channels passing; the top's steps after
  the failed pass failed for want of a final database, as the script is meant to.
- ECO from 21:58 on commit 4974e2c (``make build/rib_top/final.gds``: the incremental global
  route allows its overflow). The setup pass's detailed route had 101 violations after 17
  iterations, at up to 17 minutes an iteration, when it was stopped at 23:42.
- ECO again from 23:43 on commit 324c3d4 (every pass settles its changed cells into free sites,
  444 nets routed again instead of 904). Its detailed route read 627 violations after 10
  iterations when it was stopped at 00:23 for the end of the session. No ECO pass, GDS, top
  sign-off or top check of this attempt has ended. The clone keeps the slice and the top up to
  its routed database, which a restart takes as built.
- ``make signoff`` from 01:52 on 2026-12-26, commit 1df8316 (pulled into the same clone: each ECO
  pass takes out the power grid's via stacks at its input route's leftover markers instead of
  moving cells; ``runs/top_route.rst``, Router leftovers in the setup pass). The slice and the
  top's route were taken as built. The five ECO passes ran in 61 minutes, each routed to 0
  violations but the setup pass (1 marker, cleared by the hold pass) and with 0 antenna
  violations at the end, and the top's ``final.gds`` was written at 02:53: ``top_build`` passed
  (3,727 s), the first top GDS from a clean checkout (``runs/top_route.rst``, Clean checkout's
  ECO passes). The slice's sign-off beside it gave **SIGNOFF PASS** a fifth time (2,388 s, the
  same figures), with its scan shift and channels passing. The top's own checks on the final
  netlists and SPEF of both levels:

  - ``top_scan_shift``: passes, 8 chains of 1,673 to 1,745 flops.
  - ``flat_timing``: fails on hold at the fast corner (3 of 6 runs): -0.002 ns in func and bist
    at ``u_axil_bridge.reg_address[7]`` (scan data from ``scan_in[4]``); in shift removal
    -0.073 ns at ``u_axil_bridge.reg_write_data[7]`` from ``axil_rst_n`` and hold -0.010 ns at
    ``reg_write_data[0]`` from ``s_axil_wdata[0]``. Setup passes in every mode (+0.027 ns at the
    slow corner). ``core_clk`` insertion through both levels 4.522 to 5.057 ns, spread 0.535 ns,
    and port registers from 4.708 ns: these pass, for the first time.
  - ``top_channels``: passes. ``reset_xcheck``: passes (13 control outputs known).
  - ``ir_virus`` at 1.25 times the virus power: slice 0.057% per rail; top 0.899% VDD and 0.676%
    VSS, stacked with the slices 0.848% and 0.684%; 271.4 mW at the virus power (51.2 mW in the
    top's cells and store SRAMs); hot spots at the west arm's end by the ``in_data`` input
    buffers, as in the working build. The 12 power vias that the setup pass took out stand at
    x 2,030 to 2,047 um, far from them.

  The top's sign-off in that run (``signoff run -j 8``, 5,347 s for DRC, beside the own checks):
  **SIGNOFF FAIL**, 27 passed; DRC with the extra rules, LVS, equiv, rtl, gatesim, IR, routing,
  antenna, slack (setup +0.026653 ns, hold +0.015351 ns), mutants and coverage among them.

  - ``clocks``: open on its pending row, but with other figures than the row named: 8 of 3,180
    clock pins over 150 ps at the typical corner, the worst 289.04 ps at
    ``u_back.u_store.capture[30]`` (the row gave 167.04 ps at ``capture[6]`` of the working
    build) (``runs/top_route.rst``, Capture register clock slew on the clean build).
  - ``electrical``: failed with all 28 of its own items passing, because store SRAM 2's
    fast-corner slew row in ``signoff/pending`` no longer failed ("nothing fails under the
    pending row ... remove the row"). The near SRAM leaves of commit e3b05ea met it.
  - ``record``: failed on ``excepted_endpoints``, 422 against the working build's recorded 424.

  A ``--only clocks,electrical`` run on the same database gave the same two results. The pending
  file was then brought to this build (commit 74b6b03: the slew row removed, the clocks and
  flat-timing rows given this build's figures), and a second full run on the same database, from
  a clone of that commit (03:27 to 04:58, ``-j 8``, DRC 5,400 s), gave **SIGNOFF FAIL** with 28
  checks passed (``electrical`` among them), ``clocks`` open on its row, and ``record`` failed on
  the same stale figure (422 against 424). The figures of ``runs/signoff.csv`` were
  renewed from this build with ``--record`` runs limited to the checks that make them (top:
  design, size, structure, bench, slack, power, exceptions, constrained, sdc, routing,
  parasitics, then placement and grid; slice: the same and placement and grid; each SIGNOFF
  PARTIAL, as ``--only`` runs are). The slice's recorded setup figure moved from +0.257641 ns
  (the working build) to +0.169407 ns, the top's from +0.02558 to +0.026653 ns and its hold from
  +0.029602 to +0.015351 ns. No full run has yet compared against the renewed file; with it, the
  second run's results would leave ``clocks`` as the only open check and nothing failed.

Finishing pass with the far capture registers (commit 8a5650a)
--------------------------------------------------------------

The finishing pass of commit 8a5650a (``runs/top_route.rst``, Finishing pass: far capture
registers, port hold and store SRAM outputs) was made by ``make`` on the clean checkout's build:
the stages up to the closing pass were taken as built, since the checksums of their inputs had not
changed, and the finishing pass, extraction, GDS, views and hand-off were made again.

- A first version of the pass, with only the far capture register step, ran a full sign-off
  (``-j 7 --record``) that was stopped in DRC once ``electrical`` had failed: 64.71 fF at store
  SRAM 2's ``A_DOUT[19]`` at the slow corner in every mode (64 fF allowed). ``clocks`` passed
  all its items, and failed only on its stale pending row ("nothing fails under the pending row
  ``rib_top:clocks:*``: remove the row"); slack, routing and the checks before DRC passed.
- The kept pass (all three steps), with ``signoff/pending`` emptied, from a clone of the commit
  (``signoff run -j 8 --record``, 06:32 to 08:06 UTC, DRC 5,836 s): **SIGNOFF PASS**, 30 checks
  passed; not applicable: frozen, rebuilt, faults, and ``record``, since the run wrote its 18
  figures to ``runs/signoff.csv``. Lock was compared (the clone lies beside the locked limits).
  Setup +0.017347 ns (slow corner, func and bist, ``u_regs.reg_read_data[5]``), hold +0.036231
  ns (fast corner), ``clocks`` 30 of 30 items, ``electrical`` 28 of 28, DRC with the extra
  rules 0 markers of 862 rules, LVS 0 opens and no fault at either macro's edge, ``routing`` 0
  violations and 0 shorts over 24,826 signal nets, 25,021 placed cells (16,142 logic cells),
  445,462 um2 of cells, 2.417 m of wire, 264.1 mW at the typical corner on the workload. The
  eight moved capture registers keep 1.00 to 1.49 ns of setup slack at the slow corner.
- The kept pass again, on the copy of the build in which the pass was made a second time (from
  the file of commit 8a5650a; bit-identical database), from a clone of commit 7e5852d without
  ``--record`` (``signoff run -j 8``, 08:31 to 10:00 UTC, DRC 5,481 s): **SIGNOFF PASS**, 31
  checks passed, ``record`` among them (20 of 20 figures against ``runs/signoff.csv``); not
  applicable: frozen, rebuilt, faults. The same figures as the run before.
- The slice, whose stages are unchanged since commit 1df8316, from a clone of commit 8a5650a
  beside the locked limits (``signoff run -j 6 signoff/rib_slice.toml``, 07:44 to 08:28 UTC, DRC
  2,597 s): **SIGNOFF PASS**, 29 checks passed, ``lock`` and ``record`` among them (19 of 19
  figures within their bounds of ``runs/signoff.csv``); not applicable: frozen, rebuilt, levels,
  goals, faults. The same figures as the five runs above: setup +0.16941 ns, hold +0.056486 ns.
  Those five runs were made from a clone outside the project's folder, where ``lock`` found no
  locked limits to compare and was not applicable.
  In its power run on the workload (final netlist, typical corner, 53.7 mW) the activity file
  gives each of the four slot SRAMs' write enable ``B_WEN`` and read enable ``A_REN`` a duty of
  0.986 (``activity/activity.tcl`` of the run).
- Own checks on the kept pass's final netlists and SPEF (``make`` in a clone of commit 8a5650a):

  - ``flat_timing``: passes in all six runs. Setup +0.017 ns (slow corner, func and bist), hold
    +0.022 ns at worst (shift, fast corner), +0.036 ns in func and bist at the fast corner.
    ``core_clk`` insertion through both levels 4.527 to 4.961 ns, spread 0.435 ns, port registers
    from 4.712 ns.
  - ``top_scan_shift``: passes, 8 chains of 1,673 to 1,745 flops. ``top_channels``: passes.
    ``reset_xcheck``: passes (13 control outputs known).
  - ``ir_virus`` at 1.25 times the virus power: slice 0.057% per rail; top 0.899% VDD and 0.676%
    VSS, stacked with the slices 0.848% and 0.684%; 271.3 mW at the virus power (51.1 mW in the
    top's cells and store SRAMs); hot spots at the west arm's end by the ``in_data`` input
    buffers, as before.

The pass was run twice from the commit's flow (the second time in another copy of the build, from
a file that differed from the first only in comments), and wrote bit-identical ``final.odb``,
``final.def`` and ``final.v``; the SPEF files differ only in their date line.

Slice after the register handshake change (commit f11e8f8)
----------------------------------------------------------

The slice's stages are unchanged, but its sign-off simulates the top's RTL around its netlists, and
the top's RTL changed (``doc/spec.rst``, RTL freeze). The first run, at commit ec027be
(``signoff run -j 4 --record``), failed ``gatesim`` in all 22 runs at the first clock edge from a
random start state::

   fail synth/test=access: fails from seed1: %Error: rib_regs.v:403: Assertion failed in rib_top_tb.dut.u_regs.request_held_at_take

The handshake's assertions now pass while their reset is asserted; the synthesized top netlist is
the same byte for byte. ``--only gatesim`` then passed 22 of 22, and the full run at commit
f11e8f8 (``signoff run -j 4 --record``, 13:46 to 14:31 UTC) gave **SIGNOFF PASS**: 29 checks
passed, ``lock`` and ``goals`` among them (die area 1,575,450 um2 against the goal of at most
1,575,460); not applicable: frozen, rebuilt, levels, faults, record (written). Setup +0.169407 ns,
hold +0.056486 ns, 53.74 mW as before; mutants 29 of 30 and 19 of 20 with the new bench checks
(``runs/mutants.rst``). The run renewed the slice's rows of ``runs/signoff.csv`` (virus window
11,765 to 26,589 ns, since each register access now takes one ``axil_clk`` cycle more).

Rebuilt top (commit 3c8b5d7)
----------------------------

The top rebuilt at the causes (``runs/top_route.rst``, Rebuild at the causes) on the slice of
commit 8a5650a, from a worktree of commit 3c8b5d7 (``signoff run signoff/rib_top.toml -j 8
--record``, 16:41 to 18:06 UTC, DRC 5,077 s): **SIGNOFF FAIL**, 29 checks passed, ``lock``
among them; failed: ``goals``; not applicable: frozen, rebuilt, faults, and ``record``, since the
run wrote its 19 figures to ``runs/signoff.csv``. ``goals`` passed 3 of its 4 items (die area
8,412,273 um2 against at most 8,412,300) and failed the fourth::

   error die_aspect: this run measured no figure width_um; it has all_levels_cells, ...

The locked goal divides ``width_um`` by ``height_um``; the run measures ``die_width_um`` and
``die_height_um`` (3,552.24 and 2,368.16 um, a ratio of 1.5000 within the goal's 1.499 to 1.501).
The goal cannot be met under its locked name, so ``signoff/pending`` lists
``rib_top:goals:die_aspect`` with that reason.

=====================================  =============================================
Figure                                 Value
=====================================  =============================================
Setup slack, worst mode and corner     +0.173 ns (slow corner, func and bist)
Hold slack, worst mode and corner      +0.030 ns (fast corner, func and bist)
Clock slew at registers                38.3 ps (at most 150 ps)
Clock latency, skew                    5.57 ns, 0.45 ns
Port skew                              0.26 ns
Power at the typical corner, workload  264.5 mW (SRAMs and slices 220.2 mW)
Static IR drop (sign-off's solve)      6.89 mV, 0.574%
DRC markers, routing violations        0, 0
Placed cells, logic cells              25,745, 15,967
Cell area                              465,724 um2 (445,462 on 8a5650a)
=====================================  =============================================

Own checks on the same build (``make`` in the worktree):

- ``top_scan_shift``, ``top_channels``, ``grid_stacks`` (10,440 crossings, 0 missing),
  ``virus_report``, ``ir_reports`` (``runs/virus_ir.rst``, Rebuilt top) and ``reset_xcheck``:
  pass.
- ``netsim``: stopped at elaboration, since the repair had used ``sg13g2_dfrbpq_2``, which had
  no delayed model (``Unknown module type: sg13g2_dfrbpq_2_delayed``). With the model added
  (commit 700836a) it passes.
- ``flat_timing``: **fails**. Setup +0.169 ns and hold +0.074 ns at the slow corner; at the fast
  corner hold -0.103 ns in func and bist at ``u_front.g_lane[2].u_ingress.accept_evt`` from
  ``in_valid[2]`` and -0.099 ns in shift; the latest ``core_clk`` pin at 5.111 ns (limit 5.1,
  eight ``u_regs`` counters), port registers from 4.750 ns. The finishing pass's clock step had
  turned down its one step that met 5.06 ns (its floor stood on every top sink), and its port
  hold margin of 0.12 ns was smaller than the offset between the top's reference register and
  flat timing's (a slice register). A trial of the changed finishing pass (commit 444eed2) on
  this build's closing-pass database, outside the build: insertion 4.415 to 4.890 ns, port
  registers from 4.528 ns, passing; hold still -0.022 ns (func, bist) and -0.024 ns (shift), at
  which the port hold margin became the measured offset (0.204 ns, 60 endpoints) and the reset
  synchronizers took a second delay cell. Its route left the closing pass's marker on the store
  channel's VSS stack (``_00159_``), the grid change's cause.

Second rebuild (flow of commit e0e8ba4)
---------------------------------------

The top built again from its grid on with via stacks 8 cuts wide, the port buffers at placement
and the changed finishing pass (``runs/top_route.rst``, Second rebuild), on the slice of commit
8a5650a, from the worktree of the commit (``signoff run signoff/rib_top.toml -j 8 --record``,
19:55 to 21:27 UTC, DRC 4,440 s): **SIGNOFF OPEN**, 29 checks passed, ``lock`` among them; open:
``goals``, on its pending ``die_aspect`` row alone (3 of 4 items passed, die area 8,412,273 um2);
not applicable: frozen, rebuilt, faults, and ``record``, since the run wrote its figures to
``runs/signoff.csv``. It is not signed off: only SIGNOFF PASS is, and the row stays until the
locked goal names figures that ``signoff`` measures.

=====================================  =============================================
Figure                                 Value
=====================================  =============================================
Setup slack, worst mode and corner     +0.010 ns (slow corner, func and bist)
Hold slack, worst mode and corner      +0.052 ns (fast corner)
Clock slew at registers                36.9 ps (at most 150 ps)
Clock latency, skew                    5.55 ns, 0.35 ns
Port skew                              0.20 ns
Power at the typical corner, workload  264.2 mW (SRAMs and slices 220.2 mW)
Static IR drop (sign-off's solve)      6.43 mV, 0.536%
DRC markers, routing violations        0, 0
Placed cells, logic cells              25,497, 15,967
Cell area                              465,116 um2
Wire                                   2.27 m
=====================================  =============================================

The worst setup endpoint is ``u_axil_bridge.s_axil_arready``, which took the finishing pass's
port hold cell for flat timing (``runs/top_route.rst``, ECO passes of the second rebuild).

Own checks on the same build (``make`` in the worktree), all passing:

- ``flat_timing``: six runs. Setup +0.010 ns (slow corner, func and bist), hold +0.042 ns in
  func and bist and +0.027 ns in shift at the fast corner; ``core_clk`` insertion through both
  levels 4.324 to 4.808 ns, spread 0.483 ns, mean 4.581 ns, no pin above 5.1 ns; port registers
  from 4.586 ns. The first run of the finishing pass had failed shift hold at
  ``s_axil_arready`` by 0.051 ns (commit e0e8ba4 gave it a cell).
- ``top_scan_shift``: 8 chains of 1,669 to 1,746 flops. ``top_channels``: passes.
- ``grid_stacks``: 10,440 crossings at the top, 0 missing; slice 5,027, 0 missing.
- ``netsim``: TAP, BIST through TAP and AXI4-Lite and the stuck bits, zero-delay.
- ``virus_report`` and ``ir_reports``: top 0.673% VDD and 0.572% VSS, flat solve of both levels
  0.626% and 0.522%, slice 0.056% (``runs/virus_ir.rst``, Second rebuild).

Not run on this build: ``reset_xcheck`` (RTL only, unchanged), and the slice's sign-off, whose
build is that of commit 8a5650a (signed off again at f11e8f8). ``netsim-timed`` ran on it later
and passed at both corners (``runs/netlist_sims.rst``).

Release run (commit 041f7dc)
----------------------------

Release 1.0. ``make signoff`` in a fresh clone of commit 041f7dc with an empty build folder,
started 2026-12-26 21:47:39 UTC and ended 2026-12-27 03:43:37 UTC with ``13 passed, 0
failed``, beside the port corner trial (below) and the trial's working build, which shared the
machine's 15 cores with it. An earlier start of the same run at 21:35 was ended by the end of
a session during the slice's tree stage; its folder was emptied and the run started again.

Stages, from ``build/release/*.out`` and the files' times:

=================================  ====================  ===========  ==========================
Step                               Time (UTC)            Length       Verdict
=================================  ====================  ===========  ==========================
``slice_build``                    21:47:39 to 21:57:32  593 s        PASS
``slice_signoff`` (``-j 4``)       21:57 to 22:40        2,606 s      **SIGNOFF PASS**, 30 passed
``slice_scan_shift``                                     16 s         PASS, 2 chains
``slice_channels``                                       2 s          PASS, utilization 0.557
``top_build``, to global route     21:57:32 to 22:06:37  9 min        no overflow
``top_build``, detailed route      22:06:37 to 00:04:37  1 h 58 min   30 iterations, 1 marker left
``top_build``, ECO passes, GDS     00:04:48 to 01:03:28  59 min       116 cells, 0 markers
``top_signoff`` (``-j 8``)         01:03:28 to 02:44:40  6,077 s      **SIGNOFF OPEN**, 30 passed
``top_scan_shift``                 to 01:07:50           262 s        PASS, 8 chains
``flat_timing``                    to 01:09:36           106 s        PASS, 6 of 6 runs
``top_channels``                                         2 s          PASS
``ir_virus``                       to 01:31:34           1,316 s      PASS
``grid_stacks``                                          7 s          PASS
``reset_xcheck``                                         1 s          PASS
``handoff``                        02:44:45 to 03:43:37  3,532 s      PASS, 50 files
=================================  ====================  ===========  ==========================

``make handoff`` ended with ``HANDOFF 50 files in build/handoff, commit
041f7dcdf93d4eb3ac7b4262e893e46bccd087c9, tree clean`` and ``HANDOFF PASS``; its timed netlist
runs (TAP and BIST, slow and fast SDF) passed with the cycle counts of ``runs/netlist_sims.rst``.

Every stage's database matched the second rebuild's where both exist: the top's placed netlist
(``md5sum``), the global route's figures, the route's violation count at each iteration (19,708
after iteration 0, 1 from iteration 14 to 30, the same ``Short`` between ``_14169_`` and
``net2539`` at (2,045.15, 1,267.90) um on Metal2), and the ECO passes' cells (27, 42, 5, 3 and 39).

Own checks' lines:

- ``flat_timing``: ``FLAT func slow setup 0.010 tns 0.000 hold 0.135``, ``FLAT shift fast ...
  hold 0.027``, ``FLAT func fast ... hold 0.042``; ``CLOCK INSERTION min 4.324 max 4.808 spread
  0.483 PASS``; ``PORT REGISTERS core_clk 496 min 4.586 ... below 4.4 ns: 0 PASS``.
- ``top_scan_shift``: ``SCAN CHAIN 0 length 1676 PASS`` to ``SCAN CHAIN 7 length 1675 PASS``
  (1,669 to 1,746 flops), ``SCAN SHIFT PASS``; slice 1,300 and 1,299.
- ``ir_virus``: ``IR VIRUS rib_top VDD drop 8.08 0.673%``, ``VSS drop 6.86 0.572%``,
  ``rib_top+rib_slice VDD 0.626%``, ``VSS 0.522%``, slice 0.056% (``runs/virus_ir.rst``).
- ``grid_stacks``: ``grid stacks: 10440 crossings, 0 missing`` (top), ``5027 crossings, 0
  missing`` (slice).
- ``reset_xcheck``: ``XCHECK PASS: 13 control outputs known at 1885 clock edges``.

The top's sign-off (``signoff run -j 8 signoff/rib_top.toml``)::

   OPEN  goals        3 of 4 items passed, 0 s
         error die_aspect: this run measured no figure width_um; it has all_levels_cells, ...
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN rib_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Its figures equal those recorded from the second rebuild: setup +0.010369 ns, hold +0.052175 ns,
264.22 mW, clock slew 36.94 ps, skew 0.346 ns, 25,497 placed cells, 465,116 um2, 2.266 m of wire,
static drop 6.43 mV (0.536%); DRC took 6,071 s of the run. Lines 99.1% and branches 97.1% covered
(98.8% and 95.7% by the design's own bench alone), mutants 28 of 30 and 17 of 20 in control logic.
The slice's sign-off (``signoff run -j 4 signoff/rib_slice.toml``) gave **SIGNOFF PASS**, 30
passed (goals and record among them), with setup +0.16941 ns and hold +0.056486 ns.

The design is not signed off: the top's verdict is SIGNOFF OPEN on the pending locked goal alone
(``signoff/pending``), and its route does not end clean by itself (``runs/top_route.rst``).

Port corner trial
-----------------

``make signoff`` in a clean clone of commit bb5cfbb (the slice's signal pins over its port
corner; ``runs/slice_route.rst`` and ``runs/top_route.rst``, Trial: ports over the port corner),
with an empty build folder, started 2026-12-26 22:04 UTC beside the release run. The slice
reached GDS and views in 12 minutes (``slice_build``), with the same netlist and LEF as the
trial's working build. Its sign-off (``-j 4``, 2,537 s) failed::

   FAIL  clocks       12 of 15 items passed, 1216 s
   FAIL  record       18 of 19 items passed, 0 s
   SIGNOFF FAIL rib_slice (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults

on the clock slew at three capture registers (225.49 ps, 150 ps allowed) and on the power figure
(52.454 mW against the recorded 53.74 mW, 1.07 mW allowed). Every other check passed: setup
+0.089 ns, hold +0.059 ns, 0 DRC markers. Its scan shift (2 chains of 1,300 and 1,299 flops) and
channel checks passed. The top's route ended clean at 23:11; the run was stopped at 23:43 during
the top's finishing pass, so it has no top GDS or top sign-off.

The slice of commit 6e6675c (the tree's 150 um reach; ``runs/slice_route.rst``) was signed off
in the trial's working build with ``signoff run signoff/rib_slice.toml -j 4 --record``
(2026-12-26 23:38 to 2026-12-27 00:35 UTC): **SIGNOFF PASS**, 29 passed, not applicable frozen, rebuilt,
levels, faults and record (written, not compared). Setup +0.099 ns, hold +0.067 ns, clock slew
81.9 ps, 316,330 um2 of cells, 1.365 m of wire, 52.38 mW. Those figures stay in the trial's own
branch; ``runs/signoff.csv`` here keeps the released slice's. The top built on it is in
``runs/top_route.rst`` (Second build of the port corner); its flat timing failed.

Mended drain control, working build (RTL and flow of commit b1d3fbe)
--------------------------------------------------------------------

The RTL of commit 4a63389 (five mends of the drain, enable and stream control), the SDC with
``tms`` and ``tdi`` timed from the falling edge of ``tck``, and the locked limits with
``die_aspect = die_width_um / die_height_um`` (``signoff/pending`` removed), built in a working
build on 2026-12-27 from synthesis at both levels, with the flow of commit b1d3fbe
(``runs/slice_route.rst`` and ``runs/top_route.rst``, Mended drain control). The commits after
b1d3fbe change the bench, the documents, the records and the top's timing report script, not a
stage of the build.

=================================  ====================  ===========  ==========================
Step                               Time (UTC)            Length       Verdict
=================================  ====================  ===========  ==========================
slice, synthesis to views          10:15 to 11:14        59 min       three starts, the last two
                                                                      from the routed setup pass
top, floorplan to global route     11:17 to 11:32        15 min       no overflow
top, detailed route                11:32 to 13:42        2 h 07 min   0 violations, 17 iterations
top, ECO passes, GDS, views        13:42 to 14:48        66 min       128 cells, 0 markers
slice sign-off (``--record``)      13:16 to 14:47        5,400 s      **SIGNOFF PASS**, 29 passed
                                                                      (DRC 5,194 s of it)
=================================  ====================  ===========  ==========================

The slice's sign-off, ``signoff run -j 4 signoff/rib_slice.toml --record`` on commit 3fb9dd6::

   PASS  drc          3 of 3 items passed, 5194 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rib_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.163257 ns, hold +0.053678 ns, 54.055 mW, 15,654 placed cells, 322,243 um2, 1.406 m
of wire, register clock slew 79.3 ps, mutants 29 of 30 and 19 of 20, lines 99.1% and branches
99.2% covered. Its bench was that of commit 3fb9dd6; the join cases added after it
(``join_queued``, ``join_request``) ran in CI on commit 4e8edcd and are not in this run.

Own checks on the working build's final databases and netlists:

- ``make flat-timing``: 6 of 6 runs pass, ``FLAT func slow setup 0.052 ... hold 0.089``,
  ``FLAT shift fast ... hold 0.022``, ``CLOCK INSERTION min 4.322 max 4.921 spread 0.599 PASS``,
  ``PORT REGISTERS core_clk 496 min 4.601 ... below 4.4 ns: 0 PASS``.
- ``make top-scan-shift slice-scan-shift``: ``SCAN CHAIN 0 length 1679 PASS`` to ``SCAN CHAIN 7
  length 1678 PASS`` (1,676 to 1,749 flops, 3,077 top scan flops), slice 1,303 and 1,302,
  ``SCAN SHIFT PASS``.
- ``make top-channels slice-channels``: ``CHANNELS PASS``, slice utilization 0.558.
- ``make grid-stacks``: ``grid stacks: 10440 crossings, 0 missing`` (top), ``5027 crossings, 0
  missing`` (slice).
- ``make top-final-timing``: setup +0.031 ns at the slow corner, hold +0.035 ns at the fast corner
  in every mode. The JTAG inputs, now launched on the falling edge of ``tck`` with 15 ns outside
  the block, have +8.106 ns of setup (``tdi`` to ``u_tap.dr_shift[0]``, slow corner, every mode)
  and +25.108 ns of hold (``tms``, fast corner), so they take 1.9 ns of their 10 ns.

The top's sign-off has not been run whole on this build, because its DRC takes about 100 minutes.
``signoff run -j 6 signoff/rib_top.toml -v --only`` with every check but bench, coverage, mutants,
gatesim, drc and record (14:48 to 15:10 UTC) passed 24 checks, slack, clocks, electrical, routing,
antenna, power, IR and LVS among them, and ended::

   ERROR goals        3 of 5 items passed, 0 s
         error bench_returns_per_kcycle: this run measured no figure bench_returns_per_kcycle; ...
         pass die_area_um2: 8.4123e+06 (at most 8.4123e+06)
         pass die_aspect/min: 1.5 (at least 1.499)
         pass die_aspect/max: 1.5 (at most 1.501)
   SIGNOFF FAIL rib_top (not signed off): 24 passed; failed: goals; not applicable: rebuilt, faults; not run: bench, coverage, mutants, gatesim, frozen, drc, record

The two goal errors are the bench's figures, which a run without the bench does not measure; the
locked ``die_aspect`` goal is read and met. Its figures: setup +0.052054 ns, hold +0.034726 ns,
265.35 mW, register clock slew 58.6 ps at the typical corner, skew 0.310 ns, 25,643 placed cells,
466,670 um2 of cells, 2.261 m of wire, static drop 6.51 mV (0.543%). The bench, coverage and
mutant checks of the top ran in CI on commit 4e8edcd (RTL only): 17 of 17 bench items, lines
99.1% and branches 97.1%, mutants 28 of 30 and 18 of 20. Not run on this build: the top's DRC and
gate simulation, ``--record`` of the top (``runs/signoff.csv`` keeps the release run's top
figures), ``make netsim netsim-timed`` and ``make handoff``.

``make virus-report ir-reports`` on this build passed: the top drops 0.682% (VDD) and 0.600% (VSS)
at 1.25 times the virus power, both levels solved together 0.618% and 0.531%, the slice 0.051%
and 0.056%, at a virus power of 263.5 mW (``runs/virus_ir.rst``). ``make xcheck`` ran in CI on
the RTL and passed.
