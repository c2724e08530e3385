Saturation count ECO on release 1.2
===================================

The saturation count (SATURATION_COUNT at 0x118, the interface, section Saturation count) was added as an ECO on
release 1.2's final database by ``make saturation-count``. This record covers the ECO's first build, its full sign-off on
that build, and (section Release 1.3) the clean-checkout run.

Release 1.2's database
----------------------

``make release-digest`` writes the DEF of a final database and compares its SHA-256 with the one recorded for
release 1.2 in the eco folder. The ECO stage runs it before any edit.

.. list-table::
   :header-rows: 1

   * - database
     - digest check
   * - release 1.2's build of 0b3c646 (10 routing threads), rebuilt at 9a675b0 with no stage rerun
     - pass
   * - the ECO stages rerun on 4 threads from the same routed database
     - pass (the same DEF)
   * - the flow's detailed routing and the ECO stages rerun on 4 threads from the same global route
     - pass (the same DEF; the routed database's first sha1 digits equal, 5e7a1880, in 6,495 s against 3,410 s)
   * - the ECO's own final database
     - fail, as it must (2050aa3d... against f8fbfdea...)

The plan expected detailed routing to repeat only at the thread count that it ran with. On this machine and
OpenROAD build it repeated at 4 threads too, so the check could not be seen to fail on a database routed at
another count. It was seen to fail on a database that differs. The Makefile still pins 10 threads for the flow and
the ECO stages.

The edit
--------

The patched copy synthesizes to 4,942 flops against 4,925: the 16 count registers and a ninth one-hot select
register, u_cdc.bundle_select[8]. Synthesis numbered the one-hot codes anew, so in the patched netlist
bundle_select[5] holds the new code and release 1.2's [5] to [7] became [6] to [8]. We kept every start cell in
place: [6] and [7] and the new [8] take over the decode and loads of the codes that they now hold, and [5] takes
SATURATION_COUNT. The script finds this assignment by simulating both netlists' decode in OpenSTA and checks the
edited decode against the patched table before it goes on.

The refuse term gets one gate for the 0x118 arm, so the clk_cfg handshake keeps its cells (design review E1). The
read mux's default arm gets one gate and read_data[15:0] one each. The count registers' cones come from the patched
synthesis without its buffers. From the stage's report (build/saturation_count/eco/report.txt):

::

    cells added: 136 (clk_cfg side 18, clk_core side 109, repair 9)
    start cells removed: 0
    nets rerouted: 288, of which 72 clock trunk and H-tree nets with the non-default rule
    chain of scan_in[5]: 674 flops
    chain of scan_in[7]: 260 flops

The count registers hang on clk_core tap 7's leaves 41 to 50 and sit in chain scan_in[5] between read_data[11]
and freq[30]; bundle_select[8] is on a clk_cfg leaf in chain scan_in[7]. sign-off's frozen check counts 326
rerouted nets, so the router moved 38 neighbours besides the 288 (design review E4). The whole metal fill was taken
off before routing and drawn again; 705,739 of the 711,292 new shapes equal release 1.2's, and the 5,553 others
lie along the changed wires and the trunk (counted in a scratch session, not by the stage). Since eedbb3f release
1.2's fill stays outside windows around the changes (section "Metal fill drawn again only where wires changed"). Count bits 13 to 15
were legalized 70 to 90 um from read_data[13:15], where the read mux is dense.

Timing
------

Worst slack in ns from the stage's own check (every mode and corner in a session of its own on the ECO's
extraction):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup 1.2
     - setup ECO
     - hold 1.2
     - hold ECO
   * - wide
     - slow
     - 0.0547
     - 0.0547
     - 0.1736
     - 0.1732
   * - wide
     - fast
     - 2.8186
     - 2.8186
     - 0.0418
     - 0.0407
   * - narrow
     - slow
     - 1.7871
     - 1.7871
     - 0.1736
     - 0.1732
   * - narrow
     - fast
     - 2.8186
     - 2.8186
     - 0.0418
     - 0.0407
   * - shift
     - slow
     - 1.7202
     - 1.7076
     - 0.1506
     - 0.1584
   * - shift
     - fast
     - 2.8924
     - 2.8924
     - 0.0442
     - 0.0407

The typical corner moved by under 0.4 ps in every mode (build/saturation_count/eco/report.txt).

