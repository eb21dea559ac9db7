Power virus and static IR drop
==============================

We took the virus window of the workload run on the final netlists of both levels and solved the
static drop of each rail at 1.25 times its power. The databases are the final ones of the flow at
commit ac5354b (the slice's final database and the top's after its finishing pass). The commands
were ``make virus-activity``, then ``make virus-report ir-reports``, which write
``build/virus/virus_report.txt`` and, under ``build/ir/``, one report and one drop map per level
and rail with ``stacked.txt``. The pictures below are those maps, copied from ``build/ir/``, and
are made by ``flow/ir_map.tcl``. On the same build ``make ir-virus-selftest virus-report-selftest``
passed: without the north taps both the top's check and the stacked check fail on the drop
(2.58% and 2.54% on VDD), and a dump with one slot SRAM stops the report.

Window
------

The window opens at the last accepted return of column 0 and closes at that of column 6, so it
holds six whole columns of 1,024 returns with all four lanes valid, rows spread over the slices
and the drain running. The workload run on the netlists ended in ``BENCH PASS``::

   FIGURE virus_start_ns 11706
   FIGURE virus_end_ns 26530
   FIGURE returns_per_kcycle 3526
   FIGURE list_update_pct 100
   window: 11706 ns to 26530 ns of the run, 14824 ns, 1741.8 periods of 8.5106 ns
   clock edges at the SRAMs in the dump: 1742, from 8.015 to 14823.925 ns after the window's start

SRAM enables
------------

The duty is the share of the 1,742 clock edges at which the pin was high before the edge. The
kit's model takes ``A_MEN``, ``B_MEN`` and ``B_WEN`` active high, and the wrappers tie ``A_REN`` to
``A_MEN`` and ``B_MEN`` to ``B_WEN``. ``A_BIST_EN`` was low throughout.

=========================  ========  ========  ========  ==============
SRAMs                      A_MEN     B_MEN     B_WEN     Missed cycles
=========================  ========  ========  ========  ==============
``u_slice0`` slots 0 to 3  0.9862    0.9862    0.9862    37
``u_slice1`` slots 0 to 3  0.9834    0.9834    0.9834    45
``u_slice2`` slots 0 to 3  0.9805    0.9805    0.9805    58
``u_slice3`` slots 0 to 3  0.9776    0.9776    0.9776    66
Store SRAMs 0 and 3        0.4001    0.4409    0.4409    not counted
Store SRAMs 1 and 2        0.4007    0.4409    0.4409    not counted
=========================  ========  ========  ========  ==============

No slot SRAM reads and writes in every cycle of the window. The four slots of a slice miss the
same cycles. The report reads the slice's queue head in each missed cycle:

- Every column brings four close markers per slice, one per lane. Each takes the insertion
  pipeline for one cycle without a read, so the six columns cost 24 reads per slice (in
  ``u_slice0`` cycles 6-9, 296, 299, 301-302, 588 and so on).
- In ``u_slice1`` to ``u_slice3`` the queue ran empty for 5, 10 and 15 cycles (cycles 49-55,
  87-92 and 125-129, each once), all in the window's first column.
- Every missed read leaves the write slot three cycles later empty, which gives the missed
  writes (24 to 39 per slice).

The statement that every slot SRAM reads and writes each cycle therefore holds for 97.8% to 98.6%
of the window's cycles, and the power below is taken with these duties.

Power
-----

At the typical corner with the final netlists' extracted parasitics, 1.0 times the virus. Every
slice is taken with its own activity in the slice's run, and the top's run adds them to its own.
The activity annotates 53,486 of 53,488 pins of the slice (the same for each slice) and 82,020 of
82,020 pins of the top.

=========================================  ==========
Level                                      Power
=========================================  ==========
``rib_slice`` as ``u_slice0`` to ``3``     55.1, 55.4, 54.9, 54.8 mW
``rib_top`` cells and store SRAMs          51.1 mW
``rib_top`` with its slices                271.3 mW
=========================================  ==========

In a slice the four slot SRAMs take 36.9 mW of 55.1 mW (``u_slice0``), and at the top the clock
tree 20.5 mW, the registers 18.5 mW and the four store SRAMs 6.2 mW.

Static drop
-----------

Each level's worst drop, at 1.25 times the virus power, against the share of the 2% that the
Specification's power plan gives it (1.0% for the top and 0.6% for the slice at the virus power,
so 1.25% and 0.75% at 1.25 times):

====  ==========  =========  =======  =======  ==================================================
Rail  Level       Drop (mV)  Drop     Share    Worst place
====  ==========  =========  =======  =======  ==================================================
VDD   rib_top     10.79      0.899%   1.25%    (27, 1255) um, west end of the arm, ``input4839``
VDD   rib_slice   0.68       0.057%   0.75%    (1384, 193) um beside slot SRAM 1, ``u_slice0``
VSS   rib_top     8.12       0.676%   1.25%    (32, 1184) um, west end of the arm, ``input4927``
VSS   rib_slice   0.69       0.057%   0.75%    (1384, 196) um beside slot SRAM 1, ``u_slice1``
====  ==========  =========  =======  =======  ==================================================

