# Thenardite-RIB

Thenardite-RIB is the range-image binning engine of a long-range automotive lidar processor, built
in IHP SG13G2 at 117.5 MHz. It takes candidate returns from the peak-finding front end on four
48-bit ingress lanes, keeps the best four returns of every cell of a 128-row by 16-column rolling
window in slot SRAMs, and streams each closed column to the point-cloud DMA as 64-bit AXI4-Stream.
Four identical hardened slices (`rib_slice`, each with four 512x32 slot SRAMs) sit in the quadrants
of the die around a cross-shaped top (`rib_top`) that holds ingress, window check, crossbar, drain
scheduler, a double-buffered column store of four 256x32 SRAMs, the stream output, an AXI4-Lite
register block, memory BIST and a JTAG TAP.

![rib_top routed: the four slices in the quadrants, the store SRAMs in the vertical spine, the TopMetal1 straps of the cross-shaped top](runs/rib_top_routed.png)

## Targets and results

**Release 1.0 is commit 041f7dc, and the design is not signed off.** Its release run, `make
signoff` from a clean clone with an empty build folder (`runs/signoff.rst`, Release run), gave
SIGNOFF PASS for the slice and SIGNOFF OPEN for the top: every check of the top passes but the
locked goal `die_aspect`, which stays pending (below), and the top's detailed route does not end
clean by itself. Every own check passed and `make handoff` collected the hand-off views.

**The RTL has changed since the release, and the changed design is not yet laid out from a clean
checkout.** Commit 4a63389 and the commits after it mend five defects of the drain, enable and
stream control (a joining lane's returns lost, a hang on enabling after a run with no lane, a
stopped run's closed columns streamed at the next enable, a stream read credit lost at a flush,
and a slice request during its clear), each with a bench case, time `tms` and `tdi` from the
falling edge of `tck`, and take the locked `die_aspect` goal as `die_width_um / die_height_um`,
which `signoff` measures, so that no pending row is left. The figures below are those of the
release run, on the RTL and flow before these commits, unless a row names another run.

Each figure names the run that made it. The release run built both levels again and repeated,
figure for figure, the "second rebuild": the top built in a working build with the flow of
commit e0e8ba4 (unchanged since) on the slice of commit 8a5650a, whose flow and RTL are unchanged
since. "Rebuild" is the build of the flow of commit 3c8b5d7; "8a5650a" is the last build whose top
gave SIGNOFF PASS, on the flow before both. "Port corner" is a trial not in the released flow
(`runs/port_corner_trial.patch`).