Checks run on the ECO's database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/callao_nbic_saturation_count.toml --only frozen,equiv,structure,crossings``
     - pass; equiv proved 4,942 of 4,942 registers, 75 outputs and 1,818 macro inputs against the patched
       synthesis; frozen found no change of ports, pins, pin order, outline or placement, so no start cell is
       named under except
   * - ``--only timing,layout``
     - 15 of 15 checks pass; setup +0.0547 ns, hold +0.0407 ns, power 60.89 mW WIDE
   * - ``--only frozen,placement,goals``
     - cells_added 136 (goal 127 to 150), nets_rerouted 326 (at most 360)
   * - ``make clock-tree``
     - insertion 2.659 ns WIDE and 2.652 ns NARROW, skew 0.527 ns, WIDE against NARROW 0.007 ns
   * - ``scripts/scan_flush``
     - 8 of 8 chains flush, scan_in[5] at 674 flops
   * - ``--only design,bench,coverage,mutants`` on the patched copy
     - 12 of 12 bench runs, lines 99.3%, branches 98.2%, mutants 28 of 30 and 20 of 20 in control at the
       default draw

These ran on an earlier run of the stage, before the stage's comments were edited; the stage then ran again from
the committed scripts (13:06 to 13:16) on the same inputs. Its figures were not read again.

Full sign-off of the ECO's database
-----------------------------------

``make signoff-saturation-count NUM_CORES=4 SIGNOFF_FLAGS=--record`` ran at 174c36b with the views of 8530153 on the
database above (the stage was not rerun), 70 minutes in all. It wrote the ECO's views, which are committed in
views/saturation_count: the abstract came out equal to release 1.2's, byte for byte, and the nine timing models
are those of the ECO's database (their arcs come out in another order than release 1.2's, so the files were not
compared arc by arc). Sign-off's verdict:

::

    SIGNOFF FAIL callao_nbic-saturation_count (not signed off): 29 passed; failed: rtl; not applicable: lock,
    levels, faults, record

The record was written by this run (16 figures of callao_nbic-saturation_count in runs/signoff.csv), so it was not
compared. Every other check passed, among them drc (590 rules, no marker) and lvs of the ECO's GDS, equiv (4,942
of 4,942 registers against the patched synthesis), frozen, goals (cells_added 136, nets_rerouted 326), slack
(setup +0.0547 ns, hold +0.0407 ns), electrical, antenna, ir (0.069%), power (60.89 mW WIDE), rebuilt (the
committed views equal the rebuilt ones), gatesim, bench, coverage (99.3% lines, 98.2% branches) and mutants (28
of 30, control 20 of 20).

rtl failed on registers that the ECO does not touch:

::

    fail registers: 81 of 5179 registers' next states differ from the RTL: u_estimator.partial_high[1][0], ...
    note: 1 registers of the RTL have no partner: u_fll.power[0]
    note: 47 registers of the final netlist have no partner: u_estimator.partial_high[0][25], ...

Its list of points names only the estimator's and the FLL's multiplier registers: 48 of partial_high[1] and
partial_low[1] differing, 47 of partial_high[0] and partial_low[0] and u_fll.power[0] without a partner, 33 of
pair_sum[0] unmatched and 184 undecided. No u_cdc register is among them. The same check, on release 1.2's
database and RTL, proved 5,008 of 5,008 registers; the patch changes only nbic_cdc. A second run of
``signoff run ... --only rtl`` gave the same list, and ``signoff run signoff/callao_nbic.toml --only rtl`` on
release 1.2's build, run again the same afternoon, passed. The flow's synthesis names the flattened partial product arrays
with bit indices past the RTL's 25 bits (partial_high[0][25] to [49]), and the check matched them differently this
time. It stays open as a tool row in signoff/pending.

``make saturation-count-cones`` (scripts/eco_cones.py) stands in. It compares every register's fan-in cone, back
to the nearest registers, memories, ties and ports, in the ECO's database with release 1.2's, by cell type, pin
and the names of the leaves, with buffers transparent and the scan data pin left out:

::

    start registers: 4925, ECO registers: 4942, added: 17
    cones equal to the start database's: 4768
    cones changed, listed as the ECO's: 157
    cones changed, not listed: 0
    start registers missing from the ECO: 0
    ECO CONES PASS

