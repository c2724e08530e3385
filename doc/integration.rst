callao-nbic integration notes
=============================

callao-nbic is the narrowband interference canceller of one receive beam. It sits between the beam's
down-converter, on its west edge, and the channelizer, on its east edge, takes one complex sample per clock and
returns the same stream with the assigned interferer removed. The processor places the hardened block four times,
once per beam, as a hard macro. This page is for the team that places the four copies. Ports, registers and
protocols are specified in the callao-nbic interface, and the design behind them in the callao-nbic specification.

Every figure below names the database or run it came from. The block handed over is release 1.5, built stage by
stage on one machine from the flow inputs of f140f6d, with its views written from that final database and committed
at 3a63bec. ``signoff run --record`` on that database gave SIGNOFF PASS (30 checks), with setup +0.198 ns and
hold +0.004 ns, and every own check passed on it (run record "Release 1.5"). Release 1.5 was not rebuilt from a
clean checkout, and ``signoff run --release`` was not run on it. Figures that were not measured on release 1.5 say
so. The misses listed at the end stand open.

Block and views
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline (LEF SIZE)
     - 1,972.80 x 1,334.34 um, 2.632 mm2, so the four copies take 10.53 mm2
   * - core rows
     - 1,932.48 x 1,288.98 um from (20.16, 22.68), which leaves a ring without cells inside the outline
   * - class
     - BLOCK, origin at the south-west corner of the outline
   * - signal pins
     - 197, on Metal2 (north and south) and Metal3 (west and east)
   * - supply pins
     - VDD and VSS, 26 TopMetal1 straps each, running north-south
   * - SoC layers over the block
     - TopMetal2 only
   * - fill
     - Metal1 to Metal5 in the database, drawn by the supply step since 47a0b64. Activ and TopMetal1 in the GDS
       alone, added after the merge by flow/fill_gds.py. None on TopMetal2, whose density the SoC's fill must
       bring up.
   * - corners
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, the SRAMs' fast view at -55 C)

``make views`` writes the views from the final database and its extraction. The LEF and the nine Liberty files
are also copied to views/, where they are kept under version control. Those in views/ are release 1.5's. The folder
views/saturation_count holds the views of release 1.3, an ECO on release 1.2's database that was never signed off,
and is kept only as that release's record. It does not describe the block handed over.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - abstract
     - views/callao_nbic.lef
     - outline, pins as placed with their antenna areas, supply straps, obstructions on Metal1 to Metal5 open only
       in front of the signal pins, and on TopMetal1 off the straps
   * - timing models
     - views/callao_nbic_MODE_CORNER.lib
     - WIDE, NARROW and SHIFT at slow, typical and fast, each written in a session with one corner loaded
   * - layout
     - build/views/callao_nbic.gds
     - with the SRAM layouts merged, as sign-off reads it
   * - netlists
     - build/views/callao_nbic.v, callao_nbic.pg.v
     - without supplies, and with supplies and every cell for LVS
   * - parasitics
     - build/views/callao_nbic_CORNER.spef
     - one extraction, scaled to each corner's capacitance
   * - constraints
     - build/views/callao_nbic_MODE.sdc
     - each mode's constraints as sign-off reads them, with the port budgets resolved to register clock pins

Every signal pin of the abstract carries its antenna data for the SoC's antenna check, on the pin's own layer. An
input's ANTENNAGATEAREA is the sum of the kit's gate areas of the cell pins that its net reaches inside the block,
and an output's ANTENNADIFFAREA is that of its driver. Where the flow put an sg13g2_antennanp diode on an input's
net, the diode's area is given as the input's ANTENNADIFFAREA too. The eight stream input bits that the block does
not use (s_axis_tdata[15:12] and [31:28]) reach no gate and state a gate area of 0. ``make views`` rejects an
abstract in which an input has no gate area or an output no diffusion area, or in which either figure is 0 while
the database has gates, drivers or diodes on the pin's net.

