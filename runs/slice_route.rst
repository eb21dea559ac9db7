Slice routing runs
==================

The slice is routed by ``flow/slice/grt.tcl`` (global route, repair, antenna repair) and
``flow/slice/route.tcl`` (detailed route, diodes, fill, extraction), and streamed to GDS with the
flow's own merge script (``make slice-route slice-gds``). The runs below decided the port gap, the
repair margins and the clock leaf rules. Each started from floorplan or from the stage that changed.

Port gap congestion
-------------------

The first global route stopped on overflow in the port gap::

   [ERROR GRT-0116] Global routing finished with congestion.
   violation type: Vertical congestion
        comment: capacity:17 usage:21 overflow:4
        bbox = (1404.0000, 0.0000) - (1411.2000, 7.2000) on Layer -

``place_pins`` had packed the 236 ports one track apart, which filled every Metal2 track from
1,382 to 1,476 um and left the east 45 um of the gap empty. Pins two tracks apart fill 236 of the
286 slots on Metal2 and Metal4 across the whole gap. A region adjustment that kept the full Metal2
to Metal4 capacity in the gap column was tried first and made things worse, because the capacity
step at the region's edge became a second bottleneck.

==========================================  ==============
Run                                         Total overflow
==========================================  ==============
Pins one track apart, region adjustment     137
Pins two tracks apart, region adjustment    2,101
Pins two tracks apart, no region            0
==========================================  ==============

The top then found no access point for ``dr_data[100]`` (``DRT-0073``): the pin lay under the via
stack that joins a TopMetal1 strap to the bottom rail. The pins are now placed at the end of
``pdn.tcl``, with every supply via span within 4 um of the south edge excluded. Port buffers,
added for sign-off's ``port_buffers`` item, first went in at placement beside their pins and gave
62 overflow in the gap's bottom rows. They now go in ahead of global placement, which spreads them,
and the overflow is 0 again.

Hold and extraction
-------------------

With a hold margin of 0.03 ns at global route, the fast corner alone on the route's SPEF had
-0.060 ns at the B-port data and address pins of the slot SRAMs. A session with both corners loaded
reported -0.632 ns at the same pins, so timing is now read one corner per session
(``make slice-final-timing``). The hold margin at global route is 0.12 ns.

The first sign-off run extracted the routed slice with the kit's rules and found setup at
``u_pipe.merge_list[127]`` 0.46 ns worse than our own extraction with the platform's rules::

   fail setup/func/slow_1p08V_125C: -0.33651 ns (at least 0),
        u_pipe.match_older$_DFFE_PN0N_/Q to u_pipe.merge_list[127]$_DFFE_PN0N_/D

The path ran through one-drive fanout buffers and a ``nand3_1`` driving 88 fF (1.07 ns). We now
extract with the kit's rules, repair from ``buf_2`` up, and repair setup at global route with a
margin of 0.4 ns.

Clock leaves
------------

The same sign-off run failed equivalence::

   fail registers: 5 of 2599 registers' next states differ from the synthesised netlist:
        g_slot[2].u_slot.capture_data[26], ...

A capture register had been moved, for room beside its SRAM, onto the leaf of a queue entry's
gated clock. ``flow/clock_leaves.tcl`` now records each leaf's root (the clock port or a gate's
output) and moves a sink only to a leaf of its own tree. Where no leaf of the tree with room is
late enough, it takes the latest of the ten nearest and prints how far short it is (up to 15 ps
for 21 registers).

Minimum-area patches
--------------------

Sign-off's routing check then listed 8,152 Metal2, 1,272 Metal3 and 445 Metal4 minimum-area markers,
and the kit's deck the same as ``M2.d``, ``M3.d`` and ``M4.d``. The router's last pass reported none.
Every marker was a via-stack landing of 0.21 x 0.29 um (0.061 um2 against 0.144 um2), and the
routed database held no patch at all. A plain ``detailed_route`` on the same ``grt.odb`` left
27,743 patches, and on the flow's stock ``gcd`` design 407 patches went down to 0 at
``extract_parasitics``::

   COUNT global_connect 407
   COUNT extract 0

So extraction drops the router's patches from the wires in memory. ``route.tcl`` now writes the
database, DEF and netlist before it extracts, and the SPEF after. The saved database holds 27,739
patches.