The 157 changed cones are all in u_cdc (eco/saturation_count.changed lists u_cdc.*): the clk_cfg decode and its
bundle registers, read_data and the core-side registers that decode the renumbered select codes. Without the list
the check fails on those 157, as it must. So every estimator and FLL register that rtl names has release 1.2's
cone exactly, on RTL files that the patch does not change. This is a structural comparison, not a proof of the
RTL; it rests on release 1.2's rtl proof for the unchanged cones.

The own checks on the ECO's database, from the same make run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-tree``
     - pass: insertion 2.659 ns WIDE, 2.652 ns NARROW, skew 0.527 ns, WIDE against NARROW 0.007 ns
   * - ``make mux-gating``
     - pass: hold +0.173 ns (u_wide_gate) and +0.171 ns (u_narrow_gate) at fast, setup at least +2.696 ns
   * - ``scripts/xprop_sim`` (four-state power-up)
     - pass
   * - ``scripts/scan_flush``
     - failed to start in the make run (openroad could not open a script under the relative build folder);
       after the fix in b0f6016, run alone on the same database: pass, 8 of 8 chains, scan_in[5] 674 flops,
       scan_in[7] 260
   * - ``scripts/clock_mux_sim``
     - pass: 200 accepted switches at slow and fast, high phases 3.668 / 3.711 ns at slow, the same figures as
       release 1.2's
   * - ``make capture-timing``
     - pass: setup +1.708 ns, hold +0.158 ns at slow and +0.041 ns at fast
   * - ``make check-views-saturation-count``
     - pass: 197 pins, antenna data on all; every port slack within 23 ps of flat timing in the nine views
   * - ``make saturation-count-cones``
     - pass (above)

Power in the other modes, run on the same database beside the make run: sign-off's power check of the ECO's
configuration in NARROW on the NARROW workload (``--only power -D power_mode=narrow -D
power_run=+test=workload_narrow``) gave 49.12 mW (release 1.2: 49.0 mW), and ``make shift-power`` with the ECO's
database and extraction gave 22.70 mW in SHIFT (release 1.2: 22.6 mW), 18.91 mA a rail. The scan_en proof was not
run on the ECO's database: it reads the constraints at global placement, which the ECO does not change.

Extra and density rules
-----------------------

``make drc-extra DRC_EXTRA_SOURCE=signoff/callao_nbic_saturation_count.toml`` ran sign-off's DRC with the kit's
extra and density rules on the ECO's own GDS, beside the other runs (3 jobs, 145 minutes). As on release 1.2 only
the TopMetal2 density misses, the layer that the requirements leave to the SoC (signoff/pending, extra_rules:TM2.c):

::

    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (986.40, 667.17) in callao_nbic

The densities from the run's log, against release 1.2's: Activ 36.62% (36.60%), GatPoly 17.47%, Metal1 47.44%,
Metal2 38.36% (38.39%), Metal3 41.54%, Metal4 54.23%, Metal5 48.39% (48.43%), TopMetal1 41.61% (41.61%).

The changed region
------------------

.. image:: saturation_count_region.png

``make saturation-count-region`` draws the 136 instances that the ECO's database adds to release 1.2's
(flow/added_cells.py) with their wires, in a window of 305 x 215 um from (1,511, 900) um. The count registers
and their 74 cone cells lie at x 1,605 to 1,800 um and y 915 to 1,040 um, the 19 read mux gates at y 994 to 1,021
um, and the 17 clk_cfg gates of the decode, refuse and select edits at y 1,005 to 1,074 um, all in u_cdc's band
(positions read from the ECO's database in a scratch session).

Release 1.3
-----------

A clean clone of 174c36b, with an empty build folder, ran ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record``
(16:05 to 20:10, 4 h 6 min, exit status 0). The clone was pulled to b0f6016 at 17:40, while the flow was in
detailed routing; the commits between change none of the flow's inputs, only the ECO's views, its sign-off recipe,
the scan flush's folder handling, the record and signoff/pending. Release 1.2 rebuilt with its figures:

- ``signoff run signoff/callao_nbic.toml``: SIGNOFF PASS, 29 checks, the record written; the rows that it wrote in
  runs/signoff.csv are release 1.2's committed ones, byte for byte (setup +0.054728 ns, hold +0.041841 ns, power
  60.742 mW WIDE).