.. list-table:: Antenna data of the abstract (release 1.5's final database)
   :header-rows: 1

   * - pins
     - count
     - ANTENNAGATEAREA (um2)
     - ANTENNADIFFAREA (um2)
   * - inputs
     - 106
     - 0.1092 to 1.6432
     - 2.0154 on the 7 with one diode (scan_en and scan_in[1] to [6]), 4.0308 on scan_in[7], which has two
   * - unused inputs
     - 8
     - 0
     - \-
   * - outputs
     - 83
     - \-
     - 0.2992 (tie cells of s_axil_bresp[0] and s_axil_rresp[0]) to 1.4136

The gate area is stated on the pin's layer even where the block reaches the gate through a higher metal, which
can only make the SoC's check stricter. The block's own wiring on a pin's net is not stated (the abstract
has no ANTENNAPARTIALMETALAREA), so the SoC's check counts only its own metal. The block passes its own antenna
check with that wiring.

``make check-views`` compares the abstract's pins with the interface, its antenna data and obstructions with the
final database, and each Liberty file's port slacks with flat timing of the same database. On release 1.5 the pins
matched and every port slack agreed to within 22 ps.
The reset ports in WIDE and NARROW are compared at the endpoint that the view's worst arc stands for, which is not
the flat worst (see Known misses).

Release 1.5 against release 1.2
-------------------------------

Release 1.2 is the block handed over before this one. Release 1.5 keeps its boundary and changes what lies behind
it:

- The outline, the signal pins and the supply straps are release 1.2's, position for position and layer for layer,
  so a SoC floorplan and route made with release 1.2's abstract stand. The antenna data differ (see above).
- SATURATION_COUNT, a read-only core register at 0x118, counts the output samples with I or Q saturated since the
  last read (the callao-nbic interface, section Saturation count). On a release 1.2 block a read of 0x118 is
  refused with SLVERR, so software can tell the two apart.
- After a core reset, core accesses are refused for longer than on release 1.2, until the reset's round has closed
  (see Resets and stopped clocks and the callao-nbic interface, section Register access).
- The block was laid out anew, so the timing models, the clock tree figures and the scan chain lengths below are
  release 1.5's, and test patterns for release 1.2 do not fit it.

Outline and orientation
-----------------------

Every clock pin and the core reset enter at the south-west corner, where the beam's clocks arrive from the
down-converter, and the stream input faces the down-converter on the west edge. In the abstract the five pins
clk_wide, clk_narrow, clk_cfg, clk_scan and rst_core_n sit on the south edge with centres from x = 30.00 to
33.84 um, 0.96 um apart. The table follows them through each orientation.

.. list-table::
   :header-rows: 1

   * - orientation
     - clock pins (centres)
     - clock corner
     - stream input
     - AXI4-Lite
     - allowed
   * - R0
     - x = 30.00 to 33.84, y = 0
     - south-west
     - west edge
     - north edge
     - yes
   * - MX
     - x = 30.00 to 33.84, y = 1,334.34
     - north-west
     - west edge
     - south edge
     - no
   * - MY
     - x = 1,938.96 to 1,942.80, y = 0
     - south-east
     - east edge
     - north edge
     - no
   * - R180
     - x = 1,938.96 to 1,942.80, y = 1,334.34
     - north-east
     - east edge
     - south edge
     - no

Only R0 keeps the clock pins at the south-west corner. MX keeps them on the down-converter's side but moves them to
the north-west corner, where the beam's clocks do not arrive. MY and R180 turn the clock corner and the stream input
away from the down-converter. The rotations by 90 degrees are not offered, because the block's rows and routing
directions would turn with them. Every copy is therefore placed R0.

Halo and keep-outs
------------------

The core rows stand 20.16 um inside the west and east edges of the outline and 22.68 um inside the north and south
edges. That ring holds no cells, only the routes to the pins, so the SoC can place its own cells up to the outline.
No further placement halo has been derived for the block. The routes to the pins need room in front of each pin
group, on the pin's layer:

.. list-table::
   :header-rows: 1

   * - pin group
     - edge
     - span (um)
     - layer
   * - clocks and rst_core_n
     - south
     - x = 29.90 to 33.94
     - Metal2
   * - scan
     - south
     - x = 83.66 to 100.18
     - Metal2
   * - stream input
     - west
     - y = 636.83 to 663.91
     - Metal3
   * - stream output
     - east
     - y = 395.75 to 422.83
     - Metal3
   * - AXI4-Lite, irq and rst_cfg_n
     - north
     - x = 1,838.54 to 1,941.46
     - Metal2

