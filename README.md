# callao-nbic

callao-nbic is the narrowband interference canceller of one receive beam in a satellite uplink processor. It takes
one complex sample per clock from the beam's down-converter on AXI4-Stream, follows each assigned interferer with an
NCO and a frequency-locked loop, predicts it with a 32-tap normalized-LMS estimator at 1/128 of the sample rate, and
subtracts the interpolated estimate from a delayed copy of the stream. It is hardened as one flat block on IHP
SG13G2, with a WIDE mode at 140 MHz, a NARROW mode at 112 MHz and a scan shift mode, and is configured over
AXI4-Lite. The processor places it four times.

![Final layout](runs/layout.png)

The picture (`make layout-image`) is the final database of release 1.2's run (the clean checkout of 0b3c646,
runs/release_trackers1.rst, "Release 1.2"), with its metal fill: the four delay-line memories
along the south edge, the tracker's history memory in the north-west corner, and the coefficient memory below the
estimator band, under the grid's Metal5 and TopMetal1 straps. The Activ and TopMetal1 fill of the GDS is not drawn.

## Targets and results

Release 1.2 is commit 0b3c646. Every figure in its column comes from one build on this machine
(runs/release_trackers1.rst, "Release 1.2"): a clean checkout of 0b3c646 ran
`make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record` from an empty build folder, end to end with exit status 0, and
then `signoff run signoff/callao_nbic.toml --release`. runs/signoff.csv is the record that this run wrote. The row of
the extra and density rules is `make drc-extra` on the GDS of 858eaa9's build, which the release build rebuilt
with the same records but for the date stamps. The column "release 1.1" is the build of that record's section
"Release 1.1".

| target | limit | release 1.2, 0b3c646 | release 1.1, 3802bb2 | run |
|---|---|---|---|---|
| setup, WIDE, NARROW and SHIFT, slow corner | 0 ns | +0.055 ns WIDE, +1.787 ns NARROW, +2.207 ns SHIFT (+1.720 ns at a reset pin in the ECO check and the capture cycle) | same (the table gave +1.713 ns SHIFT, which is not sign-off's figure) | sign-off slack |
| hold, every mode, slow, typical and fast corners | 0 ns | +0.042 ns (WIDE and NARROW at fast), +0.044 ns SHIFT | same | sign-off slack |
| slew, capacitance and fanout | Liberty and SDC limits, fanout 8 | pass | same | sign-off electrical |
| clock-pin slew at typical | 150 ps | 146.65 ps | same | sign-off clocks |
| clk_core insertion | 2.7 ns | 2.659 ns WIDE, 2.652 ns NARROW | same | `make clock-tree` |
| clk_core skew | 0.6 ns | 0.527 ns | same | `make clock-tree` |
| WIDE against NARROW insertion | 0.2 ns | 0.007 ns | same | `make clock-tree` |
| die area (goal) | 2,632,400 um2 | 2,632,386 um2 | same | sign-off goals |
| global-route overflow | none | 0 | same | flow |
| routing, antennas, grid | none | pass | same | sign-off |
| DRC (the kit's main rules) and LVS | none | pass (SRAMs as the kit's black boxes) | same | sign-off drc, lvs |
| DRC with the kit's extra and density rules | none | only TopMetal2 0% (TM2.c, the SoC's layer) misses; Activ 36.60%, Metal2 38.39%, Metal5 48.43%, TopMetal1 41.61% pass | Metal5 60.61% against 60% (M5.k) and TM2.c miss | `make drc-extra` |
| hand-off views equal the rebuilt ones | Liberty within 1% | 10 of 10 (full and release runs) | 10 of 10 (release run) | sign-off rebuilt |
| views against flat timing and the interface | 40 ps | pins pass; every port slack of the nine views within 23 ps, the reset ports at the endpoint that the view's arc stands for (see Status) | same | `make check-views` |
| utilization | 53% at start | 58.6% final | same | sign-off |
| clock mux gating, both enables free | slack at least 0 | +0.171 ns hold at fast (u_narrow_gate) | same | `make mux-gating` |
| clk_core pulses over 200 accepted rate switches, slow and fast | every high phase at least 3.571 ns; no low phase after a switch shorter than in steady running | high 3.668 / 3.711 ns (mux / register) at slow, 3.613 / 3.638 ns at fast; low phases after a switch equal steady running (3.474 / 3.433 ns at slow); distortion +0.097 ns at the mux, +0.139 ns at a register (slow), from the mux cells and the tree delaying the falling edge more | same | `make clock-mux-sim` |
| scan shift | every chain flushes | 8 of 8 chains (7 x 658 and 259 flops) | same | `make scan-flush` |
| four-state power-up | no unknown control output | pass on the final netlist with SDF delays | same | `scripts/xprop_sim` |
| scan capture cycle | slack at least 0 | hold +0.151 ns slow, +0.044 ns fast; setup +1.720 ns | same | `make capture-timing` |
| static IR drop | 3% per rail | 0.069% (0.83 mV) | same | sign-off ir |
| power, typical corner | - | WIDE 60.7 mW (clock tree 19.3 mW, registers 26.3 mW); NARROW 49.0 mW; SHIFT 22.6 mW (18.9 mA a rail) | same | sign-off power, `make power-narrow`, `make shift-power` |
| tone suppression, WIDE, 50,000 cycles | at least 20 dB | 60.37 dB | same | bench run tone_wide |
| tone suppression, NARROW | at least 20 dB | 58.08 dB | same | bench run tone_narrow |
| throughput | 1 sample per cycle | 1.0 | same | bench run workload |
| coverage | 90% of lines and branches | 99.3% lines, 98.2% branches | same | sign-off coverage, in CI |
| mutants | the lock's thresholds | 93% (28 of 30), control 100% | same | sign-off mutants, in CI |
| size | about 33,000 cells | 55,602 logic cells, buffers aside | same | sign-off size |
| record of figures | within 2% of runs/signoff.csv | 18 of 18 | same | sign-off record |