- Own checks: clock tree 2.659 / 2.652 ns, skew 0.527 ns, WIDE against NARROW 0.007 ns; mux gating (hold +0.171 ns
  at fast); four-state power-up; scan flush; clock mux test (200 switches); scan_en proof (4,871 endpoints);
  check-views; NARROW power 48.999 mW; SHIFT power 22.64 mW; capture cycle (setup +1.720 ns, hold +0.151 ns at
  slow and +0.044 ns at fast). All passed.

In the same clone at b0f6016, from 19:05, ``make signoff-saturation-count NUM_CORES=5`` ran beside the release's
sign-off (19:05 to 20:58, 1 h 53 min, exit status 0):

- The patched copy's synthesis, then the ECO stage: ``make release-digest`` found the rebuilt final database to be
  release 1.2's (DEF SHA-256 f8fbfdea...), and the stage's report and physical listing came out identical to the
  first build's. The ECO's final database has the first build's DEF digest too (2050aa3d...), so the ECO repeats
  exactly.
- ``signoff run signoff/callao_nbic_saturation_count.toml``, with the record compared:

  ::

      SIGNOFF OPEN callao_nbic-saturation_count (not signed off): 30 passed; open: rtl; not applicable: lock,
      levels, faults

  The record passed 18 of 18 against the first build's rows. rtl failed with the same list of points as on the
  first build, and stands open under its tool row.
- ``signoff run signoff/callao_nbic_saturation_count.toml --release`` (45 min, beside the full run):

  ::

      SIGNOFF FAIL callao_nbic-saturation_count (not signed off): 30 passed; failed: rtl; not applicable: lock,
      levels, faults

  A release run admits no open item, so release 1.3 is not signed off while the rtl check fails.

The ECO's own checks in that make run all passed, with the first build's figures: clock tree 2.659 / 2.652 ns,
skew 0.527 ns, WIDE against NARROW 0.007 ns; mux gating (hold +0.173 and +0.171 ns at fast); four-state power-up;
scan flush, 8 of 8 chains with scan_in[5] at 674 and scan_in[7] at 260 flops; clock mux test (200 switches at slow
and fast); capture cycle (setup +1.708 ns, hold +0.158 ns at slow and +0.041 ns at fast); check-views (every port
slack within 23 ps); the cone comparison (4,768 equal, 157 changed in u_cdc, none outside).

Runs from 16:05 to 20:58 shared the machine's 15 cores: release 1.2's flow and sign-off on 10 threads, the ECO's
stage on 10 and its sign-off on 5, and make drc-extra on 3, so the load went above 15 at times. The times above
are wall-clock times under that load.

Mutants of the new logic
------------------------

Ten draws of the patched copy's mutants (seeds 1 to 10) drew six mutants in the new lines: the 0x118 decode, the
hold compare, the saturation flag, the select compare (twice) and a read mux bit. Every one was caught, by the
registers or interrupt run. At seeds 8, 9 and 10 the whole-design bar failed (23, 23 and 24 of 30) on survivors in
older logic (the estimator's saturation and rounding, the FLL shift constants, the core read path of the register
slave, refuse and primed in the crossing, the input's restart); these draws were not compared with release 1.2's
bench.

Release 1.3 on a new machine
----------------------------

The machine of the runs above was replaced, with its build folder. On the new one, after release 1.2's rebuild
(runs/release_trackers1.rst, "Release 1.2 on a new machine"), ``make signoff-saturation-count NUM_CORES=5`` ran the
patched copy's synthesis, the ECO stage and the ECO's sign-off (23:49 to 00:55, exit status 0), on e6a7e85's flow
with the recipe then in the working tree, which had the scan_en proof but not yet the NARROW and SHIFT power. At
e0e4e28, which commits the whole recipe, ``make signoff-saturation-count NUM_CORES=8`` ran again with no stage rerun
(01:03 to 01:46, exit status 0). The two runs gave the same verdicts and figures:

- ``make release-digest`` passed on the rebuilt final database (f8fbfdea...). The ECO stage's report gives the
  first build's figures (``ECO edited setup 0.055 ns (TNS 0.000) hold slow 0.174 ns fast 0.042 ns``), and
  ``make release-digest-selftest`` printed the ECO database's DEF digest, 2050aa3d..., the first build's and the
  clean checkout's, and failed the digest check on it as it must. The ECO repeats exactly on this machine too.
- ``signoff run signoff/callao_nbic_saturation_count.toml``, the record compared:

  ::

      SIGNOFF OPEN callao_nbic-saturation_count (not signed off): 31 passed; open: rtl; not applicable: levels,
      faults

  The lock ran here and passed. The record passed 18 of 18; goals gave 136 cells added, none removed or moved, and
  326 nets rerouted; slack +0.054728 / +0.040654 ns; power 60.888 mW. rtl failed with the first build's points (81
  of 5,179 registers differing, u_fll.power[0] and 47 netlist registers without a partner) and stands open under
  its tool row.
