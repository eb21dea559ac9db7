# Thenardite-RIB

Thenardite-RIB is the range-image binning engine of a long-range automotive lidar processor, built
in IHP SG13G2 at 117.5 MHz. It takes candidate returns from the peak-finding front end on four
48-bit ingress lanes, keeps the best four returns of every cell of a 128-row by 16-column rolling
window in slot SRAMs, and streams each closed column to the point-cloud DMA as 64-bit AXI4-Stream.
Four identical hardened slices (`rib_slice`, each with four 512x32 slot SRAMs) sit in the quadrants
of the die around a cross-shaped top (`rib_top`) that holds ingress, window check, crossbar, drain
scheduler, a double-buffered column store of four 256x32 SRAMs, the stream output, an AXI4-Lite
register block, memory BIST and a JTAG TAP.

![rib_slice routed: slot SRAM strips north and south, the central band, TopMetal1 straps with the two corridors, and the port gap at the south-east corner](runs/rib_slice_routed.png)

The design is **not signed off**. The slice is routed, streamed to GDS and signed off (SIGNOFF PASS).
The top is routed, repaired by its timing ECO in five passes, streamed to GDS with its views, and
its sign-off is open: DRC (0 markers with the extra rules), LVS, the RTL and netlist comparisons, gate simulation, IR and slack pass (28 of 30 checks). Setup (+0.026 ns) and hold (+0.030 ns) are met in every mode and
corner and every port is buffered, but store SRAM 2's clock pins have 0.3824 ns of slew at the fast
corner (0.38 allowed) and one register on the same clock leaf 167 ps at the typical corner (150
allowed), and flat timing fails on its insertion limit by 0.020 ns and on hold at the inputs by
0.021 ns. Every open item is in `signoff/pending` and below. RTL freeze is declared at commit
3300137 (`doc/spec.rst`, section RTL freeze).

![rib_top routed: the four slices in the quadrants, the store SRAMs in the vertical spine, the TopMetal1 straps of the cross-shaped top](runs/rib_top_routed.png)

## Targets and results

