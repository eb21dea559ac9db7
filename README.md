# Thenardite-RIB

Thenardite-RIB is the range-image binning engine of a long-range automotive lidar processor, built
in IHP SG13G2 at 117.5 MHz. It takes candidate returns from the peak-finding front end on four
48-bit ingress lanes, keeps the best four returns of every cell of a 128-row by 16-column rolling
window in slot SRAMs, and streams each closed column to the point-cloud DMA as 64-bit AXI4-Stream.
Four identical hardened slices (`rib_slice`, each with four 512x32 slot SRAMs) sit in the quadrants
of the die around a cross-shaped top (`rib_top`) that holds ingress, window check, crossbar, drain
scheduler, a double-buffered column store of four 256x32 SRAMs, the stream output, an AXI4-Lite
register block, memory BIST and a JTAG TAP.

![rib_top routed, build of commit 3901e0a with the mending pass of commit f337de6: the four slices in the quadrants, the store SRAMs in the vertical spine, the TopMetal1 straps of the cross-shaped top](runs/rib_top_routed.png)

## Targets and results

**The layout changed at commit 3901e0a, and the top's at commit f337de6.** Both levels now put an
antenna diode beside every macro pin, and `make antenna-strict` runs the kit's antenna deck, made
strict so that a driver or diode counts only from the metal that joins it, on the GDS of each
level with the macros inside (`runs/antennas.rst`). The earlier top GDS broke the antenna limit of
200 on three nets (337, 282 and 243, figures read with that deck on the build of commit 1081088,
not run again here), which neither `signoff` nor the kit's own deck showed. The build of commit
3901e0a ("diode build"), made with `make -j2 slice-gds slice-views top-gds top-views` from an
empty build folder, gives **SIGNOFF PASS for the slice** (`signoff run --record`,
`runs/signoff.rst`, Macro pin diodes) and 0 strict antenna markers in the slice. Its top missed
two limits after the finishing ECO pass: two gates over 200 in the strict check (222.4 and 200.2)
and setup -0.072 ns on one path. Commit f337de6 adds a mending pass (`flow/top/eco_mend.tcl`) that
puts diodes beside those gates and buffers the slow outputs of the last setup paths; the diode
build's top with that pass ("mended top") reads **0 strict antenna markers**, setup +0.144 ns and
hold +0.026 ns (`make top-final-timing`), and **SIGNOFF PASS for the top** (`signoff run
--record`, 30 checks, `runs/signoff.rst`, Mending pass). Both levels of the diode build are now
signed off, each by its own run; `runs/signoff.csv` holds the figures of both.

The layout before the diodes (the working build below) gave SIGNOFF PASS at both levels:
`signoff run --record` from the checkout at commit ca5f19c (`runs/signoff.rst`, Whole sign-off of
both levels at commit ca5f19c), with the locked limits compared and every goal met. Release 1.0 is commit 041f7dc; its release run, `make signoff` from a clean clone with an
empty build folder (`runs/signoff.rst`, Release run), gave SIGNOFF PASS for the slice and SIGNOFF
OPEN for the top, whose locked `die_aspect` goal then named figures that `signoff` does not
measure.

The RTL changed after the release. Commit 4a63389 and the commits after it mend five defects of
the drain, enable and stream control (a joining lane's returns lost, a hang on enabling after a
run with no lane, a stopped run's closed columns streamed at the next enable, a stream read credit
lost at a flush, and a slice request during its clear), each with a bench case, time `tms` and
`tdi` from the falling edge of `tck`, and take the locked `die_aspect` goal as
`die_width_um / die_height_um`, so that no pending row is left. Two flow steps changed with the
new layout: the slice's routed setup pass sizes cells and buffers slow stages within its margin,
and the top's tree stage puts store capture registers on leaves.

