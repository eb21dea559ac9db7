=================
Integration notes
=================

The engine is delivered as ``rib_top``, a hard block of 3,552.24 x 2,368.16 um with four placed copies of the hardened ``rib_slice`` inside it.
The chip has one instance, between the detector's front end and the point-cloud DMA.

Every figure below names the run that made it.
Unless a line says otherwise, the runs are those of the top built with the flow of commit e0e8ba4 on the slice of commit 8a5650a (Sign-off runs, Second rebuild), which the release run of commit 041f7dc (release 1.0, Sign-off runs, Release run) built again from a clean checkout with the same figures. Its sign-off reads SIGNOFF OPEN, with every check passing but the locked aspect goal, whose formula names figures that ``signoff`` does not measure; the slice gave SIGNOFF PASS.
Figures are at the slow corner (1.08 V, 125 C) on the routed parasitics of both levels unless a line says otherwise.

Hand-off views
==============

``make handoff`` makes whatever is out of date and then collects the views into ``build/handoff``.
It fails, and leaves no ``build/handoff``, when a file that one of its targets should have made is missing.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - File
     - Made by
     - Use
   * - ``rib_top/rib_top.gds``
     - ``make top-gds``
     - full layout, with the slices, the SRAMs and the kit's cells merged in
   * - ``rib_top/rib_top.lef``
     - ``make top-views``
     - abstract for chip floorplan and routing
   * - ``rib_top/rib_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make top-views``
     - timing model at each corner, for chip timing
   * - ``rib_top/rib_top.v``
     - ``make top-route``
     - final netlist, in which the slices are instances of ``rib_slice``, whose module is in the slice's netlist
   * - ``rib_top/rib_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``make top-route``
     - parasitics of the top's own nets at each corner
   * - ``rib_top/rib_top.func.sdc``, ``.shift.sdc``, ``.bist.sdc``
     - ``make handoff``
     - constraints of each mode, as sign-off reads them
   * - ``rib_slice/...``
     - ``make slice-gds``, ``slice-views``, ``slice-route``
     - the same views of the slice, for timing or simulating the top flat
   * - ``virus/virus.vcd``
     - ``make virus-activity``
     - activity of the power-virus window on the final netlists
   * - ``virus/...``
     - ``make virus-report``
     - the virus run's report
   * - ``ir/...``
     - ``make ir-reports``
     - static IR drop report and map of each level and rail at 1.25 times the virus power
   * - ``netsim/*.log``
     - the netlist simulations
     - BIST and TAP runs of the testbench on the final netlists
   * - ``manifest.csv``
     - ``make handoff``
     - one row per file

The manifest has the columns ``file``, ``bytes``, ``md5``, ``target``, ``source``, ``commit`` and ``tree``.
``target`` is the make target that built the file and ``source`` the file in ``build/`` that it was copied from.
``commit`` is the checkout's commit, and ``tree`` reads ``clean`` or ``modified``, so a hand-off from a checkout with changes that are not committed says so.

Notes on the views:

- The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAMs' -55 C models).
- The Liberty views model the ``func`` mode, written from the routed database with propagated clocks, so their clock arcs carry the block's own insertion delay.
  The ``shift`` and ``bist`` modes have no Liberty view. The netlist, SPEF and SDC time them.
- The SPEF is one extraction at the typical corner with the kit's OpenRCX rules.
  The slow and fast files scale its capacitance by 1.12 and 0.88 through the SPEF's capacitance unit, as sign-off's corners do, and keep its resistance.
- Each mode's SDC holds the files that sign-off reads for that mode, one after the other, with the common port constraints written in place of their ``source`` line.
  The port budgets take their reference register from ``at_mean_arrival``, which the SDC reads from the installed sign-off's ``/opt/signoff/sdc.tcl`` (see Port timing budgets).
  The SDC serves to time the block alone on its netlist and SPEF. Chip timing uses the Liberty views.
- The top's DRC with the kit's deck and its extra rules gave 0 markers in the top sign-off run.
  Density rules were not checked, so the chip's fill and density check must cover the block.
- The netlist and layout hold the ``IDCODE`` that the top was synthesized with (see IDCODE).
- The virus activity is the window of the workload run from 11,706 to 26,530 ns (1,742 cycles), moved to start at 0, in picoseconds.
  The block is the scope ``rib_virus_dump.bench.dut``, with the slices below it as ``u_slice0`` to ``u_slice3``.
  The virus activity run (``make virus-activity``) reached BENCH PASS on the final netlists before it wrote the dump.

Clocks
======

==============  ============  ==========================================================
Port            Period        Source
==============  ============  ==========================================================
``clk``         8.5106 ns     core clock, 117.5 MHz
``axil_clk``    17.0212 ns    ``clk`` divided by two at chip level
``tck``         50 ns         JTAG, asynchronous to both
==============  ============  ==========================================================

``axil_clk`` must come from the chip's divide-by-two of ``clk``, rising on a rising edge of ``clk``.
Every path between the two clocks is timed, so the offset between them matters.
We accept ``axil_clk`` lagging ``clk`` at the block's pins by 0 to 2.0 ns, over all corners, which covers the divider's clock-to-output and the difference in routing.
The SDC models the offset as 1.0 ns of source latency on ``axil_clk``, the middle of the range, and adds the other 1.0 ns to the setup and hold uncertainty between ``core_clk`` and ``axil_clk`` (1.25 ns and 1.05 ns in place of 0.25 ns and 0.05 ns).
The paths between the two clocks are therefore checked at both ends of the range.
Paths inside ``axil_clk`` share one divider output and see no offset.
An ``axil_clk`` that leads ``clk``, or lags it by more than 2.0 ns, is outside what we have timed.

In the ``shift`` mode, ``clk`` and ``axil_clk`` both carry the 25 MHz scan clock, and ``tck`` keeps its own clock.

Clock insertion
---------------

Inside the block each clock reaches every flop and SRAM within 5.1 ns of its pin, with a skew within 0.7 ns, through both levels.
The front end and the DMA balance their trees to the same figure, so that the registers on either side of the block edge see the clock at the same time.
The flat timing run (``make flat-timing``) measured these arrivals from each pin:

.. list-table::
   :header-rows: 1
   :widths: 22 34 11 11 11 11

   * - Clock
     - Sinks
     - Earliest
     - Latest
     - Mean
     - Spread
   * - ``core_clk``
     - 13,439: 3,003 top flops, 10,396 slice flops, 40 SRAM clock pins
     - 4.324 ns
     - 4.808 ns
     - 4.581 ns
     - 0.483 ns
   * - ``core_clk`` port registers
     - 496 ingress and stream registers
     - 4.586 ns
     -
     -
     -
   * - ``axil_clk``
     - 70
     - 4.660 ns
     - 4.834 ns
     -
     - 0.174 ns
   * - ``tck``
     - 110
     - 0.637 ns
     - 0.727 ns
     -
     - 0.091 ns

The mean is taken over the run's list of ``core_clk`` arrivals.
We ask the chip to bring the clock to the registers of the front end and the DMA that face our ports about 4.58 ns after it reaches our ``clk`` pin, and in any case 4.4 to 5.1 ns after, at the slow corner.
The AXI4-Lite master's registers should see ``axil_clk`` 4.7 to 5.0 ns after our ``axil_clk`` pin.
Registers on either side of the edge then lie within the same 0.7 ns that we allow inside the block, which the port budgets below assume.
``tck`` needs no balancing, since the JTAG ports have half a ``tck`` period each way.

Port timing budgets
===================

A budget is the share of the period left outside the block.
It counts from the clock arrival at one of the block's registers, the one nearest the mean arrival of its clock at each corner, as ``at_mean_arrival`` picks it.
Each input is driven by an ``sg13g2_buf_4`` and each output carries 20 fF.
The minimum delay outside is 0 ns in every case.

.. list-table::
   :header-rows: 1
   :widths: 26 12 11 11 11 29

   * - Ports
     - Clock
     - Modes
     - Input delay
     - Output delay
     - Reason
   * - ``in_valid``, ``in_data`` in, ``in_ready`` out
     - ``clk``
     - func, bist
     - 3.4 ns
     - 3.4 ns
     - front end adjacent
   * - ``m_axis_tready`` in, the other ``m_axis_*`` out
     - ``clk``
     - func, bist
     - 4.3 ns
     - 4.3 ns
     - DMA across the die
   * - ``s_axil_*``
     - ``axil_clk``
     - func, bist
     - 7.7 ns
     - 7.7 ns
     - register bus
   * - ``tms``, ``tdi`` in, ``tdo`` out
     - ``tck``
     - all
     - 15.0 ns
     - 15.0 ns
     - half a ``tck`` period (25 ns) each way, of which 10 ns is left to the block
   * - ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - func, bist
     - 2.1 ns
     - 2.1 ns
     - a quarter of the period, with the setup check from ``scan_in`` replaced by a bound of 17.0 ns
   * - ``scan_in``, ``rst_n``, ``axil_rst_n`` in, ``scan_out`` out
     - ``scan_clk``
     - shift
     - 10.0 ns
     - 10.0 ns
     - the tester, a quarter of the 40 ns period
   * - ``rst_n``, ``axil_rst_n``
     - own clock
     - func, bist
     - at most 8.5 ns to the synchronizer
     -
     - asynchronous, no hold check
   * - ``trst_n``
     - ``tck``
     - all
     - at most 8.5 ns
     -
     - asynchronous, no hold check

``scan_en`` and ``test_mode`` are held constant in each mode by case analysis.
In the ``shift`` mode the ingress, stream and AXI4-Lite budgets apply against ``scan_clk``.
``tms`` and ``tdi`` are sampled on the rising edge of ``tck`` and ``tdo`` changes on the falling edge.

With these budgets the top sign-off run met setup by +0.010 ns (slow corner, ``func`` and ``bist``) and hold by +0.052 ns (fast corner), in every mode; flat timing through both levels met them by +0.010 ns and +0.027 ns.

The slice's own budgets, for timing the top with the slice views, are 4.0 ns of input and output delay on every slice port against the slice's ``clk``, with the same driver and load.
They leave the slice 4.26 ns of the 8.26 ns that remain after uncertainty.

Resets
======

All three resets are active low and may come from any clock or none.

==================  =====================================  ===========================================
Reset               Minimum length                         Releases through
==================  =====================================  ===========================================
``rst_n``           16 ``clk`` cycles, ``clk`` running     two ``clk`` flops (assertion too)
``axil_rst_n``      8 ``axil_clk`` cycles, clock running   two ``axil_clk`` flops (assertion too)
``trst_n``          4 ``tck`` cycles                       two ``tck`` flops (assertion is immediate)
==================  =====================================  ===========================================

At power-on the chip asserts all three with the clocks running and holds them for 200 ns or more, which meets every minimum.
The releases may come in any order.
Each reset may also be applied alone at any time.
What each one clears, and why its minimum is enough, is in the Specification, Resets.

The chip must take care of these:

- A frame in progress is cut off by ``rst_n``. The DMA must be reset with it, or drop a frame that ends without ``m_axis_tlast``.
- The AXI4-Lite master keeps its valid signals low while ``axil_rst_n`` is asserted, as AXI requires.
- After ``trst_n`` rises, the JTAG master keeps ``tms`` high for two ``tck`` rising edges.
- After ``rst_n`` the engine is disabled and spends 512 cycles clearing its cells.
  Software enables it by writing CTRL.ENABLE, and ``in_ready`` rises after one more 512-cycle clear.

Pins
====

Each group of pins sits where its arm of the top meets the die edge.
Every signal pin is a 0.20 x 0.72 um rectangle at the edge, as the top's LEF view gives them.

=========  =========================================================  =====  ========  ======================================
Edge       Ports                                                      Count  Layer     Span (um)
=========  =========================================================  =====  ========  ======================================
west       ``in_valid``, ``in_ready``, ``in_data``, on the spine      200    Metal3    y 1,126.34 to 1,293.70
east       ``m_axis_*``, on the spine                                 80     Metal3    y 1,150.70 to 1,217.26
south      ``s_axil_*``, JTAG, scan, clocks and resets, on the arm    125    Metal2    x 1,557.02 to 1,838.50
north      none                                                       0
=========  =========================================================  =====  ========  ======================================

``clk`` is the westmost south pin (x 1,557.02 um) and ``axil_clk`` the eastmost (x 1,838.30 um).
The chip routes no signal across the block.
The LEF obstructs TopMetal2 over the whole block outside its supply pins, and on the layers below it gives the block's own shapes as obstructions, with gaps between them that are not meant for chip wires.

Supply
======

The block has one supply, VDD and VSS at 1.2 V nominal, with each SRAM's VDDARRAY on VDD.
It is fed through five taps per rail on the TopMetal2 core ring, three on the north side and two on the south side.
Each tap is a pair of TopMetal2 plates, VDD and VSS side by side, where a group of the top's TopMetal1 straps meets the ring.
The power grid stage of the top (``flow/top/pdn.tcl``) placed them here:

=====  ============  ========================  ========================  ========================  ======
Side   Nominal x     Plate x (um)              VDD plate y (um)          VSS plate y (um)          Straps
=====  ============  ========================  ========================  ========================  ======
north  W/6, 592      565.37 to 695.37          2,315.30 to 2,328.06      2,332.06 to 2,344.82      4
north  W/2, 1,776    1,750.24 to 1,802.24      2,315.26 to 2,328.04      2,332.04 to 2,344.82      2
north  5W/6, 2,960   2,857.12 to 2,987.12      2,315.30 to 2,328.06      2,332.06 to 2,344.82      4
south  W/4, 888      872.64 to 1,002.64        37.46 to 49.46            21.46 to 33.46            4
south  3W/4, 2,664   2,549.84 to 2,679.84      37.46 to 49.46            21.46 to 33.46            4
=====  ============  ========================  ========================  ========================  ======

The tap centres, which the IR runs take as their sources, are at x 630.37, 1,776.24, 2,922.12, 937.64 and 2,614.84 um.
Each tap moves from its nominal place onto the straps in the slice corridor or arm channel below it, so the positions move if the slice's corridors change.
The straps column counts the TopMetal1 straps of each rail that the plate joins.

The LEF's VDD and VSS pins carry the whole grid as ``write_abstract_lef`` writes it: the TopMetal2 ring and straps, the TopMetal1 and Metal5 straps and the Metal1 rails.
The chip's grid connects only to the ten plates, and must feed every one of them, because the block's IR figures count from the plates taken as ideal sources.

The limit is 2% static drop per rail at 1.25 times the virus power.
We share it as 1.0% for the top and 0.6% for the slice at the virus power (Specification, Power plan).
The drop of the chip's own grid up to the plates is outside this budget.
The IR run at 1.25 times the virus power (``make ir-reports``, typical corner, 1.2 V) gave:

=====  ==================  =========================  ==================  =====
Rail   Top, worst cell     Top and slice, flat solve  Slice, inside       Limit
=====  ==================  =========================  ==================  =====
VDD    8.08 mV, 0.673%     7.51 mV, 0.626%            0.67 mV, 0.056%     2%
VSS    6.86 mV, 0.572%     6.26 mV, 0.522%            0.67 mV, 0.056%     2%
=====  ==================  =========================  ==================  =====

The same run put the block at 262.4 mW at the virus power.
Its hot spots are at the west end of the spine, between ``u_slice0`` and ``u_slice2``, among input buffers and hold delay cells.

Scan
====

In the ``shift`` mode ``scan_en`` and ``test_mode`` are held at 1, and ``clk`` and ``axil_clk`` carry the scan clock.
``test_mode`` also takes ``rst_n`` and ``axil_rst_n`` straight from the ports, so the tester controls them.
The TAP is not scanned, and no chain ends on the first stage of a synchronizer.
Only the shift is timed. A capture cycle (``scan_en`` at 0, ``test_mode`` at 1) has no mode of its own.

There are eight chains.
Chain k runs from ``scan_in[k]`` through a segment of top flops and then through chain k mod 2 of slice k / 2 to ``scan_out[k]``, with no inversion.
The scan shift run (``make top-scan-shift``) traced them in the final netlists of the working build of commit b1d3fbe and shifted through each (``runs/signoff.rst``, Mended drain control):

=====  ==========  =========  ===========================  ======
Chain  Top flops   Slice      Slice chain, flops           Length
=====  ==========  =========  ===========================  ======
0      376         u_slice0   0, 1,303                     1,679
1      374         u_slice0   1, 1,302                     1,676
2      376         u_slice1   0, 1,303                     1,679
3      376         u_slice1   1, 1,302                     1,678
4      446         u_slice2   0, 1,303                     1,749
5      376         u_slice2   1, 1,302                     1,678
6      377         u_slice3   0, 1,303                     1,680
7      376         u_slice3   1, 1,302                     1,678
=====  ==========  =========  ===========================  ======

Every one of the 3,077 top scan flops and 2,605 flops of each slice is on a chain.
The order of the flops along each chain is that of the final netlist.

IDCODE
======

``rib_top`` has a 32-bit parameter ``IDCODE``, default ``32'h1A5B_0001``.
The TAP's IDCODE instruction and the ID register both return it, and bit 0 must be 1.
The hand-off views were synthesized with the default, and the value is part of the netlist and layout.
A chip that needs its own version, part number and JEDEC manufacturer code sets the parameter for the top's synthesis, and the top's flow then runs again from synthesis.

What was not run
================

- Density rules were not checked on either level's GDS.
- The Liberty views cover the ``func`` mode alone.
- The IR runs take the plates as ideal sources and model no package or chip grid.
- The virus activity comes from a zero-delay simulation of the final netlists, which counts no glitches.
