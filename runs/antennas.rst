Antennas at macro pins
======================

Sign-off's ``antenna`` check is OpenROAD's ``check_antennas`` on the routed wires of one level. It
sees neither the metal nor the gates inside a slice or an SRAM, since their abstracts carry no
such figures for the slice and only partial ones for the SRAMs. The kit's KLayout antenna deck,
which sign-off's ``drc`` runs on the merged GDS, sees them, but it counts a driver or diode on a
net for every layer as soon as any metal joins it, even one above the layer being judged. A top
net that reaches a gate inside a slice over Metal2 and meets its driver only on Metal5 passes
both checks while its Metal2 area charges the gate.

The top GDS built from commit 1081088 has three gates above the limit of 200 in a strict copy of
the kit's deck (figures reported against that build, not run again here):

=====================================  ==================  ============================
Gate                                   Net                 Cumulative ratio
=====================================  ==================  ============================
``u_slice2/cfg_start_col[7]``          ``net5288``         337 on Metal2
``_16622_/B1``                         ``dr_data[233]``    282 on Metal4
``_16863_/B1``                         ``dr_data[290]``    243 on Metal4
=====================================  ==================  ============================

That layout was not rebuilt here to trace these nets; what follows is a reading of the flow. The first gate is a slice's port buffer,
which global placement spreads away from its pin, so the slice's own wire to it counts, and the
top's diode beside the pin cannot have joined it on Metal2. The other two are top gates fed by
slice outputs, each with a diode beside it at the top, and their cumulative area can include the
slice's wire from the output pin back to its port buffer.

Strict check
------------

``make antenna-strict`` (``flow/antenna.mk``, ``scripts/antenna_strict.sh``) makes the strict
copy of the kit's deck at run time, outside the checkout, and runs it on the GDS of each level.
In the copy a driver or diode counts only from the layer whose metal joins it to the gate, and
every cumulative ratio of metal (Ant.b) and via (Ant.d) is held to the limit without a diode.
``scripts/antenna_report.py`` lists each marker with its gate position and ratio, and any marker
fails the check. A run that ends early, a missing category or a line that cannot be read fails it
too. ``make antenna-strict-selftest`` draws two gates with 200 um of Metal2 in
``tests/cases/antenna_long_metal2.py``, one without diffusion and one whose diffusion is joined
only through Metal3, and the check must find both (ratio 619 from Metal2 up). The kit's own deck
finds only the first. The same script's clean cell, a short wire and a long one with its
diffusion on Metal1, gives no marker. CI runs the self-test.

Diodes at macro pins
--------------------

Each level now puts a diode beside every pin where its wire meets a macro
(``flow/antenna_diodes.tcl``):

- the slice, beside each port pin, each gate that an input port drives, and each SRAM input
- the top, beside each slice input pin, each top gate that a slice output drives, and each SRAM
  input

SRAM inputs driven by a tie cell are left out, since the tie cell beside the pin is a diffusion of
its own. The diodes go in at global route after the timing and antenna repairs, so that each
lands beside the gate that the repairs leave on its net, and every ECO pass adds diodes for the
gates that its buffers put on such nets. A pin with a diode of its net within 30 um gets no
other. In the slice, legalized diodes land up to about 25 um from their pins (median 13 um),
beyond the SRAM halos and the core margin. In the top they often land farther: the rows along the
slices' port edges are full, and the ECO passes' free-site search (``free_find`` in
``flow/top/free_sites.tcl``) reads the part of a row before its search window as free, so a diode
put on an occupied site is then moved by ``detailed_placement`` to wherever there is room. On the
finished top, 106 guarded pins have no diode of their net within 30 um, and each of the five ECO
passes added another diode for about the same pins (102 to 112 a pass, read from the pass logs).
The strict check judges the result, not the distance.

Results
-------

The slice of commit 1081088's flow was built and checked before the change, in the build folder
that the change then rebuilt from its global route. The build of commit 3901e0a was made with
``make -j2 slice-gds slice-views top-gds top-views`` from an empty build folder.