- Own checks, all passed: clock tree 2.659 / 2.652 ns, skew 0.527 ns, WIDE against NARROW 0.007 ns; mux gating
  (hold +0.173 and +0.171 ns at fast); four-state power-up; scan flush (scan_in[5] 674 flops, scan_in[7] 260);
  clock mux test (200 accepted switches at slow and fast); capture cycle (setup +1.708 ns, hold +0.158 ns at slow
  and +0.041 ns at fast); scan_en proof (``SCAN_EN PASS: all 4888 endpoints of scan_en captured by clocks of
  35.715 ns or more``, against 4,871 on release 1.2, since the ECO adds 17 flops); check-views (197 pins, worst port
  difference +0.023 ns); NARROW power 49.118 mW; SHIFT power 22.696 mW, 18.91 mA a rail; the cone comparison (4,768
  equal, 157 changed, all in u_cdc).
- Self-tests on the same database, run by hand: ``make scan-en-proof-selftest`` with the ECO's database failed in
  WIDE as it must (260 endpoints at 14.286 ns, the first u_cdc.bundle_data[21]); ``make shift-power-selftest``
  (release 1.2's database) passed with the new work folders.

The rtl check away from the ECO
-------------------------------

To tell whether the rtl finding comes from the ECO's edits or from the patched RTL, ``make rtl-placement`` runs
sign-off's rtl check of both configurations on placement databases that no ECO touched: release 1.2's own
3_place.odb, and the patched copy's, which the copy's own flow places from its synthesis (scan stitched). The
configurations differ from the committed ones only in files.odb (and release 1.2's in the name that its file
gives). Run with the target as f663bf9 commits it (22:33 to 22:38):

::

    PASS  rtl          6 of 6 items passed, 80 s                                   (release 1.2)
    OPEN  rtl          5 of 6 items passed, 136 s                                  (the patched copy)
            fail registers: 81 of 5179 registers' next states differ from the RTL: u_estimator.partial_high[1][0], ...
            note: 1 registers of the RTL have no partner: u_fll.power[0]
            note: 47 registers of the final netlist have no partner: u_estimator.partial_high[0][25], ...

The patched copy's points are the ECO database's: 48 differing (partial_high[1] and partial_low[1]), 48 without a
partner, 33 of pair_sum[0] unmatched and 185 undecided. So the finding follows the patched RTL and its synthesis,
not the ECO: a netlist that the flow synthesized and placed from the patched RTL, with nothing edited, fails in the
same way, while release 1.2's RTL passes on both its placement and its final database. Both syntheses name the
partial products alike (partial_high[0][0] to [98] and partial_high[1][0] to [96] in each), against the RTL's
eight words of 25 bits. Scratch runs before the target was written found the same: the patched copy's RTL with
every file but nbic_cdc.sv read from rtl/ fails the same way, and release 1.2's RTL read from a copy under build/
passes, so the file paths play no part. The points again name no u_cdc register. The tool row in signoff/pending
says so; ``make saturation-count-cones`` still stands in.

Metal fill drawn again only where wires changed
-----------------------------------------------

Until eedbb3f the ECO's supplies stage drew the metal fill again over the whole die. The kit's fill step tiles each
free area of a layer from that area's own corner, so a changed wire that reshapes a free area moves the fill
across all of it. A scratch comparison of the ECO's database of that time with release 1.2's found 12,539 fill
shapes that one has and the other lacks, and 3,688 of them lie more than 2 um from any routing shape, via or cell
that the ECO changed.

Since eedbb3f the stage is flow/saturation_count_fill.py. It compares the routed ECO database with release 1.2's
final database net by net (routing segments, vias and special wires) and cell by cell (fillers aside). Every shape
that one has and the other lacks, widened by 2 um on its own layer, is a window. Release 1.2's fill shapes that
reach into a window are taken off and the rest are kept as they were. The kit's fill is then drawn over the die with
the kept shapes within 6 um of a window standing in as metal, and only the new shapes that reach into a window
stay. The step stops on a database that has fill already, on a kept shape inside a window and on a new shape
closer than the rule's spacing to a kept one. ``make saturation-count-fill-selftest`` gives it a filled database
and then takes away the stand-ins; both runs stop with the step's own message, the second on a Metal1 shape within
0.42 um of a kept one.

``make saturation-count`` reran only the supplies stage, the final report and the GDS on the ECO's routed database
(7 min 43 s). Its report, in build/saturation_count/eco/report.txt:

::

    nets with changed routing: 325
    cells added or removed (fillers aside): 136
    changed shapes: 17546
    kept shapes standing in as metal: 7722
    layer     release 1.2  taken off       kept  drawn again      final
    Metal1         115347        533     114814          376     115190
    Metal2         165588       1910     163678         1761     165439
    Metal3         129628       1848     127780         1384     129164
    Metal4         178857       2378     176479         1798     178277
    Metal5         123305        464     122841          370     123211

A scratch comparison of the new database with release 1.2's finds 10,196 fill shapes that one has and the other
lacks, all inside the windows. The stage's timing check gave the previous ECO's slacks in every mode and corner.
The net count is one short of sign-off's 326 rerouted nets; which net the stage's comparison sees as unchanged was
not traced. The ECO's final database now has the DEF digest 5fa9db3e... (``make release-digest-selftest``, which
fails the digest check on it as it must), against 2050aa3d... with the whole-die fill.