The changed design was built in a working build with the RTL and flow of commit b1d3fbe
("working build" below, `runs/signoff.rst`, Mended drain control); the commits after b1d3fbe
up to 1081088 change the bench, documents, run records and a timing report script, not a stage
of the build.
Every own check passed on it. It was built stage by stage, not by one `make signoff` from a clean
checkout, which has not been run on the changed design. Each figure below names the run that made
it; "sign-off at ca5f19c" is the pair of runs above, on the layout before the diodes. Figures of
the working build were not run again on the diode build unless the row says so; the rows that name
the mended top were run on it (commit f337de6's flow on the diode build, 2026-12-28).

| target | specification | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, lock compared, goals met, DRC 0, figures recorded (also at ca5f19c on the layout before the diodes) | diode build, slice sign-off (`runs/signoff.rst`, Macro pin diodes) |
| sign-off, top | SIGNOFF PASS | mended top: **SIGNOFF PASS**, 30 checks, lock compared, goals met, DRC 0 markers of 862 rules, routing 0 violations, figures recorded. Layout before the diodes: SIGNOFF PASS, 30 checks (sign-off at ca5f19c). Release run: SIGNOFF OPEN (30 checks pass, `goals` open on the old `die_aspect` formula) | mended top's sign-off (`runs/signoff.rst`, Mending pass); sign-off at ca5f19c; release run |
| setup, slow corner, 5% OCV | slack >= 0 | slice +0.144 ns (diode build; +0.163 ns at ca5f19c); mended top +0.144 ns (func and bist; the finishing pass had left -0.072 ns on `in_valid[3]` to `u_front.g_lane[3].u_ingress.in_ready`, -0.018 ns at global route); top before the diodes +0.052 ns | diode build's slice sign-off; mended top: its sign-off and `make top-final-timing` |
| hold, fast corner | slack >= 0 | slice +0.060 ns (diode build; +0.054 ns at ca5f19c); mended top +0.026 ns (`make top-final-timing`), +0.013 ns flat through both levels (`make flat-timing`); top before the diodes +0.035 ns | slice: diode build's sign-off; mended top: its sign-off, `make top-final-timing`, `make flat-timing` |
| antenna ratio on the GDS, macros included | <= 200, the technology LEF's limit for every layer | slice 0 markers (369 s); mended top **0 markers** (1,178 s); the finishing pass's top had 14 markers on two gates (222.4 from Metal4 up, 200.2 from Metal5 up), the layout before the diodes three gates over (337, 282, 243) | `make antenna-strict-slice`, `make antenna-strict-top` (`runs/antennas.rst`); figures before the diodes read on the build of commit 1081088, not run here |
| JTAG inputs `tms`, `tdi` | 10 ns for the block from the falling edge of `tck` | setup +8.106 ns (`tdi`, slow corner), hold +25.108 ns (`tms`, fast corner), in every mode; the block takes 1.9 ns | `make top-final-timing` in the working build |
| throughput, reference workload | >= 3,380 returns per 1,000 cycles | 3,526 | bench `+test=workload` in the sign-off at ca5f19c (both levels) and in CI |
| share of returns that change their list | >= 99% | 100% | same runs |
| size | about 75,000 placed cells, 20 SRAMs | slice 16,292 placed (diode build); top 26,526 placed (mended top); 91,694 in all | the diode build's sign-off runs (fillers aside) |
| outline | 3:2, goals of the locked limits | top 3,552.24 x 2,368.16 um (8,412,273 um2, aspect 1.500); slice 1,575,450 um2 | working build (goals of both levels read and met) |
| register clock slew, typical corner | <= 150 ps | slice 78.6 ps (diode build); top 54.1 ps (mended top) | the diode build's sign-off runs |
| clock insertion, skew | <= 5.1 ns, <= 0.7 ns; 4.4 to 5.1 ns at port registers | mended top with its slices 4.503 to 4.886 ns, spread 0.384 ns, port registers from 4.578 ns; flat setup +0.144 ns, hold +0.013 ns | `make flat-timing` on the mended top |
| static IR drop at 1.25 x virus power | 2% per rail (top 1.25%, slice 0.75% at that power) | top 0.683% VDD, 0.602% VSS; slice 0.051% and 0.055%; both levels solved together 0.619% and 0.530%; virus power 263.7 mW | `make virus-report ir-reports` on the mended top (`runs/virus_ir.rst` holds the working build's) |
| grid via stacks | every strap crossing with its stack | top 10,440 crossings, 0 missing (mended top); slice 5,027, 0 missing (working build) | `make grid-stacks` |
| top detailed route | ends clean by itself | 0 violations after 17 iterations, 2 h 07 min (the release run's kept 1 short from iteration 14 to 30) | working build (`runs/top_route.rst`) |
| ECO cells | few, at the last violations | 128 over five passes (116 in the release run); the mending pass adds 3 buffers and 3 diodes and moves one cell by a site | working build; mending pass on the diode build (`runs/antennas.rst`) |
| scan | every chain shifts | slice 2 chains of 1,303 and 1,302 flops; top 8 chains of 1,676 to 1,749 flops, 3,077 top scan flops | `make top-scan-shift` on the mended top; slice: working build |
| BIST and TAP on the final netlists | pass | pass: tap, bist, fault and faults zero-delay on the RTL and the final netlists (the same cycle counts), tap and bist with the slow and with the fast SDF | `make netsim-rtl netsim netsim-timed` on the mended top (tap 5,663, bist 7,915, fault 12,069, faults 35,053 cycles on the RTL and the netlists; 72 minutes); `runs/netlist_sims.rst` holds the working build's |
| mutants | 85% of 30, 70% of 20 in control logic | top 28 of 30, 18 of 20 (17 by its own bench alone); slice 29 of 30, 19 of 20 | sign-off at ca5f19c (`runs/mutants.rst`); the diode build's sign-off runs gave the same |
| coverage | 90% of lines and branches | top 99.1% and 97.1% (98.9% and 95.8% by its own bench alone); slice 99.1% and 99.2% | same runs |

## State of the work

Closed:

- RTL of both levels with its self-checking testbench and reference model, the specification,
  interface, integration notes and design review (`doc/`). The drain, enable and stream mends of
  commit 4a63389 have their bench cases: the combined run
  `+test=lane_join,reenable_idle,reenable_discard,flush_frame_start,join_queued,join_request`
  of the top bench, the lanes run's join with the stream held, and the slice's own bench
  `tb/rib_slice_tb.sv` for a grant after a clear.
- Release 1.0 (commit 041f7dc): `make signoff` from a clean checkout built both levels to GDS
  and views, ran `signoff` on each and every own check, and `make handoff` collected the hand-off
  (`runs/signoff.rst`, Release run).
- Both levels of the changed RTL, in the working build: SIGNOFF PASS for the slice (29 checks)
  and the top (30 checks) with the locked limits, figures recorded in `runs/signoff.csv` by the
  runs at commit ca5f19c; the top's detailed route clean by itself; every own check passing, the
  TAP and BIST runs on the final netlists among them (the table above); `make handoff` then
  collected the hand-off views, reports and logs (55 files, HANDOFF PASS, at commit cbbb86f).
- Antennas at macro pins (commit 3901e0a): a diode beside every macro pin at both levels, and
  the strict antenna check on each level's GDS with its self-test in CI. The slice of the diode
  build: SIGNOFF PASS (29 checks, figures recorded) and 0 strict antenna markers
  (`runs/antennas.rst`, `runs/signoff.rst`, Macro pin diodes).
- Mending pass (commit f337de6): the last ECO stage of the top (`flow/top/eco_mend.tcl`) puts
  diodes beside the two gates that the strict check flagged on the finishing pass's GDS and
  buffers the slow outputs of the last setup paths. The mended top: 0 strict antenna markers,
  setup +0.144 ns, hold +0.026 ns, SIGNOFF PASS (30 checks, figures recorded), and the own checks scan shift, flat
  timing, channels, IR at 1.25 times the virus power, grid via stacks, and the TAP and BIST runs
  on the final netlists (zero-delay and with SDF) pass on it.
- Own checks, each seen to fail on its bad input under `tests/cases/`: strict antenna, scan shift, flat timing,
  channels and utilization, IR at 1.25 times the virus power with the virus report and IR maps,
  grid via stacks, TAP and BIST on the final netlists (zero-delay and with SDF), and the
  four-state reset simulation.

Open:

- Diodes beside macro pins at the top: 106 guarded pins, most of them slice inputs along the
  slices' port edges, have no diode of their net within 30 um, since the rows there are full and
  the five earlier ECO passes' free-site search (`free_find` in `flow/top/free_sites.tcl`) reads
  the part of a row before its search window as free, so their cells land on occupied sites and
  `detailed_placement` moves them to wherever there is room. Each of those passes adds another
  diode for about the same pins (539 in all). The mending pass uses a corrected search; mending
  `free_find` itself reruns all five passes and has not been done. The strict check passes on
  the result.
- The earlier ECO passes' incremental global route (`flow/top/eco.tcl`) writes its congestion
  report, when there is overflow, into the checkout's root under a name that changes from run to
  run (376-byte files); the mending pass runs that call in the build folder.
- `make signoff` and `make handoff` from a clean checkout on the changed design. The working
  build was made stage by stage in one build folder (the slice's route restarted twice from its
  setup pass); a clean run of both levels takes about seven hours and has not been made.
- The top's detailed route ended clean by itself once, on this placement; the release run's
  placement kept one short to its iteration cap, and a trial with the slice's pins over its port
  corner is kept apart as `runs/port_corner_trial.patch` (applies to commit 041f7dc;
  `runs/top_route.rst`).
- The slot SRAMs read and write in 97.8% to 98.6% of the virus window's cycles, not every cycle:
  close markers and empty queues (`runs/virus_ir.rst`, working build).
- Mutant survivors that no legal input reaches are listed with their reasons in `runs/mutants.rst`.
  The `join_request` case centres the slice's request on the first cycle of the grant hold with a
  gap measured on this RTL, and reports when the timing moves off that centre.
- The four-state reset simulation runs with idle inputs only. Timed netlist runs leave out
  interconnect and conditional delays, which Icarus cannot place (`runs/netlist_sims.rst`).

## Tools

The project needs the tools of the machine image: `signoff` (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, KLayout, GNU make, Python 3 and the IHP SG13G2 kit with its SRAMs (`$PDK_ROOT`).

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | bench, coverage and mutants, the slice through global placement with its checks and their self-test, the slice's floorplan check, the early checks of both levels, the stream-out log check's self-test, the strict antenna check's self-test, and the four-state reset simulation with its self-test |
| `make slice-route slice-gds slice-views` | the slice to GDS and its views (`build/rib_slice`) |
| `make top-route top-gds top-views` | the top to GDS and its views (`build/rib_top`) |
| `make signoff`, `make handoff` | both levels, `signoff` on each and the own checks, then the hand-off; the hand-off views, reports and logs with their manifest in `build/handoff` |
| `make slice-final-timing`, `make top-final-timing` | setup and hold of each mode, one corner a session, on the routed SPEF |
| `make flat-timing`, `make slice-scan-shift top-scan-shift`, `make slice-channels top-channels`, `make virus-activity top-ir-virus`, `make grid-stacks` | the own checks of the specification, each with a `-selftest` target on its bad inputs |
| `make virus-report`, `make ir-reports` | the virus window's SRAM enable duties and power, and the IR report and map of each level and rail (`build/virus`, `build/ir`) |
| `make netsim-rtl`, `make netsim`, `make netsim-timed`, `make netsim-selftest` | TAP and BIST runs on the RTL and on the final netlists of both levels, zero-delay and with the slow and fast SDF (`build/netsim`) |
| `make antenna-strict`, `make antenna-strict-slice`, `make antenna-strict-top`, `make antenna-strict-selftest` | the kit's KLayout antenna deck made strict at run time (a driver or diode counts only from the metal that joins it) on the GDS of each level, macros included; any marker fails; the self-test must catch both unprotected gates in `tests/cases/antenna_long_metal2.py` (`build/antenna`, `runs/antennas.rst`) |
| `make slice-ir`, `make top-ir` | static IR estimate of a placed level |
| `make slice-picture`, `make top-picture`, `make top-picture-routed` | the layout pictures |
| `make xcheck`, `make xcheck-selftest` | four-state reset simulation of `rib_top` in Icarus: every control output must be known at each clock edge for 800 clk cycles after the resets, held at their minimum lengths; the self-test must catch the bad case in `tests/cases/` |
| `signoff run signoff/rib_top.toml --only lock,design,bench` | the bench on the RTL |

`build/` holds every result and is rebuilt from the committed files. A stage reruns only when the
content of its inputs changes. A stopped `make signoff` starts again after the last stage that
ended. The sign-off runs and own checks run again each time.

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | testbench and reference model |
| `designs/` | design descriptions read by `signoff` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and the flow's Tcl stages |
| `signoff/` | `signoff` configurations and the locked limits |
| `scripts/` | CI and sign-off scripts and the project's own checks |
| `tests/cases/` | bad inputs that the project's own checks must fail on |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table (`runs.csv`), run records and layout pictures |

In `runs/runs.csv` the overflow column is the global placer's final overflow for placement runs
(the global router's, once routing runs), and the drc column stays empty until a run is routed.