The first routes also ran detailed placement inside the antenna loop and placed fillers before
routing. Diodes now go in with ``repair_antennas`` alone, and the fillers after the last detailed
route.

Setup ECO on the clean checkout's slice (commit 5f71486)
--------------------------------------------------------

The slice built from a clean checkout of commit 6868317, with its tree stage now deterministic
(``runs/signoff.rst``, Clean checkout), failed sign-off's slack check, every other check but
``record`` passing (``signoff run -j 4 signoff/rib_slice.toml`` inside ``make signoff``)::

   fail setup/func/slow_1p08V_125C: -0.052802 ns (at least 0),
        u_pipe.match_older$_DFFE_PN0N_/Q to u_pipe.merge_list[126]$_DFFE_PN0N_/D;
        1 of 5662 endpoints miss, by 0.0528 ns in all

The path, read in our own timing on its final database and SPEF, again ran through a ``nand3_1``
(``_7895_``) driving 0.118 pF with a 1.600 ns slew (1.301 ns of delay). The setup pass's
``repair_timing`` stopped at -0.018 ns in its session with ``RSZ-0075`` (``makeBufferedNet
failed for driver _5914_/Y``) and ``RSZ-0062``. The pass now ends with the top's
``buffer_slow_stages`` (moved to ``flow/eco_stages.tcl``): on a copy of that routed slice it
buffered ``_5236_/Y`` (0.748 ns slew), ``rebuffer3748/X`` (0.674 ns) and ``_7895_/Y``
(1.600 ns), and own timing on the extracted result read +0.169 ns at the slow corner, the merge
list endpoint at +0.845 ns. The hold pass and sign-off were not run on that copy; the slice of
the third clean-checkout attempt (``runs/signoff.rst``) is the first made with this pass.

Mended drain control (commits 4a63389 to b1d3fbe)
-------------------------------------------------

The drain request of commit 4a63389 changed the slice's RTL, and the slice was built again from
synthesis in a working build. The routed setup pass stopped at its first buffering move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer3784/X' and net 'net3783' at grid (658800, 385200): found route to 1 pins, expected 2

This is the failure that the port corner trial met below. The pass now sizes cells and swaps pins
only (commit eb5cfbb), as the top's does. It took the routed -0.233 ns at ``u_pipe.merge_list[71]``
to +0.044 ns in its session, but ``signoff --only`` on that slice then read::

   fail setup/func/slow_1p08V_125C: -0.1497 ns (at least 0), u_pipe.match_older$_DFFE_PN0N_/Q to u_pipe.merge_list[71]$_DFFE_PN0N_/D; 1 of 5674 endpoints miss, by 0.1497 ns in all

Two one-drive stages on that path, ``_5594_`` (``o21ai_1``, 66.7 fF, 1.02 ns slew) and ``_8481_``
(``nand3_1``, 68.8 fF, 0.95 ns), had no faster size, and ``buffer_slow_stages`` took only paths
that failed in the session. It now takes every path within the pass's 0.2 ns margin on the slice
(commit b1d3fbe) and buffered both::

   slow stage: _5594_/Y (0.933005 ns) buffered
   slow stage: _8481_/Y (0.947222 ns) buffered

``signoff run --only`` on the rebuilt slice, every check but the bench, coverage, mutants, gate
simulation and record, then passed slack in all 63 items (setup and hold, every mode and corner),
with clocks, electrical, power, IR, routing, antenna, LVS and the rest. Its DRC and the full
sign-off of this slice had not finished when this was written.

Trial: ports over the port corner (commits bb5cfbb and 6e6675c, not on this branch)
-----------------------------------------------------------------------------------

This trial's flow is kept as ``runs/port_corner_trial.patch`` (``git format-patch`` of its two
commits onto commit 041f7dc); the flow of this commit does not contain it.

Every routed top kept its last detailed-route violations in front of an east slice's port gap,
where the 234 signal nets of the gap (1.7 pins a micron) turn towards the hub
(``runs/top_placement.rst``, ``runs/top_route.rst``). ``flow/slice/pdn.tcl`` now deals the signal
ports alternately, in name order, to the gap on the south edge and to the first 200 um of the east
edge beside the south strip, which faces the arm in the top; the clock pin stays in the gap::

   port gap 1380.53 to 1518.7199999999998 um, 28 supply spans excluded
   east stretch 2.4 to 200.0 um, 0 supply spans excluded
   signal pins: 117 in the gap, 117 on the east edge

