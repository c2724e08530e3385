callao-nbic specification
=========================

callao-nbic removes up to three narrowband interferers from one receive beam of a satellite uplink processor. It
sits between the beam's down-converter and its channelizer, takes one complex sample per clock on an AXI4-Stream
input and returns the same stream, delayed by a programmable length, with the interferers subtracted. The processor
places the hardened block four times, once per beam. This document is the plan of the block: its data path with
every number format, the schedule that shares the estimator and the frequency loop, the resets and clocks, scan,
and the floorplan and clock tree. The ports and registers are specified in the interface specification.

Data path
---------

Every input sample goes two ways. It is written into a delay line of up to 1,023 samples, and it is broadcast to
the trackers. Tracker k steers a numerically controlled oscillator (NCO) onto its assigned interferer, mixes the
interferer to zero frequency, and decimates by 128 in a third-order CIC filter. A shared normalized-LMS estimator
predicts each decimated sample from the 32 before it, which follows the narrowband interferer and rejects the
wideband signal. The prediction is interpolated by 128 in a third-order CIC filter and mixed back up with exactly
the phase that mixed the same input sample down. The canceller subtracts the sum of the trackers' estimates from the
delayed sample and saturates the result. A shared frequency-locked loop (FLL) keeps each NCO on its interferer.

The number of trackers is the top-level parameter TRACKERS (1 to 3). It was set to 1 after the first synthesis
(section Size).

.. list-table:: Units
   :header-rows: 1

   * - module
     - function
     - rate
   * - nbic_input
     - s_axis register, restart control, broadcast to the trackers and the delay line
     - full
   * - nbic_delay_line
     - four 256-word banks, write and read pointers, valid bit, bank select
     - full
   * - nbic_tracker
     - down NCO, mixer, CIC decimator, history memory and its port schedule, CIC interpolator, replay NCO, up mixer
     - full and 1/128
   * - nbic_estimator
     - NLMS pass over 32 complex taps, power estimate, normalization, coefficient memory
     - 1/128 per tracker
   * - nbic_fll
     - cross-product discriminator, normalization, PI loop filter, lock detection
     - 1/128 per tracker
   * - nbic_canceller
     - sum of estimates, subtraction, saturation, m_axis register
     - full
   * - nbic_regs
     - AXI4-Lite slave, local registers, interrupt (clk_cfg)
     - \-
   * - nbic_cdc
     - configuration handshake to clk_core, status back to clk_cfg, saturation count (release 1.3 on)
     - \-
   * - nbic_clock_mux
     - glitch-free clock mux, clock-present detectors, scan clock muxes
     - \-

Sample time
~~~~~~~~~~~

All of the arithmetic below is written in sample time t, which counts core cycles from sample 0. Sample 0 is the
first valid input sample after a restart (section Restart). Every later core cycle is one sample, whether
s_axis_tvalid is high or not. A cycle without a valid input is processed as the sample (0, 0), and its output is
not valid. Tracker k works on a 128-cycle frame with phase p_k = floor(128 k / TRACKERS), so its decimation
instants are tau_n = 128 n + p_k for n >= 0. The trackers therefore reach the shared units one at a time, 128 /
TRACKERS cycles apart (64 with two trackers).

Hardware latencies do not appear in sample time, with two exceptions. The FLL's new frequency applies F = 20
samples after the decimation instant (section Frequency-locked loop), and the output for sample t leaves the block
D + 8 cycles after sample t entered it, D being the programmed delay length.

Notation: x >>> s is an arithmetic shift right (floor), rnd(x, s) is (x + 2^(s-1)) >>> s for s > 0 and x for s = 0,
and satN(x) clamps x to the N-bit two's complement range [-2^(N-1), 2^(N-1) - 1].

Input
~~~~~

s_axis_tdata carries I in bits [11:0] and Q in bits [27:16], each a 12-bit two's complement value. The sign
extension in bits [15:12] and [31:28] is not read. The input sample is x(t) = (I, Q) when s_axis_tvalid is high, and
(0, 0) otherwise.

Down NCO and mixer
~~~~~~~~~~~~~~~~~~

Each tracker keeps a 32-bit phase theta_k(t). It is 0 at sample 0 and advances by the frequency word in force:
theta_k(t + 1) = theta_k(t) + f_k(t) mod 2^32. The frequency word is the assigned frequency FREQ_k plus the FLL's
signed correction phi_k, f_k(t) = FREQ_k + phi_k(t) mod 2^32, so FREQ_k = round(2^32 f / fs) for an interferer at
frequency f.

The phase selects a table entry with its top ten bits, i = theta_k(t)[31:22]. The tables hold
C[i] = round(2047 cos(2 pi i / 1024)) and S[i] = round(2047 sin(2 pi i / 1024)), rounded half away from zero. The
hardware stores one quarter wave and uses its symmetry. The mixer rotates the sample by -theta:

    a = I C + Q S,   b = Q C - I S,   m(t) = (sat12(rnd(a, 11)), sat12(rnd(b, 11)))

The saturation matters. A full-scale sample at 45 degrees, I = Q = 2047, gives a = 2895 after the shift, which
does not fit 12 bits and would wrap. After saturation every mixer output lies in [-2048, 2047], which is what
makes the 33-bit decimator exact.

CIC decimator
~~~~~~~~~~~~~