The abstract obstructs Metal1 to Metal5 over the whole outline, so the SoC can route nothing over the block below
TopMetal2. The only openings are in front of the signal pins, on each pin's own layer: the pin grown by the spacing
that the layer keeps to a wide shape (0.21 um on Metal2 and Metal3), and reaching the outline, so that a route enters
from outside the block. A Metal2 pin of 0.20 x 0.72 um on the south edge thus sits in an opening of 0.62 x 0.93 um.
Each layer's obstruction is the outline less these openings, in as few rectangles as that shape needs: 134 on
Metal2, 69 on Metal3 and one each on Metal1, Metal4 and Metal5. ``make views`` rejects an abstract in which any of
these layers is open more than 1 um from a pin on it, or an obstruction comes closer to a pin than the layer's
minimum spacing.

On TopMetal1 the block has its supply straps, which are the VDD and VSS pins, and fill in the gaps between them,
which only the GDS holds. The abstract obstructs TopMetal1 over the whole outline except the pins, so the SoC joins
the pins from TopMetal2 through TopVia2 and draws no TopMetal1 over the block. The fill keeps 3 um from the straps
and the outline, but the obstruction reaches both, because the fill needs 3 um from any other TopMetal1 (TM1Fil.c)
and a router keeps only the layer's spacing of 1.64 um from an obstruction. ``make views`` stops if a net other
than VDD and VSS has a shape on TopMetal1. The SoC's own routes over the block belong on TopMetal2, where the block
draws nothing.

Pins
----

The tables below are generated from the abstract by ``make pin-table`` (scripts/pin_table.py). The coordinate along
an edge is the pin's centre, and the other coordinate is that of the outline. Consecutive bits of a bus at one
pitch share a row.

.. include:: generated/pins.rst

Supplies and IR drop
--------------------

The SoC's grid connects to the block's TopMetal1 straps from TopMetal2. Each rail has 26 straps, 4.00 um wide at a
75.60 um pitch, running north-south over the core from about y = 22 to y = 1,312 um. The VSS straps are centred at
x = 33.76 + 75.60 k um and the VDD straps 8.00 um east of them, for k = 0 to 25. Every strap of both rails must be
connected, because the block's own drop below was computed with all 26 of each rail fed.

.. list-table:: Rail current at the typical corner (1.20 V)
   :header-rows: 1

   * - mode
     - power
     - current on each of VDD and VSS
     - source
   * - WIDE
     - 62.4 mW
     - 52.0 mA
     - sign-off power, release 1.5 run
   * - NARROW
     - 50.3 mW
     - 41.9 mA
     - ``make power-narrow`` (sign-off's power check in NARROW), release 1.5
   * - SHIFT
     - 23.0 mW
     - 19.2 mA
     - ``make shift-power``, release 1.5

The requirement allows a static drop of 3% per rail from the processor's supply to the cells, and the block's own
drop adds to that of the processor's grid. In release 1.5's sign-off run, the ir check passed at 0.078% of the
supply with the WIDE workload's 62.4 mW and the 26 straps of each rail as the feeds (VDD 0.931 mV worst and 0.155 mV
average, VSS 0.816 mV worst and 0.156 mV average). We claim 0.1% per rail for the block, which leaves 2.9% (34.8 mV
at 1.20 V) for the processor's grid up to the TopMetal1 straps of each copy. The margin over 0.078% covers the
higher current at the fast corner, which has not been analysed.

Clocks
------

clk_core is the glitch-free mux of clk_wide and clk_narrow followed by the scan mux, and its tree starts at that
mux in the south-west corner. The down-converter budgets clk_core's insertion once for both sample-rate modes, so
the figures below are what it must allow for. Insertion is the latest arrival of a rising clk_core edge at any
register or SRAM clock pin, with the 5% late derate, measured from an ideal edge at the input of the
sg13g2_buf_8 that the constraints assume drives the clock pin. The limits are 2.7 ns of insertion and 0.6 ns of
skew in each mode, and WIDE within 0.2 ns of NARROW.

