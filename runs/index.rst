Runs
====

The RTL is frozen at commit 556040f: die 1,972.80 x 1,334.34 um, core 1,932.48 x 1,288.98 um from (20.16, 22.68).

One row per flow run that decided something. Slack is the worst of the three modes at the slow corner (setup) and
the fast corner (hold), in ns. Area is the core outline. The record of each run gives its commands, the tool's own
lines and what followed from it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - core um
     - record
   * - first placement, one tracker
     - be761fd
     - detailed placement
     - -0.812 (wide)
     - -70.9
     - -0.186
     - not run
     - not run
     - 1,897 x 1,266
     - place_trackers1.rst
   * - placement with setup repair, one tracker
     - 3ab93d0
     - detailed placement
     - -0.016 (wide)
     - -0.018
     - -0.255
     - not run
     - not run
     - 1,897 x 1,266
     - place_trackers1.rst
   * - clock tree, third placement
     - a20bb1c
     - clock tree (placement parasitics)
     - +0.001 (wide)
     - not read
     - +0.050
     - not run
     - not run
     - 1,932 x 1,289
     - clock_tree_trackers1.rst
   * - global route, misordered scan chains
     - 5d4a621
     - global route, failed
     - not read
     - not read
     - not read
     - 1,066 gcells after 50 rounds
     - not run
     - 1,932 x 1,289
     - route_trackers1.rst
   * - global route, chains in band order
     - 59ecdb3
     - global route
     - -0.392 (wide)
     - not read
     - not repaired
     - 0
     - not run
     - 1,932 x 1,289
     - route_trackers1.rst
   * - first route to GDS and sign-off groups
     - 59ecdb3
     - GDS, sign-off
     - -0.217 (wide)
     - -4.0
     - -0.104 (fast)
     - 0
     - 0 (router)
     - 1,932 x 1,289
     - route_trackers1.rst, signoff_trackers1.rst
   * - full ``make signoff``, clean clone before the ECO stages (earlier machine)
     - see record
     - GDS, full sign-off
     - -0.217 (wide)
     - -4.0
     - -0.104 (fast)
     - 0
     - 0 (router and deck, extra rules too)
     - 1,932 x 1,289
     - eco_trackers1.rst
   * - ECO stages on the routed design (earlier machine, work tree)
     - scripts of 9a7ea12
     - GDS, sign-off without DRC
     - +0.006 (wide)
     - 0
     - -0.076 (shift, fast)
     - 0
     - 0 (router); deck not run
     - 1,932 x 1,289
     - eco_trackers1.rst
   * - full ``make signoff NUM_CORES=12``, clean checkout
     - 54df34d
     - GDS, full sign-off, own checks
     - +0.006 (wide)
     - 0
     - -0.076 (shift, fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,932 x 1,289
     - signoff_clean_trackers1.rst
   * - third ECO, converter clock copies at the clock pins
     - 4688abd
     - GDS, sign-off stopped after slack
     - -0.970 (wide)
     - -6.2
     - met
     - 0
     - 0 (router); deck not reached
     - 1,932 x 1,289
     - closure_trackers1.rst
   * - third ECO with the delay cells placed at their flops
     - c438818
     - final database; sign-off of slack, electrical and clocks
     - -0.030 (wide)
     - -0.18
     - +0.035
     - 0
     - 0 (router); deck not run
     - 1,932 x 1,289
     - closure_trackers1.rst
   * - main-flow margins and capture flops, clean checkout (stopped in detailed routing)
     - 22b8f07
     - global route
     - -0.482 (flow, global route estimate)
     - -46.4
     - not judged
     - 0
     - not run
     - 1,932 x 1,289
     - setup_closure_trackers1.rst
   * - carry-select update adder, work tree
     - 53ba364
     - third ECO stage (routed: setup +0.254, hold -0.292)
     - +0.378 (wide)
     - 0
     - +0.039 (wide, fast)
     - 0
     - 0 (router)
     - 1,936 x 1,293 (outline from synthesis)
     - setup_closure_trackers1.rst
   * - full ``signoff run`` on that work tree's final database
     - 53ba364
     - GDS, full sign-off (failed clocks, goals, record)
     - +0.378 (wide)
     - 0
     - +0.039 (wide, fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,936 x 1,293
     - setup_closure_trackers1.rst
   * - ``make signoff NUM_CORES=10``, clean checkout, frozen outline
     - 76c0012
     - first ECO stage, its check failed (SRAM clock buffers)
     - +0.030 (wide)
     - 0
     - -0.112 (wide, slow)
     - 0
     - 0 (router)
     - 1,932 x 1,289
     - closure_clean_trackers1.rst
   * - the same checkout resumed at the first ECO stage
     - 555ef3e
     - second ECO stage, stopped in legalization (fixed clock driver sized)
     - +0.030 (wide, first stage)
     - 0
     - +0.019 (wide, fast)
     - 0
     - 0 (router)
     - 1,932 x 1,289
     - closure_clean_trackers1.rst
   * - preview: second and third ECO stages kept on that first stage (make -o), fill, full ``signoff run``
     - 5aaaf7e
     - GDS, full sign-off (failed only the record); clk_core insertion 2.709
     - +0.055 (wide)
     - 0
     - +0.042 (wide, fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,932 x 1,289
     - closure_clean_trackers1.rst
   * - ``make signoff NUM_CORES=10``, clean checkout, 70 ps unpadding margin
     - 5c1277d
     - second ECO stage, its check failed (WIDE setup on one FLL path)
     - -0.048 (wide)
     - -0.048
     - +0.040 (wide, fast)
     - 0
     - 0 (router)
     - 1,932 x 1,289
     - closure_clean_trackers1.rst
   * - candidate: third stage and ring fill on the preview's second stage (make -o), own checks
     - 82b9376
     - GDS; clk_core insertion 2.709; check-views failed; full sign-off not read
     - +0.055 (wide)
     - 0
     - +0.042 (wide, fast)
     - 0
     - 0 (router)
     - 1,932 x 1,289
     - closure_clean_trackers1.rst
   * - ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record``, clean checkout, run of record
     - db84b74
     - GDS, full sign-off PASS (28 checks); clk_core insertion 2.709; check-views failed
     - +0.055 (wide)
     - 0
     - +0.042 (wide, fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,932 x 1,289
     - release_trackers1.rst
   * - trial: third stage with the moved clock leaf and a hold pass on the routed extraction (make -o)
     - c5dde70
     - GDS; clk_core insertion 2.659, own check passed
     - +0.055 (wide)
     - 0
     - +0.042 (wide, fast)
     - 0
     - 0 (router)
     - 1,932 x 1,289
     - release_trackers1.rst
   * - release 1.0: ``make signoff NUM_CORES=10``, clean checkout, then ``signoff run --release``
     - a462260
     - GDS, full sign-off PASS (30 checks); every own check but check-views passed; release bars not met
     - +0.055 (wide)
     - 0
     - +0.042 (wide, fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,932 x 1,289
     - release_trackers1.rst
   * - release 1.1: fill and views' reset comparison, ``make signoff`` from the GDS stage on a clean checkout's build, then ``signoff run --release`` and ``make drc-extra``
     - 3802bb2
     - GDS, release run SIGNOFF PASS (30 checks); every own check passed; extra rules: M5.k and TM2.c miss
     - +0.055 (wide)
     - 0
     - +0.042 (wide, fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,932 x 1,289
     - release_trackers1.rst
   * - release 1.2: ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record``, clean checkout, end to end, then ``signoff run --release``; ``make drc-extra`` on the same GDS from 858eaa9's build
     - 0b3c646
     - GDS, make signoff exit 0 (full run SIGNOFF PASS, every own check passed), release run SIGNOFF PASS (30 checks); extra rules: only TM2.c misses
     - +0.055 (wide)
     - 0
     - +0.042 (wide, fast)
     - 0
     - 0 (router and deck, main rules); 1 extra (TM2.c)
     - 1,932 x 1,289
     - release_trackers1.rst
   * - saturation count ECO: ``make saturation-count`` on release 1.2's final database, sign-off's logic, timing and layout checks, clock tree and scan flush
     - 8bb9980
     - ECO database and GDS; frozen, equiv, timing, layout pass; full sign-off, DRC and LVS not run
     - +0.055 (wide)
     - 0
     - +0.041 (wide, fast)
     - 0
     - not run
     - 1,932 x 1,289
     - saturation_count_trackers1.rst
   * - saturation count ECO, full sign-off: ``make signoff-saturation-count`` on the same database
     - 174c36b
     - SIGNOFF FAIL: 29 checks pass, rtl fails on untouched estimator and FLL registers (tool row; cone comparison passes); every own check passes
     - +0.055 (wide)
     - 0
     - +0.041 (wide, fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,932 x 1,289
     - saturation_count_trackers1.rst
   * - release 1.3: clean checkout, ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record``, ``make signoff-saturation-count``, then ``signoff run --release`` on the ECO's configuration
     - b0f6016
     - release 1.2 SIGNOFF PASS (29 checks, its record rows unchanged); the ECO SIGNOFF OPEN (30 pass, rtl open), release run SIGNOFF FAIL on rtl; every own check passed
     - +0.055 (wide)
     - 0
     - +0.041 (wide, fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,932 x 1,289
     - saturation_count_trackers1.rst
   * - releases 1.2 and 1.3 on a new machine: ``make eco`` from an empty build folder, ``make signoff NUM_CORES=5``, ``signoff run --release``, ``make signoff-saturation-count``; ``make rtl-placement``
     - e6a7e85 (flow), e0e4e28 (recipes)
     - release 1.2: same final database (DEF digest), SIGNOFF PASS (31 checks, record 18 of 18), release run SIGNOFF PASS; the ECO: same database (DEF digest), SIGNOFF OPEN (31 pass, rtl open); rtl fails on the patched copy's own placement too
     - +0.055 (wide)
     - 0
     - +0.041 (wide, fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,932 x 1,289
     - release_trackers1.rst, saturation_count_trackers1.rst
   * - the ECO's fill kept outside windows of 2 um around its changes: ``make saturation-count``, ``make signoff-saturation-count``, ``--release``, ``make drc-extra`` on this build; a clean clone's ``make signoff`` and ``make signoff-saturation-count``; ``make eco FLOW_THREADS=4`` in another clone
     - eedbb3f
     - 7,133 fill shapes off and 5,689 drawn, none outside the windows; ECO SIGNOFF OPEN (31 pass here, 30 in the clone with the lock not applicable; rtl open), release run SIGNOFF FAIL on rtl, drc-extra only TM2.c; the clone's release 1.2 SIGNOFF PASS with its record rows unchanged and the same ECO database (DEF digest 5fa9db3e...); the 4-thread flow gives release 1.2's DEF digest
     - +0.055 (wide)
     - 0
     - +0.041 (wide, fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,932 x 1,289
     - saturation_count_trackers1.rst
   * - release 1.4, stock front end: placement and sign-off's rtl check on its placement database
     - 31d0256 (crossing before review)
     - detailed placement, then stopped
     - -0.05 (flow, detailed placement)
     - not judged
     - not judged
     - not run
     - not run
     - 1,932 x 1,289
     - release_trackers1.rst
   * - release 1.4, arrays kept as registers: flow to the ECO stages
     - c6aae64
     - first ECO stage, stopped by its check
     - -0.018 (wide)
     - -0.018
     - -0.024 (fast)
     - 0
     - 0 (router)
     - 1,932 x 1,289
     - release_trackers1.rst
   * - release 1.4, stage checks handing on their slack
     - d3ee2e1
     - third ECO stage, stopped by its check
     - -0.010 (wide)
     - -0.010
     - +0.041 (fast)
     - 0
     - 0 (router)
     - 1,932 x 1,289
     - release_trackers1.rst
   * - release 1.4, chains of rebuffer cells cut in the third stage; views, full sign-off and own checks
     - ac7a80e
     - GDS, full sign-off (SIGNOFF FAIL on clocks), own checks all pass
     - +0.225 (wide)
     - 0
     - +0.041 (fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,932 x 1,289
     - release_trackers1.rst
   * - release 1.5, first layout of the crossing with reset rounds
     - 62a9cc4
     - second ECO stage, then stopped for an RTL fault found in simulation
     - +0.238 (wide)
     - 0
     - +0.009 (fast)
     - 0
     - 0 (router)
     - 1,932 x 1,289
     - release_trackers1.rst
   * - release 1.5, queued access mended; views and full sign-off
     - f1a646b
     - GDS, full sign-off (SIGNOFF FAIL on electrical, two memory inputs)
     - +0.198 (wide)
     - 0
     - +0.044 (fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,932 x 1,289
     - release_trackers1.rst
   * - release 1.5, buffers at memory inputs over their slew limit; views, full sign-off and own checks
     - f140f6d
     - GDS, full sign-off (SIGNOFF PASS), own checks all pass
     - +0.198 (wide)
     - 0
     - +0.004 (fast)
     - 0
     - 0 (router and deck, main rules)
     - 1,932 x 1,289
     - release_trackers1.rst