The decimator is a third-order CIC filter with a decimation of R = 128 and one delay per comb. Its bit growth is
3 log2(128) = 21 bits, so the integrators are 12 + 21 = 33 bits wide and wrap modulo 2^33. The integrators are
pipelined, each one adding the previous stage's registered value:

    i1(t) = i1(t-1) + m(t),   i2(t) = i2(t-1) + i1(t-1),   i3(t) = i3(t-1) + i2(t-1)

All three are 0 before sample 0. At each decimation instant the combs take s_n = i3(tau_n):

    c1_n = s_n - s_(n-1),   c2_n = c1_n - c1_(n-1),   c3_n = c2_n - c2_(n-1)   (modulo 2^33, earlier values 0)

and the decimated sample is d_n = c3_n >>> 17, a 16-bit value for each of I and Q. The filter's gain is
128^3 = 2^21, so d_n carries the baseband amplitude times 16. Its impulse response spans 382 samples, and the
pipelining delays it by two more, so d_n is centred on sample tau_n - 192.5. The decimated rate is
fs / 128: 1.094 MHz in WIDE and 0.875 MHz in NARROW.

History memory
~~~~~~~~~~~~~~

Each tracker has a single-port 64 x 64 memory with a bit mask. Word n mod 64 holds d_n in bits [31:0] (I in
[15:0], Q in [31:16]) and the estimate y_n in bits [63:32]. A decimated sample or estimate with n < 0, or one not
written since the restart, reads as 0. The memory's contents are unknown after power-up, so the tracker counts its
decimated samples since the restart. The estimator gets min(n, 33) with each pass and treats the words before d_0
as 0. The estimate that slot H3 reads, y_m, is taken as 0 for m < 1, since y_0 is never written.

The memory has one port and three users. The port schedule is fixed in the tracker's frame, so no two users ever
meet, whatever the delay length (design review, second round, case 1). Cycles count from the bus cycle of the
decimation instant, the core cycle in which sample tau_n is on the input bus, two cycles after s_axis presented
it.

.. list-table:: History port schedule
   :header-rows: 1

   * - slot
     - cycle after tau_n
     - access
   * - H0
     - 8
     - write d_n (lower half) at word n, in the cycle of est_start (E0 = 8)
   * - H1
     - 9 to 41
     - estimator reads words n, n - 1, ..., n - 32
   * - H2
     - 51
     - estimator writes y_(n+1) (upper half) at word n + 1
   * - H3
     - 52
     - read of y_m for the interpolator's holding register, loaded in cycle 54

Read data come back two cycles after the request, through a register beside the memory, and the estimator's
accesses go to the port while it requests it. The interpolator's own instant moves with the delay length, so it
never reads the memory itself. It takes its input from the holding register, which slot H3 loads once a frame.

NLMS estimator
~~~~~~~~~~~~~~

The estimator is a one-step linear predictor on each tracker's decimated samples, with 32 complex coefficients
w_j (16 bits for each of I and Q, scaled by 2^14). It runs one pass per decimated sample, which first updates the
coefficients with the newest error and then predicts the next sample with the updated coefficients. With x_j
standing for d_(n-j):

1. Error: e = sat16(d_n - y_n), where y_n is the prediction made by the previous pass.
2. Step: sh = max(0, s + mu - 14), where mu is the register NLMS_STEP and s = floor(log2 P) is the power exponent
   left by the previous pass (0 when P = 0).
3. Update, for j = 0 to 31: w_j <- sat16(w_j + rnd(e conj(x_(j+1)), sh)), on I and Q separately.
4. Prediction: y_(n+1) = sat16(rnd(sum_j w_j x_j, 14)), with the updated w_j and an exact accumulator.
5. Power: P = sum_j (x_j.I^2 + x_j.Q^2) for j = 0 to 31, and s = floor(log2 P).

The update uses x_(j+1) and the prediction x_j, so one pass reads d_n back to d_(n-32) once each, 33 reads in
order, and each read serves two taps. P in step 5 is the power of the regressor that the next pass updates with,
so the normalization needs no second pass. Dividing by a power of two instead of P keeps the step within a factor
of two of the true normalized step, and the loop stays stable for mu >= 1.

The coefficients live in one two-port 256 x 32 memory, one word per complex tap (I in [15:0], Q in [31:16]). The
address is {tracker (2 bits), bank (1 bit), tap (5 bits)}. Each pass reads the coefficients from one bank and writes
the updated ones to the other, and the next pass of that tracker reads from the bank just written. A read and a
write therefore never meet on one address, which the memory's missing collision logic requires. Before a
tracker's first pass since the restart, its coefficients read as 0, and after every restart they start again from 0.

The estimator works on one tap per cycle in two pipelined lanes. The update lane forms e conj(x_(j+1)), rounds,
shifts and saturates it into w_j, and the filter lane multiplies the updated w_j by x_j into an exact accumulator.
Every multiplier has two stages, and the second stage also adds or subtracts the two products that make one real or
imaginary part, so the lanes take registered parts. The power P is kept per tracker as an exact running sum,
P(n) = P(n-1) + |d_n|^2 - |d_(n-32)|^2, whose two squares the lanes' multipliers form in cycles where they are
otherwise idle, so P needs no multipliers of its own.

Counting from the cycle S in which the tracker raises est_start (E0 cycles after its decimation instant), the
pass uses the tracker's history port as follows:

.. list-table:: Estimator pass (cycles after S)
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - d_n must already be in the history memory (a write in cycle 0 is read back correctly)
   * - 1 + j, j = 0 to 32
     - read request for word n - j, so the data arrive in cycle 3 + j
   * - 6 + j, j = 0 to 31
     - coefficient w_j read from the tracker's current bank
   * - 9 + j, j = 0 to 31
     - updated w_j written to the other bank
   * - 43
     - y_(n+1) written to the upper half of word n + 1, and P stored for the tracker's next pass

Each lane is busy for at most 33 consecutive cycles of a pass, so passes of different trackers may start 42 cycles
apart even though one pass takes 44 cycles from est_start to its write. The tail of one pass then overlaps the
first reads of the next, which go to another tracker's memory. The estimator asserts that no two passes start
closer than 42 cycles.

Frequency-locked loop
~~~~~~~~~~~~~~~~~~~~~

At each decimation instant the FLL takes d_n and d_(n-1) of that tracker and forms the cross-product
discriminator and the sample power:

    q = d_n.Q d_(n-1).I - d_n.I d_(n-1).Q,   p = d_n.I^2 + d_n.Q^2

q is |d|^2 sin(dphi) for a phase step dphi between the two samples, so it follows the square of the tone's level.
The FLL normalizes it with a leading-one shift: with r = floor(log2 p), the error is
e_f = sat16(q >>> (r - 14)) for r >= 14, sat16(q << (14 - r)) for r < 14, and 0 when p = 0. e_f is then
sin(dphi) 2^14 within a factor of two, whatever the level, so one gain setting serves tones from 0 to -30 dB
(design review R3).

The loop filter is proportional and integral, with gains that are powers of two from the register FLL_GAIN:

    acc_n = sat32(acc_(n-1) + (e_f << ki)),   phi_k = sat32(acc_n + (e_f << kp))

A gain field of 24 or more turns its term off. The new phi_k applies to the tracker's NCO from sample tau_n + F
on, F = 20. Of these 20 cycles, the mixer, the integrators and the combs take the first 8, up to the register that
holds d_n. From there the FLL takes 7 cycles and the tracker 5 more to load FREQ_k + phi_k into the NCO's frequency
register, 12 in all, which is exactly the limit. The loop cannot take more pipelining, and the schedule gives it
none.

A tracker is locked once |e_f| < LOCK_THRESHOLD at 16 decimated samples in a row, and unlocked once
|e_f| >= LOCK_THRESHOLD at 16 in a row. A change of lock state raises an interrupt status bit.

A write to FREQ_k is taken by tracker k's first FLL update (cycle tau_n + 8) after the cycle in which the core
applies it. That update outputs phi_k = 0, clears acc and the lock state (unlocked, no samples counted), and the new
FREQ_k applies together with it from tau_n + F.

The reset gains kp = 5 and ki = 3 come from the reference model (section Minimum separation). With e_f close to
sin(dphi) 2^14, the proportional term corrects 0.1 to 0.2 of the frequency error per decimated sample and the
integral term 0.025 to 0.05, which keeps the loop damped across the factor of two left by the normalization. Larger
gains make it ring, and the reset value first proposed (kp = 8, ki = 5) left a drifting tone at 17.8 dB. A
LOCK_THRESHOLD of 2,048 is an error of about 1/8 rad per decimated sample (11 to 22 kHz in WIDE). A tone at -30 dB
still locks with it, and noise alone does not.

Interpolator and up mixer
~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator runs the CIC decimator backwards. Its combs take the estimates y_n at the decimated rate, and its
input sample z is the third comb's output at one sample per frame and 0 elsewhere:

    g1_n = y_n - y_(n-1),   g2_n = g1_n - g1_(n-1),   g3_n = g2_n - g2_(n-1)
    z(tau_n - 385) = g3_n
    j1(t) = j1(t-1) + z(t),   j2(t) = j2(t-1) + j1(t-1),   j3(t) = j3(t-1) + j2(t-1)   (modulo 2^32)
    u(t) = sat14(j3(t) >>> 16)

The interpolator's gain is 128^2 = 2^14, so j3 carries the baseband amplitude times 2^18 and u carries it times 4.
Inserting g3_n 385 samples before tau_n centres the interpolated estimate on sample tau_n - 192.5, where d_n is
centred, so the estimate path has no net delay in sample time. The estimates of the first frames are
inserted before sample 0 in sample time (y_0 to y_3 for tracker 0), but in real time the interpolator runs D cycles
behind the input, so every one of them enters after the restart and counts. y_0 and y_1 are always 0, since no
coefficient has been written before them.

In hardware the combs run once a frame on the estimate that slot H3 has read, and leave g3 in a holding register.
The integrators run D cycles behind the input bus, so sample t reaches them in bus cycle t + D, and g3_m enters in
bus cycle tau_m - 385 + D. The holding register is ready in cycle tau_n + 55, so slot H3 of frame n reads the
estimate whose insertion comes next, y_m with m = n + a and

    a = ceil((441 - D) / 128) = (568 - D) >>> 7

which runs from a = 1 at D = 313 to a = -4 at D = 1,023. For example, with D = 512 slot H3 of frame n reads y_n
(a = 0), which enters in cycle tau_n + 127, 72 cycles after the holding register is ready. Slot H2 of frame n has
written y_(n+1) just before, so a <= 1, and this gives the least delay L (section Alignment).

The up mixer rotates u(t) by +theta_k(t), the phase that mixed sample t down:

    v.I = u.I C - u.Q S,   v.Q = u.Q C + u.I S,   est_k(t) = (sat12(rnd(v.I, 13)), sat12(rnd(v.Q, 13)))