.. list-table:: clk_core on the final database of release 1.5
   :header-rows: 1

   * - corner
     - mode
     - insertion (ns)
     - earliest pin (ns)
     - skew (ns)
     - mean arrival at registers (ns)
   * - slow
     - WIDE
     - 2.685
     - 2.203
     - 0.482
     - 2.355
   * - slow
     - NARROW
     - 2.676
     - 2.195
     - 0.482
     - 2.348
   * - typical
     - WIDE
     - 1.696
     - 1.397
     - 0.299
     - 1.492
   * - typical
     - NARROW
     - 1.692
     - 1.393
     - 0.299
     - 1.487
   * - fast
     - WIDE
     - 1.147
     - 0.944
     - 0.203
     - 1.012
   * - fast
     - NARROW
     - 1.144
     - 0.941
     - 0.203
     - 1.010

The slow rows are ``make clock-tree`` on release 1.5's final database and its extraction at maximum RC (WIDE against
NARROW 0.008 ns). The typical and fast rows are ``make clock-tree-corners`` on the same database, the same arrival
script with one corner loaded and the extraction at that corner's scale. The mean arrival is sign-off's port-budget
reference (the registers' arrival midway between early and late) from release 1.5's sign-off run. In SHIFT that
reference is 2.173, 1.377 and 0.938 ns for clk_core at slow, typical and fast, and 2.123, 1.298 and 0.837 ns for
clk_scan at the clk_cfg tree.

clk_cfg has an ordinary tree of its own, with a mean arrival of 2.023 ns at slow, 1.235 ns at typical and 0.792 ns
at fast in the same run. In steady running the mux cells and the tree shorten clk_core's low phase by about 0.1 ns
at a register at the slow corner (the specification, section Clock mux). On release 1.5, ``make clock-mux-sim``
measured a high phase of 3.669 ns at the mux and 3.695 ns at a register at slow.

Port budgets
------------

The budgets are the share of each clock period left to the neighbour, outside the block. They count from the mean
arrival of the port's clock at the block's registers. An input must be at its pin at most the budget after that
arrival and must not change before it (every minimum is 0 ns). An output is at its pin early enough to leave the
neighbour the budget, and does not change before that arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - WIDE
     - NARROW
     - SHIFT
   * - s_axis_tdata, s_axis_tvalid (in)
     - west
     - clk_core
     - 2.9 ns (40%)
     - 3.6 ns (40%)
     - 20 ns
   * - m_axis_tdata, m_axis_tvalid (out)
     - east
     - clk_core
     - 3.6 ns (50%)
     - 4.5 ns (50%)
     - 20 ns
   * - s_axil_* and irq
     - north
     - clk_cfg (clk_scan in SHIFT)
     - 6.4 ns
     - 6.4 ns
     - 20 ns
   * - scan_in[0:6], scan_out[0:6]
     - south
     - clk_core from clk_scan
     - held low
     - held low
     - 20 ns
   * - scan_in[7], scan_out[7]
     - south
     - clk_scan at the clk_cfg tree
     - held low
     - held low
     - 20 ns
   * - rst_core_n, rst_cfg_n
     - south-west, north
     - clk_core, clk_cfg
     - asynchronous
     - asynchronous
     - 20 ns
   * - scan_mode, scan_en
     - south
     - \-
     - held low
     - held low
     - held high

The budgets assume an sg13g2_buf_4 driving each input, an sg13g2_buf_8 driving each clock pin, 20 fF on each
output and 50 fF on m_axis for the distant channelizer. Outside SHIFT the resets are asynchronous, because
their release passes synchronizers, and the block bounds its own reset paths to 7.143 ns. On release 1.5's final
database, sign-off's clocks check found every port register's clock close enough to that mean arrival (its port
skew figure is 0.259 ns).

In functional use the SoC must hold clk_scan, scan_mode, scan_en and scan_in low. The constraints of WIDE and
NARROW assume so, and with scan_mode low every scan_out is held low.

Resets and stopped clocks
-------------------------

Both resets assert asynchronously and are released through synchronizers. At power-up the SoC must assert
rst_core_n and rst_cfg_n together, since only a reset of both domains returns RATE to WIDE and resets the clock
mux's clk_cfg logic (the interface, section Local registers, and the specification, section Clock mux). With
both converter clocks running, the core reset ends five clk_wide cycles after the reset pins rise, and the sample
presented at the fifth rising edge of clk_wide after the reset pins rise is sample 0 (the specification, section
Resets). The four-state power-up on release 1.5's final netlist, with SDF delays, measured the same five cycles.

.. list-table::
   :header-rows: 1

   * - event
     - what the neighbours see
     - interface section
   * - rst_core_n alone
     - m_axis_tvalid is low and s_axis is ignored until two clk_core edges after rst_core_n rises, and a sample
       presented in the third cycle is sample 0. Core register accesses answer SLVERR until the reset's round
       has closed, at most 24 clk_cfg cycles after rst_core_n rises. clk_core keeps running.
     - Stream, Register access
   * - rst_cfg_n alone
     - The stream continues sample for sample. The AXI4-Lite port takes nothing until two clk_cfg edges after
       rst_cfg_n rises, and a transfer presented earlier waits.
     - Register access
   * - rate switch
     - The data path restarts and drops input samples, and the output returns D + 8 cycles after the first
       restarted sample. A switch takes at most 24 clk_cfg cycles after the RATE response, or 48 when the source
       being left has stopped.
     - Stream, Local registers
   * - a converter clock stops
     - It is reported absent from the 17th to 19th clk_cfg rising edge after its last rising edge (the 20th when
       a synchronizer resolves late), and present within 6 cycles of its return. A stop of the clock in force of
       at most 13 clk_cfg cycles never holds the core, and one of 16 or more always does.
     - Local registers
   * - the source in force stops
     - The core is held in reset until a clock runs for it again, and its registers return to their reset
       values.
     - Requests that meet
   * - core access with clk_core stopped
     - The access answers SLVERR at most 64 clk_cfg cycles after the address handshake, so the port never
       hangs.
     - Register access

Software must therefore write the core registers again after the source in force has stopped and returned, as
after a core reset.

Scan
----

Every flop outside the clock mux is on one of eight chains. In SHIFT (scan_mode and scan_en high) both trees run
from clk_scan at 25 MHz, every SRAM is disabled, the clock gates pass the clock and the reset synchronizers pass
their pins straight through, so the tester controls both resets. The mux's 60 flops are on no chain.

.. list-table::
   :header-rows: 1

   * - chain
     - input, output
     - flops
     - tree in SHIFT
   * - 0 to 5
     - scan_in[k], scan_out[k]
     - 671 each
     - clk_core, from clk_scan through the core scan mux
   * - 6
     - scan_in[6], scan_out[6]
     - 665
     - clk_core, from clk_scan through the core scan mux
   * - 7
     - scan_in[7], scan_out[7]
     - 260
     - clk_cfg, from clk_scan through the cfg scan mux

``make scan-flush`` traced the chains on release 1.5's final netlist and shifted patterns through every one of them.
A pattern takes 671 shift cycles, 26.8 us at 25 MHz. The capture cycle (scan_mode high, scan_en low) is not a
signed-off mode. ``make capture-timing`` times it at 40 ns at the slow and fast corners (callao-nbic constraints and
exceptions, section Open points). The change of scan_en between shift and capture is timed in no mode, and a proof
in the flow shows that every register it reaches runs from clk_scan in test.

Power
-----

Sign-off's power check ran the testbench's sustained workload (WIDE, one sample per clk_core cycle at 7.143 ns,
98 us simulated) on release 1.5's final netlist, with its extraction, at the typical corner. Both converter clocks
ran in that workload, clk_narrow only into the mux's own flops. It gave 62.4 mW, which breaks down as follows.

.. list-table:: WIDE, typical corner, release 1.5's sign-off run
   :header-rows: 1

   * - part
     - power (mW)
   * - registers (5,011)
     - 26.8
   * - clock tree buffers
     - 20.3
   * - other logic
     - 11.6
   * - SRAMs (6)
     - 3.6
   * - leakage, included above
     - 0.013
   * - total
     - 62.4

The NARROW workload (``+test=workload_narrow``) plays the same tones over noise at 112 MHz. On release 1.5's final
database, ``make power-narrow`` (sign-off's power check in NARROW) gave 50.3 mW (clock 16.4 mW, registers 21.7 mW,
other logic 9.3 mW, SRAMs 2.9 mW). SHIFT power, from 400 cycles of random shifting through every chain with both
converter clocks running, is 23.0 mW there (``make shift-power``: registers 10.8 mW, other logic 7.2 mW, clock tree
4.6 mW, SRAMs 0.4 mW). Neither simulation has gate delays, so glitches are not counted. The slow and fast corners
have not been run.

Constraint files
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - block constraints
     - as signed off
     - timing models
   * - WIDE
     - constraints/wide.sdc
     - build/views/callao_nbic_wide.sdc
     - views/callao_nbic_wide_{slow,typ,fast}.lib
   * - NARROW
     - constraints/narrow.sdc
     - build/views/callao_nbic_narrow.sdc
     - views/callao_nbic_narrow_{slow,typ,fast}.lib
   * - SHIFT
     - constraints/shift.sdc
     - build/views/callao_nbic_shift.sdc
     - views/callao_nbic_shift_{slow,typ,fast}.lib

Each mode file sets its mode and reads constraints/callao_nbic.sdc, which holds every clock, budget and exception.
That file places the port budgets with a procedure of the sign-off installation, so outside this project the
constraints as signed off are the ones to read. Their budgets refer to register clock pins chosen at the slow
corner. The timing models are written without the clock ports' driving cell and without the internal clk_core, so
their arcs relate to the clock pins. Two more files serve the block alone: constraints/flow.sdc (WIDE clocks with
scan_en free, so that the flow repairs hold on shift paths, and a 0.6 ns slew bar) and constraints/mux_gating.sdc
(the clock mux's own gating checks with both enables free).

Constraints and exceptions
--------------------------

Every exception of the three modes, with its written reason and what covers it, is listed in callao-nbic
constraints and exceptions. The capture cycle of a scan test is timed there by a check of its own, which gives the
same figures as SHIFT. The flow-only multicycle on scan_en has a proof (``make scan-en-proof``), which shows every
endpoint of scan_en captured by a clock of at least five wide periods in SHIFT.

Known misses
------------

.. list-table::
   :header-rows: 1

   * - miss
     - figure
     - effect at the boundary
   * - release run
     - release 1.5 was built stage by stage on one machine and has not been rebuilt from a clean checkout;
       ``signoff run --release`` was not run on it
     - none known; the views are those of that one build
   * - reset ports in the Liberty views
     - On release 1.2, under a latency-free bound, rst_core_n and rst_cfg_n setup in WIDE and NARROW read 0.086 to
       0.188 ns more slack in the views than the flat worst (3.206 against 3.018 ns at slow). The flat worst ended at
       a clk_cfg synchroniser with 2.28 ns of clock latency, and its Liberty arc counts that latency in. Not
       measured again on release 1.5's views, where ``make check-views`` compared the reset ports only at the
       endpoint that the view's worst arc stands for (within 21 ps).
     - take the reset assertion bound (7.143 ns inside the block) from the section on resets, not from the arcs
   * - DRC extra rules, global densities
     - not run on release 1.5. ``make drc-extra`` on the GDS of release 1.2 failed TopMetal2 at 0% against 25%
       (TM2.c) and passed every other rule (Activ 36.60%, Metal2 38.39%, Metal5 48.43%, TopMetal1 41.61%).
     - the SoC's fill must make up the TopMetal2 average over the four copies
   * - hold margin at the fast corner
     - +0.004 ns inside the block, at a memory data input of the delay line
     - none at the ports; it lies inside the block, so the views' port slacks do not show it
   * - size
     - 55,599 logic cells against a plan of 33,000, one tracker and six SRAMs
     - an outline of 2.632 mm2, and one interferer per beam
   * - minimum-separation flag
     - cannot be raised with one tracker
     - the flag bits read 0
   * - mutants
     - 2 of 30 survive (write data taken one edge early, history memory left enabled in SHIFT)
     - none known
