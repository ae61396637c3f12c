===============================
Channel estimator specification
===============================

Design
======

The channel estimator ``che`` takes the training part of each TD-SCDMA or GSM
burst from the digital front-end and estimates the channel impulse response of
two receive antennas. It then fits an order-4 whitening filter to the residual
of each antenna and streams taps, whitening coefficients and prediction error
power to the joint detector. A TD-SCDMA slot gives 128 taps per antenna and a
GSM slot gives 8.

The block is one flat level on IHP SG13G2 with eight SRAM macros of the PDK
and 57,525 placed cells, which is larger than the requirement's estimate
of about 32,000 (see Size). It has three clocks, each with its own active-low
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Frequency
     - Logic
   * - core_clk
     - 111.36 MHz (8.9799 ns)
     - estimator, residual and Levinson-Durbin units, sequencer, output
       unit, port B of the capture memories and the other six memories
   * - axil_clk
     - core_clk / 2, made outside the block
     - AXI4-Lite slave, register bank and midamble codes
   * - dfe_clk
     - 20.48 MHz (48.8281 ns), asynchronous
     - capture logic and port A of the capture memories

A second revision runs core_clk at 115.2 MHz (8.6806 ns). It keeps the routed
base with the RTL, netlist function, outline, pins, macros, power grid and
clock tree frozen, and timing ECO rounds on that database make up for any path
that misses the new period. The RTL is therefore pipelined for 8.68 ns, and
synthesis works against 8.68 ns. Placement, the clock tree and routing repair
the base at its own clock and report setup at both clocks. The base is closed
and signed off at 8.9799 ns. It meets 115.2 MHz as routed, so no round has
edited it, and the second revision is the base's routed database and frozen
netlist, signed off with the 115.2 MHz constraints of both modes. A round, once
one is needed, starts from that database, and the sign-off's frozen check then
compares the round with it.

A third revision is a speed grade at 128 MHz (7.8125 ns, 100 times the chip
rate), made from the same routed base by timing ECO rounds under the same
freeze. Round 1 starts from the base's routed database and each later round
from the one before it. A round is timed on the sign-off extraction of its
start, sizes cells only, keeps every other cell where it stands, and reroutes
the nets whose pins changed. The grade's sign-off signs the last round, and its
frozen check compares that round with its start.

A fourth revision is a low-power layout of the 115.2 MHz revision, made from the routed
base by power-recovery ECO rounds under the same freeze, with that revision's clocks and
budgets. A round is timed on the sign-off extraction of its start and takes power at the
typical corner from the workload's activity. It sizes cells down along paths whose setup
slack stays above a guard band of 0.3 ns at the slow corner, which leaves 0.05 ns above the
revision's own goal of 0.25 ns for the rerouted nets. Registers, the clock network, clock
gates, ties, diodes, hold and port buffers, the SRAMs and the cells that drive SRAM pins stay
as they are. The revision's sign-off signs the last round, and its frozen check compares that
round with its start.

The top-level parameter ``LANES`` (2 or 3, default 2) sets the number of
lanes. The block is built with LANES = 2, because LANES = 3 lies further from
32,000 cells (see Size).

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 46

   * - Unit
     - Module
     - Clock
     - Function
   * - Capture
     - che_capture
     - dfe_clk
     - writes each window into a free bank of CAP0 and CAP1 and hands the
       bank to the core
   * - Sequencer
     - che_sequencer
     - core_clk
     - bank table, slot start and drop, slot settings, START handshake,
       event pulses, OUT ownership, AXI4-Lite access to GRAM and PINV
   * - Estimator
     - che_estimator
     - core_clk
     - lanes, correlation, deconvolution, pseudo-inverse, tap rounding and
       threshold
   * - Residual and Levinson-Durbin units
     - che_fit
     - core_clk
     - rebuild, residual, lags 0 to 4, order-4 fit
   * - Output unit
     - che_output
     - core_clk
     - streams the record from OUT0 and OUT1
   * - AXI4-Lite slave
     - che_axil_slave
     - axil_clk
     - handshakes, address decode, responses
   * - Register bank
     - che_regbank
     - axil_clk
     - registers, midamble codes, counters, interrupt
   * - Wrappers
     - che_sram_cap, che_sram_acc, che_sram_gram, che_sram_pinv,
       che_sram_out, che_clock_gate, che_sync, che_reset_sync
     -
     - every SRAM, clock gate and synchronizer of the block

Lanes
-----

A lane computes one output index for both antennas. It holds two complex
datapaths, one per antenna. Each datapath has a 24-bit complex correlation
accumulator that adds one rotated sample per cycle through a clear mux, a
complex multiplier built from four 16 x 16 multipliers with a latency of
3 cycles, and a 40-bit complex accumulator. The lanes of an antenna share a
broadcast operand, which has one copy per antenna: the code chip in
correlation, the GRAM coefficient in deconvolution and the derotated sample
in the GSM pass.

In a TD-SCDMA pass the samples of each antenna (or its rounded correlations)
move through a shift register of LANES entries that is fed by one memory read
per cycle. A batch computes LANES outputs in 127 + LANES cycles, and the next
batch follows at once. A pass takes ceil(128 / LANES) batches plus the
pipeline drain, and lanes past index 127 in the last batch write neither ACC
nor OUT. In GSM each lane takes its coefficient from its own field of the
PINV word. The pass has 4 batches of 15 + LANES cycles at either lane count,
two for each half of the PINV rows (taps 0 to 3 and taps 4 to 7), so at
LANES = 3 the batches take taps 0 to 2, 3, 4 to 6 and 7.

One tap-rounding unit per antenna rounds the lanes' results one lane per
cycle and feeds the threshold. The estimator takes MODE and SHIFT into its
own registers at start and reads the other settings from the sequencer's slot
registers, which hold until its done. Its busy is high from the cycle after
start through the cycle of done, which comes one cycle after its last OUT
write.

The lanes' multipliers are the only multipliers in the block. The estimator
uses them in the deconvolution (TD-SCDMA) or pseudo-inverse pass (GSM) and for
the tap power of the threshold. At every other time the residual unit and the
Levinson-Durbin unit borrow them through an operand mux at each lane. A
product returns exactly 3 cycles after its operands. The multipliers are
numbered lane x 2 + a for antenna a. The residual unit uses lane 0 only
(multiplier a for antenna a), one product per cycle and antenna. The
Levinson-Durbin unit uses lanes 0 and 1 (multipliers a and 2 + a for
antenna a), so that the products of each antenna stay in its own channel of
the floorplan. che_fit therefore needs LANES >= 2 and stops elaboration with
an error below that.

Residual and Levinson-Durbin units
----------------------------------

The residual unit reads the taps back from OUT and the samples from CAP
port B, rebuilds the training part with four accumulators per antenna, forms
the residual in index order and accumulates lags 0 to 4 with borrowed
products. A rebuild group covers four window samples, which are loaded one per
cycle, so a group takes 132 cycles. TD-SCDMA taps are read in the order 4g,
4g - 1, and so on, so that the chip copy only rotates. The sums are exact, so
the order does not change the result.