``make signoff-saturation-count NUM_CORES=5`` then ran on this database at eedbb3f (49 min, exit status 0), beside
the clean checkout (section "Release 1.3 with the local fill, from a clean checkout") and ``make drc-extra`` on the
new GDS:

- ``signoff run signoff/callao_nbic_saturation_count.toml``, the record compared:

  ::

      SIGNOFF OPEN callao_nbic-saturation_count (not signed off): 31 passed; open: rtl; not applicable: levels,
      faults

  drc and lvs of the new GDS passed, as did frozen (0 changes), goals (136 cells added, 326 nets rerouted), slack
  (+0.054728 / +0.040654 ns), power (60.888 mW), rebuilt (10 of 10, so the committed views stand) and the record
  (18 of 18). rtl failed with the same points as before and stays open under its tool row.
- Own checks, all passed with the figures of the whole-die fill's database: clock tree 2.659 / 2.652 ns, skew
  0.527 ns, WIDE against NARROW 0.007 ns; mux gating (hold +0.171 ns at fast); four-state power-up; scan flush
  (scan_in[5] 674 flops, scan_in[7] 260); clock mux test; capture cycle; scan_en proof (4,888 endpoints);
  check-views; NARROW power 49.118 mW; SHIFT power 22.696 mW, 18.91 mA a rail; the cone comparison (4,768 equal,
  157 changed, all in u_cdc).
- ``make saturation-count-region`` drew runs/saturation_count_region.png again, byte for byte the committed one,
  since the picture leaves the fill out.
- ``signoff run signoff/callao_nbic_saturation_count.toml --release -j 5`` on the same build (31 min): SIGNOFF FAIL,
  31 passed and rtl failed with the same points, since a release run admits no open item.
- ``make drc-extra DRC_EXTRA_SOURCE=signoff/callao_nbic_saturation_count.toml DRC_EXTRA_JOBS=3`` on the new GDS
  (100 min): only TM2.c fails, as before. The densities from the run's log, against the whole-die fill's: Activ
  36.62% (36.62%), GatPoly 17.47%, Metal1 47.44% (47.44%), Metal2 38.36% (38.36%), Metal3 41.53% (41.54%), Metal4
  54.21% (54.23%), Metal5 48.39% (48.39%), TopMetal1 41.61%, TopMetal2 0%.

Where the count flops went
--------------------------

