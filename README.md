# callao-nbic

callao-nbic is the narrowband interference canceller of one receive beam in a satellite uplink processor. It takes
one complex sample per clock from the beam's down-converter on AXI4-Stream, follows each assigned interferer with an
NCO and a frequency-locked loop, predicts it with a 32-tap normalized-LMS estimator at 1/128 of the sample rate, and
subtracts the interpolated estimate from a delayed copy of the stream. It is hardened as one flat block on IHP
SG13G2, with a WIDE mode at 140 MHz, a NARROW mode at 112 MHz and a scan shift mode, and is configured over
AXI4-Lite. The processor places it four times.

![Routed layout](runs/layout.png)

The picture (`make layout-image`) is the final database of the clean checkout's run at commit 54df34d
(runs/signoff_clean_trackers1.rst): the four delay-line memories along the south edge with their logic in the
channel between the rows, the tracker's history memory in the north-west corner, and the coefficient memory below
the estimator band.

## Targets and results

The figures come from `make signoff NUM_CORES=12` on a clean checkout of commit 54df34d
(runs/signoff_clean_trackers1.rst). It took the frozen RTL (commit 556040f) through the flow, two ECO stages on the
routed database and the supply step to GDS in 2 h 50 min, then ran the full `signoff run` (every group, every mode
and corner) and the project's own checks. The column "third ECO" holds what was measured on the database of commit c438818, where the
converter clock copies stand at their clock pins and a third ECO stage follows the first two
(runs/closure_trackers1.rst): `make eco NUM_CORES=8` in the work tree on the flow results of that clean checkout,
then `signoff run --only slack,electrical,clocks` and `make clock-tree`. The other checks have not run on it. A
first run of that stage at commit 4688abd misplaced its delay cells and is recorded there too.

