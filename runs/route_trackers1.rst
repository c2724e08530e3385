First route to GDS
==================

The first pass of the placed and clock-tree design through global routing, detailed routing, filler cells and the
GDS, with ``make gds`` (eight threads for global routing, twelve for detailed routing).

Global routing
--------------

The first attempt stopped before routing anything::

    [ERROR DRT-0416] Term A_DIN[16] contains offgrid pin shape. Pin shape ( 896370 265304 ) ( 896630 265564 ) is
    not a multiple of the manufacturing grid 5.

The delay line's upper row had been placed at y = 265.304 um, scaled from the plan. The macro script now rounds
every macro's y to the 5 nm grid (x was already on the 0.48 um site grid).

The second attempt routed with overflow on a design whose global placement was unchanged in all but the 1 nm
shift::

    Metal2          176989         95913           54.19%             0 /  1 /  2
    Metal4          433075        189306           43.71%             0 /  1 /  7
    Total          1477435        640251           43.34%             1 /  2 / 12
    [ERROR GRT-0116] Global routing finished with congestion.

A third placement, which differed from the second in placement noise only, left 2,241 overflowing gcells after 25
rip-up rounds and 1,066 after 50, 855 of them with no capacity at all, over the delay line's upper row and over the
coefficient memory. The nets in them were tracker, canceller and estimator nets crossing the macros, and scan
links. Tracing chain 0 showed why: consecutive flops alternated between y = 700 and y = 940 um. The chain order
sorted by band and then re-sorted by x, so x was the primary key and each chain ran across the whole height of the
die. The scan wiring came to 1.35 m of the 5.77 m total, with a mean link of 224 to 355 um. With the sort keys in
the right order the mean link is about 25 um, and ``make check-placement`` now fails a chain whose mean link is over
40 um (seen to fail on the misordered database, eight misses).

With the chains fixed, global routing converged after 8 rip-up rounds:

=======  =========  =========  ========
layer    resource   demand     overflow
=======  =========  =========  ========
Metal2   175,742    81,598     0
Metal3   326,232    140,846    0
Metal4   430,381    44,852     0
Metal5   537,396    55,705     0
total    1,469,751  323,001    0
=======  =========  =========  ========

Total wirelength fell from 5.77 m to 3.29 m. Metal2 and Metal4 in the four narrow corridors beside the delay line's
macros are derated less than elsewhere (flow/pre_global_route.tcl); that change came with the same run, so its own
effect was not measured apart from the scan fix.

Setup at global routing read -0.920 ns before repair (global-route parasitics, which read worse than extraction),
and -0.392 ns after it.

Detailed routing
----------------

Detailed routing (eight threads) took 76 minutes and converged in six passes:

=====  ==========
pass   violations
=====  ==========
0      46,449
1      20,461
2      19,826
3      812
4      3
5      0
=====  ==========

After the first pass, Metal2 spacing made up 40,097 of the violations, most of them a single net against itself
in notches of 0.04 um beside cell pins (a separate run of the first pass alone, with its report). Passes 1 and 2
barely moved them, and we had started a run with the platform's own tracks to compare; pass 3 cleared them, so that
run was stopped unfinished and the project's tracks stay.
