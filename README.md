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

Both levels are routed, streamed to GDS and signed off: `signoff run` gives **SIGNOFF PASS** on
the slice and **SIGNOFF PASS** on the top, with `signoff/pending` empty. The top's database comes from
`make signoff` on a clean checkout (commit 1df8316) with the finishing ECO pass and the steps after
it made again by `make` at commit 8a5650a, which moved the store's far capture registers onto the
clock leaves beside them, gave the port paths the hold margin that flat timing needs, and took
the store SRAMs' outputs off their load limit. The project's own checks pass on both levels'
final netlists: flat timing through both levels in every mode and corner (insertion 4.527 to
4.961 ns, spread 0.435 ns), scan shift, channels, IR drop at 1.25 times the virus power and the
four-state reset simulation. RTL freeze is declared at commit 3300137 (`doc/spec.rst`, section
RTL freeze).

![rib_top routed: the four slices in the quadrants, the store SRAMs in the vertical spine, the TopMetal1 straps of the cross-shaped top](runs/rib_top_routed.png)

## Targets and results

Figures come from the runs named in the last column, on the commit named below the table.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | slice: **SIGNOFF PASS** (29 checks, DRC and LVS clean, lock and record compared) on the clean checkout's build, `signoff run -j 6` from a clone of commit 8a5650a (2026-12-26, 07:44 to 08:28 UTC); the same verdict and figures five times before in `make signoff` from that clean checkout (commits 4f0fb9e to 1df8316), where `lock` found no locked limits to compare (that clone lay outside the project's folder). Top: **SIGNOFF PASS** (30 checks: slack, clocks, electrical, DRC with the extra rules (862 rules, 0 markers), LVS, equiv, rtl, gatesim, IR, routing, antenna, mutants and coverage among them; `signoff/pending` empty; lock compared) on the same build with the finishing pass of commit 8a5650a, `signoff run -j 8 --record` from a clone of that commit (2026-12-26, 06:32 to 08:06 UTC), which wrote the figures of `runs/signoff.csv`; a second full run from a clone of commit 7e5852d on the same database, remade from that commit's flow, gave **SIGNOFF PASS** with 31 checks, `record` among them (20 of 20 figures; 08:31 to 10:00 UTC) | `runs/signoff.rst`, `runs/top_route.rst` |
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | 8.5106 ns, slack >= 0 | slice +0.169 ns (+0.16941); top +0.017 ns (+0.017347, every mode and corner), -1.179 ns routed before its ECO; both from the sign-off runs above | `runs/signoff.rst`, `runs/top_route.rst` |
| hold, fast corner, 50 ps uncertainty | slack >= 0 | slice +0.056 ns (+0.056486), top +0.036 ns (+0.036231), both from the sign-off runs above, every mode and corner | `runs/signoff.rst` |
| throughput, reference workload | >= 3,380 returns per 1,000 cycles | 3,526, on the RTL and on the slice's final netlist | bench `+test=workload` |
| share of returns that change their list, same run | >= 99% | 100% | bench `+test=workload` |
| size | about 75,000 placed cells, 20 SRAMs | slice 15,585 placed; top 25,021 placed in its final database (fillers aside); 87,361 in all, 20 SRAMs | `runs/signoff.csv`, `runs/top_route.rst` |
| outline | 3:2 rectangle | 3,552.24 x 2,368.16 um (goal `die_area_um2` 8,412,273 um2 in the specification) | `runs/top_placement.rst` |
| slice utilization | 53% | 55.7% placed, 58.6% routed | `make slice-channels` |
| plain channels | at most 25 um | widest plain channel 4.75 um in the slice; at the top every gap holds rows | `make slice-channels`, `make top-channels` |
| clock insertion, skew | <= 5.1 ns, <= 0.7 ns; 4.4 to 5.1 ns at port registers | passes: 4.527 to 4.961 ns, spread 0.435 ns, over the sinks of both levels on the final netlists and SPEF; port registers from 4.712 ns | `make flat-timing`, `runs/signoff.rst` |
| static IR drop at 1.25 x virus power | 2% per rail (1.0% top, 0.6% slice at the virus power) | at 1.25 x virus on the final databases: slice 0.057% per rail, top 0.899% VDD and 0.676% VSS, stacked 0.848% and 0.684% (271.3 mW at 1.0 x); hot spots at the west arm's end between `u_slice0` and `u_slice2`, by the `in_data` input buffers. Sign-off `ir` passes at the workload | `runs/signoff.rst`, `make top-ir-virus` |
| scan | every chain shifts | slice 2 chains (1,300 and 1,299 flops); top 8 chains (1,673 to 1,745 flops) on the final netlists of both levels | `make slice-scan-shift top-scan-shift` |
| mutants | 85% of 30, 70% of 20 in control logic | `rib_top` in CI: 27 of 30, 16 of 20; `rib_slice` in its sign-off: 27 of 30, 17 of 20 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | `rib_top` in CI: 98.8% of lines, 95.4% of branches; `rib_slice` in its sign-off: 99.07% and 99.17% | `signoff run --only coverage` |