The Levinson-Durbin unit then fits both antennas side by side. One sequence
of states, steps and orders drives two datapaths, and each datapath has its
own recursion registers, reciprocal and two multipliers: lane 0 for the serial
chain of the reciprocal, k, K2 and E, and lane 1 for the sum S and the
coefficient updates. Orders cannot overlap. Each takes 24 cycles, with the
reciprocal (normalization, seed table and one Newton-Raphson step) pipelined
inside it. Normalization, store and write take 20 cycles, so an order may take
at most 25 cycles within the 120-cycle limit. The unit normalizes the lags of both antennas in
10 cycles, runs the four orders in 96 cycles and stores the five result words
of each antenna into its lag ring in 5 cycles. OUT[128..132] of both antennas
are then written in the same 5 cycles, with one write enable and address.
An antenna whose R(0) is 0 stores zero words while the other antenna is
fitted, and when both are 0 the orders are skipped.

Because orders cannot overlap, an order-4 fit must take at most 120 cycles
from the last lag. The lags of both antennas are complete when the residual
unit asserts done, and the fit writes its last word, OUT[132] of both
antennas, 116 cycles later. The Levinson-Durbin unit's done follows one cycle
after that write. An assertion in che_fit counts the cycles from the residual
unit's done to the write of OUT[132] and fails the testbench run if the count
passes 120, so every testbench run checks the limit.

Processing
==========

Slot start
----------

The sequencer starts a slot when all of these hold:

- CTRL.ENABLE is 1 or a START is pending.
- A complete window is pending.
- The estimator is idle.
- The residual unit no longer reads CAP port B.

Pending windows are taken in arrival order. At the start the sequencer copies
MODE, TSC, CODE_SELECT, OFFSET, SHIFT, THRESHOLD and the 128 chips of the
selected code into its slot registers and checks the window length L (in
beats) against them:

- L > 256 drops the window and counts DROP_LONG.
- L < OFFSET + 128 (TD-SCDMA) or L < OFFSET + 26 (GSM) drops the window and
  counts DROP_SHORT.

DROP_LONG wins when both apply. A window is checked only when a slot could
start, so a window that waits for START is not dropped before it. After a drop
the sequencer waits one cycle before it decides on the next window.

A dropped window releases its bank at once. It does not raise STATUS.BUSY and
does not consume a START. A window that passes the check starts the slot,
which consumes a pending START whether or not ENABLE is set.

Stages
------

1. Estimator. In TD-SCDMA the lanes correlate the window (CAP port B) into
   ACC0 and ACC1, then wait until OUT is free and deconvolve (ACC and GRAM)
   into the taps, which pass the threshold and are written to OUT[0..127].
   In GSM the lanes wait until OUT is free, then apply the pseudo-inverse
   (CAP port B and PINV) and write OUT[0..7]. OUT is checked when the
   deconvolution or pseudo-inverse pass would begin, and a slot that finds it
   taken counts one stall (STALLS), once, when the wait begins.
2. Residual unit. It takes its own copy of mode, TSC, offset, bank and chips
   when it starts, rebuilds the window from the taps in OUT and the samples
   in CAP port B, and forms the lags. When it has read the last sample it
   releases the bank and CAP port B, and the next slot may start.
3. Levinson-Durbin unit. It writes OUT[128..132] of both antennas. The record
   is then complete in OUT, STATUS.BUSY falls and SLOT_CYCLES is updated.
4. Output unit. It takes its own copy of the mode and streams the record,
   reading OUT one word ahead, at most one word every two cycles. When the
   last word has been accepted, OUT is free, SLOTS_DONE counts the record
   and IRQ_STATUS.RECORD_DONE is set.

A slot writes OUT from the start of its deconvolution or pseudo-inverse pass.
OUT is taken from its estimator's done until the last word of its record is
accepted. The next slot's correlation (additions only) may run while the
previous slot's fit borrows the multipliers and its record is sent, but its
deconvolution cannot. A GSM slot has no correlation, so GSM slots back to
back count a stall even with m_axis_tready always 1, because the next slot
reaches its pseudo-inverse pass before the previous record is out.

Settings travel with each slot. The estimator works from the sequencer's slot
registers, and the residual and output stages take their own copies when they
start. A setting written during a slot, or the start of the next slot,
therefore never changes a record that is still being finished.

Cycle model
-----------

The figures are counted in simulation of the units. At LANES = 2 a TD-SCDMA
pass takes 64 batches of 129 cycles and a drain of 7 cycles (correlation) or
19 cycles (deconvolution). The residual unit and the Levinson-Durbin unit use
lanes 0 and 1 only, so their counts do not depend on LANES. The rebuild takes
32 groups of 132 cycles and 27 cycles of pipeline, each Levinson-Durbin order
24 cycles, and the fit of both antennas 111 cycles before the writes.

.. list-table:: TD-SCDMA slot, core_clk cycles
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - LANES = 2
     - LANES = 3
   * - Correlation
     - 8,263
     - 5,598
   * - Deconvolution
     - 8,275
     - 5,611
   * - Residual unit, start to last sample read
     - 4,098
     - 4,098
   * - Rebuild, residual and lags
     - 4,252
     - 4,252
   * - Levinson-Durbin, both antennas with the writes
     - 117
     - 117
   * - Residual and Levinson-Durbin units, start to done
     - 4,369
     - 4,369
   * - Record, first to last word accepted, tready high
     - 530
     - 530
   * - Window complete to last word (sum)
     - about 21,440
     - about 16,110
   * - CAP port B held, slot start to last sample (sum)
     - about 20,640
     - about 15,310

A slot must take at most 34,000 cycles from window complete to last result
word with windows 25,000 cycles apart. At LANES = 2 a slot alone takes about
21,440 cycles (193 us of a 675 us TD-SCDMA timeslot), and a new slot can
start every 20,640 cycles. The workload run of the testbench sends eight
windows on average 25,000 cycles apart, two of them only 18,000 cycles after
the one before, so that they arrive during the previous rebuild and wait for
CAP port B. Its worst slot takes 24,087 cycles from the acceptance of the
window's last beat to the transfer of the record's last word. A single lane
would need about 37,800 cycles for one slot and could not fit both antennas
side by side, which is why LANES is at least 2.

A GSM slot is short. The pseudo-inverse pass takes 85 cycles (90 at
LANES = 3). The residual unit reads its last sample 102 cycles after its
start, finishes the rebuild and lags after 148 and is done after 265. The
last word of the record of 26 words is accepted 50 cycles after the first.

Data formats
============

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Quantity
     - Format
     - Held in
   * - Sample x
     - 16-bit two's complement I and Q
     - CAP word {Q[15:0], I[15:0]}
   * - Code chip c(t)
     - 2 bits, value j^c(t)
     - CODE registers, slot copy
   * - Correlation y
     - 24-bit two's complement I and Q, exact
     - ACC word {Q[23:0], I[23:0]}
   * - Rounded correlation y16
     - 16 bits, SHIFT with round half up and saturation
     - lanes
   * - Gram coefficient g
     - 16-bit I and Q, 18 fraction bits
     - GRAM word {Q[15:0], I[15:0]}
   * - Pseudo-inverse coefficient P
     - 16-bit real, 18 fraction bits
     - PINV, four per word
   * - Pass accumulator
     - 40-bit two's complement I and Q
     - lanes
   * - Tap h
     - 16-bit I and Q in sample units
     - OUT word {hQ[15:0], hI[15:0]}
   * - Lag R(l)
     - 40-bit two's complement I and Q
     - residual unit
   * - Whitening coefficient a(i)
     - 16-bit I and Q, Q3.12
     - OUT word {Q[15:0], I[15:0]}
   * - Prediction error power
     - {z[7:0], 8'h00, E[15:0]}, power = E x 2^z, z two's complement
     - OUT word 132

Taps are in sample units whatever the shift. The deconvolution output is
rounded at the Gram coefficients' 18 fraction bits less the shift, so a
one-path channel of gain 1 gives a tap of the sample amplitude, and the
rebuild subtracts the right amount at every SHIFT value.

Arithmetic
==========

This section is bit-exact. The reference model and the RTL follow it, and the
record is checked word for word against the model.

Notation
--------

- sat16(x) clamps x to [-32768, 32767].
- x >>> k is an arithmetic shift right by k bits, which rounds toward minus
  infinity. x << k multiplies x by 2^k.
- bitlen(x), for x > 0, is the number of bits of x (bitlen(1) = 1,
  bitlen(2^14) = 15).
- Complex values are pairs (I, Q). Additions, shifts, sat16 and comparisons
  act on each component. The product (aI, aQ)(bI, bQ) is
  (aI bI - aQ bQ, aI bQ + aQ bI), and conj(b) = (bI, -bQ).
- Every product is exact, and every sum is exact in the width given. Every
  multiplication is a signed 16 x 16 product on a lane multiplier.
- x(n) is sample n of an antenna, counted from the window's first beat (the
  beat with s_axis_tuser). Both antennas are computed alike with the same
  settings, so the antenna index is left out.