===========================  ==========================  ==========================
Figure                       Slice, commit 1081088 flow  Slice, commit 3901e0a
===========================  ==========================  ==========================
Diodes at macro pins         none                        640 (261 on port nets,
                                                         379 on SRAM inputs; 631 at
                                                         global route, 9 in the ECO)
Diodes of the antenna        80                          77
repair
Strict check markers         0 (360 s)                   0 (369 s, 4 threads)
Routed utilization           not read                    58.9% (``make slice-channels``)
===========================  ==========================  ==========================

Top of the build of commit 3901e0a
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's global route put in 1,125 diodes beside macro pins and 213 from the antenna repair; the
five ECO passes added 539 beside macro pins and 31 more from their repairs. The routed and
finished top holds 1,664 macro pin diodes (1,224 on slice nets, 440 on store SRAM inputs) and 244
repair diodes. Its detailed route ended with 0 violations after 26 iterations (route stage from global route at
about 08:50 to 11:15 UTC), and
``check_antennas`` left 23 nets to the ECO, which reported none after its first pass.

A probe (a scratch stream-out of the routed database before the ECO, not part of the flow) gave
263 strict markers at 57 places, the worst 639.2 on Metal3 at (833.7, 1121.7) um (Metal3 share 637.9).
Whether each of these places is on one of the 23 nets that ``check_antennas`` left to the ECO was not traced.

``make antenna-strict-top`` on the finishing pass's GDS (953 s, 8 threads) failed with 14 markers
at 4 places, on two gates:

- the SCD gate of the scan flop ``u_regs.u_count_pushed.events_q[3]`` (``sdfrbpq_1``) at
  (2,117.6, 1,072.3) um, net ``rx_data[172]``: 222.4 from Metal4 up (Metal4 share 213.1), above
  the 220 that may stand. The gate was named from the marker's polygons in the cell's layout. The
  net runs from a top flop to this gate, a ``nand2_1`` and the slice input ``rx_data[25]``; its
  six macro pin diodes lie 43 to 80 um from that pin (x and y added). The marker counts no
  diffusion on the gate's metal up to Metal4, so the driver and the diodes join it only on Metal5
  (read from the marker, not traced in the layout).
- the A gate of ``_15388_`` (``nor3_1``) at (1,593.9, 1,483.7) um, net ``net2788``: 200.2 from
  Metal5 up (Metal2 share 143.9), within the 220 that may stand.

Mending pass (commit f337de6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/top/eco_mend.tcl`` now follows the finishing pass and writes the final database. It
names the two gates above and gives every gate input of their nets a diode within 10 um where a
free site is; for the named gates it makes room where none is, by moving the cells between two
free stretches of a row along it. On the build of commit 3901e0a it added three diodes:
``mend_diode_0`` 5.3 um from the flop's SCD pin (room made by moving ``wire3631``, a ``buf_8``,
by one site), and one 1.4 um from each of ``_15388_/A`` and ``_15838_/A``. Three gates had no
free site within 10 um and got none: the slice pin ``u_slice3/rx_data[25]``, ``_18911_/B`` (both
on ``rx_data[172]``) and ``wire2789/A`` (on ``net2788``). With the three timing buffers of the
same pass, 10 nets were routed again; the detailed route ended with 0 violations and
``check_antennas`` with none.

``make antenna-strict-top`` on the final GDS of this pass: **0 markers** (1,178 s, 8 threads,
16:18 to 16:37 UTC on 2026-12-28). The final top holds 1,664 macro pin diodes (1,224 on slice
nets, 440 on store SRAM inputs), 244 diodes of the antenna repairs and the pass's 3.

The slice alone passed the strict check before the change too. In a diagnostic run of the
unchanged slice with the limit lowered to 50 (a scratch copy, not part of the flow), 18 gates read
above 190, the worst 196.4 at a ``nor2_1`` inside the slice (Metal3 100.5, Metal4 94.0). These are
the slice's own nets, which ``check_antennas`` judges with the same figures.