A disabled tracker's estimate is 0. Its clock is stopped, so it makes no FLL update, and FLL_CORRECTION_k and its
lock bit read 0 from the restart that disabled it.

Canceller and output
~~~~~~~~~~~~~~~~~~~~

The output sample is y(t) = sat12(x(t) - sum_k est_k(t)) on I and Q separately, placed in m_axis_tdata like the
input (I in [15:0], Q in [31:16], each sign-extended from 12 bits). m_axis_tvalid is high for sample t exactly when
s_axis_tvalid was high for it. With tvalid low, tdata is 0. Any saturation in the subtraction raises the
interrupt status bit for output saturation. The saturation flag is registered with the output, so it is high exactly
in the cycles in which m_axis_tvalid is high with I or Q saturated. From release 1.3 the same flag also drives the
saturation count (section Configuration crossing).

Alignment
~~~~~~~~~

In real time the delay line holds sample t for D cycles, and the estimate for sample t must reach the subtractor in
the same cycle as the sample. Both paths start from the input bus, which carries sample t in bus cycle t, and each
takes four cycles beyond the D of the delay: the delay line writes, reads, captures and selects its bank, and the
replay NCO's phase passes the two-cycle table lookup, the products and the rounding of the up mixer. The replay NCO
therefore regenerates theta_k(t) D + K cycles after the down NCO produced it, with K = 0.

The frequency word changes only at tau_n + 20, once a frame. The tracker keeps the words of the last nine frames
(ceil(1,024 / 128) + 1), the newest being the down NCO's own, and shifts them at each change. For sample t - D the
replay NCO adds word j, where j is the number of changes in the D - 1 cycles before the current one:

    j = floor((D - 1) / 128) + [((t - 1 - p_k - 20) mod 128) < ((D - 1) mod 128)]

One cycle of misalignment would cost a phase of 2 pi f / fs, 1.05 rad for a tone at 23.4 MHz in WIDE, which leaves
no suppression (design review R2), so the replay is exact and an assertion checks it. Every word of the delay line
carries, in its spare bits [31:25], the top bits of each tracker's down phase for that sample (7 / TRACKERS bits
each, rounded down), and the tracker asserts that its replayed phase has the same top bits when the sample leaves
the delay line.

The decimated sample d_n is in its register in cycle tau_n + 8, after the table lookup, the mixer's two stages, the
integrators and three comb stages. The FLL answers 7 cycles later, and the tracker loads FREQ_k + phi_k into the
NCO's frequency register at the end of cycle tau_n + 19, so the new word applies from sample tau_n + 20.

The estimation latency, from a sample's arrival to its up-mixed estimate, is the interpolator's 385 samples less
the 128 samples by which the prediction runs ahead, plus the 55 cycles from the decimation instant to the holding
register and the cycle that loads the insertion: 385 - 128 + 55 + 1 = 313. The delay line holds 1,024 samples, and
a read and a write must never meet on one address of its two-port banks, so D <= 1,023.

.. list-table:: Fixed latencies
   :header-rows: 1

   * - quantity
     - cycles
   * - F, decimation instant to new NCO frequency, in samples
     - 20
   * - decimated sample register to NCO frequency register (limit 12)
     - 12
   * - FLL, dec_valid to phi_valid
     - 7
   * - s_axis to m_axis, beyond D
     - 8
   * - K, replay NCO behind the down NCO, beyond D
     - 0
   * - L, least delay length
     - 313
   * - default delay length
     - 512

Delay line
~~~~~~~~~~

The delay line stores sample t at address t mod 1,024 in four banks of 256 words: bank (address bits [9:8]) and
word (bits [7:0]). Each bank writes on port A and reads on port B, and only the addressed bank of each port is
enabled. A word holds I in bits [11:0], Q in [23:12], the valid bit in [24] and the phase tags in [31:25], tracker
k's tag starting at bit 25 + k (7 / TRACKERS) and unused bits 0.

The write of sample t and the read of sample t - D are issued together in bus cycle t + 1, so they would meet on
one address only for D = 0 or 1,024. The read data are captured beside each bank, and the bank is selected a cycle
later, so sample t - D leaves the delay line in bus cycle t + 4. The memory's contents are unknown after power-up,
so the read of sample t - D is issued only once t >= D, when D samples have been written since the restart. Until
then the output is not valid, and the output-valid bit of CORE_STATUS is 0. A restart also drops the reads in
flight.

Restart
-------

A restart puts the data path into the state from which sample 0 begins. It clears the NCO phases, the FLL
accumulators, corrections and lock states, the CIC filters, the count of history words written, the coefficients (by marking
them unwritten), the predictions, the power exponents and the delay line's fill count. The register settings are
kept. Each NCO starts sample 0 on FREQ_k as the register holds it, including a write not yet taken. After a restart
the frame counters wait at 0, and the first valid input sample becomes sample 0.

A restart follows:

- the release of the core reset,
- a write to DELAY or TRACKER_ENABLE, applied to the delay line and every tracker in the same cycle, and
- the completion of a rate switch.

A delay length change therefore never leaves a partial frame in the interpolator. Changing the interpolator's input
instant alone would make one input interval longer than 128 cycles, which leaves a constant in its second
integrator and a ramp in its third that would never decay (design review, second round, case 3).