## Status

Release 1.2 (0b3c646) is signed off. A clean checkout of 0b3c646 ran `make signoff NUM_CORES=10
SIGNOFF_FLAGS=--record` from an empty build folder in 3 h 54 min, and the command exited 0: the flow to GDS, the
three ECO stages with their timing checks, the views, a full `signoff run` with SIGNOFF PASS (29 checks, the
record written rather than compared), and every own check (clock tree, mux gating, four-state power-up, scan
flush, clock mux test, scan_en proof, the views' consistency, NARROW and SHIFT power, the capture cycle). Its
`signoff run signoff/callao_nbic.toml --release` then gave SIGNOFF PASS (30 checks, 39 min beside the own checks;
the lock check was not applicable in the clean checkout, which has no shared lock beside it, while CI compares the
lock). `make drc-extra` on the GDS of 858eaa9's build, which this build rebuilt with only the date stamps of 333
library and structure records changed, failed only TM2.c, the TopMetal2 density that the requirements leave to
the SoC (runs/release_trackers1.rst, "Release 1.2").

Release 1.2 adds to 1.1 the Metal5 fill at 0.7 um spacing and the six Liberty views renewed for the order of the
reset arcs. Its database, timing, power and own-check figures equal release 1.1's within the record's 2%.

Closed: the specification, the reference model, the RTL of every unit at full size (frozen, with one change since,
see below), the unit benches, the top-level bench with mutants and coverage in CI, the constraints of the three
modes with a proof for the flow's multicycle on scan_en, the flow to GDS on the designed floorplan with metal,
Activ and TopMetal1 fill, the three ECO stages on the routed database, each ending with its own timing check, and
the hand-off views with their integration notes. Setup (+0.055 ns WIDE) and hold (+0.042 ns) pass in every mode
and corner, with electrical, DRC and LVS (main rules), IR drop, equivalence, crossings and the gate-level bench.
clk_core insertion is 2.659 ns against 2.7 (skew 0.527 ns).

`make check-views` now compares a port under a bound that ignores clock latency (the resets in WIDE and NARROW) at
the endpoint whose arc the view gives as worst: a Liberty arc counts its register's clock latency inside the block,
so the view's worst is the endpoint with the least slack plus latency, and the check used to take the flat worst
endpoint's latency off the view's slack. Every port of the nine views then agrees within 23 ps. One property of the
views stays and is listed below.

Open:

- The views' reset arcs under a latency-free bound. A SoC that times rst_core_n or rst_cfg_n against the views with
  its own `-ignore_clock_latency` bound reads up to 0.188 ns more slack than flat timing does (3.206 against 3.018 ns
  in WIDE at slow), because the flat worst ends at a clk_cfg synchroniser with 2.28 ns of latency, which the
  model's arc counts in. The integration notes give the reset assertion bound to use instead.
- TopMetal2 density (TM2.c of the kit's extra rules) stays in signoff/pending: the block draws nothing on
  TopMetal2, since the requirements leave that layer to the SoC, so its 0% against at least 25% is met only by the
  SoC's fill. `make drc-extra` (2 h 2 min) ran on the GDS of 858eaa9's build, not on the release build's own file;
  the two GDS files were compared record by record (13,033,547 records each), and only the date stamps of 333
  library and structure records differ. Every other extra and density rule passed there, Metal5 at 48.43% among
  them (60.61% and an M5.k miss in release 1.1, with the fill at 0.42 um spacing).
- Liberty arc order. write_timing_model wrote the reset pins' two setup arcs in the other order on 858eaa9's
  database, with the same values, and sign-off's rebuilt check, which compares in order, failed until 91491f9
  renewed six views (release 1.2's rebuilt check then passed 10 of 10). A database change that leaves timing alone
  can therefore still call for `make update-views`.
- The size: one tracker gives 55,602 logic cells against the planned 33,000. The tracker, the estimator and the
  FLL each synthesize to about twice the architecture's estimate, so the block has six SRAMs, not seven.
- With one tracker the minimum-separation flag of design review R1 cannot be raised at the top. Only the model and
  the unit benches of the crossing at two trackers test it.
- Two of the 30 sampled mutants survive. The register write data taken one edge early: the slave raises AWREADY
  and WREADY only after it has seen both valids, so the edge before the handshake always carries the held write
  data, and no AXI4-Lite master that keeps to the protocol can tell the two apart, although the bench's master
  drives random address, data and strobes on idle channels. The history memory left enabled in scan mode: after a
  restart the tracker never reads words it has not written, so no port shows it. A bench check bound to the SRAM
  macros' enable pins caught it, but sign-off's design check forbids a bench that reaches inside the design, and
  an assertion in the SRAM wrapper does not help, since sign-off builds the bench without Verilator's --assert.
- The ECO stages repair setup by sizing and pin swaps only, because the resizer's rebuffering on incremental global
  routes stopped with an error or crashed.

## RTL freeze

The RTL was frozen at commit 556040f. The die is 1,972.80 x 1,334.34 um and the core 1,932.48 x 1,288.98 um, from
(20.16, 22.68). A later RTL change needs a reason from a report, a review finding or a failing test, and names it in
its commit message. One has been made since: commit 53ba364 builds the estimator's coefficient update as a
carry-select adder, with the rounding bit added a stage earlier, because the routed database's worst paths were 38
cells deep in that add (runs/setup_closure_trackers1.rst). Its function is unchanged, which a SAT proof in the
estimator's unit run shows.

## Using it

The tools the project needs are on the PATH of its machine: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, ImageMagick (for the layout picture), the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks, the unit benches, the flow through global placement, the floorplan and constraints checks and the early sign-off run |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stages, each saving its database under build/ and rerun only when its inputs' content changes |
| `make eco` | the three ECO stages on the routed database and the final database, extraction and GDS of their variant (trackers1_eco), with Activ and TopMetal1 fill added to the GDS by flow/fill_gds.py; each stage ends with its own timing check of every mode and corner and stops on a negative slack |
| `make eco-check` | the same timing check on the final database (`eco-check-selftest` on a missing result and a negative hold) |
| `make signoff` | the flow to GDS, the ECO stages, the hand-off views, the full `signoff run` (with `SIGNOFF_FLAGS`, such as `--record`), then the project's own checks of the final design below and the NARROW and SHIFT power |
| `make clock-tree` | clk_core insertion, skew and WIDE against NARROW on the routed design (`clock-tree-trial` on the tree stage, `clock-tree-selftest` on a bad tree) |
| `make mux-gating` | the clock mux's gating checks with both enables free, at slow and fast (`MUX_DB`, `MUX_SPEF` for the routed design) |
| `make clock-mux-sim` | RATE writes at random phase until 200 are accepted, on the routed netlist with SDF delays at the slow and fast corners, measuring every clk_core phase at the scan mux and a register clock pin (`clock-mux-sim-selftest`) |
| `make scan-flush` | traces the eight scan chains in the netlist and shifts two patterns through them (`scan-flush-selftest`) |
| `scripts/xprop_sim [DATABASE.odb [SPEF]]` | four-state power-up simulation of the top in Icarus, on the RTL (in `make ci`) or on the routed netlist with SDF delays, about 4 minutes (`--self-test NETLIST.v SDF` opens a reset pin of the core reset synchroniser, and ties the stream input register's valid high) |
| `make capture-timing` | setup and hold of the scan capture cycle (SHIFT's constraints with scan_en low) at slow and fast on the final database, failing on a negative slack (`capture-timing-selftest` must fail on four bad inputs) |
| `make power-narrow` | sign-off's power check in NARROW, on the bench's NARROW workload (`+test=workload_narrow`) |
| `make shift-power` | SHIFT power at the typical corner from 400 cycles of random shifting through every chain (`shift-power-selftest` on a renamed VCD scope and a missing extraction) |
| `make drc-extra` | sign-off's DRC with the kit's extra and density rules on, which the main configuration leaves out as a release of this size does; over an hour |
| `make place-report` | timing of each mode at placement |
| `make scan-en-proof` | the proof behind the flow's multicycle on scan_en: in SHIFT every endpoint of scan_en is captured by a clock of five wide periods or more (`scan-en-proof-selftest` must fail in WIDE); in `make ci` on the globally placed database |
| `make views` | the hand-off views of the final database in build/views: GDS, LEF with antenna data and closed obstructions, Liberty for each mode and corner, netlists, SPEF and SDC; it stops on an abstract that fails the LEF part of `check-views` (`make update-views` copies the LEF and Liberty files to views/, and sign-off's rebuilt check holds the committed ones to those just built; `FINAL=` and `VIEWS=` give another final database and its views folder) |
| `make pin-table` | doc/generated/pins.rst, the pin table of doc/integration.rst, from the committed LEF (`pin-table-selftest`) |
| `make check-views` | the LEF's pins against the interface's port and pin tables, its antenna data and obstructions against the final database, and each Liberty file's port slacks against flat timing of the final database, tables in build/views/check; it reads build/views, or the folder `CHECK_VIEWS` names (`check-views-selftest` on a moved pin, a TopMetal1 obstruction over the supply pins, an input without its gate area, a gap in the Metal4 obstruction and a dropped arc; `check-abstract-selftest` on the LEF faults alone, as `make views` checks them) |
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
- doc/integration.rst: what chip integration needs to place, supply, clock and time the four copies
- doc/constraints.rst: every exception of the three modes with its reason and what covers it
- runs/index.rst: the table of flow runs and their records
