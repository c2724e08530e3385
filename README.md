# callao-nbic

callao-nbic is the narrowband interference canceller of one receive beam in a satellite uplink processor. It takes
one complex sample per clock from the beam's down-converter on AXI4-Stream, follows each assigned interferer with an
NCO and a frequency-locked loop, predicts it with a 32-tap normalized-LMS estimator at 1/128 of the sample rate, and
subtracts the interpolated estimate from a delayed copy of the stream. It is hardened as one flat block on IHP
SG13G2, with a WIDE mode at 140 MHz, a NARROW mode at 112 MHz and a scan shift mode, and is configured over
AXI4-Lite. The processor places it four times.

![Routed layout](runs/layout.png)

The picture (`make layout-image`) is the routed design of runs/route_trackers1.rst: the four delay-line memories
along the south edge with their logic in the channel between the rows, the tracker's history memory in the
north-west corner, and the coefficient memory below the estimator band.

## Targets and results

Layout figures come from RTL commit 556040f taken to GDS with the flow of commit 59ecdb3 and the GDS step of the
commit after it (one tracker, eight threads), and judged by `signoff run` in parallel groups and by
the project's own checks (runs/signoff_trackers1.rst). Bench figures are from `signoff run --only
lock,design,bench` at commit fb13545, whose RTL is that of 556040f; CI passed lock, design, bench, mutants and
coverage again at 59ecdb3.

| target | limit | measured | run |
|---|---|---|---|
| setup, WIDE, slow corner | 0 ns | -0.217 ns, 63 endpoints (sign-off, extracted); +0.007 ns at placement | runs/signoff_trackers1.rst |
| setup, NARROW, slow corner | 0 ns | met (sign-off); +1.740 ns at placement | runs/signoff_trackers1.rst |
| setup, SHIFT, slow corner | 0 ns | met (sign-off); +1.924 ns at placement | runs/signoff_trackers1.rst |
| hold, fast and slow corners | 0 ns | -0.104 ns at fast (56 endpoints), -0.139 ns at slow, SRAM data inputs first; -0.09 ns in shift | runs/signoff_trackers1.rst |
| clk_core insertion | 2.7 ns | 2.745 ns WIDE, 2.741 ns NARROW (routed, extracted) | `make clock-tree`, runs/signoff_trackers1.rst |
| clk_core skew | 0.6 ns | 0.609 ns (routed); 0.348 ns on the trial tree | `make clock-tree`, runs/clock_tree_trackers1.rst |
| WIDE against NARROW insertion | 0.2 ns | 0.004 ns | `make clock-tree` |
| global-route overflow | none | 0 gcells | runs/route_trackers1.rst |
| detailed-route violations | none | 0 after six passes, 0 after antenna repair | runs/route_trackers1.rst |
| antennas | none | pass | `signoff run --only antenna` |
| utilization at start | 53% | 53.9%; 57% after the tree and repairs | `make check-placement`, final report |
| estimator band density | at most 60% | 53.6% | `make check-placement` |
| clock mux gating, both enables free | slack at least 0 | +0.226 ns hold at fast (routed) | `make mux-gating` |
| clk_core phases over 200 rate toggles | none shorter than 3.571 ns | low phase 3.474 ns at the mux, 3.455 ns at a register (routed, SDF), the same in steady running; no switch made a shorter one | `make clock-mux-sim` |
| scan shift | every chain flushes | 8 of 8 chains (7 x 658 and 259 flops), routed netlist | `make scan-flush` |
| static IR drop | 3% per rail | 0.07% (sign-off, fed at all 26 TopMetal1 pin shapes); 1.34% and 1.26% in the flow's own analysis | runs/signoff_trackers1.rst |
| power | - | 59.7 mW (sign-off workload, WIDE) | runs/signoff_trackers1.rst |
| tone suppression, WIDE, 50,000 cycles | at least 20 dB | 60.37 dB | RTL bench run tone_wide, commit fb13545 |
| tone suppression, NARROW | at least 20 dB | 58.08 dB | RTL bench run tone_narrow, commit fb13545 |
| throughput | 1 sample per cycle | 1.0 | RTL bench run workload, commit fb13545 |
| coverage | 90% of lines and branches | 99.2% lines, 98.2% branches | `signoff run --only coverage`, in CI |
| size | about 33,000 cells | 55,138 logic cells, buffers aside | synthesis of 556040f |

## Status

The design is not signed off. Closed so far: the specification, the reference model, the RTL of every unit at
full size (frozen, see below), the unit benches, the top-level bench with mutants and coverage in CI, the
constraints of the three modes, and the flow to GDS on the designed floorplan: eight scan chains stitched in band
order, the clock tree built as planned and balanced, global routing without overflow, detailed routing without
violations and antennas clean. The trial clock tree of design review R12, R14 and R15 is in
runs/clock_tree_trackers1.rst. Sign-off passed corners, parasitics, sdc, constrained, exceptions, size, equiv, rtl,
gatesim, placement, macros, grid, routing, antenna, power and ir; the scan flush and the mux gating analysis pass
on the routed design.

Open (the timing, configuration and own-check misses stand in signoff/pending with their figures):

- Timing: setup -0.217 ns in WIDE (63 endpoints) and hold -0.104 ns at fast (56 endpoints, SRAM data inputs
  first). Hold was repaired after the tree on placement parasitics only; the routed database needs a hold ECO.
- Electrical: scan_mode's net is too slow (2.9 ns slew), five SRAM outputs are loaded over 64 fF, and two clock
  drivers exceed the fanout of 8.
- Sign-off configuration: [[crossing]] entries for 753 crossings and [[allow]] entries for two tied and eight unread
  port bits.
- clk_core insertion is 2.745 ns against 2.7 ns and skew 0.609 ns against 0.6 ns on the routed design.
- The clock mux test fails its 3.571 ns limit on duty distortion: every low phase of clk_core is 3.474 ns at the
  mux and 3.455 ns at a register at the slow corner, because the mux cells and the tree delay falling edges more
  than rising ones. No switch made a phase shorter than steady running. Either the limit must allow for the
  distortion or the mux and tree must be built to keep the duty cycle.
- The four-state power-up bench probes an internal RTL signal and so runs on the RTL only, not on the netlist.
- Clock slew at the typical corner: 14 register clock pins at up to 168.6 ps against 150, on u_clock_mux's narrow
  buffer, which drives 12 flops against a fanout of 8.
- DRC and LVS on the GDS were still running when this was written; their outcome is not recorded.
- `make signoff` has not yet run from a clean checkout, and the single full `signoff run` has not run: the groups
  above ran in parallel in one work tree.
- The size: one tracker gives 55,138 logic cells against the planned 33,000. The tracker, the estimator and the
  FLL each synthesize to about twice the architecture's estimate, so the block has six SRAMs, not seven.
- With one tracker the minimum-separation flag of design review R1 cannot be raised at the top. It is covered by the
  model and by the unit benches of the crossing at two trackers.
- Four of the 50 mutants survive (register write data capture, the crossing's saturation hold-off and timer, the
  history memory in shift). The mutants check passes its thresholds, but each survivor still wants a better test.

## RTL freeze

The RTL is frozen at commit 556040f, the last commit that changed rtl/. The die is 1,972.80 x 1,334.34 um and the
core 1,932.48 x 1,288.98 um, from (20.16, 22.68). A later RTL change needs a reason from a report, a review finding or
a failing test, and names it in its commit message.

## Using it

The tools the project needs are on the PATH of its machine: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, ImageMagick (for the layout picture), the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks, the unit benches, the flow through global placement, the floorplan and constraints checks and the early sign-off run |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stages, each saving its database under build/ and rerun only when its inputs' content changes |
| `make signoff` | the flow to GDS, the full `signoff run`, then the project's own checks of the routed design below |
| `make clock-tree` | clk_core insertion, skew and WIDE against NARROW on the routed design (`clock-tree-trial` on the tree stage, `clock-tree-selftest` on a bad tree) |
| `make mux-gating` | the clock mux's gating checks with both enables free, at slow and fast (`MUX_DB`, `MUX_SPEF` for the routed design) |
| `make clock-mux-sim` | 200 rate-select writes on the netlist with SDF delays, measuring every clk_core phase (`clock-mux-sim-selftest`) |
| `make scan-flush` | traces the eight scan chains in the netlist and shifts two patterns through them (`scan-flush-selftest`) |
| `scripts/xprop_sim [NETLIST]` | four-state power-up simulation of the top in Icarus |
| `make place-report` | timing of each mode at placement |
| `python3 -m model.studies` | the reference model's suppression figures |
| `tests/unit/*/run` | unit benches of the estimator, the FLL, the data path and the control logic |

`TRACKERS` (1 to 3) is a parameter of the top and a make variable. It is 1, the count whose synthesized size comes
nearest the plan (runs/place_trackers1.rst).

The block is flat, so no flat-timing script is needed: `signoff run` times the whole design at once.

## Documents

- doc/specification.rst: the plan, with the arithmetic, the schedule, resets, clocks, scan, the floorplan and the
  clock tree
- doc/interface.rst: ports, registers and the outcome of colliding requests
- doc/design_review.rst: the review findings and the test or run that covers each
- runs/index.rst: the table of flow runs and their records