A write to FREQ_k is taken by tracker k's first FLL update (cycle tau_n + 8) after the cycle in which the core
applies it, and clears that tracker's FLL accumulator and lock state. The other trackers, the coefficients and the
phase are left as they are. Writes to FLL_GAIN, NLMS_STEP and LOCK_THRESHOLD are taken by each tracker's first FLL
update and estimator pass that start after the core applies them. One in progress finishes with the old value.

Minimum separation
------------------

Each tracker's estimator adapts on that tracker's own decimated samples, so an interferer that falls inside
another tracker's decimated band is predicted by both and subtracted twice. Assigned frequencies must therefore be
at least 0.55 of the decimated rate apart (0.60 MHz in WIDE, 0.48 MHz in NARROW), 0.55 x 2^25 = 18,454,938 in
frequency word units. The core compares every pair of enabled trackers' FREQ values (as a signed 32-bit difference)
and sets the separation flag in CORE_STATUS and IRQ_STATUS when a pair is closer. The reference model gives the
suppression at and below that separation (design review R1).

The limit follows from the CIC responses. A tone at offset df from a tracker's NCO passes that tracker's decimator
with the gain H(df) = |sinc(df / (fs / 128))|^3 / |sinc(df / fs)|^3, is predicted, and comes back through the
interpolator with the same gain, so it is subtracted a second time with about H(df)^2. For 20 dB H(df) must stay
below 0.32, which needs df >= 0.47 fs / 128, and 0.55 leaves a margin of about 9 dB.

Model figures
~~~~~~~~~~~~~

The reference model (python3 -m model.studies) gives the figures below at the reset settings (FLL_GAIN kp = 5,
ki = 3, NLMS_STEP 3, LOCK_THRESHOLD 2,048). Each tone has an amplitude of 1,024 at 0 dB over complex white noise
of 32.4 rms, so it stands 30 dB over the noise. A run lasts 50,000 samples, and the suppression is the tone's
power at the output against the input over the last 8,192 samples, found by correlation with the known tone. The
NCO starts on the tone unless an offset is given. For a pair, the weaker of the two tones is shown. The model works
in sample time, so its figures hold for every delay length from L to 1,023 (design review R4), and WIDE and
NARROW differ only in the frequencies.

.. list-table:: Suppression in dB after 50,000 samples
   :header-rows: 1

   * - case
     - WIDE
     - NARROW
   * - 12.3 MHz, drifting 1 kHz over the run
     - 55.2
     - 56.1
   * - acquisition from 20 kHz, 0 dB
     - 60.6
     - 56.7
   * - acquisition from 20 kHz, -10 dB
     - 57.7
     - 67.0
   * - acquisition from 20 kHz, -20 dB
     - 62.2
     - 57.5
   * - acquisition from 20 kHz, -30 dB
     - 43.9
     - 45.2
   * - 23.4 MHz
     - 53.6
     - 57.8
   * - fs / 4 (35 MHz, 28 MHz)
     - 55.2
     - 55.2
   * - pair 200 kHz apart
     - 1.4
     - 2.9
   * - pair 400 kHz apart
     - 10.7
     - 19.0
   * - pair 500 kHz apart
     - 19.0
     - 43.7
   * - pair at the minimum separation (602 kHz, 481 kHz)
     - 38.2
     - 38.0
   * - fixed 3 kHz NCO offset, FLL off
     - \-
     - 52.9

Every single tone locks, the last one (-30 dB in NARROW) after 13,056 samples, and noise alone never locks. A
pair 500 kHz apart in NARROW is above that rate's minimum and is suppressed. With I = Q = 2,047 while the NCO turns
through 45 degrees, every mixer output but 16 of 4,096 saturates, the largest |d_n| is 32,768, and the 33-bit
decimator gives exactly the unbounded sum (design review R5).

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - clk_wide
     - port, converter synthesizer
     - 7.143 ns (140 MHz)
     - WIDE sample clock
   * - clk_narrow
     - port, second synthesizer
     - 8.929 ns (112 MHz)
     - NARROW sample clock
   * - clk_core
     - scan mux output
     - its source's
     - data path and every SRAM
   * - clk_cfg
     - port, SoC fabric
     - 14.286 ns (70 MHz)
     - AXI4-Lite and local registers
   * - clk_scan
     - port, tester
     - 40 ns (25 MHz)
     - shift only

clk_wide, clk_narrow and clk_cfg are asynchronous to each other. clk_core is the glitch-free mux of clk_wide and
clk_narrow, followed by a scan mux to clk_scan. clk_cfg has its own scan mux.

Clock mux
~~~~~~~~~

Each converter clock passes an AND gate (u_wide_gate, u_narrow_gate) whose enable comes from a flop on that
clock's falling edge. The two gated clocks are combined by an OR gate (u_source_or) and then pass the scan mux
u_core_scan_mux, whose output is clk_core. An enable rises only after its own domain has seen the other enable low
through a two-flop synchronizer, so the two gated clocks never overlap. Each converter clock drives its enable flop,
its synchronizers and a small divider through one buffer (u_wide_buf, u_narrow_buf), and reaches its gate directly.