| target | limit | clean checkout, 54df34d | third ECO, c438818 | run |
|---|---|---|---|---|
| setup, WIDE, NARROW and SHIFT, slow corner | 0 ns | +0.006 ns (WIDE); -0.217 ns before the ECO stages | -0.030 ns in WIDE, 14 endpoints (estimator multiplier operands) | runs/closure_trackers1.rst |
| hold, every mode, slow, typical and fast corners | 0 ns | -0.076 ns in SHIFT at fast, 3 endpoints (crossings in the functional modes); met elsewhere | met in every mode and corner | runs/closure_trackers1.rst |
| slew and capacitance | Liberty and SDC limits | u_coef_ram A_DIN[7] 1.08 ns against 0.595; three delay-line read outputs at up to 68.67 fF against 64 | slew met; three read outputs at up to 68.69 fF | runs/closure_trackers1.rst |
| fanout, port buffers | 8, every port | pass | pass | runs/closure_trackers1.rst |
| clock-pin slew at typical | 150 ps | 167.8 ps on 3 of 4,925 register clock pins | met on every register clock pin | runs/closure_trackers1.rst |
| clk_core insertion | 2.7 ns | 2.743 ns WIDE, 2.738 ns NARROW (maximum RC) | 2.645 ns WIDE, 2.648 ns NARROW | `make clock-tree` |
| clk_core skew | 0.6 ns | 0.465 ns | 0.455 ns | `make clock-tree` |
| WIDE against NARROW insertion | 0.2 ns | 0.005 ns | 0.003 ns | `make clock-tree` |
| global-route overflow | none | 0 gcells | - | runs/route_trackers1.rst |
| routing, antennas, grid | none | pass | not run | runs/signoff_clean_trackers1.rst |
| DRC (the kit's main rules) and LVS | none | pass (DRC 23 min); the extra rules were not run | not run | runs/signoff_clean_trackers1.rst |
| utilization | 53% at start | 53.9%; 57.4% final | - | `make check-placement`, sign-off |
| estimator band density | at most 60% | 53.6% | - | `make check-placement` |
| clock mux gating, both enables free | slack at least 0 | +0.221 ns hold at fast | not run | `make mux-gating` |
| clk_core phases over 200 rate toggles | none shorter than 3.571 ns | low phase 3.484 ns at the mux, 3.473 ns at a register, the same in steady running; no switch made a shorter one | not run | `make clock-mux-sim` |
| scan shift | every chain flushes | 8 of 8 chains (7 x 658 and 259 flops) | not run | `make scan-flush` |
| four-state power-up | no unknown control output | pass on the RTL and on the final netlist with SDF delays | not run | `scripts/xprop_sim` |
| static IR drop | 3% per rail | 0.07% (fed at all 26 TopMetal1 pin shapes of each rail) | - | runs/signoff_clean_trackers1.rst |
| power | - | 59.7 mW (sign-off workload, WIDE, typical corner) | not run | runs/signoff_clean_trackers1.rst |
| tone suppression, WIDE, 50,000 cycles | at least 20 dB | 60.37 dB | - | bench run tone_wide |
| tone suppression, NARROW | at least 20 dB | 58.08 dB | - | bench run tone_narrow |
| throughput | 1 sample per cycle | 1.0 | - | bench run workload |
| coverage | 90% of lines and branches | 99.2% lines, 98.2% branches | - | `signoff run --only coverage`, in CI |
| mutants | the lock's thresholds | 90% (27 of 30), control 95% | 93% (28 of 30), control 100%, with the bench of commit b750470 | `signoff run --only mutants`, in CI |
| size | about 33,000 cells | 55,113 logic cells, buffers aside | - | sign-off size check |

## Status

The design is not signed off. Closed so far: the specification, the reference model, the RTL of every unit at full
size (frozen, see below), the unit benches, the top-level bench with mutants and coverage in CI, the constraints of
the three modes, the flow to GDS on the designed floorplan (eight scan chains stitched in band order, the clock tree
built as planned and balanced, global routing without overflow, detailed routing without violations, antennas
clean), and the ECO stages on the routed database. One `make signoff` from a clean checkout ran every stage to GDS
and the full `signoff run`, which passed 25 checks, DRC and LVS among them. structure and crossings passed every
item of their own and failed only on two pending rows that commit 54df34d still carried, which are gone since. The
scan flush, the mux gating analysis and the four-state power-up simulation pass on the final netlist. clk_core
insertion is closed: the converter clock copies had hung a millimetre of wire on the clock port nets, which made
every clk_core edge 0.1 ns late, and with the copies at the clock pins `make clock-tree` passes on the third ECO's
database of commit c438818 (2.645 ns, skew 0.455 ns). On that database clock-pin slew and hold are met too. The
third ECO sized up the tracker leaf behind the three pins at 167.8 ps and the narrow converter clock's copy, and
put one delay cell ahead of each of the three crossings that missed SHIFT hold by up to 0.076 ns, and of two near
misses.

Open (each miss stands in signoff/pending with its figure):

- Setup after the third ECO: -0.030 ns in WIDE on 14 estimator endpoints, where the clean checkout met it by
  +0.006 ns. The stage's own timing read +0.041 ns, on the extraction from before its edits and reroute, and it has
  no timing check after its own extraction yet. Its first run (4688abd) passed insert_buffer database units where
  it takes microns and put its five delay cells in the die's north-east corner (-0.970 ns); commit c438818 fixed
  that.
- The third ECO's database has been judged only by slack, electrical, clocks and `make clock-tree`. DRC, LVS, the
  other sign-off checks and the other own checks have not run on it, and no clean checkout of commit c438818 or
  later has run `make signoff`.
- Capacitance: three delay-line read outputs (bank 2 B_DOUT[16] and [17], bank 0 B_DOUT[21]) at up to 68.69 fF
  against 64. repair_design with a 15% margin in the first and third ECOs did not buffer them, and the reason has
  not been traced.
- The clock mux test fails its 3.571 ns bar on duty distortion: every low phase of clk_core is 3.484 ns at the mux
  and 3.473 ns at a register at the slow corner, because the mux cells and the tree delay falling edges more than
  rising ones. No switch made a phase shorter than steady running. The bar leaves no room for any distortion of
  the duty cycle, so either the mux and tree must keep it exactly or the requirement needs a margin.
- DRC runs the kit's main rules only (`decks.extra_rules = false`), as a release does on a block of over 10,000
  cells. The extra rules have not run on this machine.
- The ECO stages time slow and fast in one session. clk_core is a generated clock, and its latency at fast then
  takes the slow corner's, so their hold repair can add more than sign-off needs. The third ECO's shift findings
  showed it (77 endpoints and -0.256 ns against 5 and -0.076 ns), and now time one corner a session.
- The ECO stages repair setup by sizing and pin swaps only, because the resizer's rebuffering on incremental global
  routes stopped with an error or crashed.
- The size: one tracker gives 55,113 logic cells against the planned 33,000. The tracker, the estimator and the
  FLL each synthesize to about twice the architecture's estimate, so the block has six SRAMs, not seven.
- With one tracker the minimum-separation flag of design review R1 cannot be raised at the top. Only the model and
  the unit benches of the crossing at two trackers test it.
- Two of the 30 sampled mutants survive. The register write data taken one edge early: the slave raises AWREADY
  and WREADY only after it has seen both valids, so the edge before the handshake always carries the held write
  data, and no AXI4-Lite master that keeps to the protocol can tell the two apart, although the bench's master now
  drives random address, data and strobes on idle channels. The history memory left enabled in scan mode: after a
  restart the tracker never reads words it has not written, so no port shows it. A bench check bound to the SRAM
  macros' enable pins caught it, but sign-off's design check forbids a bench that reaches inside the design, and
  an assertion in the SRAM wrapper does not help, since sign-off builds the bench without Verilator's --assert. The
  bench keeps a shift phase with the tracker running and every macro in use as it begins.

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
| `make eco` | the three ECO stages on the routed database and the final database, extraction and GDS of their variant (trackers1_eco); each stage ends with its own timing check of every mode and corner and stops on a negative slack |
| `make eco-check` | the same timing check on the final database (`eco-check-selftest` on a missing result and a negative hold) |
| `make signoff` | the flow to GDS, the ECO stages, the full `signoff run`, then the project's own checks of the final design below |
| `make clock-tree` | clk_core insertion, skew and WIDE against NARROW on the routed design (`clock-tree-trial` on the tree stage, `clock-tree-selftest` on a bad tree) |
| `make mux-gating` | the clock mux's gating checks with both enables free, at slow and fast (`MUX_DB`, `MUX_SPEF` for the routed design) |
| `make clock-mux-sim` | RATE writes at random phase until 200 are accepted, on the routed netlist with SDF delays at the slow and fast corners, measuring every clk_core phase at the scan mux and a register clock pin (`clock-mux-sim-selftest`) |
| `make scan-flush` | traces the eight scan chains in the netlist and shifts two patterns through them (`scan-flush-selftest`) |
| `scripts/xprop_sim [DATABASE.odb [SPEF]]` | four-state power-up simulation of the top in Icarus, on the RTL (in `make ci`) or on the routed netlist with SDF delays, about 4 minutes (`--self-test NETLIST.v SDF` opens a reset pin of the core reset synchroniser, and ties the stream input register's valid high) |
| `make place-report` | timing of each mode at placement |
| `make views` | the hand-off views of the final database in build/views: GDS, LEF, Liberty for each mode and corner, netlists, SPEF and SDC (`make update-views` copies the LEF and Liberty files to views/, which sign-off holds to the rebuilt ones) |
| `make pin-table` | doc/generated/pins.rst, the pin table of doc/integration.rst, from the committed LEF (`pin-table-selftest`) |
| `make check-views` | the LEF's pins against the interface's port and pin tables, and each Liberty file's port slacks against flat timing of the final database, tables in build/views/check (`check-views-selftest` on a moved pin and a dropped arc) |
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