The count flops lie 27 to 99 um (Manhattan) from the read_data register that each one feeds, bits 13 to 15 the
farthest (88.6, 99.1 and 97.9 um). A scratch session on release 1.2's final database found why. Each count flop is
an sg13g2_sdfrbpq_1, 16.8 um wide, and the stage pads every new cell by a site on each side, so it needs a run of
free sites 17.76 um long in one row, with no start cell moved. Around read_data[13] to [15] about a quarter of the
row area within 15 um is free (210 to 265 um2 of 900), but in runs of a few sites between cells. The die has 1,581
runs long enough for a flop, and the nearest two or three to each of read_data[13] to [15] lie 19 to 27 um away,
the next ones 40 to 65 um. The 16 count flops compete for those runs, so the last ones placed go further. Moving start cells to open a run beside the read mux would break the rule that the ECO
keeps every start cell in place. Timing through these flops is far from a limit. A scratch timing session on the
ECO's final database and extraction in WIDE (OpenSTA, one corner in the session) gave at the count registers' D
pins a worst setup slack of +3.967 ns at slow and a worst hold slack of +0.303 ns at fast, and at read_data's
+3.320 ns and +0.267 ns.

Release 1.3 with the local fill, from a clean checkout
------------------------------------------------------

A clean clone of eedbb3f, with an empty build folder and an empty HOME, ran the README's commands one after the
other on this machine (the commits after eedbb3f change only records):

- ``make signoff NUM_CORES=5 SIGNOFF_FLAGS=--record``: 02:37 to 05:28 (2 h 51 min), exit status 0. ``signoff run
  signoff/callao_nbic.toml`` gave SIGNOFF PASS (29 checks; the lock, which needs the shared lock beside the
  project, and the record, which the run wrote, not applicable), and the rows that it wrote in runs/signoff.csv
  are the committed ones, byte for byte. Every own check passed with release 1.2's figures (clock tree 2.659 /
  2.652 ns, skew 0.527 ns; mux gating hold +0.171 ns at fast; four-state power-up; scan flush; clock mux test;
  scan_en proof, 4,871 endpoints; capture cycle setup +1.720 ns, hold +0.151 ns at slow; NARROW and SHIFT power).
- ``make signoff-saturation-count NUM_CORES=5``: 05:28 to 07:06 (1 h 38 min), exit status 0. ``make
  release-digest`` found the rebuilt final database to be release 1.2's; the ECO stage's report and its fill
  report are identical to this build's; the ECO's final database has the DEF digest 5fa9db3e..., as on this
  build (``make release-digest-selftest`` in the clone). Its sign-off:

  ::

      SIGNOFF OPEN callao_nbic-saturation_count (not signed off): 30 passed; open: rtl; not applicable: lock,
      levels, faults

  drc, lvs, frozen, goals (136 cells added, 326 nets rerouted), slack (+0.054728 / +0.040654 ns), power
  (60.888 mW), rebuilt (10 of 10) and the record (18 of 18) passed; rtl failed with the same points. Every own
  check passed: clock tree, mux gating, four-state power-up, scan flush (scan_in[5] 674 flops), clock mux test,
  capture cycle, scan_en proof (4,888 endpoints), check-views, NARROW power 49.118 mW, SHIFT power 22.696 mW
  (18.91 mA a rail) and the cone comparison.
- ``signoff run signoff/callao_nbic_saturation_count.toml --release`` was not repeated in the clone; on this
  machine's build of the same database it failed on rtl alone (above).

Release 1.2 built on 4 threads
------------------------------

To see the digest check fail on a database that the flow built at another thread count (design review E5), a
second clean clone (7aa6542, the same flow inputs) ran ``make eco FLOW_THREADS=4 NUM_CORES=4``: synthesis to the
final database and the three ECO stages, every flow step on 4 threads instead of 10 (03:27 to 07:09, 3 h 42 min,
beside the runs above). ``make release-digest`` then passed on it: the final database is release 1.2's, DEF digest
f8fbfdea..., so with this OpenROAD build the whole flow, not only detailed routing, repeats at 4 threads. The
check has been seen to fail only on a database that differs (the ECO's). The placement and clock tree databases
are byte for byte the same in all three builds; from global routing on the files differ byte-wise even between
two 10-thread builds, whose DEF is the same, so the DEF digest, not the file, is what the check compares.