Since an enable only changes while its clock is low, no pulse is cut short. Every pulse of clk_core, that is every
high phase, lasts at least the high time of clk_wide (3.571 ns), and a switch never gives a low phase shorter than
the low phases of steady running at the same pin. The low phase is not held to 3.571 ns. The mux cells and the
clock tree delay a falling edge more than a rising one, so in steady running each high phase comes out longer than
the source's and each low phase shorter by the same amount, about 0.1 ns at a register clock pin at the slow corner
and 0.06 ns at the fast corner. The clock mux test checks both rules on the routed netlist, in one simulation with
the SDF's maximum delays at the slow corner and one with its minimum delays at the fast corner. It makes RATE writes
at random phase until 200 have been accepted, with the refused ones counted apart, and watches clk_core at the scan
mux output and at the ungated register clock pin that the tree reaches last. A window opens at the start of every
RATE write and closes on the first clk_cfg edge that comes at least 24 clk_cfg cycles and four clk_narrow periods
after its response. Steady running is every phase that overlaps no window. The second rule allows 3 ps for the
rounding of SDF delays.

The rate request is a flop in the clk_cfg domain. It and the rest of the mux's clk_cfg logic are reset only while
rst_core_n and rst_cfg_n are both low, so a reset of either domain alone leaves the sample clock as it was (design
review R7). The flops on the converter clocks are released from the same condition by their own synchronizers
(u_wide_reset_sync, u_narrow_reset_sync).

A switch goes like this. An accepted RATE write sets the request flop and raises CLOCK_STATUS[1]. The clock in
force sees the request through its synchronizer and drops its enable on a falling edge. The target clock sees that
enable low and raises its own. Once clk_cfg sees the new enable high and the old one low, it sends the core a
restart through a four-phase handshake. The switch is complete when that handshake has closed, which clears
CLOCK_STATUS[1] and sets IRQ_STATUS[10]. Between running clocks this takes at most 24 clk_cfg cycles after the
RATE write's response, counting three cycles for each synchronizer. The unit testbench measured 12 to 14 cycles
over 40 switches at random spacing.

A RATE write is refused with SLVERR when its target clock is absent, and while a switch is in progress, so two
accepted writes are always at least one switch time apart (design review R10). The one exception is a switch that
waits for a target which has stopped, where a write toward the other clock is accepted if that clock is present.
A write of the rate already in force is answered OKAY and starts nothing.

Each converter clock also runs a three-bit counter whose top bit changes every four cycles. clk_cfg watches that
bit through a synchronizer and reports the clock absent once the bit has not changed for 16 clk_cfg cycles, and
present again at its next change. Both clocks count as present after a reset until the detector has seen
otherwise.

The core is held in reset while the clock it needs is absent: an enabled source that has stopped, or the target
of a switch in progress that has stopped. The hold asserts the core's reset synchronizer, so the core registers
return to their reset values, and it ends once the target runs with its enable high. The hold also clears whatever
the crossing's synchronizers held when clk_core stopped (section Configuration crossing).

A source that stops before its enable has fallen never gives the falling edge that would drop it. When we are
leaving such a source, the detector's report clears its enable through a reset synchronizer of its own
(u_wide_enable_reset_sync, u_narrow_enable_reset_sync), which is safe because that clock is not running. The
enable stays cleared until the clock runs again. For example, in WIDE software writes NARROW and clk_wide stops
before it has seen the request. About 16 clk_cfg cycles later clk_wide is reported absent and the core is held in
reset. The wide enable is cleared, the narrow enable rises, and the core leaves reset on clk_narrow with its
registers at their reset values (second round, case 2). The switch then takes at most 48 clk_cfg cycles, 25 in the
unit testbench.

Resets
~~~~~~

rst_core_n resets the clk_core domain and rst_cfg_n the clk_cfg domain. Both assert asynchronously and are released
through two-flop synchronizers (u_core_reset_sync, u_cfg_reset_sync), which scan_mode bypasses. The core's
synchronizer is clocked by clk_core, but the mux's own flops are released by their own synchronizers on clk_wide
and clk_narrow, so clk_core starts without the core and a core reset can never stop the clock that must end it
(design review R6). After power-up with both clocks running, the core reset ends five clk_wide cycles after the
reset pins rise, and the sample presented at the fifth rising edge of clk_wide after the reset pins rise is sample 0.

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - clk_core domain
     - clk_cfg domain
     - clock mux and RATE
   * - rst_core_n alone
     - core registers to their reset values, the data path restarts
     - runs, core accesses refused
     - unchanged, clk_core keeps running
   * - rst_cfg_n alone
     - runs, m_axis continues sample for sample
     - IRQ_ENABLE and IRQ_STATUS to 0, the port takes nothing
     - unchanged
   * - both together
     - as rst_core_n alone
     - as rst_cfg_n alone
     - RATE to WIDE, clk_core from clk_wide
   * - hold from a stopped clock
     - as rst_core_n alone
     - runs, core accesses refused
     - as in section Clock mux

A core reset also clears SATURATION_COUNT, which a clk_cfg reset leaves counting.

In a core reset, m_axis_tvalid is low and s_axis is ignored until the core's synchronizer releases, two clk_core
edges after rst_core_n rises. Core register accesses are refused with SLVERR at once while the crossing sees the
core in reset. It sees the release through a two-flop synchronizer, so an access taken up to three clk_cfg cycles
after the release can still be refused. If a rate switch completes while the core is in reset, the core needs no
restart request and gets none. A switch that completes just after the release restarts the data path once more.

A clk_cfg reset leaves the crossing's request, cancel and transfer bundle as they are. A request that it leaves
raised is cancelled and falls only once the core has answered it, and the next core access waits until then, so an
old answer can never be taken for a new one and the bundle never changes under a request.

