Closure run of record and releases 1.0 to 1.2, one tracker
==========================================================

Two clean checkouts ran ``make signoff`` from an empty build folder on this machine, with NUM_CORES=10 pinned, and
one trial ran the third ECO stage between them. This record gives their commands, the tool's own lines and what
followed from each.

The clean checkout of db84b74
-----------------------------

A fresh clone of db84b74 (the flow of 82b9376: a 30 ps unpadding margin, the clock leaves left to the tree builder,
the ring outside the core filled) ran ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` from 11:25 to 13:06,
1 h 41 min in all. This machine routes faster than the one of the earlier records: detailed routing took 27 min
against 62.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - synthesis, floorplan, placement
     - 11:34
     - as before
   * - clock tree, global route
     - 11:45
     - no overflow
   * - detailed route, final report
     - 12:15
     - 0 violations
   * - first ECO stage
     - 12:24
     - own check passed
   * - second ECO stage
     - 12:29
     - own check passed
   * - third ECO stage
     - 12:34
     - own check passed, setup +0.0547 ns WIDE, hold +0.0422 ns at fast
   * - supplies, fill, GDS
     - 12:38
     -
   * - views, full ``signoff run --record``, own checks
     - 13:06
     - see below

The full sign-off run of its final database::

    SIGNOFF PASS callao_nbic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``record`` was not compared because the run wrote runs/signoff.csv, and ``rebuilt`` had no entries at that commit.
Its main figures: setup +0.055 ns WIDE, +1.787 ns NARROW, +1.712 ns SHIFT at slow; hold +0.042 ns (WIDE and
NARROW at fast), +0.044 ns SHIFT; clock-pin slew 146.65 ps at typical; die 2,632,386 um2; 55,602 logic cells;
power 60.7 mW in WIDE at typical; IR drop 0.83 mV (0.069%); DRC and LVS clean.

The project's own checks on the same database, in the same ``make signoff``:

=====================  ======  ==================================================================================
check                  result  figures
=====================  ======  ==================================================================================
make clock-tree        fail    insertion 2.709 ns WIDE, 2.702 ns NARROW against 2.7; skew 0.577 ns; WIDE-NARROW
                               0.007 ns. The latest pin is g_tracker[0].u_tracker.holding_address[2], as on the
                               candidate database of 82b9376
make mux-gating        pass    worst hold +0.171 ns at fast (u_narrow_gate)
scripts/xprop_sim      pass    final netlist with SDF delays
make scan-flush        pass    8 chains (7 x 658 and 259 flops)
make clock-mux-sim     pass    200 accepted switches (305 writes, 105 refused) at slow and fast; high phases
                               3.668 ns (mux) and 3.710 ns (register) at slow, 3.613 and 3.638 ns at fast; low
                               phases after a switch equal steady running; distortion +0.097 ns at the mux (slow)
make scan-en-proof     pass    4,871 endpoints captured at 35.715 ns or slower
make check-views       fail    the LEF has no TopMetal1 obstruction, which the check then expected; the reset
                               ports' setup in WIDE and NARROW (12 items, see below)
make power-narrow      pass    49.0 mW in NARROW at typical
make shift-power       pass    22.6 mW at typical, 18.9 mA a rail
make capture-timing    pass    hold +0.151 ns slow, +0.044 ns fast; crossings +0.074 ns at fast
=====================  ======  ==================================================================================

runs/signoff.csv holds this run's figures (a462260 commits them).

The fourth fix of the insertion miss
------------------------------------

c5dde70 moves each clk_core leaf whose input slew exceeds 0.25 ns at slow beside its branch driver, as
sg13g2_buf_16, in the third stage (as a5f7863 did), and then, after routing, extracts the stage's result and
repairs hold once more on that extraction where it is short of the 40 ps margin, legalizing and rerouting the
second edits the same way. It ran on the second stage's database of the clean checkout of db84b74 (its build
folder copied, ``make -o build/flow/trackers1/eco_timing.done eco NUM_CORES=10``, 14:19 to 14:33)::

    [INFO FLW-0989] ECO: clock leaf clkbuf_leaf_0_g_tracker_0__u_tracker_u_cg_tracker_u_cell_tap_3, input slew 0.347 ns, moves beside clkbuf_3_2__f_g_tracker_0__u_tracker_u_cg_tracker_u_cell_tap_3 as sg13g2_buf_16
    ECO edited   setup 0.054 ns (TNS 0.000) hold slow 0.174 ns fast 0.042 ns
    ECO routed   setup 0.055 ns (TNS 0.000) hold slow 0.141 ns fast -0.040 ns
    ECO rehold   setup 0.055 ns (TNS 0.000) hold slow 0.174 ns fast 0.043 ns
    ECO CHECK PASS: build/flow/trackers1/eco_check/closure
    CLOCK wide   insertion 2.659 ns  limit 2.7 ns  ok
    CLOCK wide   skew      0.527 ns  limit 0.6 ns  ok
    CLOCK narrow insertion 2.652 ns  limit 2.7 ns  ok
    CLOCK TREE PASS

The routed extraction showed the same -0.040 ns at the history memory's address as a5f7863's check had, and the
second pass repaired it on real parasitics. The stage's own check on its final extraction read setup +0.0547 ns
WIDE at slow and hold +0.0418 ns at fast. This was a trial on a copied build, not a run of record; the release run
below repeats it from an empty build.

Views and their check
---------------------

``make views`` on the trial's final database wrote the abstract and the nine Liberty files that a462260 commits
in views/, with two [[rebuilt]] entries; ``signoff run --only rebuilt`` on the same build passed 10 of 10.

``make check-views`` expected an obstruction on TopMetal1, which flow/write_views.tcl leaves out because the block's
only TopMetal1 shapes are the supply pins. The check now requires obstructions on Metal1 to Metal5 and none on
TopMetal1 over a supply pin; its self-test adds an obstruction over the whole block on TopMetal1 and catches it
(``make check-views-selftest``: 4 of 4 expected misses caught).

The reset ports stay a miss. rst_core_n and rst_cfg_n are bounded by ``set_max_delay -ignore_clock_latency`` in
WIDE and NARROW. In flat timing the worst path ends at a clk_cfg synchroniser (wide, slow)::

    Startpoint: rst_cfg_n (input port clocked by clk_cfg)
    Endpoint: u_clock_mux.u_rate_reset_sync.stages[0]$_DFF_PN0_ (clocked by clk_cfg)
    ...
    3.839   data arrival time   (input delay 2.149 at the reference register, 1.690 through the port's tree)
    6.857   data required time  (7.143 less recovery 0.286)
    3.018   slack (MET)

and in the view the worst arc ends at a clk_narrow register::

    Endpoint: u_block (rising edge-triggered flip-flop clocked by clk_narrow)
    7.143 max_delay, -1.789 library setup time, 2.149 data arrival
    3.206 slack (MET)

The check takes the flat path's capture latency (2.28 ns) less the wrapper's from the view's slack, which fits when
both worst paths end in one clock, as in SHIFT (within 40 ps), but not here, where they end in two: it reports
-0.86 to -2.11 ns, and the slacks as they stand differ by +0.086 to +0.188 ns. Removing the latency term was tried
and made SHIFT's reset comparison miss instead, so the term stays and the item stays in signoff/pending.

Release 1.0
-----------

A fresh clone of a462260 (c5dde70's third stage, the committed views with their [[rebuilt]] entries, the record
from the clean checkout of db84b74) ran, from an empty build folder::

    make signoff NUM_CORES=10                                          15:30:05 to 17:31:52, exit 2
    signoff run signoff/callao_nbic.toml --release -j 10 --out build/signoff/release   17:31:52 to 17:45:22, exit 0

The flow repeated the trial: the third stage moved the same leaf, its routed extraction read the same -0.040 ns and
the second pass the same +0.043 ns, and its check passed. The full run inside ``make signoff``::

    PASS  rebuilt      10 of 10 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS callao_nbic: 30 passed; not applicable: lock, frozen, levels, faults

and the release run::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  drc          3 of 3 items passed, 777 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS callao_nbic: 30 passed; not applicable: lock, frozen, levels, faults

Its figures: setup +0.055 ns WIDE, +1.787 ns NARROW, +1.713 ns SHIFT at slow; hold +0.042 ns (WIDE and NARROW at
fast), +0.044 ns SHIFT; clock-pin slew 146.65 ps; die 2,632,386 um2; 55,602 logic cells; power 60.7 mW in WIDE at
typical; IR drop 0.83 mV; DRC (main rules) and LVS clean.

=====================  ======  ==================================================================================
own check              result  figures
=====================  ======  ==================================================================================
make clock-tree        pass    insertion 2.659 ns WIDE, 2.652 ns NARROW; skew 0.527 ns; WIDE-NARROW 0.007 ns
make mux-gating        pass    worst hold +0.171 ns at fast (u_narrow_gate)
scripts/xprop_sim      pass    final netlist with SDF delays
make scan-flush        pass    8 chains
make clock-mux-sim     pass    200 accepted switches at slow and fast; high phases 3.668 / 3.711 ns (mux /
                               register) at slow, 3.613 / 3.638 ns at fast; low after a switch equal to steady
make scan-en-proof     pass    4,871 endpoints captured at 35.715 ns or slower
make check-views       fail    LEF passes; the reset ports' setup in WIDE and NARROW, 12 items (-0.852 to -2.097 ns
                               as the check reports them, +0.086 to +0.188 ns as the slacks stand)
make power-narrow      pass    49.0 mW
make shift-power       pass    22.6 mW, 18.86 mA a rail
make capture-timing    pass    hold +0.151 ns slow, +0.044 ns fast
=====================  ======  ==================================================================================

``make clock-tree-corners`` on the same database, run afterwards from the work tree: insertion 1.692 / 1.689 ns at
typical and 1.162 / 1.160 ns at fast (WIDE / NARROW), skew 0.323 and 0.230 ns. The layout picture in runs/ is this
database (``make layout-image``).

What is open: the views' reset comparison above, and DRC with the kit's extra and density rules on this GDS
(``make drc-extra``, over an hour), which has not run.

Release 1.1
-----------

Three changes follow release 1.0. ``make check-views`` missed on the reset ports because it took the flat worst
path's capture latency off the view's slack, while the view's worst arc ends at another endpoint. A Liberty arc
counts its register's clock latency inside the block, so under a bound that ignores latency the view's worst is
the endpoint with the least slack plus latency. scripts/port_slacks.tcl now finds that endpoint on both sides, and
the check compares there (b532656). The GDS gets Activ fill in the ring and macro keep-outs and TopMetal1 fill
between the straps after the merge (flow/fill_gds.py, 494af2a and earlier), and the abstract obstructs TopMetal1
over the outline less the supply straps (3802bb2 commits the renewed LEF).

The build is a clean clone of 274c239 in an empty build folder::

    make signoff NUM_CORES=10                      18:28 to 21:02, stopped after the third ECO stage
    git pull (494af2a), make signoff NUM_CORES=10  21:03 to 22:17, exit 1
    signoff run signoff/callao_nbic.toml --release -j 10 --out build/signoff/release   22:17:53 to 22:39:56, exit 0
    make drc-extra DRC_EXTRA_JOBS=4                21:13 to 23:23 (7,794 s), exit 1

The commits after 274c239 change no stage before the GDS, whose stamps held. The clone was advanced to b532656
before its ``make check-views`` ran and to 3802bb2 while its full sign-off ran. That full run read the LEF before
3802bb2 arrived::

    FAIL  rebuilt      9 of 10 items passed, 2 s
            fail views/callao_nbic.lef: differs from build/views/callao_nbic.lef
    SIGNOFF FAIL callao_nbic (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults

and the release run at 3802bb2 then gave::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lvs          11 of 11 items passed, 1198 s
    PASS  drc          3 of 3 items passed, 1310 s
    SIGNOFF PASS callao_nbic: 30 passed; not applicable: lock, frozen, levels, faults

The third ECO's check read the same slacks as in release 1.0 (setup +0.0547 ns WIDE at slow, hold +0.0418 ns at
fast), and the full run's figures equal release 1.0's within the record's 2% (18 of 18).

The fill step's log::

    fill_gds: Activ 36.59% (AFil.g at least 35%, AFil.g1 at most 55%)
    fill_gds: Activ in 12 windows of 800 um, 33.56% at (1200,400;1972.8,1200) to 38.42% at (400,800;1200,1334.34)
    fill_gds: TopMetal1 41.61% (TM1.c at least 25%, TM1.d at most 70%)
    fill_gds: wrote .../trackers1_eco/6_final.filling.gds in 55 s

==========================  ======  ============================================================================
own check                   result  figures
==========================  ======  ============================================================================
make clock-tree             pass    insertion 2.659 ns WIDE, 2.652 ns NARROW; skew 0.527 ns; WIDE-NARROW 0.007 ns
make mux-gating             pass    worst hold +0.171 ns at fast (u_narrow_gate)
scripts/xprop_sim           pass    final netlist with SDF delays; m_axis_tvalid rose 7 times, as the samples ask
make scan-flush             pass    8 chains
make clock-mux-sim          pass    305 writes, 200 accepted; high phases 3.668 / 3.711 ns (mux / register) at slow
make scan-en-proof          pass    4,871 endpoints captured at 35.715 ns or slower
make check-views            pass    pins 197 of 197; worst difference +0.023 ns (m_axis_tdata[3], slow)
make power-narrow           pass    49.0 mW
make shift-power            pass    22.6 mW, 18.86 mA a rail
make capture-timing         pass    hold +0.151 ns slow, +0.044 ns fast; setup +1.720 ns
==========================  ======  ============================================================================

The reset rows of ``make check-views`` after b532656 (WIDE, slow)::

    mode   corner port                    check       flat      view  latency     diff  status
    wide   slow   rst_cfg_n               setup      3.037     3.206   +0.190   -0.021  ok
    wide   slow   rst_core_n              setup      3.141     3.310   +0.190   -0.021  ok

Before b532656 the check compared with the flat worst (3.018 ns for rst_cfg_n, at the clk_cfg synchroniser) and
took that endpoint's latency off, and the 12 reset rows of WIDE and NARROW read -0.852 to -2.097 ns. Every reset
row of the nine views now lies within 21 ps. The views still read up to 0.188 ns more slack than the
flat worst (3.206 against 3.018 ns), which the integration notes list as a property of the Liberty arcs.

``make drc-extra`` on the filled GDS::

    FAIL  drc          3 of 5 items passed, 7794 s
            fail rule/M5.k: 1 of '5.17. M5.k: Max. global Metal5 density [%]: 60.00.' at (986.40, 667.17) in callao_nbic
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (986.40, 667.17) in callao_nbic

    Activ      Density % = 36.60%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 38.39%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 60.61%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 41.61%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Activ 36.60%, Metal2 38.39% and TopMetal1 41.61% now pass. Two rules miss. TM2.c stays, because the requirements
leave TopMetal2 to the SoC. M5.k is new to this deck's report: the ring fill of 39aa519 took Metal5 to 60.61%
against at most 60% (straps and routing 14.04%, fill 46.57%, read off the GDS). A fill trial on the third ECO's
database gave 34.40% of Metal5 fill at 0.7 um spacing, against 46.57% at 0.42 um, so the layer would stand near
48%. The fill config after 1.1 takes 0.7 um for Metal5. ``make signoff`` and ``make drc-extra`` have not run on it.

After release 1.1: Metal5 fill at 0.7 um
----------------------------------------

858eaa9 spaces the Metal5 fill at 0.7 um. The same clone, advanced to 858eaa9, reran ``make signoff NUM_CORES=10``
from the GDS stage on (22:52 to 00:06, exit 1 on the rebuilt check below), and ``signoff run`` of the extra-rule configuration with its own output
folder started on the new GDS at 23:04. Its density part reported::

    Metal5     Density % = 48.43%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

and only TM2.c among the density rules. The deck's other parts had not finished when the session's runs ended,
so the fill rules of the respaced Metal5 stand unchecked by the extra rules. The full sign-off in that
``make signoff`` passed 29 checks, DRC (main rules) and LVS among them, and failed rebuilt::

    fail views/callao_nbic_wide_fast.lib: 8 entries differ from build/views/callao_nbic_wide_fast.lib:
        callao_nbic/rst_cfg_n/timing/related_pin (clk_cfg against clk_wide), ...

write_timing_model listed the reset pins' two setup arcs in the other order on the respaced database, with the same
values, in six of the nine files. 91491f9 commits the rebuilt files, and ``signoff run --only rebuilt`` on the same
build then passed 10 of 10. The order of those arcs can thus change with a database whose timing does not, and the
rebuilt check, which compares in order, then fails until the views are renewed.
Every own check of that run passed: clock-tree (2.659 ns, skew 0.527 ns), mux-gating, xprop, scan-flush,
clock-mux-sim, scan-en-proof, check-views (worst difference +0.023 ns), power-narrow (49.0 mW), shift-power and
capture-timing.


Release 1.2
-----------

Release 1.2 is 0b3c646: the Metal5 fill at 0.7 um spacing (858eaa9), the six Liberty views renewed for the order of
the reset arcs (91491f9), and records. A fresh clone of 0b3c646 ran, from an empty build folder, with nothing
advanced or copied in between::

    make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record                   00:28 to 04:22 (3 h 54 min), exit 0
    signoff run signoff/callao_nbic.toml --release -j 5 --out build/signoff/release   03:53 to 04:32, exit 0

The release run started while the own checks of ``make signoff`` were still running, so both shared the cores.
Beside them, ``make drc-extra DRC_EXTRA_JOBS=4`` ran from 00:28 to 02:31 in the build of 858eaa9 described in the
previous section.

The third ECO stage moved the same leaf as in releases 1.0 and 1.1. Its routed extraction read hold -0.040 ns at
fast, the second pass +0.043 ns, and the stage's own check (one corner a session, on the final extraction)::

    mode     corner    setup     hold
    wide     slow     0.0547   0.1736
    wide     fast     2.8186   0.0418
    narrow   slow     1.7871   0.1736
    narrow   fast     2.8186   0.0418
    shift    slow     1.7202   0.1506
    shift    fast     2.8924   0.0442
    ECO CHECK PASS: build/flow/trackers1/eco_check/closure

(typical rows left out here). The full run inside ``make signoff``::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  lvs          11 of 11 items passed, 1545 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS callao_nbic: 29 passed; not applicable: lock, frozen, levels, faults, record

and the release run::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS callao_nbic: 30 passed; not applicable: lock, frozen, levels, faults

runs/signoff.csv is the record that the full run wrote. Against the record of db84b74 it moves setup from 0.054677
to 0.054728 ns, hold from 0.04223 to 0.041841 ns, power from 60.7417 to 60.7419 mW, cell area from 927,079 to
927,117 um2 and wire length from 2.40488e6 to 2.40477e6 um, from the ECO stages that db84b74 did not have.

Its figures: setup +0.055 ns WIDE, +1.787 ns NARROW, +2.207 ns SHIFT at slow; hold +0.042 ns (WIDE and NARROW at
fast), +0.044 ns SHIFT; clock-pin slew 146.65 ps; die 2,632,386 um2; 55,602 logic cells; power 60.74 mW in WIDE
at typical (clock 19.27 mW, registers 26.27 mW); IR drop 0.83 mV; DRC (main rules) and LVS clean; coverage 99.3%
of lines and 98.2% of branches; mutants 28 of 30, control 20 of 20. Sign-off's SHIFT setup at slow reads 2.2067 ns
(u_clock_mux.wide_enable) in both runs of this build and in release 1.1's release run. The sections above and the
README's table up to release 1.1 gave 1.712 or 1.713 ns for SHIFT, which is not that figure; the ECO check's SHIFT
row and ``make capture-timing`` read 1.720 ns here, at a reset pin (u_clock_mux.wide_enable RESET_B, from
rst_cfg_n), where sign-off's slack items name a data pin.

==========================  ======  ============================================================================
own check                   result  figures
==========================  ======  ============================================================================
make clock-tree             pass    insertion 2.659 ns WIDE, 2.652 ns NARROW; skew 0.527 ns; WIDE-NARROW 0.007 ns
make mux-gating             pass    worst hold +0.171 ns at fast (u_narrow_gate)
scripts/xprop_sim           pass    final netlist with SDF delays; m_axis_tvalid rose 7 times, as the samples ask
make scan-flush             pass    8 chains (7 x 658 and 259 flops)
make clock-mux-sim          pass    305 writes, 200 accepted at each corner; high phases 3.668 / 3.711 ns (mux /
                                    register) at slow, 3.613 / 3.638 ns at fast; low after a switch equal to
                                    steady running
make scan-en-proof          pass    4,871 endpoints captured at 35.715 ns or slower
make check-views            pass    pins 197 of 197; worst difference +0.023 ns (m_axis_tdata[3], slow)
make power-narrow           pass    49.0 mW
make shift-power            pass    22.6 mW, 18.86 mA a rail
make capture-timing         pass    hold +0.151 ns slow, +0.044 ns fast; setup +1.720 ns
==========================  ======  ============================================================================

The layout picture in runs/ is this build's final database (``make layout-image``).

``make drc-extra`` on the GDS of 858eaa9's build (the clone of the section before, at 91491f9 by then)::

    FAIL  drc          3 of 4 items passed, 7334 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (986.40, 667.17) in callao_nbic

    Activ      Density % = 36.60%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 38.39%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 48.43%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The deck ran 862 rules and the density part; TM2.c is the only miss, and M5.k left signoff/pending. The release
build's 6_final.gds is not the file that this run read. The two files have the same size (135,321,862 bytes) and
were compared record by record with a short Python reader of GDS records, run from the shell and not committed:
13,033,547 records in each, and only the payloads of 333 BGNLIB and BGNSTR records, which hold the date stamps,
differ. The reader reported one differing record when a coordinate bit of one boundary was flipped in a copy.
TM2.c stays in signoff/pending: the requirements leave TopMetal2 to the SoC, and the block draws nothing there.

Release 1.2 on a new machine
----------------------------

The machine of the earlier runs was replaced, and its build folder with it. On the new machine (15 cores), main at
e6a7e85 ran from an empty build folder. The commits after it, up to e0e4e28, change no flow input; the own checks
ran with the recipes that e0e4e28 commits, which differ only in their output folders.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make eco`` (synthesis to the GDS, the flow's 10 threads)
     - 21:56 to 23:47, 1 h 51 min
     - exit status 0; a first start had been stopped within a minute, in synthesis, and synthesis ran again
   * - ``make signoff NUM_CORES=5`` (no stage rerun), beside the ECO's stage
     - 23:49 to 00:33
     - exit status 0; SIGNOFF PASS, 31 checks, the record compared
   * - ``signoff run signoff/callao_nbic.toml --release -j 4 --out build/signoff/release``
     - 00:27 to 00:51
     - SIGNOFF PASS, 31 checks
   * - ``make release-digest``, run by the ECO's stage
     - 23:49
     - pass: the final database's DEF has release 1.2's SHA-256 (f8fbfdea...)

Both sign-off runs ended::

    SIGNOFF PASS callao_nbic: 31 passed; not applicable: frozen, levels, faults

The lock check ran and passed on this checkout, which has the shared lock beside it, so 31 checks passed against
the 29 or 30 of the earlier clean checkouts. The record passed 18 of 18 against the committed rows, with setup
+0.054728 ns, hold +0.041841 ns and 60.742 mW, the figures that release 1.2's build wrote. rebuilt passed 10 of 10,
and rtl 6 of 6.

The own checks in the same ``make signoff`` all passed with release 1.2's figures: clock tree 2.659 / 2.652 ns, skew
0.527 ns, WIDE against NARROW 0.007 ns; mux gating hold +0.173 ns (u_wide_gate) and +0.171 ns (u_narrow_gate) at
fast; four-state power-up; scan flush; clock mux test (200 accepted switches at slow and fast); scan_en proof (4,871
endpoints); check-views (worst difference +0.023 ns, m_axis_tdata[3] in WIDE at slow); NARROW power 48.999 mW; SHIFT
power 22.635 mW; capture cycle (setup +1.720 ns, hold +0.151 ns at slow and +0.044 ns at fast).

``make drc-extra DRC_EXTRA_JOBS=3`` on this build's own GDS, beside the runs above (00:02 to 01:20)::

    FAIL  drc          3 of 4 items passed, 4710 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (986.40, 667.17) in callao_nbic

    Activ      Density % = 36.60%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 38.39%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 48.43%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 41.61%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

TM2.c is again the only miss, with the densities of the run on 858eaa9's GDS, so that result now stands on a
release build's own GDS too. TM2.c stays in signoff/pending.

So the final database rebuilds from the committed files on another machine; the GDS was not compared with the
earlier one. The ECO's rebuild on the same machine is in runs/saturation_count_trackers1.rst, "Release 1.3 on a
new machine".

Release 1.4
-----------

Release 1.4 is the RTL of release 1.3 (the saturation count, now in rtl/) with the mends of eight failing cases
(design review, section Release 1.4), laid out anew from synthesis. It was built in this machine's build folder,
stage by stage as the flow changed, not from a clean checkout.

Synthesis first ran with the stock front end. Sign-off's rtl check on that placement database failed as it had on
every build of release 1.3: 48 registers of u_estimator.partial_high[1] and partial_low[1] differed and 47 of
partial_high[0] had no partner. The canonical RTLIL shows the cause::

    memory width 25 size 8 \partial_high

read_slang turns every unpacked array into a memory, and Yosys maps the estimator's partial products four words to
a row, so the netlist register partial_high[0][25] holds the RTL's partial_high[1][0]. With
``SYNTH_SLANG_ARGS = --no-implicit-memories`` (flow/synth.mk) the arrays stay registers, with 55,440 logic cells
against 55,095, and the same check on the new synthesis passed::

    PASS  rtl          7 of 7 items passed, 259 s
            note: not a full proof: 132 of 17514 compare points rest on 20000 random cycles

The flow then ran to the routed database with no overflow (Metal2 47.7%, Metal3 44.7% at global route), a
global-route estimate of -0.68 ns after repair and no DRC after detailed routing. The first ECO stage repaired to
+0.035 ns setup and +0.040 ns hold on its estimate, and its own check on the rerouted extraction read::

    wide     slow    -0.0178   0.0362
    wide     fast     2.4969  -0.0240
    ECO CHECK FAIL: build/flow/trackers1/eco_check/structure

Each stage repairs on the extraction of the one before, so the checks of the first two stages now report a
negative slack without stopping the flow, and the last stage's check and the final one still stop it. The second
stage read -0.0259 ns and the third -0.0102 ns, each time at u_estimator.filter_sum[42] with every other endpoint
at +0.187 ns or more. The path showed why no sizing reached it::

    0.066    0.000    4.411 ^ rebuffer20801/A (sg13g2_buf_2)
    ...                                                        38 single-load buffers in series
    0.043    0.000    8.970 ^ _196400_/B_N (sg13g2_nor2b_2)
                                         -0.010   slack (VIOLATED)

The global-route repair had rebuffered the side branch of a net again and again. The 38 buffers lie within 30 um
of each other and make 4.5 ns of the path. The third stage now cuts every such chain to its first buffer (27
chains, 212 buffers) by moving the loads. remove_buffers stopped with GRT-0703 inside the incremental global route,
so the loads are reconnected and the rest of the chain is deleted. The stage's check then passed::

    ECO chains   setup 0.216 ns (TNS 0.000) hold slow 0.225 ns fast 0.043 ns
    ECO routed   setup 0.226 ns (TNS 0.000) hold slow 0.141 ns fast -0.033 ns
    ECO rehold   setup 0.226 ns (TNS 0.000) hold slow 0.225 ns fast 0.041 ns
    mode     corner    setup     hold
    wide     slow     0.2254   0.2251
    narrow   slow     1.3141   0.2251
    shift    slow     0.6052   0.1953
    wide     fast     2.4957   0.0409
    ECO CHECK PASS: build/flow/trackers1/eco_check/closure

.. list-table::
   :header-rows: 1

   * - figure
     - first ECO stage
     - third stage, chains kept
     - third stage, chains cut
   * - setup, WIDE at slow
     - -0.018 ns
     - -0.010 ns
     - +0.225 ns
   * - hold, every mode at fast
     - -0.024 ns
     - +0.041 ns
     - +0.041 ns
   * - rebuffer cells in the database
     - 909
     - 909
     - 697

The first stage was not repeated after the change of the checks. Its outputs were those of the same run, whose
check had failed only on slack, so its done file was set by hand. A clean rebuild runs it as the Makefile says.

Port and register figures
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures that the interface and specification now give came from a scratch testbench around the RTL (Verilator,
not kept in the repository), with clk_cfg at 14.2937 ns so that its phase drifts against both converter clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - WIDE
     - NARROW
   * - core access, address handshake to BVALID or RVALID (400 accesses)
     - 7 cycles
     - 7 cycles
   * - refused core access, unaligned address (40 each)
     - 3 cycles
     - 3 cycles
   * - clock reported absent, clk_cfg edge after the last rising edge (60 stops)
     - 17 to 19
     - 17 to 19
   * - longest stop that never held the core, shortest that always did (40 trials a length)
     - 29 and 31 periods
     - 22 and 25 periods
   * - old samples after an applied DELAY or TRACKER_ENABLE write (30 each)
     - 2 cycles
     - 2 cycles
   * - FREQ_0 writes taken by an update that started in the applying cycle (400 writes)
     - 0
     - 0

After power-up the sample at the fifth rising edge of clk_wide after the pins rise was sample 0 in 40 trials, and
after rst_core_n alone the sample at the third.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/callao_nbic.toml -j 8 --record`` on the final database (in a worktree of 640e26b with this
build folder) wrote runs/signoff.csv and ended::

    FAIL  clocks       21 of 24 items passed, 942 s
            fail slew/wide/typ_1p20V_25C: 307.17 ps (at most 150), u_clock_mux.u_wide_reset_sync.stages[0]$_DFF_PN0_/CLK; 10 of 5006 pins over
    PASS  rtl          7 of 7 items passed, 1386 s
    SIGNOFF FAIL callao_nbic (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record

The ten pins are the converter-clock flops of the clock mux, placed at the die's centre, about 1.3 mm from
u_wide_buf and u_narrow_buf at (22.6, 22.7) um. Every own check passed on the same database: clock tree (2.662 ns
WIDE, 2.659 ns NARROW, skew 0.476 ns), mux gating (+0.169 ns hold at fast), four-state power-up, scan flush (8
chains), clock mux test (high phases 3.668 / 3.691 ns at slow), scan_en proof (4,952 endpoints), check-views, NARROW
power 49.76 mW, SHIFT power 23.11 mW (19.26 mA a rail) and the capture cycle (setup +0.605 ns, hold +0.195 ns slow
and +0.041 ns fast).

Cases added after that run, for three survivors of its mutant check (the held bundle written by a refused access,
the core's seen-low flag toggling, the wait after a clk_cfg reset skipped), catch each survivor on a mutated copy
and fail on the design itself::

    write met by a 1.0 ns core reset 0.0 clk_cfg cycles after its handshake answered OKAY, and LOCK_THRESHOLD reads 1000 after the reset
    read of DELAY 5 clk_cfg cycles after a clk_cfg reset in a clock stop near 2.5 cycles after a write's handshake answered OKAY with 291, expected OKAY with 512

A core reset that ends before the crossing raises the request is unseen by the crossing and over before the core
sees the request (70 of 80 trials), and a core clock stopped too briefly to hold the core keeps the cut write's
request in the core's synchronizer over a clk_cfg reset, so its acknowledge comes after the crossing has gone idle
(5 of 210 trials). Both need RTL changes. With the registers run failing, sign-off's coverage and mutant checks
cannot score, so all three stand in signoff/pending.

Release 1.5
-----------

Release 1.5 is release 1.4's RTL with two more mends of the crossing and a fix of the clock mux's placement, laid
out anew from synthesis in this machine's build folder (flow inputs at f1a646b). The registers run's cases of the
last release failed on release 1.4's RTL::

    write met by a 1.0 ns core reset 0.0 clk_cfg cycles after its handshake answered OKAY, and LOCK_THRESHOLD reads 1000 after the reset
    read of DELAY 5 clk_cfg cycles after a clk_cfg reset in a clock stop near 2.5 cycles after a write's handshake answered OKAY with 291, expected OKAY with 512

Both had one cause: the crossing learned of a reset of the other domain only through a synchronized level, which a
short pulse or a stopped clock can pass by. Every core reset now opens a reset round, which the core holds until
clk_cfg has cancelled what it had in flight and echoed the round, and a clk_cfg reset leaves the request raised
until the core has answered it (specification, section Configuration crossing). With that RTL the registers run
passed, and the unit testbench of the crossing gained sweeps of short core resets, pairs of resets, queued accesses
and clk_cfg reset followers. One of them, a queued access behind a stopped clock, found a fault that release 1.4's
RTL has too::

    queued access behind a stopped clock, resumed 57.00 cycles later: answered SLVERR by the time-out, then every core access refused

The queued access timed out after the crossing had gone idle, and the recovery it set was cleared only on the way
into idle. The crossing now stays in RELEASE while an access is queued (f1a646b). The first layout of this RTL was
stopped in its ECO stages when the fault was found, and the flow was run again from synthesis.

Release 1.4's clock-pin slew miss (307 ps) came from the placer. Nothing held the converter-clock flops of the clock
mux, and they followed their data nets to the die's centre, 1.3 mm from their clock buffers, on an unbuffered
clock net. The floorplan script now places the eleven flops of each converter clock in its buffer's row, beside the
buffer (flow/clock_mux.tcl)::

    [INFO FLW-0934] 11 wide converter flops placed beside u_clock_mux.u_wide_buf, row ends at 193.92 um
    [INFO FLW-0934] 11 narrow converter flops placed beside u_clock_mux.u_narrow_buf, row ends at 193.92 um

The routed database's clock-slew findings at typical then listed only four SRAM clock pins (at most 0.179 ns),
which the first ECO stage repairs as before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - logic cells after synthesis, buffers aside
     - 55,440
     - 55,625
   * - global route, overflow and WNS after repair
     - 0, -0.68 ns
     - 0, -0.31 ns
   * - detailed route DRC
     - 0
     - 0
   * - first ECO stage, setup WIDE slow and worst hold
     - -0.018 ns, -0.024 ns
     - +0.208 ns, +0.015 ns
   * - second stage
     - -0.026 ns, not recorded
     - +0.207 ns, +0.012 ns
   * - third stage (rebuffer chains cut)
     - +0.225 ns, +0.041 ns (27 chains, 212 buffers)
     - +0.199 ns, +0.045 ns (27 chains, 156 buffers)
   * - third stage with the memory input buffers
     - \-
     - +0.199 ns, +0.004 ns (4 buffers)

``signoff run signoff/callao_nbic.toml -j 8 --record`` on that first final database (in a worktree of a39b1d9 with
this build folder) gave SIGNOFF FAIL with 29 checks passing and one failing::

    FAIL  electrical   25 of 28 items passed, 309 s
            fail slew/wide/slow_1p08V_125C: 2 pins over; worst u_delay_line.g_bank[2].u_bank.u_macro/A_DIN[21] 0.6684 ns (at most 0.5952), u_estimator.u_coef_ram.u_macro/A_DIN[1] 0.6227 ns (at most 0.5952)
    PASS  clocks       24 of 24 items passed, 440 s

The first pin is driven by a hold buffer (sg13g2_buf_2) that also carries four antenna diodes, the second by a delay
cell (sg13g2_dlygate4sd3_1). The flow's own timing of that database read the same slews, and repair_design on it
reported four slew violations and changed nothing::

    [INFO RSZ-0034] Found 4 slew violations.

So the third stage now extracts its result once more and puts a buffer (sg13g2_buf_4) beside each memory input
over 0.536 ns, the memories' 0.5952 ns less the stage's 10% slew margin, then legalizes and reroutes::

    [INFO FLW-0993] ECO: g_tracker[0].u_tracker.u_history_ram.u_macro/A_DIN[44] at 0.551 ns gets a buffer
    [INFO FLW-0993] ECO: u_delay_line.g_bank[2].u_bank.u_macro/A_DIN[21] at 0.668 ns gets a buffer
    [INFO FLW-0993] ECO: u_estimator.u_coef_ram.u_macro/A_DIN[1] at 0.623 ns gets a buffer
    [INFO FLW-0993] ECO: u_estimator.u_coef_ram.u_macro/A_DIN[0] at 0.573 ns gets a buffer

The stronger edge took hold at the second of those pins from +0.045 ns to +0.004 ns at fast, since the hold repair
had counted on the slow edge. It is still positive, and the stage runs no hold repair after these buffers.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/callao_nbic.toml -j 10 --record`` on the final database (in a worktree of 3a63bec with this
build folder) wrote runs/signoff.csv and ended::

    PASS  electrical   28 of 28 items passed, 301 s
    PASS  slack        69 of 69 items passed, 306 s
    PASS  clocks       24 of 24 items passed, 439 s
    PASS  rtl          7 of 7 items passed, 987 s
            note: not a full proof: 138 of 17529 compare points rest on 20000 random cycles
    SIGNOFF PASS callao_nbic: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup at slow, WIDE / NARROW / SHIFT
     - +0.225 / +1.314 / +0.539 ns
     - +0.198 / +1.931 / +0.456 ns
   * - worst hold (fast)
     - +0.041 ns
     - +0.004 ns
   * - clock-pin slew at typical
     - 307.17 ps
     - 130.53 ps
   * - memory input slew at slow (first final database, then final)
     - within the limit
     - 0.668 ns, then within 0.5952 ns
   * - WIDE power at typical
     - 61.66 mW
     - 62.39 mW
   * - logic cells, buffers aside
     - 55,434
     - 55,599

Every own check passed on the same database: clock tree (2.685 ns WIDE, 2.676 ns NARROW, skew 0.482 ns), mux gating
(+0.149 ns hold at fast), four-state power-up, scan flush (8 chains), clock mux test (high phases 3.669 / 3.695 ns
at slow), scan_en proof (4,957 endpoints), check-views, NARROW power 50.29 mW, SHIFT power 23.00 mW (19.17 mA a
rail) and the capture cycle (setup +0.264 ns, hold +0.203 ns slow and +0.045 ns fast). Not run on this build:
``make drc-extra``, ``signoff run --release`` and a rebuild from a clean checkout.

Figures for the integration notes and the interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The integration notes take release 1.5's figures from the runs above and from the report of the same sign-off run
(its ir check: VDD 0.931 mV worst, VSS 0.816 mV worst; its port-budget reference: clk_core 2.355 ns WIDE and 2.348 ns
NARROW at slow; port skew 0.259 ns). ``make clock-tree-corners`` was run on the same final database for the typical
and fast rows, which it reports in that order (WIDE shown; NARROW is within 0.004 ns)::

    CLOCK wide   insertion 1.696 ns  limit 2.7 ns  ok
    CLOCK wide   skew      0.299 ns  limit 0.6 ns  ok
    CLOCK wide   insertion 1.147 ns  limit 2.7 ns  ok
    CLOCK wide   skew      0.203 ns  limit 0.6 ns  ok

The interface's bound on core accesses after a core reset comes from a probe of the crossing's unit testbench
(nbic_cdc with nbic_regs' request cadence, one request at most every five clk_cfg cycles) in WIDE and NARROW core
timing. For each trial it recorded the last clk_cfg edge after the rise of rst_core_n at which the crossing would
refuse a request. It swept resets of 1 ns to 80 clk_cfg cycles, with no access in flight, with a read or a write in
flight (including resets long enough for the time-out), and with a second 1 ns reset just after the first round
opened. A second build ran every synchronizer and the core's reset synchronizer with a third stage, which models
each of them resolving a cycle late. The request reaches the crossing two edges after the address handshake.

.. list-table::
   :header-rows: 1

   * - case
     - last refused edge, simulation (WIDE / NARROW)
     - the same, every synchronizer a cycle late
   * - no access in flight
     - 5 / 6
     - 7 / 9
   * - an access in flight, time-out in the reset
     - 16 / 17
     - 20 / 23
   * - a second reset in the round
     - 18 / 18
     - 23 / 25
   * - time-out in the hold of a stopped clock, from the end of the hold
     - 16 / 17
     - 20 / 22

No request taken after the last refused edge was answered SLVERR. So an access whose address handshake comes 20
clk_cfg cycles after the rise is taken in simulation, and one at 24 cycles with every synchronizer late, which are
the interface's figures. The probe is not among the repository's tests, and it is not part of any CI run.
Without the hold of a stopped clock, which the block always applies after 16 clk_cfg cycles of stop, the crossing's
own assertions fired on stops longer than the time-out. That case cannot occur in the block and was not pursued.
