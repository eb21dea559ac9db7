Top routing runs
================

The top is routed by ``flow/top/grt.tcl`` and ``flow/top/route.tcl`` on the routed slice's views.
None of the runs so far reached detailed routing. They decided how top signals treat the slices.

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

The same sequence (``global_route -start_incremental``, ``repair_timing``) served the slice. Why
the top's global routes miss a pin of a routed net is not found yet; no final database exists.

What went unchecked
-------------------

- The timing ECO stopped on RSZ-0074 (above), so GDS, views and the sign-off run of the top have
  not run. The fast corner's routed hold was not read.
- The flat timing, IR at 1.25 times the virus power and the top's scan shift have run only on the
  top's tree-stage netlist with placement parasitics (figures in ``signoff/pending``).
- The port-gap crowding at the east slices' inner ends, which cost most of the routing time, is
  not addressed.