Only both reset pins together clear what crosses between the two domains: the request, the transfer bundle, the
cancel bit, the round echo and the synchronizers of the acknowledge, the round and the status on the clk_cfg side,
and the core's request synchronizer, reset round, acknowledge, answer and saturation toggle on the clk_core side.
They are released by their own synchronizers (u_rate_reset_sync on clk_cfg, u_core_power_reset_sync on clk_core). A
reset of one domain alone therefore never changes a word that the other domain may be sampling, and an access that
it meets is applied whole or not at all (section Configuration crossing).

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Core registers are reached through nbic_cdc, which checks the address, the access and the range in clk_cfg and
refuses a bad access without crossing. It holds a good access (register select, write flag and data) in clk_cfg
flops and raises a request level. The core sees the request through a two-flop synchronizer, applies the write or
captures the read value, and raises an acknowledge that also says whether it applied the access. clk_cfg sees the
acknowledge through its own synchronizer, answers, and drops the request, and the core then drops its acknowledge.
The interface gives the latency of the answer (section Register access).

An access still unanswered 52 clk_cfg cycles after the crossing took it is marked cancelled, and so is an access in
flight when the crossing sees the core in reset or a core reset round arrives, and one that a clk_cfg reset left
raised. The cancel bit sits beside the request and passes the same synchronizer, and from then on the core discards
the access. The answer still waits for the core's acknowledge, which carries the core's own verdict, applied (OKAY)
or discarded (SLVERR). An access that the core applied just before a reset is therefore answered OKAY, and a core
that leaves reset discards a cancelled access within a few cycles. With no acknowledge 60 cycles after the crossing
took the access the answer is SLVERR. The eight cycles after the time-out cancel cover the round trip of the cancel
bit into clk_core and of the acknowledge back, so a core that resumes just before the time-out still gets a
consistent answer. The cancelled access stays held until the core acknowledges and discards it, and further core
accesses are refused at once until the handshake has closed (second round, case 4). The cancel bit falls only after
the acknowledge has, and the next request rises two cycles later still, so the core never sees a new request beside
an old cancel. IRQ_STATUS[11] is set for every access that the crossing took and then answered SLVERR: one that it
cancelled, whether the core discarded it or never answered, and one that waited to cross when a reset round
arrived. It is set for no other.

The crossing's view of the core reset is a synchronized level, which a short core reset can pass unseen. Every core
reset therefore also sets a flag on the core side, and once the core runs again the flag opens a reset round: the
core changes its round bit, which crosses to clk_cfg through a synchronizer. clk_cfg refuses new core accesses while
a round is open, cancels the access in flight, answers SLVERR at once to an access that waits to cross, and then
echoes the round bit back beside the cancel and the request, a cycle after the cancel. Until the core sees the echo
it takes no request, so it sees the cancel of every access raised before the reset no later than the echo, and a
request raised before a reset is never applied after it. A reset while a round is open is held until the round
closes and then opens the next, so the round bit never changes before clk_cfg has answered it. The core's request
synchronizer, acknowledge and answer are not cleared by a core reset, so the verdict on an access that the core
applied just before the reset still reaches clk_cfg. A write that meets a core reset is thus either applied before
the reset and answered OKAY, and the reset then returns the register to its reset value, or discarded and answered
SLVERR. The same holds for the hold of a stopped clock, which is a core reset. A request that the core's
synchronizer held when clk_core stopped can only be discarded when the clock returns.

The core side drives the configuration of the data path from registers and pulses restart_request for a write to
DELAY or TRACKER_ENABLE and for a completed rate switch, and freq_write[k] for a write to FREQ_k. The lock states
and the separation flag come back to clk_cfg as levels through synchronizers. Output saturation comes back as a
toggle that changes at most once in eight clk_core cycles, so clk_cfg sees every change. A core reset does not
change the toggle, a saturated sample waiting for its turn or the count of cycles to that turn, so it raises no
saturation event, and a saturated sample just before the reset still sets IRQ_STATUS[8]. The interrupt events are
taken after the synchronizers, each by comparing the synchronizer's output with its value a cycle earlier. A clk_cfg
reset clears neither, so it raises no event and hides none that follows it.

Release 1.3 adds SATURATION_COUNT at 0x118. The toggle cannot carry a rate, because it changes at most once in
eight cycles, so the count is kept on the core side. The clk_cfg decode gains a read-only arm for 0x118 with select
code 6, and the core side holds 16 flops with an incrementer and a clear beside the read mux, fed by the canceller's
registered saturation flag. The read passes the existing handshake, and the count reaches clk_cfg in read_data like
any core register, so no crossing and no port is added. In the cycle that applies the read, read_data takes the
count and the count restarts at that cycle's flag. A read that the crossing refuses, or discards after its cancel,
never reaches the count, and a write to 0x118 is refused in clk_cfg. A clk_cfg reset after the core applied a read
and before the response loses the count that the read took, because the cleared count cannot be given back. We
accept this, since a clk_cfg reset also loses IRQ_STATUS.

Scan
----

