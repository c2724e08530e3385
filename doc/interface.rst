callao-nbic interface
=====================

This is what chip integration and verification see of callao-nbic: its ports, the stream and register protocols,
the registers, and the outcome wherever two requests meet on one address or resource. The arithmetic behind the
stream is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge of the block
     - function
   * - clk_wide
     - in
     - 1
     - \-
     - south-west corner
     - WIDE sample clock, 140 MHz
   * - clk_narrow
     - in
     - 1
     - \-
     - south-west corner
     - NARROW sample clock, 112 MHz
   * - clk_cfg
     - in
     - 1
     - \-
     - south-west corner
     - register clock, 70 MHz
   * - clk_scan
     - in
     - 1
     - \-
     - south-west corner
     - scan shift clock, 25 MHz
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - south-west corner
     - core reset, active low
   * - rst_cfg_n
     - in
     - 1
     - asynchronous
     - north
     - register reset, active low
   * - s_axis_tdata
     - in
     - 32
     - clk_core
     - west
     - I in [11:0], Q in [27:16], two's complement, sign-extended to 16 bits each
   * - s_axis_tvalid
     - in
     - 1
     - clk_core
     - west
     - sample valid
   * - m_axis_tdata
     - out
     - 32
     - clk_core
     - east
     - cancelled sample, same format
   * - m_axis_tvalid
     - out
     - 1
     - clk_core
     - east
     - sample valid
   * - s_axil_awaddr, s_axil_araddr
     - in
     - 12
     - clk_cfg
     - north
     - byte address
   * - s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid, s_axil_rready
     - in
     - 1
     - clk_cfg
     - north
     - AXI4-Lite handshakes
   * - s_axil_wdata
     - in
     - 32
     - clk_cfg
     - north
     - write data
   * - s_axil_wstrb
     - in
     - 4
     - clk_cfg
     - north
     - write strobes
   * - s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid
     - out
     - 1
     - clk_cfg
     - north
     - AXI4-Lite handshakes
   * - s_axil_bresp, s_axil_rresp
     - out
     - 2
     - clk_cfg
     - north
     - OKAY (0) or SLVERR (2)
   * - s_axil_rdata
     - out
     - 32
     - clk_cfg
     - north
     - read data
   * - irq
     - out
     - 1
     - clk_cfg
     - north
     - interrupt, active high, level
   * - scan_mode, scan_en
     - in
     - 1
     - clk_scan
     - south
     - scan clocking and shift enable, 0 in functional use
   * - scan_in
     - in
     - 8
     - clk_scan
     - south
     - chain inputs
   * - scan_out
     - out
     - 8
     - clk_scan
     - south
     - chain outputs

The AXI4-Lite port has no AWPROT or ARPROT, since the block treats every access alike.

Pins
----

Each signal port is one pin on the die's edge, on the layer that its edge takes below. The ports of the south-west
corner lie on the south or west edge within 100 um of that corner. The supplies are straps of the block's grid
running north-south over the core, and the block draws nothing on TopMetal2, which is left to the SoC.

.. list-table::
   :header-rows: 1

   * - edge
     - pin layer
   * - north
     - Metal2
   * - south
     - Metal2
   * - east
     - Metal3
   * - west
     - Metal3

.. list-table::
   :header-rows: 1

   * - supply
     - use
     - pin layer
   * - VDD
     - power
     - TopMetal1
   * - VSS
     - ground
     - TopMetal1

Stream
------

s_axis has no tready: the block takes a sample on every rising edge of clk_core at which s_axis_tvalid is high.
m_axis has no tready either, and the channelizer must take every sample. The output for an input sample appears
D + 8 cycles after it, D being the programmed delay length, with m_axis_tvalid high exactly for the samples that
were valid at the input. While m_axis_tvalid is low, m_axis_tdata is 0.

After a restart (a core reset, a write to DELAY or TRACKER_ENABLE, or a completed rate switch) the first valid input
sample is sample 0, and the output stays invalid until it leaves the delay line. During the restart the block drops
input samples. The output returns with the first restarted sample D + 8 cycles after it entered. Samples of the old
stream already read out of the delay line still leave in the two clk_core cycles after the cycle in which the core
applies a DELAY or TRACKER_ENABLE write, and none after them.