The top's run takes each slice as a block. The solver joins every supply pin shape of a block to
one node through 1 mOhm, so a slice's straps meet at that node, and the top's drop "at a slice's
pins" is the drop of that node. To stack the two levels without that tie, the top's run then
places every slice's own grid (its Metal1 rails, Metal5 and TopMetal1 straps and all vias) and
its 15,546 to 15,586 loaded cells, each with its power from the slice's run, in place of the
slice's pins, and solves both levels at once (the flat solve, 271.6 mW).

====  ==================================  =========  =======  ============================
Rail  Stacked figure                      Drop (mV)  Drop     Against 2%
====  ==================================  =========  =======  ============================
VDD   flat solve, worst slice cell        9.74       0.812%   PASS, ``u_slice2``
VDD   top's slice node plus slice's own   10.18      0.848%   ``u_slice2``
VDD   top's worst plus slice's worst      11.47      0.956%
VSS   flat solve, worst slice cell        7.88       0.656%   PASS, ``u_slice0``
VSS   top's slice node plus slice's own   8.21       0.684%   ``u_slice0``
VSS   top's worst plus slice's worst      8.81       0.734%
====  ==================================  =========  =======  ============================

The check takes the flat solve. Its worst slice cells lie at the slices' inner corners, where
they face the arm and the spine (VDD ``clkbuf_6_42_0_clk_regs`` at (1491, 923) um in
``u_slice2``, VSS ``wire1363`` beside slot SRAM 1 at (1410, 1500) um in ``u_slice0``). The single
node was pessimistic by 0.3 to 0.6 mV per slice, and the top's cells keep the same worst drop in
the flat solve (10.80 and 8.15 mV). The die's worst drop on each rail is therefore the top's own,
at the arm's west end, 1.06 mV above the worst slice cell on VDD and 0.27 mV on VSS.

Hot spots
---------

The reports give the three worst peaks of each map (no larger drop within 200 um at the top and
100 um in the slice), the instances within 50 um of each ranked by power, and the nearest straps,
vias and tap.

- Top: all six spots lie on the horizontal arm, 1,090 to 1,300 um from the nearest tap, since the
  taps stand on the north and south edges only. Little current is drawn there. At the west end
  the 120 ``in_data`` input buffers take 0.32 mW together (0.30 mW on VSS), and the other spots
  draw 0.3 to 3.3 mW within 50 um, mostly in ``buf_16`` clock buffers of 20 to 43 uW each and,
  at VDD spot 3, store SRAM 3 (3.07 mW). The drop there is the die's current coming in from the
  edges. The west end is also where the grid is thinnest: one TopMetal1 strap within 50 um, 16 to
  31 um away, and the core ring, which has no tap on the west side, as the only TopMetal2.
- Slice: the worst spot lies beside slot SRAM 1 (9.2 mW, 97% of the power within 50 um), 12 um
  from a TopMetal1 strap. The next two of each rail lie among the clock tree's upper buffers
  (``clkbuf_0_clk`` and the ``clk_regs`` branches) and the insertion pipeline's list registers,
  at 0.47 to 0.52 mV. Spot 2 of each rail lies under a TopMetal1 corridor kept for the top's
  straps, 61 and 87 um from the slice's own nearest strap. The top's straps there have no via
  into the slice, so these cells are fed sideways on Metal5 as planned, and the slice's run
  holds that path.

The maps below are those of the second rebuild's final database (``make ir-reports``, flow of
commit e0e8ba4; section Second rebuild); the spots named above are those of the 8a5650a build.

.. image:: virus_ir_top_VDD.png

.. image:: virus_ir_top_VSS.png

.. image:: virus_ir_slice_VDD.png

.. image:: virus_ir_slice_VSS.png

.. image:: virus_ir_stacked_VDD.png

.. image:: virus_ir_stacked_VSS.png

The maps show the worst drop of the cells in each square of about 8 um, fillers included, blue at
no drop and red at the level's worst. SRAMs are filled in the colour of their supply pins, and so
are the slices in the top's maps. Taps are white squares and the hot spots are numbered. The last
two maps are the flat solve, numbered at the worst three peaks inside the slices.

Rebuilt top (commit 3c8b5d7)
----------------------------

``make ir-reports`` on the rebuilt top's final database (corridor straps of 11.5 um, port gaps
clear, full-width via stacks), with its own virus activity (``make virus-report``), against the
8a5650a build above, at 1.25 times the virus power:

====  ============================  ========  ===========  ======================================
Rail  Level                         8a5650a   3c8b5d7      Worst place on 3c8b5d7
====  ============================  ========  ===========  ======================================
VDD   ``rib_top``                   0.899%    0.737%       (27, 1,195) um, west end of the arm,
                                                           input buffer ``input5696``
VDD   ``rib_slice``                 0.057%    0.057%       beside slot SRAM 1
VDD   flat solve, worst slice cell  0.812%    0.644%       ``u_slice2``
VSS   ``rib_top``                   0.676%    0.570%       (27, 1,252) um, west end of the arm,
                                                           input buffer ``input5630``