Every flop outside u_clock_mux is a scan flop, with an asynchronous reset or none. The mux's 60 flops stay out of
the chains and keep their cells as synthesized: on each converter clock the enable flop, the three-bit divider, the
two synchronizers of the request and the other enable and the two reset synchronizers, and on clk_cfg the handoff
sequencer with its clock-present counters and the synchronizers that bring the converter clocks' state back. There
are eight chains, seven of clk_core flops and one of clk_cfg flops, so no chain crosses between trees, and no chain
ends on a synchronizer's first stage. The 16 flops of SATURATION_COUNT join the nearest clk_core chain in release
1.3. In shift mode
(scan_mode = 1, scan_en = 1) the clock gates pass the clock, every macro is disabled and both trees run from
clk_scan. Every reset synchronizer then passes its reset pin straight through and the hold from a stopped clock is
ignored, so the tester controls both resets. The scan ports stand in the RTL, with scan_out tied low until the
chains are stitched.

In shift mode the crossings between clk_cfg and clk_core become ordinary paths on clk_scan, with a hold check. The
functional constraints declare them asynchronous, so the flow never repairs their hold. The last ECO stage times
shift on its own and puts a delay cell ahead of every endpoint that comes within 40 ps of a hold miss there.

Floorplan
---------

The outline follows the first synthesis. Logic (715,882 um2), the scan flops' extra area (71,487 um2) and the six
macros (531,822 um2) come to 1.32 mm2, so 53% utilization asks for a core of 2.49 mm2. At 1.5:1 that is
1,932.48 x 1,288.98 um on the site and row grid, and the die adds about 20 um on each side (1,972.80 x 1,334.34 um).
The architecture's plan is drawn on 1,830 x 1,220 um, so every planned coordinate is scaled by 1.056 in x and 1.057
in y before the macros are placed.

The four delay-line macros form two rows along the south edge, the lower row flipped so that the pins of both rows
face the 100 um channel where the delay-line logic sits. The tracker's history macro sits in the north-west corner
with its pins facing south, and the coefficient macro below the north row with its pins facing north into the
estimator band. Each macro keeps a 10 um halo free of cells. Pins follow the edges of the architecture: the stream
input on the west, the output on the east, AXI4-Lite on the north, scan on the south and the clocks and the core
reset in the south-west corner, beside the clock mux cells.

The power grid has Metal1 rails, Metal5 straps running east-west over the macros' Metal4 supply pins, and TopMetal1
straps running north-south, which are the block's supply pins. TopMetal2 is left to the SoC, and signals use
Metal2 to Metal5.

Clock tree
----------

clk_core leaves the scan mux in the south-west corner and reaches about 4,600 registers, six clock gates and
eleven SRAM clock pins. The tree above the taps is built by script and the tree builder fills in only the leaves.

- Trunk. sg13g2_buf_16 buffers at most 700 um apart run north and then east from the scan mux to the centroid of the
  ungated registers. The trunk and the H-tree carry a non-default rule of double width and double spacing.
- H-tree. The ungated registers are halved three times into groups of equal count, across the longer side first.
  Each half gets a buf_16 at its centroid, so there are eight regional taps of about 340 registers each.
- Clock gates. Each gate is moved to the centroid of its gated registers and drives one buf_16 beside it. A gated
  net of more than 320 registers is split further into taps of its own (the tracker's main gate has four). A gate's
  clock pin hangs on the trunk through its own driver, two trunk buffers ahead of the centre and one more for each
  level of gated taps, because the gate and its buffer take the place of two H-tree levels.
- SRAMs. Each SRAM clock pin joins the region of its nearest tap through a driver of that region, which hangs on
  the net above the tap.
- Leaves. The tree builder gets only the taps, the gated nets and clk_cfg, and builds with buf_4 and buf_8 in
  clusters of at most eight sinks within 60 um.

The tree builder balances each listed net on its own, so the subtrees are then balanced by script. The latest
subtree's mean arrival becomes the target, every earlier subtree gets buf_8 pads ahead of its root until it is
within one pad of the target, and the SRAM subtrees are aimed one leaf level (about 0.15 ns) earlier than the
registers. After the tree the constraints are read again, so that the port budgets count from the built tree, and
setup and hold are repaired from there.

The routed tree is adjusted once more in the ECO stages. A buffer that drives more than eight pins is copied onto
its own input net, one copy for each cluster of eight, so that its branch keeps its depth (the holding gate's first
buffer and the two converter clock buffers). The copy of a converter clock buffer stays beside the original at the
clock pin, because its flops sit about 950 um away, near the clk_cfg logic, and a copy placed among them would hang
that wire on the clock port net that also feeds the mux. Balancing pads come out of a subtree whose latest pin is past 2.67 ns
at maximum RC, and a leaf whose earliest pin is more than 0.57 ns before the latest gets a pad of its own. The
trunk's double-width nets are routed afresh in each ECO, because the router left some of them open when it took
them up as they were. In the last ECO stage each clock leaf whose pins come within 10 ps of the 150 ps clock slew
limit at the typical corner is sized up one step.

The architecture plans 2.5 ns of insertion against a limit of 2.7 ns (port driver and muxes 0.7, trunk 0.45, H-tree
0.45, leaves 0.65, clock gates 0.25), 0.6 ns of skew over registers and SRAM clock pins, and WIDE within 0.2 ns of
NARROW. The measured figures and the runs that made them are in the README.

Size
----

The architecture estimates 38,000 cells with two trackers, 26,000 with one and 50,000 with three. TRACKERS is set
to the value whose synthesized logic cell count, buffers aside, comes nearest 33,000. The first synthesis gave
52,151 logic cells with one tracker, 73,452 with two and 94,834 with three, so TRACKERS is 1 and the block has six
SRAMs. The tracker, the estimator and the FLL each came out at about twice their estimates.