In the core reset, and in the two clk_core cycles after rst_core_n rises, the stream input is ignored and
m_axis_tvalid is low. A sample presented in the third cycle after rst_core_n rises is sample 0.

Register access
---------------

The slave serves one transfer at a time. At each clk_cfg edge the slave takes a write if AWVALID and WVALID are
both high, otherwise a read if ARVALID is high and AWVALID low. Its ready follows in the next cycle (AWREADY and
WREADY together for a write, ARREADY for a read), so a read chosen before AWVALID rises is taken first. BVALID
follows once the write has been applied or refused, and RVALID with the read data. Transfers are answered in the
order in which they were taken.

Every register is 32 bits wide at a word-aligned address. The slave answers SLVERR, and changes nothing, for an
address that holds no register, an unaligned address, a write with WSTRB other than 1111, a write to a read-only
register, a value outside a register's range, and the conditions given for each register below. A read of an unused
bit returns 0, a write to one is ignored, and a range applies to the register's field alone.

Local registers are in the clk_cfg domain and answer at most four clk_cfg cycles after the address handshake. Core
registers are in the clk_core domain and are reached through the configuration crossing. While the core clock runs and
no reset or rate switch intervenes, BVALID or RVALID rises six or seven clk_cfg cycles after the address handshake in
simulation, by the phase of the two clocks, and at most nine cycles after it in silicon, where each of the two
synchronizers on the way may resolve a cycle late. OKAY means that the core applied the access. A refused access is
answered within four clk_cfg cycles of the address handshake, which the text below calls at once.

A core access is refused at once while the crossing sees the core in reset. It sees a core reset two to three clk_cfg
cycles after the reset asserts, and its release up to three cycles after the core's reset synchronizer has released.
Every core reset, however short, also opens a reset round once the core runs again, and core accesses are refused at
once until the crossing has closed it. With the core clock running, core accesses are taken normally again at most 20
clk_cfg cycles after rst_core_n rises in simulation, and at most 24 in silicon, counted to the address handshake and
whether or not an access was in flight at the reset. An access taken before the crossing sees the reset is cancelled
and takes the core's own verdict, OKAY if the core applied it before the reset and SLVERR otherwise, and an access
that is taken but still waiting to cross when the round opens is answered SLVERR at once. A core held in reset by a
stopped clock (section Local registers) is the same as a core in reset, and the end of the hold counts as the rise of
rst_core_n. An access made during a shorter stop waits for the clock and completes normally. Every SLVERR of a core
access comes at most 64 clk_cfg cycles after the address handshake, and such an access has no effect then or later.
After a time-out the next core accesses are refused at once until the crossing has recovered. A time-out needs a core
reset or the hold of a stopped clock, and the recovery ends within the bound above, counted from the end of either.

A clk_cfg reset cuts an access in flight, which gets no response. Its request stays raised and is cancelled, and the
core either applied it before it saw the cancel or discards it. A core access taken after the reset waits until the
core has answered the cut one, and is refused by the time-out if the core clock does not run for it.

irq is registered, and follows IRQ_STATUS AND IRQ_ENABLE one clk_cfg cycle later. The slave's reset ends two
clk_cfg edges after rst_cfg_n rises, and a transfer presented earlier waits for it.

Local registers
---------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x4E424943
     - block identifier
   * - 0x004
     - RATE
     - RW
     - 0 (WIDE)
     - [0] requested rate: 0 WIDE, 1 NARROW
   * - 0x008
     - CLOCK_STATUS
     - RO
     - \-
     - [0] active source (0 clk_wide, 1 clk_narrow), [1] switch in progress, [2] clk_wide present, [3] clk_narrow
       present, [4] core ready (out of reset with a running clock)
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [2:0] lock gained by tracker 0 to 2, [6:4] lock lost by tracker 0 to 2, [8] output saturated, [9] separation
       below the minimum, set when the separation flag rises, [10] rate switch completed, [11] core access
       cancelled
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [11:0], one enable for each IRQ_STATUS bit; irq = OR of IRQ_STATUS AND IRQ_ENABLE. Bits without an
       IRQ_STATUS bit in the build read 0 and ignore writes