- o, s and T are the slot copies of OFFSET, SHIFT and THRESHOLD. The slot
  copy of CODE_SELECT selects the code and its GRAM rows.

TD-SCDMA (MODE = 0)
-------------------

The window is w(n) = x(o + n), n = 0..127. Chip t (0..127) of the selected
code has the 2-bit value c(t) and stands for m(t) = j^c(t), so 0, 1, 2 and 3
mean +1, +j, -1 and -j.

Correlation uses additions only::

   y(i) = sum for t = 0..127 of conj(m(t)) * w((t + i) mod 128),  i = 0..127

   conj(m(t)) * (I, Q) = (I, Q)     for c(t) = 0
                         (Q, -I)    for c(t) = 1
                         (-I, -Q)   for c(t) = 2
                         (-Q, I)    for c(t) = 3

Each component of y is at most 2^22 in magnitude and exact in 24 bits. ACCa
word i holds y(i) of antenna a.

The input shift rounds half up and saturates::

   y16(i) = sat16((y(i) + r) >>> s),  r = 2^(s-1) for s > 0, r = 0 for s = 0

Deconvolution multiplies by the first row of the inverse Gram matrix::

   acc(i) = sum for t = 0..127 of g(t) * y16((t + i) mod 128),  i = 0..127
   g(t)   = GRAM word 128 CODE_SELECT + t

Each product is at most 2^31 in magnitude per component, so acc stays within
2^38 and the 40-bit accumulator never overflows. The taps are rounded at
18 - s bits::

   sh       = 18 - s                                   (3 <= sh <= 18)
   h_raw(i) = sat16((acc(i) + 2^(sh-1)) >>> sh)

GSM (MODE = 1)
--------------

The window is w(n) = x(o + n), n = 0..25. The lanes and the residual unit
derotate it by j^-n, with n counted from w(0)::

   d(n) = (wI, wQ)                    for n mod 4 = 0
          (wQ, sat16(-wI))            for n mod 4 = 1
          (sat16(-wI), sat16(-wQ))    for n mod 4 = 2
          (sat16(-wQ), wI)            for n mod 4 = 3

The pseudo-inverse is real, so each product is a coefficient times both
components of a sample. SHIFT is not used::

   acc(i)   = sum for k = 0..15 of P(i, k) * d(7 + k),  i = 0..7
   h_raw(i) = sat16((acc(i) + 2^17) >>> 18)

The training symbols are a(n) = +1 for bit b(n) = 0 and a(n) = -1 for
b(n) = 1, n = 0..25, from the normal burst training sequence codes of
3GPP TS 45.002, section 5.2.3. They are constants in the RTL, bit 0 first:

==== ==========================
TSC  b(0) .. b(25)
==== ==========================
0    00100101110000100010010111
1    00101101110111100010110111
2    01000011101110100100001110
3    01000111101101000100011110
4    00011010111001000001101011
5    01001110101100000100111010
6    10100111110110001010011111
7    11101111000100101110111100
==== ==========================

An 8-tap channel makes sample n depend on symbols n - 7 to n. Samples 0 to 6
therefore depend on data symbols ahead of the training sequence, which are
unknown, and are used nowhere. The pseudo-inverse works on samples 7 to 22,
and the residual and lags on samples 7 to 25, each of which depends on
training symbols only.

Threshold
---------

The tap power is formed on a lane multiplier as the imaginary part of
h_raw(i) times (hQ_raw(i), hI_raw(i)), so no operand is negated. It is
compared unsigned in 32 bits::

   p(i) = hI_raw(i)^2 + hQ_raw(i)^2                    (0 <= p(i) <= 2^31)
   h(i) = 0 if p(i) < T, else h_raw(i)

T = 0 keeps every tap. OUT words 0..127 (TD-SCDMA) or 0..7 (GSM) hold h.

Rebuild, residual and lags
--------------------------

In TD-SCDMA the window is rebuilt from all 128 taps::

   r(n) = sum for i = 0..127 of m((n - i) mod 128) * h(i),  n = 0..127

   m * (hI, hQ) = (hI, hQ)      for c = 0
                  (-hQ, hI)     for c = 1
                  (-hI, -hQ)    for c = 2
                  (hQ, -hI)     for c = 3

   e(n) = sat16(w(n) - r(n)),  n0 = 0, n1 = 127

r(n) is exact in 24 bits. In GSM the rebuild works in the derotated domain::

   r(n) = sum for i = 0..7 of a(n - i) * h(i),  n = 7..25
   e(n) = sat16(d(n) - r(n)),  n0 = 7, n1 = 25

The lags are accumulated in 40 bits, which cannot overflow, because each
stays within 2^38::

   R(l) = sum for n = n0 + l .. n1 of e(n) * conj(e(n - l)),  l = 0..4

R(0) is real (its Q component is 0) and not negative.

Levinson-Durbin fit
-------------------