The figures of both levels come from one build: `make signoff` on a clean checkout (clone of
commit 4f0fb9e, pulled to commit 1df8316), whose top finishing pass and the steps after it were
made again by `make` at commit 8a5650a; every earlier stage's inputs are unchanged since commit
1df8316, and later commits change documents, pictures, `signoff/pending` and `runs/signoff.csv`
only. The
sign-off runs and own checks on it are in `runs/signoff.rst` (Finishing pass with the far capture
registers). Bench, coverage and mutant figures of `rib_top` come from CI, on RTL unchanged since
commit 3300137. The working build's figures, made on older flows, are in `runs/top_route.rst`
and `runs/signoff.rst`.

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
  delay-cell roots, one tie cell a pin, global route with no overflow, a detailed route that
  stops at 30 iterations and leaves its antennas and last markers to the ECO, and a timing ECO in
  five passes (slow-corner sizing and buffers, fast-corner hold, both corners for slew and
  capacitance, the reset synchronizers and the hold cells, then a closing pass: the slices' clock
  branch earlier, hold delay moved to the endpoints that need it, the last electrical misses; then
  a finishing pass: a buffer at every port, the far pins of `axil_clk` leaves on buffers of their
  own, the root delay cells of both top clock trees stepped to bring the latest `core_clk` sink
  under 5.06 ns, far `core_clk` register pins moved to the nearest leaf with room, the last slow
  stages upsized or buffered, store SRAM outputs near their load limit given their buffer under
  the pin, and a delay on the reset bypass and a 0.12 ns hold margin on port paths for flat
  timing). Every pass puts the diodes for its
  input route's antennas in, takes out the power vias at its input route's leftover markers, and
  settles its changed cells into free row sites, so that legalization moves nothing; on the clean
  checkout the passes ended with 0 router violations and 0 antenna violations. LEF and Liberty
  per corner (`runs/top_route.rst`). The top's sign-off runs are in `runs/signoff.rst`.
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

- The read data's single cycle across the `core_clk` to `axil_clk` crossing is still the RTL's,
  met in layout with delay cells; no run now misses there, so no RTL change was made.
- `make signoff` has run end to end from a clean checkout up to commit 1df8316 (both levels to
  GDS, both sign-offs and the own checks); the finishing pass of commit 8a5650a and what follows
  it were then made by `make` on that build, not in a new clone from scratch. The ECO pass wrote
  bit-identical databases when run twice, and the top's detailed route repeated its counts
  iteration for iteration when restarted, but no whole build from scratch has been compared bit
  for bit. The top's route ends its 30 iterations with 5 shorts in front of `u_slice1`'s ports,
  which the ECO's first pass clears by taking out 12 power vias at three rail crossings (Via1 to
  Via4; the rails keep the next straps, 45.6 um away); the route itself takes about 2 hours
  (`runs/top_route.rst`).
- The top's register clock pins read up to 0.143 ns of slew at the typical corner, close to the
  150 ps allowed. The tree stage still hangs capture registers on the store SRAMs' leaves far
  from them (`follow_sram_clocks`); the finishing pass moves such pins to near leaves after
  routing, and the tree stage itself was not changed.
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
