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