Figures come from the runs named in the last column, on the commit named below the table.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | slice: **SIGNOFF PASS** (28 checks, DRC and LVS clean) in `make signoff` from a clean checkout of commit 4f0fb9e, four times with the same figures in that clone (the later pulls changed no slice stage). Top (working build): not signed off, 28 of 30 checks pass (slack, DRC with the extra rules, LVS, equiv, rtl, gatesim, IR among them); electrical (SRAM 2 clock pin slew 0.3824 ns at the fast corner, 0.38 allowed) and clocks (one pin at 167 ps, 150 allowed) open | `runs/signoff.rst`, `runs/top_route.rst` |
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 8.5106 ns, slack >= 0 | slice +0.169 ns (+0.16941, sign-off of the clean-checkout build, every mode); top +0.026 ns (+0.02558) in func and bist (working build's sign-off), -1.516 ns routed before its ECO, -0.195 ns after the closing pass | `runs/signoff.rst`, `runs/top_cts.rst`, `runs/top_route.rst` |
| hold, fast corner, 50 ps uncertainty | slack >= 0 | slice +0.056 ns (+0.056486, sign-off of the clean-checkout build); top +0.030 ns (+0.029602) (working build's sign-off, every mode and corner) | `runs/signoff.rst`, `runs/top_route.rst` |
| throughput, reference workload | >= 3,380 returns per 1,000 cycles | 3,526, on the RTL and on the slice's final netlist | bench `+test=workload` |
| share of returns that change their list, same run | >= 99% | 100% | bench `+test=workload` |
| size | about 75,000 placed cells, 20 SRAMs | slice 15,585 placed (clean-checkout build's sign-off); top 25,248 in the working build's final database (fillers aside; 24,895 before the finishing ECO pass); about 87,600 in all, 20 SRAMs | `runs/signoff.csv`, `runs/top_route.rst` |
| outline | 3:2 rectangle | 3,552.24 x 2,368.16 um (goal `die_area_um2` 8,412,273 um2 in the specification) | `runs/top_placement.rst` |
| slice utilization | 53% | 55.7% placed, 58.6% routed (clean-checkout build) | `make slice-channels` |
| plain channels | at most 25 um | widest plain channel 4.75 um in the slice (clean-checkout build); at the top every gap holds rows (working build) | `make slice-channels`, `make top-channels` |
| clock insertion, skew | <= 5.1 ns, <= 0.7 ns; 4.4 to 5.1 ns at port registers | **fails** by 0.020 ns: 4.560 to 5.120 ns (latest at top registers of `u_front`; store SRAM 2's clock pins at 5.105 ns), spread 0.559 ns, over the sinks of both levels on the final netlists and SPEF; port registers from 4.846 ns (flat) | `make flat-timing`, `runs/top_route.rst` |
| static IR drop at 1.25 x virus power | 2% per rail (1.0% top, 0.6% slice at the virus power) | sign-off at the workload: slice 0.044%, top 0.70% (264.3 mW). At 1.25 x virus on the final databases: slice 0.056% and 0.057%, top 0.897% VDD and 0.692% VSS, stacked 0.848% and 0.684% (271.5 mW at 1.0 x); hot spots at the west arm's end between `u_slice0` and `u_slice2`, by the `in_data` port buffers | `runs/signoff.rst`, `make top-ir-virus` |
| scan | every chain shifts | slice 2 chains (1,300 and 1,299 flops) on the clean-checkout build's slice; top 8 chains (1,673 to 1,745 flops) on the final netlists of both levels | `make slice-scan-shift top-scan-shift` |
| mutants | 85% of 30, 70% of 20 in control logic | `rib_top` in CI: 27 of 30, 16 of 20; `rib_slice` in the clean-checkout build's sign-off: 27 of 30, 17 of 20 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | `rib_top` in CI: 98.8% of lines, 95.4% of branches; `rib_slice` in the clean-checkout build's sign-off: 99.07% and 99.17% | `signoff run --only coverage` |

The slice's figures, apart from IR at the virus power, come from `make signoff` on a clean
checkout of commit 4f0fb9e, whose flow is the current one (later commits change documents and
the Makefile's restart points only). The top's figures and the IR figures at the virus power come
from the working build, made on the flows of commits 0512dd3 (slice) and 46f0714 (top) before
the tree stages changed in commit e3b05ea (`runs/top_route.rst`, `runs/signoff.rst`). Bench,
coverage and mutant figures of `rib_top` come from CI, on RTL unchanged since commit 3300137.

## State of the work

Done:

- Specification, interface, integration notes and the design review table in `doc/`.
- Hand-written RTL of both levels (`rtl/`), with a self-checking top-level testbench and reference
  model (`tb/`). All bench runs pass on the RTL, and on the final netlists of both levels (and the
  top's synthesized one) in `signoff`'s gate simulation from random and all-ones starts.
- The slice from RTL to GDS (`make slice-route slice-gds`): floorplan, scan, grid, placement,
  clock tree, global and detailed routing, a timing ECO at each corner on the routed parasitics,
  fill and GDS, with its views (LEF, Liberty per corner in sessions of their own, GDS).
- The top to GDS on the slice's views (`make top-route top-gds top-views`): clock trunk and
  delay-cell roots, one tie cell a pin, global route with no overflow, detailed route with 0
  violations, and a timing ECO in five passes (slow-corner sizing and buffers, fast-corner hold,
  both corners for slew and capacitance, the reset synchronizers and the hold cells, then a
  closing pass: the slices' clock branch 0.6 ns earlier, hold delay moved from shared delay cells
  to the endpoints that need it, which met the `s_axil_rdata` crossing, and the last electrical
  misses; then a finishing pass: a buffer at every port, the far pins of three `axil_clk` leaves
  on buffers of their own, the slow stages of the register read mux and the `pushed` counter
  upsized, buffered or given their wire buffer back, every cell put into free row sites so that
  legalization moved nothing), each routed again to 0 violations and 0 antenna violations; LEF and
  Liberty per corner (`runs/top_route.rst`). The top's sign-off runs are in `runs/signoff.rst`.
- The func and bist modes bound the scan inputs' paths instead of their setup check
  (`constraints/rib_top_scan_capture.sdc`, with its proof), and the top's sign-off configuration
  holds the slices' scan inputs at 0 and lists the registers that synthesis merged, so that
  `equiv` and `rtl` pass.
- RTL freeze at commit 3300137, declared in `doc/spec.rst`.
- `make signoff` (`scripts/signoff.sh`) runs both levels to GDS, `signoff` on each and the own
  checks, the slice's sign-off and checks beside the top's layout and the top's sign-off beside
  the top's own checks; `make handoff` collects GDS, LEF, Liberty, netlist, SPEF and SDC of both
  levels.
- Own checks, each seen to fail on its bad input under `tests/cases/`: scan shift through every
  chain (`make slice-scan-shift top-scan-shift scan-shift-selftest`), flat timing and clock
  insertion through both levels (`make flat-timing flat-timing-selftest`), channel widths and
  slice utilization (`make slice-channels top-channels channels-selftest`), IR drop at 1.25 times
  the virus power (`make virus-activity top-ir-virus ir-virus-selftest`), and the four-state reset
  simulation (`make xcheck xcheck-selftest`). The GDS rules of both levels also fail when KLayout's
  stream-out log names a DEF macro that it found in no LEF (`make stream-log-selftest`).
- Coverage and mutants run in CI with the bench (`signoff run --only ...,coverage,mutants`).

Open:

- Store SRAM 2's clock: its four clock pins read 0.3824 ns of slew at the fast corner (0.38, the
  SRAM's limit; sign-off `electrical`) and `u_back.u_store.capture[6]` on the same leaf 167 ps at
  the typical corner (150 allowed; sign-off `clocks`). The tree stage put the SRAM's clock pins on
  a leaf 1,100 um away in the east arm; the SRAM's pins are also among the latest `core_clk` sinks
  (5.105 ns flat, 5.097 ns before the finishing pass), so each ECO trial that split or copied that leaf broke flat insertion or hold
  (`runs/top_route.rst`, Finishing pass). Since commit e3b05ea the tree stage puts each store
  SRAM on the earliest leaf within 300 um of its clock pin (137 to 232 um in the trial, 0.046 to
  0.055 ns of slew at the fast corner on placement parasitics; `runs/top_cts.rst`). No routed top
  has been made with it yet: the figures above are the working build's.
- Flat timing through both levels fails on the final netlists: insertion up to 5.120 ns at top
  registers of `u_front` and 5.105 ns at store SRAM 2 (5.1 allowed; the spread, 0.559 ns, passes), hold -0.021 ns at the fast
  corner from `in_data` and scan inputs to their first registers, whose input delay counts from the
  mean arrival over all registers, the slices' included, and removal -0.01 ns at
  `u_axil_bridge.reg_write_data[7]` in the shift mode. Setup passes in every mode.
- The read data's single cycle across the `core_clk` to `axil_clk` crossing is still the RTL's,
  met in layout with delay cells; no run now misses there, so no RTL change was made.
- `make signoff` has not yet run end to end from a clean checkout. The fourth attempt's clone
  (first on commit 4f0fb9e) has signed off the slice four times with the same figures, and its
  top route, since commit 086790f, ends its 30 iterations with 5 shorts on a TopMetal1 strap
  pair's stacked vias in front of `u_slice1`'s ports and 46 antenna violations, which it leaves
  to the ECO. The ECO's first pass puts their diodes in, moves the markers' cells clear of the
  vias and routes their nets again with its own changes; its first two runs showed that the
  diodes made the pass's global route replace the SPEF's parasitics (now read again) and that
  its incremental global route overflowed (now allowed); its third run rerouted 904 nets and its
  detailed route slowed to 13 to 17 minutes an iteration (101 violations after 17 iterations)
  before it was stopped. Every ECO pass now puts its changed cells into free row sites, as the
  finishing pass did (444 nets in a probe of the same pass); on that commit, 324c3d4, the
  pass's detailed route still read 627 violations after 10 iterations (526 in the run before)
  when it was stopped for the end of the session. No ECO pass has ended and no GDS of the top
  has been made from a clean checkout yet (`runs/signoff.rst`, Clean checkout;
  `runs/top_route.rst`, Clean checkout's route and the router leftovers).
- The finishing pass now steps the root delay cells of the top's `core_clk` and `axil_clk` trees
  to bring the top's latest `core_clk` sink to 5.06 ns (flat timing allows 5.1 ns), which in a
  probe on the clean build's routed top took its sinks from 4.767-5.193 ns to 4.573-4.999 ns
  with both trees moved alike (`runs/top_route.rst`, Core clock insertion at the finishing
  pass). It has not yet run in a finishing pass.
- The working build's databases, from which the figures above come, were made before commit
  e3b05ea. The slice's clock-tree stage then sorted registers by their Tcl handles (memory
  addresses), so the same inputs gave other leaves in each session (169 against 170 hold buffers
  in two runs); sorted by name, two runs write identical databases. A build from the checkout
  therefore does not reproduce the working build's slice or top bit for bit, and the top's tree
  stage (store SRAM leaves) and the slice's setup pass have changed since.
- `repair_timing`'s restructuring moves and `repair_design` fail with RSZ-0074 on the routed top;
  own buffering steps in `flow/top/eco.tcl` stand in.
- The router's last violations gather at the east slices' port gaps in every top route: each gap
  brings 235 nets out over about 140 um, with a strap pair's via stacks at its first pins. Port-gap
  placement bands and cell padding there were tried and not kept (`runs/top_placement.rst`);
  spreading the slice's ports over a longer edge, or keeping cells from under those via stacks
  at placement, has not been tried.
- Survivors that the bench cannot reach at the ports: an extra read of an unused store SRAM
  (power only), a stuck bit in the BIST fail status (no SRAM fault can be injected through the
  ports), a lane-enable interlock that no legal input sequence exercises (each reasoned from the
  RTL, not proved), and the others listed in the mutants report.
- The four-state reset simulation runs on the RTL with idle inputs only.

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
| `make signoff`, `make handoff` | both levels, `signoff` on each and the own checks; the hand-off views in `build/handoff` |
| `make slice-final-timing`, `make top-final-timing` | setup and hold of each mode, one corner a session, on the routed SPEF |
| `make flat-timing`, `make slice-scan-shift top-scan-shift`, `make slice-channels top-channels`, `make virus-activity top-ir-virus` | the own checks of the specification, each with a `-selftest` target on its bad inputs |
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
