First placement on the designed floorplan
=========================================

The first runs of the flow on the real RTL, from synthesis through detailed placement, with one tracker.
Commands: ``make synth TRACKERS=1|2|3``, ``make place``, ``make check-placement``, ``make place-report``,
``make mux-gating`` and ``make check-macros TRACKERS=3``, four threads.

Size and tracker count
----------------------

Synthesis (ABC area script, buffers and ties aside) gave the counts below. The planned 33,000 logic cells
are nearest with one tracker, so the Makefile builds ``TRACKERS=1`` by default. Each tracker costs about
21,000 cells against the planned 12,000, and the estimator and the FLL are also about twice their
estimates, so even one tracker is 58% over the plan.

=========  ===========  ======  ==============
TRACKERS   logic cells  flops   logic area um2
=========  ===========  ======  ==============
1          52,151       4,676   677,788
2          73,452       6,636   950,154
3          94,834       8,720   1,223,407
=========  ===========  ======  ==============

The placed run below is of a later RTL (54,745 logic cells, 4,934 flops with one tracker).

Floorplan
---------

The outline comes from the synthesized area with every flop counted as its scan flop, at 53% and 1.5:1:
a core of 1,897 x 1,266 um in a die 20.16 um (x) and 22.68 um (y) larger on each side, the nearest
margins on the site and row grids. ``check_floorplan`` on the placed design::

    figure: start utilization 53.8%
    figure: delay-line channel 103.8 um
    figure: estimator band 200.3 um
    figure: estimator band density 51.1%
    figure: scan chain 0: 590 flops   (chains 1 to 5 alike, chain 6 586, chain 7 on clk_cfg 259)
    check_floorplan: floorplan and scan targets met

With three trackers the core grows to 2,380 x 1,588 um; the coefficient memory and the third tracker
memory share the row below the estimator band, and ``check_placement`` on the macros and fixed cells is
clean.

Power grid
----------

pdngen first stopped with ``[ERROR PDN-0179] Unable to repair all channels``. Its remaining channels were
bands around each Metal5 strap: a Metal1 rail that runs under a Metal5 strap can't stack a via up to
TopMetal1, so it had no connection at all. Joining the rail to the strap directly made a via row 1,850 um
long across Metal2 to Metal4, which no signal could cross. The straps are now 1.2 um wide and sit midway
between two rails, and pdngen connects every rail. The SRAM grids first missed VDDARRAY!, which runs on
Metal4 in the half of the macro away from the pins; their Metal5 stripes now cover the whole macro at a
10 um pitch.

Timing at placement
-------------------

Ideal clocks, placement parasitics, 5% derates and 3% setup uncertainty (``make place-report``):

======  ======  =============  ============
mode    corner  WNS ns         TNS ns
======  ======  =============  ============
wide    slow    -0.812 setup   -70.932
narrow  slow    +0.921 setup   0
shift   slow    +1.703 setup   0
wide    fast    -0.186 hold    -3.557
narrow  fast    -0.186 hold    -3.557
shift   fast    +0.069 hold    0
======  ======  =============  ============

Wide misses the milestone's -0.36 ns; narrow meets its -0.45 ns. Nearly every failing path is in the
estimator's first multiplier stage, and the next ones in the FLL::

    PATH wide setup -0.812 u_estimator.error_i[2] -> u_estimator.partial_high[0][94]   (33 cell levels, 7.39 ns)
    PATH wide setup -0.696 u_estimator.partial_low[0][80] -> u_estimator.pair_sum[1][32]
    PATH wide setup -0.694 u_estimator.error_q[1] -> u_estimator.partial_high[0][42]
    PATH wide setup -0.549 u_estimator.coefficient_i[7] -> u_estimator.partial_high[1][70]
    PATH wide setup -0.502 u_fll.proportional[1] -> u_fll.phi_high[16]               (ripple chain of nor2/nand2)

Hold misses are all at SRAM data and address pins (``u_estimator.hist_write_data[24] ->
g_tracker[0].u_tracker.u_history_ram.u_macro/A_DIN[56]``, -0.186 ns); the flow repairs hold after the
clock tree. The clock mux analysis, with both enables free and real clock arrivals up to the enable flops,
gives gating slack of +2.25 ns (setup, slow) and +0.30 ns (hold, fast) on ``u_wide_gate`` and +3.06 and
+0.30 ns on ``u_narrow_gate``.

Constraints
-----------

An early sign-off run of the three modes on the global placement passed the exceptions and constrained
checks and failed sdc: outside shift the scan ports had delays that no port budget covers::

    fail input_delay/wide: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

The scan outputs are now gated by scan_mode in the stitching script, and the scan inputs held low by case
analysis outside shift, so those modes have no scan port paths at all. The repeated early run, with a
configuration of our own that lists the three mode SDCs, passed::

    PASS  constrained  26 of 26 items passed
    PASS  sdc          32 of 32 items passed
    PASS  exceptions   3 of 3 items passed
    figures: timed_endpoints=35970 exceptions=39 excepted_endpoints=844

Not run or open
---------------

- Global routing and its overflow in the estimator band: a first attempt on the unbuffered clock nets was
  stopped; global placement reported a lowest routing congestion of 1.10.
- Clock tree, routing and sign-off stages.
- The CI target ``make ci-flow`` has been run stage by stage, not end to end on a clean tree; at four
  threads synthesis takes about 8 minutes and global placement 5 to 7.
