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

The placed runs below are of later RTL, which kept changing during the day.

Floorplan
---------

The outline comes from the synthesized area with every flop counted as its scan flop, at 53% and 1.5:1:
a core of 1,935 x 1,289 um (second run) in a die 20.16 um (x) and 22.68 um (y) larger on each side, the
nearest margins on the site and row grids. ``make check-placement`` on the second placement::

    figure: start utilization 54.0%
    figure: delay-line channel 105.7 um
    figure: estimator band 205.1 um
    figure: estimator band density 51.8%
    figure: scan chain 0: 658 flops   (chains 1 to 6 alike, chain 7 on clk_cfg 259)
    check_floorplan: floorplan and scan targets met

Global placement left the south-west corner west of the delay line (about 440 x 230 um) empty apart from
the clock mux cells, so the rest of the core sits near 60%.

With three trackers (``make check-macros TRACKERS=3``) the core grows to 2,401 x 1,599 um; the
coefficient memory and the third tracker memory share the row below the estimator band, ``check_placement``
on the macros and fixed cells is clean and the floorplan checks pass.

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

Ideal clocks, placement parasitics, 5% derates and 3% setup uncertainty (``make place-report``). The
first placement (RTL at 83c42f1, 54,745 logic cells) had no setup repair before the clock tree:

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

Nearly every failing path was in the estimator's first multiplier stage, and the next ones in the FLL::

    PATH wide setup -0.812 u_estimator.error_i[2] -> u_estimator.partial_high[0][94]   (33 cell levels, 7.39 ns)
    PATH wide setup -0.696 u_estimator.partial_low[0][80] -> u_estimator.pair_sum[1][32]
    PATH wide setup -0.694 u_estimator.error_q[1] -> u_estimator.partial_high[0][42]
    PATH wide setup -0.549 u_estimator.coefficient_i[7] -> u_estimator.partial_high[1][70]
    PATH wide setup -0.502 u_fll.proportional[1] -> u_fll.phi_high[16]               (ripple chain of nor2/nand2)

Global placement's own repair is virtual, and with REMOVE_ABC_BUFFERS the floorplan does no repair, so
nothing had sized these paths. A setup repair after detailed placement, against the flow constraints,
took the same database from -0.812 to -0.062 ns in a trial (38 buffers, 156 cells sized up), and is now
the last step of ``make place``. The second placement (RTL at 3ab93d0, 55,791 logic cells, 5,114 flops)
with that step:

======  ======  =============  ============
mode    corner  WNS ns         TNS ns
======  ======  =============  ============
wide    slow    -0.016 setup   -0.018
narrow  slow    +1.556 setup   0
shift   slow    +1.772 setup   0
wide    fast    -0.255 hold    -4.817
narrow  fast    -0.255 hold    -4.817
shift   fast    +0.069 hold    0
======  ======  =============  ============

The two remaining setup misses are ``u_estimator.g_multiplier[7].g_slice[0].part_b[6] ->
u_estimator.partial_low[1][97]`` and ``g_multiplier[1].g_slice[0].part_b[2] -> partial_low[0][47]``.
Hold misses are all at SRAM data and address pins (``g_tracker[0].u_tracker.u_decimator_q.decimated[3] ->
g_tracker[0].u_tracker.u_history_ram.u_macro/A_DIN[19]``, -0.255 ns); the flow repairs hold after the
clock tree. The clock mux analysis, with both enables free and real clock arrivals up to the enable flops,
gives gating slack of +2.43 ns (setup, slow) and +0.23 ns (hold, fast) on ``u_wide_gate`` and +3.28 and
+0.23 ns on ``u_narrow_gate``.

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
- ``make ci-flow`` from an empty build folder took 1,459 s at four threads with other runs on the machine:
  synthesis 14.5 minutes (Yosys and ABC, one thread), floorplan 1.5, global placement 7.6, checks under 1.
  That is over the 20 minutes that CI aims at, and synthesis is most of it.