VSS   ``rib_slice``                 0.057%    0.057%       beside slot SRAM 1
VSS   flat solve, worst slice cell  0.656%    0.535%       ``u_slice2``
====  ============================  ========  ===========  ======================================

The next spots: VDD 7.97 mV at (1,457, 1,165) um among the lane 0 window registers and 7.15 mV at
(818, 1,096) um at a clock buffer; VSS 6.47 mV at (1,488, 1,282) um and 5.70 mV at (2,123,
1,184) um, both at clock buffers. The west end of the arm stays the worst place on both rails,
1.9 and 1.3 mV lower than before; the corridor straps carry the gain, as the what-if runs of
``runs/top_grid.rst`` showed on the old database.

Second rebuild (flow of commit e0e8ba4)
---------------------------------------

The same reports on the second rebuild's final database (via stacks 8 cuts wide, port buffers at
placement), with its own virus activity (window 11,765 to 26,589 ns, 1,742 cycles; 262.4 mW at
the virus power), at 1.25 times the virus power:

====  ============================  ========  ========  ============  =================================
Rail  Level                         8a5650a   3c8b5d7   Second        Worst place, second rebuild
                                                        rebuild
====  ============================  ========  ========  ============  =================================
VDD   ``rib_top``                   0.899%    0.737%    0.673%        (28, 1,292) um, west end of the
                                                                      arm, hold cell ``hold4301``
VDD   ``rib_slice``                 0.057%    0.057%    0.056%        beside slot SRAM 1
VDD   flat solve, worst slice cell  0.812%    0.644%    0.626%        ``u_slice0``
VSS   ``rib_top``                   0.676%    0.570%    0.572%        (28, 1,259) um, west end of the
                                                                      arm, hold cell ``hold4388``
VSS   ``rib_slice``                 0.057%    0.057%    0.056%        beside slot SRAM 1
VSS   flat solve, worst slice cell  0.656%    0.535%    0.522%        ``u_slice0``
====  ============================  ========  ========  ============  =================================

The next spots: VDD 7.92 mV at (1,461, 1,164) um in the lane 0 window and 7.47 mV at (1,757,
825) um at a clock buffer of the store channel; VSS 6.76 mV at (1,488, 1,282) um and 6.05 mV at
(1,557, 827) um, both at clock buffers. The what-if put the narrower via stacks at +0.015 and
+0.019 points on the old database; against the rebuild the second rebuild reads 0.064 points
lower on VDD and 0.002 points higher on VSS, at a virus power 9.4 mW lower (262.4 against
271.8 mW). The worst spots stay at the west end of the arm; why the power fell was not read.

The release run (``make signoff`` from a clean checkout of commit 041f7dc, ``runs/signoff.rst``)
built the same top and its ``ir_virus`` step printed the same figures::

   IR VIRUS rib_slice VDD drop 0.67 0.056% limit 2% PASS
   IR VIRUS rib_slice VSS drop 0.67 0.056% limit 2% PASS
   IR VIRUS rib_top VDD drop 8.08 0.673% limit 2% PASS
   IR VIRUS rib_top VSS drop 6.86 0.572% limit 2% PASS
   IR VIRUS rib_top+rib_slice VDD drop 7.51 0.626% limit 2% PASS
   IR VIRUS rib_top+rib_slice VSS drop 6.26 0.522% limit 2% PASS
   power rib_top: 49.1 mW in the top's cells and store SRAMs, 213.3 mW in the slices, 262.4 mW in all

The working build of the mended drain control (RTL and flow of commit b1d3fbe,
``runs/signoff.rst``, Mended drain control) gave, with ``make virus-report ir-reports``
(14:48 to 15:34 UTC)::

   IR VIRUS rib_slice VDD drop 0.61 0.051% limit 2% PASS
   IR VIRUS rib_slice VSS drop 0.67 0.056% limit 2% PASS
   power rib_top: 49.0 mW in the top's cells and store SRAMs, 214.5 mW in the slices, 263.5 mW in all
   IR VIRUS rib_top VDD drop 8.19 0.682% limit 2% PASS
   IR VIRUS rib_top VSS drop 7.20 0.600% limit 2% PASS
   IR VIRUS rib_top+rib_slice VDD drop 7.42 0.618% limit 2% PASS
   IR VIRUS rib_top+rib_slice VSS drop 6.37 0.531% limit 2% PASS

Its slot SRAMs read and write in 97.8% (``u_slice3``) to 98.6% (``u_slice0``) of the window's
1,742 cycles, as in the release run. The maps of this section's pictures are still those of the
earlier build named above.

Not checked
-----------

- The flat solve places the slices' grid and cells from the slice's database. Every supply pin
  shape of each slice, as the top's database places it, lies on a placed wire of its net, which
  shows the orientation right, but the placed shapes are not compared with the top's GDS.
- The slice's run feeds the slice at all its TopMetal1 pins as ideal sources, so its figure is
  pin to cell only.
- Power and drop are at the typical corner. The simulation is zero-delay, so glitches are not
  counted. Dynamic drop and current density were not analysed.