| target | specification | measured | run |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks, lock compared, goals met, record compared | release run (`runs/signoff.rst`, Release run) |
| sign-off, top | SIGNOFF PASS | **SIGNOFF OPEN**: 30 checks pass (record compared), `goals` open on its pending `die_aspect` row alone, whose locked formula divides `width_um` by `height_um`, figures that `signoff` does not measure (it measures `die_width_um`/`die_height_um` = 1.5000); **SIGNOFF PASS** (31 checks) on the 8a5650a build | release run |
| setup, slow corner, 5% OCV | slack >= 0 | slice +0.169 ns; top +0.010 ns (routed before the ECO -0.110 ns, -0.051 ns at global route; port corner -0.060 ns against -0.048 ns) | release run; `runs/top_route.rst` |
| hold, fast corner | slack >= 0 | slice +0.056 ns; top +0.052 ns | release run |
| throughput, reference workload | >= 3,380 returns per 1,000 cycles | 3,526 | bench `+test=workload` in the release run's top sign-off |
| share of returns that change their list | >= 99% | 100% | same run |
| size | about 75,000 placed cells, 20 SRAMs | slice 15,585 placed; top 25,497 placed; 87,837 in all | release run |
| outline | 3:2, goals of the locked limits | top 3,552.24 x 2,368.16 um (8,412,273 um2, aspect 1.500); slice 1,575,450 um2 | release run |
| register clock slew, typical corner | <= 150 ps | top 36.9 ps; slice 86.7 ps | release run |
| clock insertion, skew | <= 5.1 ns, <= 0.7 ns; 4.4 to 5.1 ns at port registers | both levels 4.324 to 4.808 ns, spread 0.483 ns, port registers from 4.586 ns; flat setup +0.010 ns, hold +0.027 ns (port corner's second build: 5.272 ns, spread 0.924 ns, missed) | `make flat-timing` in the release run (`runs/signoff.rst`) |
| static IR drop at 1.25 x virus power | 2% per rail (top 1.25%, slice 0.75% at that power) | top 0.673% VDD, 0.572% VSS (8a5650a 0.899%, 0.676%); slice 0.056%; both levels solved together 0.626% and 0.522%; virus power 262.4 mW | `make ir-reports` in the release run (`runs/virus_ir.rst`) |
| grid via stacks | every strap crossing with its stack | top 10,440 crossings, 0 missing (stacks 8 cuts wide); slice 5,027, 0 missing; 8a5650a top 3 missing (the old ECO's removal) | `make grid-stacks` in the release run (`runs/top_grid.rst`) |
| top detailed route | ends clean by itself | **missed** in the release: 1 short (two signal nets at a cell in front of `u_slice1`'s port gap) from iteration 14 to 30, 1 h 58 min; the port corner trial ended clean after 22 iterations in 43 and 41 min | release run; `runs/top_route.rst`, Trial: ports over the port corner |
| ECO cells | few, at the last violations | 116 over five passes (525 on the rebuild, about 4,500 on 8a5650a's clean checkout) | release run (`runs/top_route.rst`) |
| scan | every chain shifts | slice 2 chains; top 8 chains (1,669 to 1,746 flops) | release run |
| BIST and TAP on the final netlists | pass | TAP, BIST through TAP and AXI4-Lite, a stuck bit on one slot and one store SRAM: pass zero-delay; TAP and BIST with slow and fast SDF | `make netsim netsim-timed` in the release run's `make handoff` (`runs/netlist_sims.rst`) |
| mutants | 85% of 30, 70% of 20 in control logic | top 28 of 30, 17 of 20; slice 29 of 30, 19 of 20; changed RTL, top: 27 of 30, 16 of 20 | release run (`runs/mutants.rst`); changed RTL: `signoff run --only bench,coverage,mutants` on commit 59c8ffb |
| coverage | 90% of lines and branches | top 99.1% and 97.1% | release run |

## State of the work

Closed:

- RTL of both levels with its self-checking testbench and reference model, the specification,
  interface, integration notes and design review (`doc/`).
- Release 1.0 (commit 041f7dc): `make signoff` from a clean checkout built both levels to GDS
  and views, ran `signoff` on each and every own check, and `make handoff` collected the hand-off
  (`runs/signoff.rst`, Release run). The slice is signed off (SIGNOFF PASS); the top is not
  (SIGNOFF OPEN, below).
- The top's causes of its post-route fixes, at their stages: no grid strap in front of a slice's
  port gap, wider corridor straps and via stacks at most 8 cuts wide (`flow/top/pdn.tcl`), port
  buffers at placement (`flow/top/place.tcl`), every register on a leaf within 150 um and the
  store SRAMs on buffers of their own (`flow/top/cts.tcl`), placement and global route on
  estimates fitted to extraction with a 1.0 ns slew target (`flow/top/estimate_rc.tcl`), and a
  register handshake that holds its data a whole `axil_clk` cycle (`rtl/rib_regs.v`). The ECO no
  longer takes power vias out or moves clock pins, and adds 116 cells.
- Own checks, each seen to fail on its bad input under `tests/cases/`: scan shift, flat timing,
  channels and utilization, IR at 1.25 times the virus power with the virus report and IR maps,
  grid via stacks, TAP and BIST on the final netlists (zero-delay and with SDF), and the
  four-state reset simulation.

Open:

- Layout and sign-off of the changed RTL. In a working build the slice is routed and its
  layout and timing checks pass (`runs/slice_route.rst`, Mended drain control); the top is being
  built. Its flow changed with it: the slice's routed setup pass sizes cells and buffers slow
  stages within its margin, and the top's tree stage puts store capture registers on leaves.
- The top's detailed route does not end clean by itself: one short between two signal nets at a
  `nor2_1` in front of `u_slice1`'s port gap stays from iteration 14 to 30, and the first ECO pass
  routes it away. A trial that puts half of each slice's signal pins on the first 200 um of its
  arm edge routed the top clean after 22 iterations in about 42 min (against 30 iterations and
  about 1 h 50 min), but its top then missed flat timing (clock insertion 5.272 ns, 5.1 allowed;
  shift hold -0.060 ns), so its flow is kept apart as `runs/port_corner_trial.patch`
  (`runs/top_route.rst`, Trial: ports over the port corner).
- The slot SRAMs read and write in 97.8% to 98.6% of the virus window's cycles, not every cycle:
  close markers and empty queues (`runs/virus_ir.rst`).
- Mutant survivors that no legal input reaches are listed with their reasons in `runs/mutants.rst`.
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
| `make ci` | bench, coverage and mutants, the slice through global placement with its checks and their self-test, the slice's floorplan check, the early checks of both levels, the stream-out log check's self-test, and the four-state reset simulation with its self-test |
| `make slice-route slice-gds slice-views` | the slice to GDS and its views (`build/rib_slice`) |
| `make top-route top-gds top-views` | the top to GDS and its views (`build/rib_top`) |
| `make signoff`, `make handoff` | both levels, `signoff` on each and the own checks, then the hand-off; the hand-off views, reports and logs with their manifest in `build/handoff` |
| `make slice-final-timing`, `make top-final-timing` | setup and hold of each mode, one corner a session, on the routed SPEF |
| `make flat-timing`, `make slice-scan-shift top-scan-shift`, `make slice-channels top-channels`, `make virus-activity top-ir-virus`, `make grid-stacks` | the own checks of the specification, each with a `-selftest` target on its bad inputs |
| `make virus-report`, `make ir-reports` | the virus window's SRAM enable duties and power, and the IR report and map of each level and rail (`build/virus`, `build/ir`) |
| `make netsim-rtl`, `make netsim`, `make netsim-timed`, `make netsim-selftest` | TAP and BIST runs on the RTL and on the final netlists of both levels, zero-delay and with the slow and fast SDF (`build/netsim`) |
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