RATE is held in a flop that only a reset of both domains together returns to WIDE. A write to RATE is refused when
the requested clock is absent or a switch is in progress. While a switch waits for a target that has stopped, a
write toward the other clock is accepted if that clock is present. A write of the rate already in force is answered
OKAY and starts no switch if that clock is present. While it is absent, such a write is refused, like any write
toward an absent clock. Reads of RATE return the requested rate, and CLOCK_STATUS[0] the rate in force.

CLOCK_STATUS[1] rises with the response to an accepted RATE write and falls when the switch is complete, which also
sets IRQ_STATUS[10]. A switch between running clocks takes at most 24 clk_cfg cycles after the response, and at most
48 when the source being left has stopped. This switch time is the minimum spacing of two accepted RATE writes. A
clock is reported absent (CLOCK_STATUS[2] or [3] low) from the 17th to 19th clk_cfg rising edge after its last
rising edge, or at the 20th when a synchronizer resolves late. It is reported present again within 6
cycles of its return. The detector watches bit 2 of a counter on that clock, which changes every four of its cycles,
and the core is held in reset once 17 clk_cfg edges pass between two changes. These changes are a stop plus three
periods of the stopped clock apart, so a stop of the clock in force, from its last rising edge to its next, of at
most 13 clk_cfg cycles never holds the core, and a stop of 16 cycles or more always does (17 when a synchronizer
resolves late). In simulation the longest stops that never held the core were 29 periods of clk_wide (14.5 clk_cfg
cycles) and 22 of clk_narrow (13.7), and the shortest that always did were 31 (15.5) and 25 (15.6)
(runs/release_trackers1.rst, "Release 1.4").

Core registers
--------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x100
     - DELAY
     - RW
     - 512
     - [9:0] delay length D, from L = 313 to 1,023; a write restarts the data path
   * - 0x104
     - TRACKER_ENABLE
     - RW
     - 0
     - [TRACKERS-1:0] enables; a write restarts the data path
   * - 0x108
     - FLL_GAIN
     - RW
     - 0x00000305
     - [4:0] proportional shift kp, [12:8] integral shift ki; 24 or more turns the term off
   * - 0x10C
     - NLMS_STEP
     - RW
     - 3
     - [3:0] step exponent mu (step 2^-mu), from 1 to 15
   * - 0x110
     - LOCK_THRESHOLD
     - RW
     - 2048
     - [15:0] lock threshold on the FLL error
   * - 0x114
     - CORE_STATUS
     - RO
     - 0
     - [2:0] tracker 0 to 2 locked, [8] separation below the minimum, [16] output valid (delay line filled)
   * - 0x118
     - SATURATION_COUNT
     - RO, clears on read
     - 0
     - [15:0] output samples with I or Q saturated since the last read, held at 65,535 (release 1.3 on)
   * - 0x200 + 0x20 k
     - FREQ_k
     - RW
     - 0
     - assigned frequency word, round(2^32 f / fs)
   * - 0x204 + 0x20 k
     - FLL_CORRECTION_k
     - RO
     - 0
     - the FLL's correction phi_k, signed

Registers of trackers k >= TRACKERS hold no register. Their addresses answer SLVERR, and their status bits read 0.

Saturation count
~~~~~~~~~~~~~~~~

SATURATION_COUNT gives the payload computer's gain control the rate at which the output saturates, where
IRQ_STATUS[8] only says that it did. It counts the output samples (m_axis_tvalid high) in which I or Q was
saturated, the same samples that set IRQ_STATUS[8], and holds at 65,535. Bits [31:16] read 0.

A read clears the count. In the clk_core cycle in which the core applies the read, the count goes into the read
data and restarts at 0, or at 1 if the sample on m_axis in that cycle is saturated. That sample is therefore counted
by the next read, and a series of reads counts every saturated sample exactly once, however close together the
reads are. The applying cycle lies after the read's address handshake and before its response, and where it falls
in between is free. For example, with every output sample saturated in WIDE, reads nine clk_cfg cycles apart
return 18 each, the WIDE samples in nine clk_cfg cycles, and 17 where the two clocks' phases slip (3 of 1,000 reads
in the crossing's unit testbench). Over a burst of saturation that starts after one read and ends before a later
one, the reads in between add up to the number of saturated samples in the burst. Every read that the core applies
clears the count, including one made only to inspect it. A write is refused with SLVERR and changes nothing, as for CORE_STATUS.

