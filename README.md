# callao-nbic

callao-nbic is the narrowband interference canceller of one receive beam in a satellite uplink processor. It takes
one complex sample per clock from the beam's down-converter on AXI4-Stream, follows each assigned interferer with an
NCO and a frequency-locked loop, predicts it with a 32-tap normalized-LMS estimator at 1/128 of the sample rate, and
subtracts the interpolated estimate from a delayed copy of the stream. It is hardened as one flat block on IHP
SG13G2, with a WIDE mode at 140 MHz, a NARROW mode at 112 MHz and a scan shift mode, and is configured over
AXI4-Lite. The processor places it four times.

![Placed layout](runs/layout.png)

The picture is the placed design of the run in runs/place_trackers1.rst: the four delay-line memories along the
south edge, the tracker's history memory in the north-west corner, and the coefficient memory below the estimator
band.

## Targets and results

Figures come from commit 3ab93d0 (RTL) with the flow of the commit that adds this table, placed with one tracker
(`make place place-report`, six threads), and the bench figures from `signoff run --only lock,design,bench` at
commit fb13545, where lock, design and bench pass. Nothing has been routed yet, so every layout figure is a placement figure
with ideal clocks, and sign-off has run only its function checks and the early constraint checks.

| target | limit | measured | run |
|---|---|---|---|
| setup, WIDE, slow corner | 0 ns (placement goal -0.36 ns) | -0.016 ns WNS, -0.018 ns TNS | placement, ideal clocks |
| setup, NARROW, slow corner | 0 ns (placement goal -0.45 ns) | +1.556 ns | placement, ideal clocks |
| setup, SHIFT, slow corner | 0 ns | +1.772 ns | placement, ideal clocks |
| hold, fast corner | 0 ns | -0.255 ns, all at SRAM inputs, repaired after the clock tree | placement, ideal clocks |
| clk_core insertion, WIDE-NARROW match, skew | 2.7 ns, 0.2 ns, 0.6 ns | not measured: no clock tree yet | - |
| utilization at start | 53% | 53.8% | runs/place_trackers1.rst |
| estimator band density | at most 60% | 51.1% | runs/place_trackers1.rst |
| static IR drop | 3% per rail | not measured | - |
| tone suppression, WIDE, 50,000 cycles | at least 20 dB | 60.37 dB | RTL bench run tone_wide, commit fb13545 |
| tone suppression, NARROW | at least 20 dB | 58.08 dB | RTL bench run tone_narrow, commit fb13545 |
| throughput | 1 sample per cycle | 1.0 | RTL bench run workload, commit fb13545 |
| clk_core pulses over 200 rate toggles | none shorter than 3.571 ns | not run: needs the routed netlist | - |
| size | about 33,000 cells | 55,791 logic cells, buffers aside | synthesis at commit 3ab93d0 |

## Status

The design is not signed off. Closed so far: the specification, the reference model, the RTL of every unit at
full size, the unit benches, the top-level bench, the constraints of the three modes, and the flow through detailed
placement on the designed floorplan, with eight scan chains stitched and the clock mux's gating checks reported.

Open:

- The clock tree, routing, GDS and the full `signoff run`. No layout check, extracted timing, power or IR figure
  exists yet.
- The size: one tracker already gives 55,791 logic cells against the planned 33,000. The tracker, the estimator and
  the FLL each synthesize to about twice the architecture's estimate. One tracker is the count nearest the plan,
  so the block has six SRAMs, not seven.
- With one tracker the minimum-separation flag of design review R1 cannot be raised at the top. It is covered by the
  model and by the unit benches of the crossing at two trackers.
- Coverage (99.2% of lines, 98.2% of branches, `signoff run --only coverage`) is not yet part of CI; mutants are
  (27 of 30 and 19 of 20 caught).
- The trial clock tree of design review R12, R14 and R15 has not been built.

## Using it

The tools the project needs are on the PATH of its machine: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator,
Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the flow through global placement, the floorplan and constraints checks and the early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under build/ and rerun only when its inputs' content changes |
| `make place-report`, `make mux-gating` | timing of each mode at placement, and the clock mux's gating checks with both enables free |
| `python3 -m model.studies` | the reference model's suppression figures |
| `scripts/xprop_sim` | four-state power-up simulation of the top in Icarus |
| `tests/unit/*/run` | unit benches of the estimator, the FLL, the data path and the control logic |

`TRACKERS` (1 to 3) is a parameter of the top and a make variable. It is 1, the count whose synthesized size comes
nearest the plan (runs/place_trackers1.rst).

## Documents

- doc/specification.rst: the plan, with the arithmetic, the schedule, resets, clocks, scan and the floorplan
- doc/interface.rst: ports, registers and the outcome of colliding requests
- doc/design_review.rst: the review findings and the test or run that covers each
- runs/index.rst: the table of flow runs and their records
