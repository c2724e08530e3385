First sign-off of the routed design
===================================

The first routed database (runs/route_trackers1.rst, flow of commit 59ecdb3 with the SRAM layouts added to the
GDS) judged by ``signoff run`` and by the project's own checks. The checks ran as parallel groups, each with its
own output folder (``--only`` timing, logic, layout and decks groups), because a single run would not have ended
within the session. The function group (lock, design, bench, coverage, mutants) passed in CI on commit 59ecdb3.
No run of ``make signoff`` from a clean checkout has been made yet.

Sign-off groups
---------------

==========  ======  ============================================================================================
check       result  figure or reason
==========  ======  ============================================================================================
corners     pass    15 of 15; the IHP extraction rules are nominal, max and min RC are scaled by 1.12 and 0.88
parasitics  pass    3 of 3
slack       fail    setup -0.217 ns in WIDE at slow (63 endpoints, delay-line write path first); hold -0.104 ns
                    at fast (56 endpoints, SRAM data inputs first), -0.139 ns at slow, -0.09 ns in shift
electrical  fail    slew on 175 pins (scan_mode's tree, 2.905 ns against 2.507); five SRAM read outputs at up to
                    69.85 fF against 64; fanout 32 and 12 on two clock drivers against 8
size        pass    2 of 2
equiv       pass    6 of 6, compared with scan_en = 0 and scan_mode = 0
rtl         pass    6 of 6
gatesim     pass    24 of 24
goals       error   the three bench figures come only from a run with the bench in it; in this logic group
                    there were none, and the bench run in CI measured them
structure   fail    two tied AXI response bits and eight unread s_axis sign bits are not listed as allowed
crossings   fail    753 crossings without a [[crossing]] entry
frozen      n/a     nothing is frozen
rebuilt     n/a     no view is rebuilt
levels      n/a     the block is flat
faults      n/a     no project fault is listed
placement   pass    3 of 3
grid        pass    7 of 7
antenna     pass    1 of 1
routing     pass    6 of 6
macros      pass    11 of 11
power       pass    6 of 6, 59.7 mW on the sign-off workload
ir          pass    0.07% static drop, fed at all 26 TopMetal1 pin shapes of each rail
sdc         pass    32 of 32
constrained pass    26 of 26
exceptions  pass    3 of 3
clocks      fail    clock-pin slew at typical up to 168.6 ps against 150 on 14 pins, the narrow converter clock's
                    own flops behind u_narrow_buf (fanout 12)
==========  ======  ============================================================================================

DRC and LVS (``--only drc,lvs``) were still running when this record was written; they have no result here.

Own checks on the routed design
-------------------------------

=====================  ======  ==================================================================================
check                  result  figure
=====================  ======  ==================================================================================
make clock-tree        fail    insertion 2.745 ns (WIDE), 2.741 ns (NARROW) against 2.7; skew 0.609 ns against
                               0.6; WIDE against NARROW 0.004 ns
make mux-gating        pass    worst hold +0.226 ns at fast, setup +2.5 ns or more
make clock-mux-sim     fail    129 switches; shortest low phase 3.474 ns at the mux and 3.455 ns at a register,
                               both the same before the first write; shortest high 3.669 ns
make scan-flush        pass    eight chains, 7 x 658 and 259 flops
scripts/xprop_sim      fail    the bench probes dut.core_rst_n, which the flat netlist lacks, so it did not build
=====================  ======  ==================================================================================

The flow's own final report, on the flow constraints with extracted parasitics at both corners, read a worst setup
slack of +0.08 ns and a hold miss of -0.20 ns on a delay-line SRAM input at the slow corner. Sign-off's -0.217 ns
setup comes from its own constraints per mode and its max-RC corner. The flow's IR analysis read 1.34% and 1.26%
worst drop on the two rails, with every top strap fed.

What follows from it: a routed hold ECO (the SRAM inputs and the short scan links), the [[crossing]] and [[allow]]
entries, buffering of scan_mode, and the tree's insertion (45 ps over) and skew (9 ps over).