A core reset returns the count to 0, and so does the hold of a stopped clock, which is a core reset. A restart
(a write to DELAY or TRACKER_ENABLE, or a completed rate switch) keeps it, and so does a clk_cfg reset.

SATURATION_COUNT exists from release 1.3. Release 1.2, the block as handed over, holds no register at 0x118 and
answers SLVERR there, for reads and writes alike.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AW and AR valid in the same cycle
     - the write is taken first if WVALID is high too, and the read after the write response. With AWVALID high
       and WVALID low the slave takes neither until WVALID rises. A read presented while AWVALID is low is taken,
       even if AWVALID rises in the next cycle
   * - a write to a core register during a rate switch
     - waits for the core clock, and completes or times out with SLVERR; the switch completes either way
   * - a write to a core register with the core in reset or held by a stopped clock
     - SLVERR, at once while the crossing sees the core in reset and within 64 clk_cfg cycles of the address
       handshake otherwise; no effect then or later
   * - a write to a core register that meets a core reset
     - OKAY if the core applied it before the reset, which then returns the register to its reset value; SLVERR
       and no effect otherwise
   * - a core access during a stop of the clock in force that is too short to hold the core
     - waits for the clock and completes normally. A stop of 14 to 16 clk_cfg cycles (17 when a synchronizer
       resolves late) may hold the core or not, and the access then has either outcome
   * - the source in force, or the target of a switch, stops
     - the core is held in reset until a clock runs for it again, and its registers return to their reset values
   * - two writes to RATE back to back
     - the second is refused with SLVERR while the first switch is in progress; the minimum spacing is the switch
       time, at most 24 clk_cfg cycles between running clocks
   * - a write to RATE toward an absent clock
     - SLVERR, no switch
   * - a write to RATE while the source in force has stopped
     - accepted if the target is present; the stopped source's enable is cleared and the core leaves reset on the
       target
   * - a write to DELAY in traffic
     - the data path restarts with the new length; the output is invalid until the first restarted sample emerges
   * - a write to FREQ_k in traffic
     - taken by tracker k's first FLL update (cycle tau_n + 8) after the cycle in which the core applies it, which
       clears its FLL accumulator and lock state
   * - a core register read during a restart
     - answered normally
   * - IRQ_STATUS written while a status event arrives
     - the event wins: a bit set in the same cycle as its clearing write stays set
   * - a read of SATURATION_COUNT in the clk_core cycle of a saturated sample
     - the read returns the count before that sample, and the count restarts at 1, so the sample goes to the next
       read
   * - a write to SATURATION_COUNT
     - SLVERR at once, as for CORE_STATUS, and the count goes on unchanged
   * - a read of SATURATION_COUNT with the core in reset or held by a stopped clock
     - SLVERR, as for any core register, and the read clears nothing. The core reset, and the hold that follows a
       stopped clock, return the count to 0.
   * - a read of SATURATION_COUNT that meets a core reset
     - OKAY with the count up to the applying cycle if the core applied the read before the reset, SLVERR otherwise.
       The count is 0 after the reset either way.
   * - a clk_cfg reset between the cycle in which the core applies a read of SATURATION_COUNT and its response
     - the read gets no response and the count that it took is lost. Counting goes on from the applying cycle, so
       the next read returns only the samples after it. A read cut before the core applied it clears nothing.
   * - SATURATION_COUNT over a rate switch or a restart
     - kept, and the old stream's saturated samples that still leave during a switch are counted. A read during the
       switch waits for the core clock like any core access. A switch whose source has stopped holds the core in
       reset, which returns the count to 0.
   * - SATURATION_COUNT in SHIFT
     - its 16 flops are in the clk_core scan chains and take the shifted data. The tester applies both resets as it
       leaves shift mode, which returns the count to 0.