The floorplan check (``make slice-check``) takes the gap and the east edge beside the south strip
as the port corner. It passes on the new placement (utilization 0.556) and fails on the placed
slice with ``cfg_clear`` moved up the east edge (``tests/cases/floorplan_pin_off_corner.tcl``)::

   MISS pin side: cfg_clear at (1520.12, 519.86) is not in the port corner

The slice was built in a working build of this commit, and again inside ``make signoff`` in a
clean clone; both wrote the same netlist and LEF (``md5sum``). Stage figures at the slow corner,
against the slice of commit 041f7dc (the same flow with every pin in the gap):

=====================================  ======================  ======================
Figure                                 Pins in the gap         Pins over the corner
=====================================  ======================  ======================
Placement, worst setup                 -0.116 ns               -0.036 ns
Tree stage, setup before/after repair  -0.322 / -0.103 ns      -1.033 / -0.908 ns
Tree stage, hold                       +0.030 ns               +0.031 ns
Global route overflow                  0                       0 (4 extra iterations)
Global route, setup before/after       -0.579 / +0.274 ns      -0.483 / +0.145 ns
Global route, hold before/after        -0.058 / +0.120 ns      -0.102 / +0.116 ns
Global route wire length               1,743,400 um            1,717,884 um
Detailed route, iterations to 0        12                      9
Routed setup, before the setup pass    -0.063 ns               -0.086 ns
=====================================  ======================  ======================

The tree stage's worst path is a queue entry's clock-gate enable
(``u_queue/g_entry[29].u_gate.u_cell/GATE``), as at the global route and at the routed slice's
setup pass; the global route's repair takes it back to +0.145 ns.

The setup pass's ``repair_timing`` stopped on the new placement with::

   [WARNING RSZ-0075] makeBufferedNet failed for driver wire1260/X
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout1039/X' and net 'net1038' at grid (586800, 356400): found route to 1 pins, expected 4

This is the failure that made the top's setup pass size only (``flow/top/eco.tcl``). The slice's
pass now sizes and swaps pins only, and then buffers slow stages as before. On this slice it sized
7 cells and swapped pins on 9 and took the routed -0.086 ns to +0.209 ns in its session; no slow
stage needed a buffer.

Sign-off of this slice, inside ``make signoff`` in a clean clone of commit bb5cfbb
(``runs/signoff.rst``, Port corner trial), failed two checks::

   FAIL  clocks       12 of 15 items passed
         slew/func/typ_1p20V_25C: 225.49 ps (at most 150), g_slot[2].u_slot.capture_data[2]$_DFF_PN0_/CLK; 3 of 2599 pins over
   FAIL  record       18 of 19 items passed
         fail power_mw: 52.454, recorded as 53.74 (within 1.07)

Setup read +0.089 ns and hold +0.059 ns there. The record check fails because the figures of
``runs/signoff.csv`` belong to the slice with every pin in the gap; a changed slice needs a run
with ``--record`` before a clean-checkout sign-off can pass it. The slew is that of the tree
stage: ``follow_sram_clocks`` moves a capture register that is clocked ahead of its SRAM to the
nearest leaf with room that is no earlier, at any distance, and on this placement it moved
``g_slot[2].u_slot.capture_data[2]`` to a leaf whose driver stood 1,335 um away (measured on the
final database from each clock sink to its net's driver; the slice of commit 041f7dc had its
farthest at 754 um, and sign-off read 86.7 ps of clock slew there, at that register, in the release run). Commit 6e6675c lets ``move_sink`` take only leaves
whose driver lies within 150 um of the sink (else, as before, the latest of the ten nearest
leaves with room). The slice built again from its tree stage with it:

==================================  ======================  ======================
Figure                              bb5cfbb                 6e6675c
==================================  ======================  ======================
Farthest moved capture register     1,335 um                506 um
Global route, setup before/after    -0.483 / +0.145 ns      -0.737 / +0.112 ns
Routed setup, before/after pass     -0.086 / +0.209 ns      -0.056 / +0.201 ns
Clock slew, typical corner          225.49 ps (sign-off)    81.85 ps (``--only clocks``)
Clock skew, slow corner             0.340 ns (sign-off)     0.269 ns (``--only clocks``)
==================================  ======================  ======================

The full sign-off of that slice with ``--record`` is in ``runs/signoff.rst``.
