Clock tree on the placed design
===============================

The first clock trees of clk_core, built on the placed design of runs/place_trackers1.rst by ``make cts`` (eight
threads) and measured by ``make clock-tree-trial``, which reads the tree stage's database with placement parasitics
in each mode at the slow corner. The structure is described in the specification, section Clock tree.

Getting the tree builder to build below the taps
-------------------------------------------------

The first attempt put the taps on sg13g2_buf_16, which was also in the tree builder's buffer list. It then took
every tap for a tree that was already built and built nothing below it::

    [WARNING CTS-0105] Net "clk_core_tap_6" already has clock buffer clk_core_tap_6. Skipping...

The hand-placed levels now use buf_16 and the tree builder only buf_4 and buf_8. A trial in a session without the
platform's wire RC clustered every tap into a single sink (``CTS-0041 Net "clk_core_tap_3" has 1 sinks``); the flow
loads the RC before the tree, so only our own trial scripts had to. The arrival script first read the trunk's
wires as almost free, because ``estimate_parasitics -placement`` leaves clock nets out while the clocks are ideal
(0.02 pF on a 400 um trunk segment against 0.07 pF once propagated). It now propagates the clocks first.

Balancing
---------

Built as planned, the subtrees' mean arrivals spread from 2.00 ns (the holding register's small gated net) to
2.92 ns (one of the tracker gate's taps), and the SRAM clock pins came at 1.50 ns, so the skew was 0.91 ns. The
balancing script pads each early subtree at its root. Its first version took the pad step from one pad on the
earliest subtree, which sat behind a clock gate. That pad also unloaded the gate, so the step read 0.03 ns and the
script added 280 pads, taking the SRAMs to 4.4 ns. The step is now taken per subtree and round, limited to 0.06 to
0.15 ns, with counts rounded down until the last round. The gate drivers were also moved up the trunk by one
buffer for each level of taps below their gate, which took the tracker gate's taps from 3.01 to 2.92 ns before
padding.

Results
-------

Third placement (macros on the manufacturing grid, scan chains in band order), tree stage database ``4_cts.odb``,
65 pad buffers, placement parasitics, slow corner:

==============================  ==========  ==========  =====
figure                          WIDE        NARROW      limit
==============================  ==========  ==========  =====
SRAM clock pin (history macro)  2.720 ns    2.714 ns
ungated register, nearest mean  2.792 ns    2.786 ns
deepest gated register          2.774 ns    2.768 ns
insertion, latest pin           2.909 ns    2.903 ns    2.7
skew, registers and SRAM pins   0.348 ns    0.348 ns    0.6
WIDE against NARROW             0.006 ns                0.2
==============================  ==========  ==========  =====

The SRAM clock pins arrive about 0.1 ns (one leaf level) ahead of the registers' mean, as planned. Insertion misses by
0.21 ns with placement parasitics, which price every clock wire at 2.5 ohm/um. The trunk and the H-tree carry a
rule of double width, so their extracted resistance is expected to be lower. The routed figure decides.

SRAM input hold at the fast corner, before the tree stage's repair, was -0.518 ns (history macro A_DIN[63]), with
524 endpoints under the 0.05 ns margin, the SRAM inputs and the now short scan links among them. The repair
inserted 456 hold buffers and ended at +0.050 ns. Setup after the tree stage's repair was +0.001 ns.

Not yet checked here: the routed tree, which ``make clock-tree`` measures on the final database with extracted
parasitics.