R(0) below is its I component. If R(0) = 0, a(1..4) = 0 and the power word
is 0. Otherwise::

   z = bitlen(R(0)) - 15                       (-14 <= z <= 24)
   Rn(l) = R(l) >>> z   if z >= 0              per component, l = 0..4
           R(l) << -z   if z < 0               (all fit 16 bits)

   E = Rn(0)                                   (in [2^14, 2^15))
   a(i) = (0, 0) for i = 1..4

   for m = 1..4:
       S  = Rn(m) * 4096 + sum for i = 1..m-1 of a(i) * Rn(m - i)
       Ss = sat16(S >>> 12)

       q  = 15 - bitlen(E)                     (E >= 1, so 0 <= q <= 14)
       En = E << q                             (in [2^14, 2^15))
       t  = (En >>> 9) & 31
       X0 = SEED[t]
       P  = En * X0
       F  = 2^15 - (P >>> 15)
       X1 = min(32767, (X0 * F) >>> 14)

       k  = sat16(-((Ss * X1) >>> (17 - q)))   per component, X1 real
       a'(m) = k
       a'(i) = sat16(a(i) + ((k * conj(a(m - i))) >>> 12)),  i = 1..m-1
       K2 = min(4096, (kI * kI + kQ * kQ) >>> 12)
       E  = max(1, E - ((E * K2) >>> 12))
       a  = a'

   power word = {z[7:0], 8'h00, E[15:0]}

The complex products in S and a'(i) are exact before the shift. X1 is the
reciprocal 2^29 / En to a relative error of at most 2^-12 + 2^-14 (the largest
error found is 2.49 x 10^-4). X1 peaks at 32,760, so its clamp never acts,
and F stays within [16133, 16636], so every product is a 16 x 16 product.
k of order 1 cannot saturate, because the magnitude of R(l) never exceeds
R(0).

The seed table holds SEED[t] = min(32767, floor(2^29 / (2^14 + 512t + 256) +
1/2)):

====  =====  ====  =====  ====  =====  ====  =====
t     SEED   t     SEED   t     SEED   t     SEED
====  =====  ====  =====  ====  =====  ====  =====
0     32264  8     25891  16    21620  24    18559
1     31301  9     25267  17    21183  25    18236
2     30394  10    24672  18    20764  26    17924
3     29537  11    24105  19    20361  27    17623
4     28728  12    23564  20    19973  28    17332
5     27962  13    23046  21    19600  29    17050
6     27236  14    22550  22    19240  30    16777
7     26546  15    22075  23    18893  31    16513
====  =====  ====  =====  ====  =====  ====  =====

Record
------

OUTa holds the record of antenna a. The record of a slot is sent on m_axis
as antenna 0 followed by antenna 1, with m_axis_tlast on its last word only.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - OUTa word
     - Contents
     - Format
   * - 0..127 (TD-SCDMA), 0..7 (GSM)
     - taps h(0..127) or h(0..7)
     - {hQ[15:0], hI[15:0]}
   * - 128..131
     - a(1..4)
     - {Q[15:0], I[15:0]}, Q3.12
   * - 132
     - power word
     - {z[7:0], 8'h00, E[15:0]}

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - Mode
     - Words sent, in order
     - Per antenna
     - Per slot
   * - TD-SCDMA
     - OUT0[0..132], OUT1[0..132]
     - 133
     - 266
   * - GSM
     - OUT0[0..7], OUT0[128..132], OUT1[0..7], OUT1[128..132]
     - 13
     - 26

Coefficients loaded by software
-------------------------------

Let M be the 128 x 128 circulant matrix of code u (0..3), with M(n, i) =
m((n - i) mod 128), so that r = M h and y = M^H w. GRAM words 128u to
128u + 127 hold the first row of (M^H M)^-1 times 2^18, with I and Q
rounded to the nearest integer.

Let A be the 16 x 8 matrix of TSC number tsc with A(k, i) = a(7 + k - i).
PINV holds (A^T A)^-1 A^T times 2^18, rounded to the nearest integer, as
P(i, k). Software must keep every coefficient within 16 bits.

Memories
========

All eight memories are macros of the PDK behind one wrapper per macro type.
A_DLY and B_DLY are tied to 1, the BIST ports are tied off, and the bit mask
comes from the user's mask. Read data is valid in the cycle after the enable
and is registered at once, with no logic in front, because it arrives late.
CAP, GRAM and PINV keep their contents through every reset, as the section
Resets gives. ACC and OUT hold only the work of slots in progress, which a
core reset abandons. The memories are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 14 38 22 26

   * - Instance
     - Macro
     - Clocks
     - Users
   * - CAP0, CAP1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - A dfe_clk, B core_clk
     - A capture, B estimator and residual unit
   * - ACC0, ACC1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - core_clk
     - estimator
   * - GRAM
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - core_clk
     - estimator, AXI4-Lite through the sequencer
   * - PINV
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - core_clk
     - estimator, AXI4-Lite through the sequencer
   * - OUT0, OUT1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - core_clk
     - estimator, residual and Levinson-Durbin units, output unit

Every core unit drives its memory request (enable, write enable, address,
data and mask) to 0 when it does not use the memory, and the top ORs the
requests of all users of a port. An assertion in the top checks that at most
one user enables a port in a cycle.

The sequencer serves AXI4-Lite accesses to GRAM and PINV and decides in the
core_clk domain whether the slot lock refuses them. A slot that starts in the
same cycle as an access wins, and the access gets SLVERR. Read data goes into
gated capture flops next to the macro and then into a result register, from
which the register bank answers.

Memory maps
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Memory
     - Address
     - Contents
   * - CAPa
     - 256b + n
     - beat n (0..255) of the window in bank b, {Q[15:0], I[15:0]} of
       antenna a (CAP0 from s_axis_tdata[31:0], CAP1 from [63:32])
   * - ACCa
     - 0..127
     - y(i) of antenna a, {Q[23:0], I[23:0]}
   * -
     - 128..255
     - unused
   * - GRAM
     - 128k + t
     - g(t) of code k (0..3), {Q[15:0], I[15:0]}
   * - PINV
     - 32 tsc + 16 (i div 4) + k
     - P(4 (i div 4) + f, k) in bits [16f + 15 : 16f], f = 0..3, for
       TSC tsc (0..7), tap i (0..7), sample k (0..15)
   * - OUTa
     - 0..132
     - record of antenna a (see Record)
   * -
     - 133..255
     - unused

Capture and bank hand-off
=========================

Each CAP memory has two banks of 256 words. A window is one packet on
s_axis, from a beat with s_axis_tuser to the beat with s_axis_tlast. Beat n
of a window goes to address 256b + n for n < 256.

Capture side (dfe_clk)
----------------------

- A window starts only on a beat with s_axis_tuser = 1 while a bank is free.
  Inside a window s_axis_tuser is ignored. Outside a window, beats without
  s_axis_tuser are accepted and discarded.
- s_axis_tready is 0 while the dfe_clk domain is in reset, while the core
  reports that it is not ready (core_ready, synchronized), and outside a
  window while no bank is free. Otherwise it is 1, and inside a window beats
  past 256 are accepted, discarded and make the window too long.
- CAP port A is written straight from the port. The dfe_clk edge that takes
  the beat with s_axis_tlast also writes len[b] (9 bits, saturating at 257)
  and seq[b] (2 bits, one more than the previous window's, 0 after reset),
  and raises req[b].
- A new window takes the bank opposite the last completed window if that bank
  is free, and the other bank otherwise. After a dfe reset the first window
  takes bank 0 if it is free.
- Bank b is free when req[b], the synchronized ack[b] and the synchronized
  busy[b] are all low and the bank is not being written. The synchronizer of
  ack and busy resets to all ones, so after a dfe reset every bank counts as
  owned until the core's real levels arrive.
- req[b] falls when the synchronized ack[b] is seen high.
- capture_active (a window is being written) is passed to the core.

Core side (core_clk)
--------------------

- req[b] passes a two-flop synchronizer. When the synchronized req[b] is high
  and the core does not hold bank b, the core copies len[b] (held data,
  qualified by the request) in the first cycle, raises busy[b] and records
  the arrival order.
- At a slot start or a drop on bank b the core raises ack[b]. It lowers
  ack[b] when the synchronized req[b] is low.
- A drop counts (DROP_SHORT or DROP_LONG, and IRQ_STATUS.DROPPED) in the
  cycle in which the core sees the synchronized req[b] low with ack[b] high,
  2 to 3 dfe_clk cycles and 3 core_clk cycles after the drop is decided.
  The core decides no further drop until then, so two drops count at least
  two core_clk cycles apart, whichever bank holds them.
- busy[b] falls when the residual unit releases the bank (at once for a
  dropped window) and ack[b] is low.
- When both banks are found in the same cycle, as after a core reset, the
  order is decided from the live seq values. The older window is the one
  whose seq is one less (mod 4) than the other's.
- A window cut by a dfe reset is seen from capture_active alone. At a normal
  window end capture_active falls on the same dfe_clk edge on which a req
  rises. The core counts DROP_CUT when the synchronized capture_active falls
  and no synchronized req rises within one core_clk cycle either side. The
  core has no synchronizer of dfe_rst_n.

req[b] stays high for at least one dfe_clk cycle (48.8 ns), and len[b] and
seq[b] are stable while it is high. The core's synchronizer and copy take at
most 4 core_clk cycles (35.9 ns), so the core has copied a window before any
reset of the capture side can clear its request.

Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 14 10 22

   * - Clock
     - Period, base
     - Period, ECO
     - Period, 128 MHz grade
     - Setup uncertainty
     - Hold uncertainty
     - Enters
   * - core_clk
     - 8.9799 ns
     - 8.6806 ns
     - 7.8125 ns
     - 3% of period
     - 50 ps
     - south, at the pin gap
   * - axil_clk
     - 17.9598 ns
     - 17.3611 ns
     - 15.625 ns
     - 3% of period
     - 50 ps
     - south, at the pin gap
   * - dfe_clk
     - 48.8281 ns
     - 48.8281 ns
     - 48.8281 ns
     - 3% of period
     - 50 ps
     - west

Setup is timed at slow_1p08V_125C, and hold at slow_1p08V_125C and
fast_1p32V_m40C, with 5% OCV derates, early and late, on cells and nets. The
constraints take core_clk as a frequency from CORE_MHZ, and axil_clk follows
at twice the period. Synthesis sets it to 115.2 MHz. The layout stages and the
sign-off of the base keep the default of 111.36 MHz, the second revision's
sign-off, its views and any of its ECO rounds set 115.2 MHz, as do the low-power
layout's rounds, sign-off and views in both modes, and the 128 MHz grade's rounds,
sign-off and views set 128 MHz in both modes.

core_clk and axil_clk
---------------------

axil_clk rises with every second rising edge of core_clk at the pins, so
paths between the two are timed as synchronous without exceptions. Such a
path has one core_clk period. The two clock pins may be skewed by up to
150 ps in either direction, and the constraints add 150 ps to the setup and
hold uncertainty of every path between the two clocks (the capturing clock's
setup uncertainty plus 150 ps, and 200 ps for hold). Shift mode uses the same
allowance.

- Settings from the register bank to the core are levels that hold for whole
  axil_clk cycles.
- START crosses as a request level that the core acknowledges at slot start.
  The register bank drops the request while core_ready is low, and the core
  takes a request only after it has seen it low once since its own reset, so
  a reset of either side cancels a pending START and never repeats it.
- Core events (record done, drop, stall, slot cycles) are pulses of two
  core_clk cycles, so that the register bank samples each exactly once.
  Events of one kind are at least two core_clk cycles apart. A core reset
  stops new events but lets a pulse that has begun run its two cycles, and
  the slot cycle count has no reset, so it holds until the register bank has
  taken it.
- Status crosses as levels.

dfe_clk
-------

dfe_clk is asynchronous to both other clocks. The capture memories carry the
samples, and each bank changes hands through req and ack over two-flop
synchronizers (che_sync). len and seq cross as held data beside req. busy,
core_ready and capture_active cross as levels. The core learns of a dfe reset
only from capture_active. Every path between dfe_clk and the other two
clocks ends at a synchronizer's first stage or at a held-data register. Such
paths, and the paths from the reset pins and from scan_in, are bounded without
clock latency and have no hold check. The bound is one core_clk period less its
setup uncertainty, rounded down to 0.5 ns and never above 8.0 ns, so held data
settles before the synchronized request that qualifies it. It is 8.0 ns for the
base and the 115.2 MHz revision, as released, and 7.5 ns at 128 MHz.

Clock tree and gating
---------------------

The core_clk tree spans the die with a fanout of 8 at most. Memory clock pins
are balanced against their read registers, early where the read path needs
it. The axil_clk tree serves the register bank at the south and is balanced
against core_clk at the registers that cross between them. dfe_clk serves the
capture logic at the west.

Every clock gate is sg13g2_slgcp_1 with its SCE pin on scan_en. The RTL
instantiates 6 through che_clock_gate, and synthesis infers 690 for register
enables, mapped to the same cell. The constraints contain no multicycle or
false path inside a clock.

Resets
======

core_rst_n, axil_rst_n and dfe_rst_n are active low, asserted asynchronously
and released through a two-flop reset synchronizer (che_reset_sync) in their
own domain. test_mode = 1 bypasses the synchronizers, so each reset pin then
acts at once, on assertion and on release. A register whose output crosses
into another domain is reset synchronously by the synchronized reset, on its
own clock edge, so that a reset of one domain changes it only on an edge that
timing covers. So is every register behind an address, data or mask pin of
CAP, GRAM and PINV, and every register that can raise one of their enables,
such as the capture side's window state and its synchronizer of ack and busy,
the estimator's and residual unit's addresses and the sequencer's memory
request. An assertion therefore moves none of
those pins and raises no enable. It can only take an enable low at once, and
a host write to GRAM or PINV that a core reset meets completes at that edge
or does not begin. Synchronizers are reset with their own domain and show the
other domain's level 2 cycles after release.

A reset of one domain alone never doubles a window or a record and never
repeats or invents a command. A dfe reset loses only a window being written,
which counts DROP_CUT. A core reset loses every slot in progress, two when a
TD-SCDMA slot correlates while the previous one is finished. It also loses a
window whose request a dfe reset has cleared, and counts none of these. The
readiness of each port during each reset is given in Channel estimator
interface, section Resets.

dfe_rst_n alone
---------------

- The capture side leaves any window and clears req, len and seq of both
  banks. After release it discards beats until one carries s_axis_tuser, so
  the rest of a cut packet is never taken as a window.
- A window being written is cut. capture_active falls with no req, and the
  core counts DROP_CUT. The cut bank was never requested and is free again.
- A complete window that waits for the core is kept. The core copied its
  length and order and raised busy when it saw the request, and the slot is
  started from that copy.
- After release the capture side treats a bank as owned until the core's busy
  and ack for it are both seen low, so a bank that the core still reads is
  never written.

core_rst_n alone
----------------

- Each slot in progress is abandoned. A record being sent stops without
  m_axis_tlast, and no word of it is sent after release. The window of each
  is processed again from the start if the reset clears the acknowledge
  before the capture side's synchronizer has taken it, and lost otherwise.
  No counter counts a lost window.
- busy, ack and the pending-slot state clear. A pending START is cancelled.
- After release the windows still requested are found again and taken oldest
  first by seq. A waiting window whose request an earlier dfe reset has
  cleared is not requested any more, and a core reset before its slot starts
  loses it without a count.
- A drop is never counted twice. If the reset clears ack
  before the capture side's synchronizer has taken it, the window is dropped
  again after release and counted then. If it comes after that and before
  the core has seen req fall, the drop is not counted.
- The register bank, the counters, CAP, GRAM and PINV keep their contents. A
  record whose last word was accepted before the assertion is counted.

axil_rst_n alone
----------------

- The register bank returns to its reset values, which clears the codes,
  ENABLE, IRQ_ENABLE, IRQ_STATUS and the counters. A pending START is
  cancelled.
- Each slot in progress finishes with its own copy of the settings, and its
  record is sent. Events that occur during the reset are not counted.
- GRAM and PINV keep their contents.

Minimum length
--------------

Each reset must be asserted for at least 200 ns with all three clocks
running. The length is set by the slowest clock that must see a reset. A
domain that watches a reset through a synchronizer needs 2 to 3 of its own
cycles to see it and one more for the register behind it.

- core_rst_n. The capture side must see ack and busy fall and lower any
  request that it has answered, 4 dfe_clk cycles (195.3 ns), so that every
  request the core finds after release is settled. The AXI4-Lite slave sees
  core_ready fall within 2 axil_clk cycles (35.9 ns).
- dfe_rst_n. The capture side's own registers reset on its edge, and its
  pipeline and its synchronizers of ack and busy settle within the same
  4 dfe_clk cycles. capture_active falls on the first dfe_clk edge of the
  reset, so the core needs nothing more to see a cut.
- axil_rst_n. The START request falls on an axil_clk edge and the core sees
  it low within 3 core_clk cycles, 45 ns in all.

200 ns covers 4 dfe_clk cycles with 4.7 ns to spare, and it is used for all
three resets. It holds for both revisions, because dfe_clk is the same.

Scan
====

Every flop is a scan flop. Synthesis maps plain flops, and the floorplan step
swaps each for its scan twin. After the first global placement the 7,634
flops are stitched into 8 chains of 954 or 955. The flops are grouped by
clock port, smallest tree first (dfe_clk, axil_clk, core_clk), so the chains
change clock tree twice, with a lockup latch at each change. A synchronizer's
second stage follows its first stage, and no chain ends on a first stage. A
load takes 955 shift cycles, 38 us at 25 MHz.

In shift mode scan_en and test_mode are 1, and the tester drives all three
clock ports at 40 ns with one phase, so the shift constraints time the three
clocks together. test_mode bypasses the reset synchronizers, so the reset
pins must be held high. Their paths are bounded as in functional mode, with
the functional core_clk's bound and no hold check. scan_en enables every clock gate through its SCE pin.

In functional mode scan_en and test_mode are 0, and the constraints hold them
there by case analysis. scan_in is bounded like the crossings (see dfe_clk),
with no hold check, and scan_out is held low by scan_en. In the RTL scan_in is unused and scan_out is tied to 0. The
layout connects them to the chains.

The memories are not scanned and their BIST ports are tied off. Their read
registers are scanned, so the logic behind them is tested. Memory contents
are undefined after a scan load.

Size
====

The frozen RTL maps at LANES = 2 against 115.2 MHz to 54,950 cells, 7,634 of
them registers, with 785 clock gates. The standard cells cover 0.840 mm² and
the macros 0.715 mm². The trial synthesis run (runs/trial_synthesis.rst)
chose the lane count on the first RTL, which gave 51,601 cells. Fitting both
antennas side by side made the Levinson-Durbin unit 2,916 cells and 433 flops
larger (runs/rtl_freeze.rst).

.. list-table:: Cells after synthesis of the frozen RTL, LANES = 2
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - Estimator, lane 0
     - 12,504
   * - Estimator, lane 1
     - 12,119
   * - Estimator, control, rounding and broadcast
     - 6,273
   * - Residual unit
     - 8,922
   * - Levinson-Durbin unit
     - 6,027
   * - Register bank
     - 5,567
   * - Sequencer
     - 1,885
   * - Top level glue
     - 649
   * - Output unit
     - 241
   * - AXI4-Lite slave
     - 198
   * - Capture
     - 163
   * - Memory wrappers and reset synchronizers
     - 402
   * - Total
     - 54,950

The block is larger than the requirement's estimate of about 32,000 placed
cells, and the plan's 29,700 cells after synthesis (33,000 placed) is
corrected to the figures above. Four parts account for the difference:

- Each 16 x 16 multiplier takes about 950 cells, because the PDK has no
  full-adder cell. A lane holds eight, so the two lanes hold about 15,200
  cells of multipliers.
- The residual unit holds the lag and rebuild registers of both antennas.
- The register bank holds the 1,024 code bits of the four midamble codes.
- The Levinson-Durbin unit has a datapath for each antenna.

A third lane would add about 12,700 cells. A synthesis of the estimator alone
gave 41,985 cells at LANES = 3 against 29,314 at LANES = 2, so the block would
have about 64,000 cells. That lies further from 32,000 than LANES = 2, and
both lane counts meet the slot limit, so the block is built with LANES = 2.

Floorplan
=========

Outline
-------

Start utilization is the standard-cell area of the synthesized netlist with
scan flops, over the core area left after the macros and their keep-outs.
The keep-out is 20 um around each macro, none along a core edge, and
overlapping keep-outs count once. The core area is the cell area over 0.56
plus the area of the macros and keep-outs, at 1.6:1, with the width on the
0.48 um site grid and the height on the 3.78 um row grid. The flow's settings
fix the outline, and the floorplan step reports the start utilization that the
netlist gives on it.

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - Figure
     - Value
   * - Standard cells with scan flops, frozen RTL at LANES = 2
     - 951,105 um²
   * - Macro area (LEF sizes)
     - 714,877 um²
   * - Keep-outs for the arrangement below, outside the macros
     - 139,446 um²
   * - Macros and keep-outs (floorplan step)
     - 854,324 um²
   * - Core for 56% at 1.6:1 (951,105 / 0.56 + 854,324)
     - 2,552,726 um², 2,021.0 by 1,263.1 um
   * - Core on the site and row grids
     - 2,020.80 by 1,262.52 um (4,210 sites, 334 rows), ratio 1.6006
   * - Core area left by macros and keep-outs
     - 1,696,977 um²
   * - Start utilization
     - 56.05%
   * - Die, with a core margin of 4.80 um in x and 7.56 um in y
     - 2,030.40 by 1,277.64 um (2,594,120 um²)

The sign-off utilization (utilisation_pct) counts the macros as well, so the
floorplan check (scripts/check_floorplan.py) measures the start utilization.
The block has no power ring, and its pins sit on the die edge. The outline was
fixed at the first RTL freeze and fixed again at the freeze of 21f6e71, which
fits both antennas side by side (runs/rtl_freeze.rst).

Macro placement
---------------

Antenna 0 works in the north half and antenna 1 in the south half. The
macros sit in a north row, a centre island and a south row. Every SRAM of the
PDK has its signal pins on its bottom edge (Metal2), so R0 faces them south
and MX faces them north, into the channel that uses the macro.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - Macro
     - Size (um)
     - Place
     - Orientation
   * - CAP0
     - 685.49 x 219.77
     - north row, west
     - R0, pins facing south
   * - GRAM
     - 416.64 x 191.34
     - north row, middle
     - R0, pins facing south
   * - OUT0
     - 416.64 x 118.78
     - north row, east
     - R0, pins facing south
   * - ACC0
     - 596.48 x 118.78
     - island, upper
     - MX, pins facing north
   * - ACC1
     - 596.48 x 118.78
     - island, lower
     - R0, pins facing south
   * - CAP1
     - 685.49 x 219.77
     - south row, west
     - MX, pins facing north
   * - PINV
     - 784.48 x 118.78
     - south row, east
     - MX, pins facing north
   * - OUT1
     - 416.64 x 118.78
     - east edge, below OUT0
     - MX, pins facing north

The places follow these rules:

- The first macro of each row is flush with the west core edge and the last
  with the east core edge, and the gaps between them are equal.
- ACC0 and ACC1 sit back to back, 2 um apart. The island is centred between
  the west core edge and OUT1, and centred vertically.
- OUT1 is flush with the east core edge, and its top lines up with the
  island's top.
- The keep-outs are cut rows and placement blockages. The PDK has no well-tap
  or end-cap cell.

The north row is 1,518.77 um of macros, which leaves two gaps of 251.0 um.
The south row is 1,469.97 um, and the 550.8 um gap between CAP1 and PINV holds
the 130 south pins, which need 310 um at a 2.4 um pitch.

The antenna 0 lanes fill the channel between the north row and the island,
and the antenna 1 lanes the channel below it. The island is 239.56 um tall,
so the height left for the two channels is 1,262.52 - 2 x 219.77 - 239.56 -
4 x 20 = 503.42 um, and each is 251.7 um (66 rows) where it is narrowest,
between CAP0 or CAP1 and the island. The north channel is 28.4 um taller
under GRAM.

GRAM broadcasts into the north channel and reaches the south channel around
the island, and PINV the reverse. Capture logic and its synchronizers sit at
the west between CAP0 and CAP1, next to the sample pins. The output unit and
the result pins sit between OUT0 and OUT1 at the east. The Levinson-Durbin
unit is too large for that pocket and is placed between the island and OUT1,
antenna 0's datapath to the north and antenna 1's near the middle of the
core, so antenna 1's products leave the south channel on their way to it.
The register bank and the sequencer sit above the south pin gap.

The south row sets the narrowest outline that this arrangement allows.
CAP1, PINV, the 310 um of pins and 10 um of clearance at each end of them
give about 1,800 um, so the core could narrow by about 220 um before the
arrangement must change.

Power grid
----------

Metal1 rails run on every row and join the TopMetal1 straps (4.0 um wide,
every 59.04 um) directly. The straps cross the core from north to south and
are the block's supply pins. Metal5 would run parallel to the rails, so
Metal5 stripes (2.8 um wide, every 16.8 um) are laid only over the SRAMs,
where they connect the macros' Metal4 supply pins to the straps, with
VDDARRAY! joined to VDD. TopMetal2 is left to the top level, and signals
route on Metal2 to Metal5.

Static IR drop must stay within 3% of the supply on each rail (36 mV at
1.20 V on VDD and on VSS), with the activity of the workload run and the
macro power from the PDK's Liberty views. This is the block's own share,
measured from its TopMetal1 pins.

Timing budgets
==============

Register to register
--------------------

The clock to Q and setup figures are those of a scan flop at the slow corner
in the PDK's Liberty, for a clock slew of about 0.17 ns and a load of about
23 fF (estimates).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - core_clk
     - 111.36 MHz
     - 115.2 MHz
     - 128 MHz
   * - Period
     - 8.9799 ns
     - 8.6806 ns
     - 7.8125 ns
   * - Setup uncertainty
     - 0.2694 ns
     - 0.2604 ns
     - 0.2344 ns
   * - Clock to Q (estimate)
     - 0.47 ns
     - 0.47 ns
     - 0.47 ns
   * - Setup (estimate)
     - 0.30 ns
     - 0.30 ns
     - 0.30 ns
   * - Left for logic and wires
     - 7.94 ns
     - 7.65 ns
     - 6.81 ns
   * - The same before the 5% late derate
     - 7.56 ns
     - 7.29 ns
     - 6.48 ns
   * - core_clk to axil_clk, left for logic and wires
     - 7.52 ns
     - 7.24 ns
     - 6.42 ns
   * - axil_clk to core_clk, left for logic and wires
     - 7.79 ns
     - 7.50 ns
     - 6.66 ns

SRAM read path
--------------

Read data is registered beside the macro pins. The margin is the period less
the setup uncertainty, the read register's setup (0.30 ns) and the derated
access time, and it must cover the wire to the register and the clock skew
between the macro clock pin and the register. An early memory clock adds to
it.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 18 16

   * - Macro
     - Access, slow corner
     - With 5% derate
     - Margin at 111.36 MHz
     - Margin at 115.2 MHz
     - Margin at 128 MHz
   * - CAP (port B)
     - 6.56 ns
     - 6.89 ns
     - 1.52 ns
     - 1.23 ns
     - 0.39 ns
   * - GRAM
     - 6.40 ns
     - 6.72 ns
     - 1.69 ns
     - 1.40 ns
     - 0.56 ns
   * - ACC
     - 5.27 ns
     - 5.53 ns
     - 2.88 ns
     - 2.59 ns
     - 1.75 ns
   * - PINV
     - 5.16 ns
     - 5.42 ns
     - 2.99 ns
     - 2.70 ns
     - 1.86 ns
   * - OUT
     - 5.13 ns
     - 5.39 ns
     - 3.02 ns
     - 2.73 ns
     - 1.89 ns

Access times are the PDK's Liberty figures for a light load, and the margins
are estimates until the routed design is extracted. The macro inputs need up
to 0.91 ns of hold at the slow corner, about 1.0 ns with the derate and the
hold uncertainty, which is met with delay cells at the macro pins. Before the
clock tree the first placement run sees -0.69 ns of hold at the data inputs
of ACC1, which is left to the repair after the tree.

Ports
-----

The external delays, drive and load of the ports are given in Channel
estimator interface, section Ports. The table gives what is left inside the
block after the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Interface
     - External delay
     - Inside, base
     - External delay, ECO
     - Inside, ECO
     - External delay, 128 MHz
     - Inside, 128 MHz
   * - Samples (dfe_clk, 45%)
     - 21.97 ns
     - 25.39 ns
     - 21.97 ns
     - 25.39 ns
     - 21.97 ns
     - 25.39 ns
   * - Results (core_clk, 45%)
     - 4.04 ns
     - 4.67 ns
     - 3.91 ns
     - 4.51 ns
     - 3.52 ns
     - 4.06 ns
   * - AXI4-Lite and irq (axil_clk, 40%)
     - 7.18 ns
     - 10.24 ns
     - 6.94 ns
     - 9.90 ns
     - 6.25 ns
     - 8.91 ns
   * - Test in shift (40 ns, 40%)
     - 16.0 ns
     - 22.8 ns
     - 16.0 ns
     - 22.8 ns
     - 16.0 ns
     - 22.8 ns

The result port is the tightest. Its outputs come straight from registers
placed at the east edge, so the 4.06 ns at 128 MHz holds the clock insertion delay,
clock to Q and a short wire. m_axis_tready reaches the output registers
through one level of enable logic.

Stepping B
==========

Stepping B (level che_b) is the 115.2 MHz revision with finer clock gating,
synthesized from its own RTL and laid out anew on the base's floorplan. Its
RTL is the frozen RTL with the patch eco/che_b/rtl.patch, which make applies
to a copy in build/che_b/rtl. It has the same ports, registers, record
format and cycle counts as the frozen RTL, and it replaces the base or the
115.2 MHz revision in the top without change. The locked limits hold its
power at the workload to at most 34.0 mW, against the revision's 36.86 mW.

Clock gating
------------

The clock-gating analysis of the revision's layout (runs/power/gating.rst)
found the power in registers that are clocked inside active windows without
new data. The stepping moves them behind gates as listed below. Every new
gate is sg13g2_slgcp_1 behind the che_clock_gate wrapper, or inferred by
synthesis from a register enable and mapped to the same cell, with SCE on
scan_en. The estimated saving is the analysis's figure for the registers
alone, less the gates' own power. The clock network below the new gates is
estimated to save up to another 3.2 mW.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 18 12

   * - Registers
     - Bits
     - Enable
     - Gate
     - Saving, mW
   * - register bank code store (CODE)
     - 1,024
     - axil reset, or a write to the word
     - one per 32-bit word, explicit
     - 2.43
   * - register bank settings (CTRL, CONFIG, THRESHOLD)
     - 52
     - axil reset, or any register write
     - explicit
     - 0.47 with the three rows below
   * - memory request to the core (address, data, strobes, kind, request)
     - 47
     - axil reset, an access to GRAM or PINV, or the end of one
     - explicit
     -
   * - response (access_error, access_rdata)
     - 33
     - an access outside GRAM and PINV, or the end of one inside
     - explicit
     -
   * - event counters and SLOT_CYCLES
     - 72
     - any counted core event
     - explicit
     -
   * - lane operands and products (operand, product, product_re, product_im)
     - 1,032
     - solving, the fit borrowing the multipliers, or the two edges after
       a borrow
     - one per lane and antenna, explicit, beside the pipeline gate
     - 1.51
   * - ACC write data (acc_din0, acc_din1)
     - 96
     - an ACC write, or the cycle after it, when the word returns to 0
     - inferred
     - 0.45
   * - OUT write data and address (out_din0, out_din1, out_addr)
     - 72
     - an OUT write, or the cycle after it
     - inferred
     - 0.34
   * - PINV address and read data (pinv_addr, pinv_read)
     - 72
     - a PINV read or the cycle after it for the address, a GSM slot for
       the read data
     - inferred
     - 0.27
   * - ACC and GRAM read data (acc_read, gram_read)
     - 128
     - TD-SCDMA deconvolution
     - inferred, behind the pipeline gate
     - 0.28
   * - CAP read data (cap_read)
     - 64
     - correlation, or a GSM slot
     - inferred, behind the pipeline gate
     - 0.14
   * - coefficient broadcast (broadcast_i, broadcast_q)
     - 64
     - solving
     - inferred, behind the pipeline gate
     - 0.14

The code store, settings and memory request registers have a synchronous
reset, so each of their enables includes the axil_clk domain's reset. The
response and counter registers are reset asynchronously. Every enable also
covers each other change of its register's next state. The address and
write data registers return to 0 in the cycle after a request, and start_req,
which falls after its acknowledge, keeps an ungated clock. No state is
added: every enable is made of registers that the frozen RTL already has.

Two groups hold values that the frozen RTL replaces with unused ones. The
lane operands load their inputs only while a product is needed, where the
frozen RTL loads the fit's operands at every pipeline edge, and the products
follow them. Every reader of a product reads it while the gate is open:
the accumulators and the tap threshold in solving, and the fit while it
borrows the multipliers. The read data registers of ACC, GRAM, CAP and PINV
and the coefficient broadcast hold outside the passes that read them. A
register-by-register proof against the frozen RTL therefore finds these
registers unequal, and function at the ports rests on the locked testbench,
which runs unchanged on the stepping's RTL, its synthesized netlist and its
final netlist. The final netlist is proved equivalent to the stepping's own
RTL.

Spare cells
-----------

The stepping carries 600 spare cells for later metal-only changes, about 1%
of its cells, in 60 clusters of ten: two each of sg13g2_nand2_2,
sg13g2_nor2_2 and sg13g2_inv_2, and one each of sg13g2_mux2_2,
sg13g2_xor2_1, sg13g2_a21o_2 and sg13g2_sdfrbpq_1. They are placed after
global placement. The clusters are shared out between the units in
proportion to their cells, and within a unit they stand at the cells nearest
the centres of as many groups of the unit's cells. Every input is tied low,
the flop's clock and reset too, so the spare flops stay out of the clock
trees and the scan chains and hold 0. The spare gates are under dont_touch
and the flops are not, because a flop under dont_touch stops the clock tree
builder. The spare cells are named spare_CLUSTER_INDEX.

Drop-in replacement
-------------------

The stepping keeps the base's outline, pins and pin order, macro places and
orientations and supply grid, which the project's floorplan comparison holds
to the base's routed database. Its clock tree is built anew. The mean
insertion delay of each clock at each corner must stay within 2% of the
core_clk period (0.174 ns) of the base's. The skew at the port registers of
each clock and at the core_clk to axil_clk crossing must stay within the
base's figures and within the 150 ps that the integration notes allow
between the core_clk and axil_clk pins.

A tree built anew on the stepping's netlist arrives about 0.3 ns earlier
than the base's at the slow corner. The tree stage therefore puts buffers at the root of core_clk until its mean
arrival over all its sinks at the slow corner reaches the base's (2.098 ns
on placement parasitics), and then balances axil_clk and dfe_clk against
core_clk at their crossings as in the base.

The tree builder balances all sinks of a clock, not the port registers or
those that cross, so the routed layout takes two rounds of clock edits
(eco/che_b/clock_round_1.tcl and clock_round_2.tcl). They resize clock
buffers and inverters near those registers, chosen by their effect on the
registers' arrival at three corners on sign-off's parasitics, and put a
buffer on the clock pin of the lockup latch that ends an axil_clk chain
before a core_clk register. Sign-off holds the scan ends in shift mode to
their clock's mean arrival as well, and the second round serves the first
flop of one chain.

Stepping B1
===========

Stepping B1 (level che_b1) is stepping B with a new ID, so that software
can tell the two apart. Its ID register reads 0x434845B1 where stepping B
reads 0x43484501, that is, bits 4, 5 and 7 of a read of offset 0x000 are 1.
Its ports, every other register, the record format and the cycle counts
are stepping B's. Its RTL is stepping B's RTL with the patch
eco/che_b1/rtl.patch, which changes only the ID value in che_regbank and
which make applies to a copy in build/che_b1/rtl. That RTL is synthesized
with stepping B's settings for the proofs, and the layout is not made from
the resulting netlist.

Metal-only change
-----------------

Stepping B1 is stepping B's routed layout with a change to the metal layers
alone, made on stepping B's spare cells. Every cell stays where it stands,
with its master and orientation, and the clock tree, ports, pins, pin order
and outline are stepping B's. New connections are made on Metal1 to Metal3
only. No mask above Metal3 changes: Metal4, Metal5, TopMetal1, TopMetal2
and every via layer from Via3 up (Via3, Via4, TopVia1 and TopVia2) are held
to stepping B's routed database by sign-off's frozen check.

The three ID bits have no logic in stepping B, where they are constant 0.
The change therefore builds the decode of a valid access of offset 0x000
from spare gates and ORs it into the D pins of the access_rdata flops of
bits 4, 5 and 7. These flops also load at the end of a memory access, so
the decode includes access_valid. Only the spare cells that the change uses
lose their dont_touch.

Verification
------------

The locked testbench runs unchanged on stepping B1's RTL and must fail at
its ID checks and nowhere else: every error that it reports is an ID check
that reads 0x434845B1, at least one such check fails, and every run ends
normally. The stepping's own testbench is the locked testbench with its
expected ID changed, which make writes to build/che_b1/tb from the one-line
patch eco/che_b1/tb.patch. It must pass every run on the stepping's RTL,
the fit's assertion included, and meet sign-off's coverage and mutation
bars. The four-state run and the register port bench take the ID of each
level from make and fail without one.

The final netlist is proved equivalent to the netlist of stepping B1's RTL
synthesized anew with stepping B's settings, and to that RTL itself.

Drop-in replacement
-------------------

Stepping B1 replaces stepping B in the top without change. Its ports,
pins, pin order, outline, macros, supply grid, clock tree and timing
budgets are stepping B's. Software that checks the ID must accept
0x434845B1 as well as 0x43484501.
