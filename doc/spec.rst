===========================
O-QPSK modulation analyzer
===========================

The ``oqpsk_analyzer`` block measures offset-QPSK signals in the signal
analyzer's baseband ASIC. It takes the ADC's 16-bit I and Q samples at 40 Msps
from four 8b/10b lanes, recovers symbol timing and carrier phase, and
accumulates the least-squares sums from which the host solves offset skew,
gain imbalance, phase imbalance and EVM. It also captures 2,048 raw samples
around a trigger, and stores a 512-symbol block of timed rail samples with
their decisions for the host to read.

Two signals are supported. IEEE 802.15.4 O-QPSK runs at 2 Mchip/s with
half-sine pulses and 32-chip spreading. Satellite telemetry OQPSK uses
root-raised-cosine pulses at up to 10 Msym/s.

The block is one flat level in sky130hd (sky130A) with seven kit SRAMs and a
size of about 47,000 standard cells (planned at 39,000, see Size), and the
core runs at 80 MHz.
Ports, registers, ring frames, result records and the behaviour seen at the
ports are given in the interface specification.

Data path
=========

One complex sample arrives every two core cycles. We carry it through the core
as a one-cycle strobe (``sample_en``, high every second cycle from core reset),
never as a divided clock, so the whole core is one clock at 12.5 ns. After the
deskew, samples travel with valid strobes.

==============  ==========================  ===========  =========================
Unit            Instances                   Clock        Function
==============  ==========================  ===========  =========================
Lane receive    ``u_lane0`` to ``u_lane3``  lane, core   16 x 10-bit elastic
                                                         buffer, Gray pointers
Deskew          ``u_deskew``                core         marker search, 0 to 12
                                                         words of delay per lane
CIC decimator   ``u_cic_i``, ``u_cic_q``    core         fourth order, decimation
                                                         1 (bypass) to 16
Matched filter  ``u_mf_i``, ``u_mf_q``      core         polyphase FIR, 4 x
                                                         ``MF_MACS`` taps
Farrow          ``u_farrow_i``,             core         cubic interpolator
                ``u_farrow_q``
Timing control  ``u_timing``                core         one loop filter and NCO
Gardner         ``u_gardner_i``,            core         timing error detector
                ``u_gardner_q``                          per rail
Carrier loop    ``u_carrier``               core         derotator to sine/cosine
                                                         lookup
Despreader      ``u_despread``              core         32-chip correlation
Measurement     ``u_measure``               core, gated  least-squares sums
Capture         ``u_capture``               core, gated  raw samples, four banks
Symbol store    ``u_symbols``               core         timed rail samples and
                                                         decisions
Readout         ``u_readout``               core         result-stream records
Register ring   ``u_ring``, ``u_regs``      ring, core   frames, registers and
                                                         four-phase handshake
==============  ==========================  ===========  =========================

The lane buffers hold {valid, control flag, byte} and their read sides start by
themselves at 7 words. The CIC works with 32 bits inside and rounds and
saturates to 16 bits. The matched filter decimates by two and takes its Q1.15
coefficients from one bank shared by both rails. The Farrow interpolators are
cubic Lagrange on the last four filter outputs, with the interval mu in Q0.16.

The RTL reaches kit cells only through six wrappers: ``sram_512x32``,
``sram_1024x8``, ``clock_gate`` (sky130_fd_sc_hd__sdlclkp_4),
``clock_mux`` (sky130_fd_sc_hd__mux2_4), ``sync_bits`` and ``reset_sync``.

Rates
-----

The CIC brings each rail to between 4 and 8 samples per symbol, so its
decimation D is chosen with 4 <= 40 / (D x Rs) <= 8, Rs in Msym/s.

* At 10 Msym/s, D = 1 and the filter sees 4 samples per symbol.
* For 802.15.4 each rail carries 1 Mchip/s, a rail period of 1 us. D = 5 gives
  8 samples per rail period and D = 10 gives 4.
* The lowest telemetry rate is 40 / (16 x 8) = 0.3125 Msym/s.

The matched filter decimates by two. At 10 Msym/s it takes 40 Msps per rail
and delivers 20 Msps, one output every 80 / 20 = 4 core cycles. Each
multiply-accumulate unit does one tap per core cycle, so it does 4 taps per
output, and the filter has 4 x ``MF_MACS`` taps. At the planned
``MF_MACS`` = 4 that is 16 taps, which span 4 symbols at 4 samples per symbol.
The design is built at ``MF_MACS`` = 3 (see Size), with 12 taps over 3 symbols.
The bank has the same 4 x ``MF_MACS`` taps at every rate, so for root-raised-cosine
signals we choose D for 4 samples per symbol where the rate allows it. The
half-sine pulse lasts one rail period and needs at most 8 taps at 8 samples
per period.

The Farrow interpolators produce two samples per symbol on each rail at the
actual symbol rate, nominally 20 Msps at 10 Msym/s. A transmitter slightly
faster than 10 Msym/s sometimes needs two interpolants from one input window (at
+200 ppm, one extra every 2,500 symbols). Every unit after the matched
filter therefore accepts one sample per two core cycles, twice the nominal
rate, and a fixed schedule never drops a symbol.

Throughput is one complex sample per two core cycles (40 Msps), which is
exactly what the lanes deliver. No unit exerts back-pressure on the lanes.
The workload run (``+test=workload``) prints ``FIGURE cycles_per_sample``,
which must not exceed 2.0.

Units after the deskew
----------------------

The units after the deskew are cleared while ``run`` is 0 or the block is not
aligned. The clear (``datapath_clear``) is a registered copy of
not (``run`` and aligned). It reaches the CIC, matched filters, timing
control, Farrow interpolators, carrier loop, Gardner detectors, despreader and
measurement, and the rotation found by the despreader. The capture takes the
deskewed samples whatever ``run`` is, and the symbol store is not cleared but
sees no samples while the clear holds.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Unit
     - Rule
     - Latency
   * - CIC
     - Decimation 0 or 1 bypasses the CIC and ignores the shift. Decimation
       and shift above 16 act as 16. The comb result is shifted right by the
       shift, rounded half up and saturated to 16 bits.
     - 1 cycle in bypass, otherwise 9 cycles after the D-th input
   * - Matched filter
     - Samples pair up from the clear. The output for the pair whose second
       sample is x[n] is the sum of coef[k] x[n-k] over the taps, divided by
       2^15 with rounding and saturated. Tap 0 weights the newest sample.
     - 11 cycles after the second sample of a pair (12 at ``MF_MACS`` 5
       and 6)
   * - Farrow
     - A request uses the four filter outputs that arrived before its own
       cycle. mu runs from x[n-2] toward x[n-1]. The result is within
       0.81 LSB of exact cubic Lagrange interpolation (unit simulation).
     - 10 cycles after the request
   * - Gardner detector
     - The error is mid x (previous on-time - current on-time) / 65536,
       rounded and saturated. A positive error means the strobes are early.
     - 4 cycles after the on-time sample
   * - Timing control
     - Requests leave 2 and 4 cycles after a filter output, at most one per
       two core cycles.
     -
   * - Carrier loop
     - The derotated pair leaves with its decision in the same cycle.
     - 3 cycles after its input

Each unit asserts the spacing of its inputs, so every run checks it. CIC comb
inputs come at least 4 cycles apart, Farrow samples at least 3 and requests at
least 2, and the samples of the carrier loop, the Gardner detectors and the
measurement at least 2.

Timing recovery
---------------

Both rails share one timing instant. Each rail has its own Farrow
interpolator and Gardner detector. The timing control averages the two
detector errors, filters the mean with a PI loop of power-of-two gains, and
runs one NCO that issues a request with its interval mu to both
interpolators at the same time. Each request carries a label that alternates
0, 1, 0, 1, starting at 0 after a reset or a clear.

* Label 0 yields the pair (I on-time, Q mid).
* Label 1 yields the pair (I mid, Q on-time).

In offset QPSK the Q rail's on-time instant is the I rail's mid instant, so
these pairs are time-aligned complex samples, two per symbol. The derotator
works on them directly, and the Gardner detectors, slicer, symbol store and
measurement all take derotated samples.

The requirements ask for a Gardner timing loop per rail. We keep a detector
and an interpolator per rail but share the loop filter and NCO, and record
this as a deviation. One instant keeps each derotated pair time-aligned, and a
real offset skew between the rails stays in the timed samples, where the
least-squares sums measure it. A loop per rail would settle each rail at its
own best instant and hide the skew from the sums.

Timing lock depends on the carrier phase until the carrier loop has locked.
With one instant for both rails, the I detector sees the Q rail's samples
with on-time and mid swapped, so the Q part of its S-curve is -S(tau). At a
residual carrier phase p each detector, and so their mean, gives
cos(2p) S(tau). The timing gain is full at 0 and 180 degrees, zero at 45 and
135 degrees and reversed in between. Loops per rail would not avoid this,
because their common mode carries the same cos(2p) factor and only their
difference mode has gain 1 at every phase. Timing and carrier therefore
acquire jointly. Their stable points, as (carrier phase, timing offset), are
the four O-QPSK ambiguities (0, 0), (90 degrees, T/2), (180 degrees, 0) and
(270 degrees, T/2), with T the rail symbol period.

The NCO step is the nominal number of interpolants per filter output, in
Q2.14, which is 4 D divided by the ADC samples per symbol. At 10 Msym/s the
filter gives 20 Msps and we need 20 M interpolants per second, a step of 1.0
(``0x4000``). For 802.15.4 with D = 5 the filter gives 4 Msps and we need 2 M
per second, a step of 0.5 (``0x2000``). The 4 to 8 filter input samples per
symbol of the Rates section give steps of 0.5 to 1.0, and the step is held to
that range. The NCO counts in filter samples per interpolant, the reciprocal
of the step, which a 44-cycle divider forms after reset, after a clear and
whenever the step changes. While the divider runs, the NCO keeps the
previous spacing, or 1.0 after a reset or a clear. At a step of exactly 1.0 and with every timing error 0, each
filter output gets one request, so with the CIC in bypass a pair leaves the
derotator every 4 cycles.

* The timing control averages an I error with the Q error that follows it. A
  second I error with no Q error between them is used alone.
* Each gain is 2^(20 - shift) NCO steps of 2^-30 filter sample per error LSB,
  so a shift of 0 is the largest gain.
* Timing lock follows the magnitude of the averaged error through a filter of
  weight 1/16. It is set after 256 updates in a row below 512 and cleared at
  the first update at or above 1,024. These limits suit on-time amplitudes of
  about 5,000 to 10,000 at the filter output.

The loop adds its control to the nominal spacing, and the sum is held to 0.5
to 2.5 filter samples. The lower limit is set by the request schedule. A
filter output gets at most two requests, and with the CIC in bypass the
outputs come every 4 core cycles, so a shorter spacing would need more than
the one request per two core cycles that the units after the filter accept.
The loop needs room on both sides of the nominal spacing, or its integrator
winds up against a limit and the strobes settle off the pulse centre. The
integrator reaches 0.25 filter sample either way, and at kp 6 the
proportional term adds about 0.05 for on-time amplitudes up to 10,000. The
limits leave half a filter sample on each side at every step from 0.5 to 1.0,
and a step above 1.0 would leave less than that below. The 32 bits of the NCO
hold the range, because an offset below 1.0 plus a spacing of at most 2.5
stays below 3.5 in Q2.30, and the quotient 2^44 / step is at most 2^31.

In unit simulation of the timing loop, with the derotator passing samples
unchanged, the loop locked between symbols 260 and 376 at 0, +200 and
-200 ppm, with no decision errors.

Carrier loop
------------

The slicer decides the rail whose on-time sample is in the pair, and a
decision is 1 when that sample is not negative. The detector gives
sign(I) x Q on label 0 and -sign(Q) x I on label 1, with a zero sample counted
as positive. The loop gains are power-of-two shifts. Every loop register
advances on every core cycle with a valid tag, never on the sample strobe, so
the latency counts in core cycles.

The derotator gives (I + jQ) exp(-j theta), scaled by 2047/2048. The phase
accumulator has 24 bits, one turn being 2^24 steps, and its top 10 bits
address the lookup with the quarter turns of the rotation added to the top
two. The lookup is a quarter-wave table of 12-bit amplitude, entry k being
round(2047 sin((k + 0.5) 2 pi / 1024)), so no entry of 1.0 is needed.

The requirements bound the loop, from derotator input to the phase that the
next derotation uses, to 9 core cycles. At 10 Msym/s pairs arrive every 4
core cycles, so the loop delay is 2.25 pair periods.

A stage holds about 10 ns of logic at the slow corner once the 0.375 ns
uncertainty, the 5% derate, the scan flop's clock-to-output and setup and some
local skew are taken from 12.5 ns. We plan 8 ns per stage and keep the rest
for wires. A full adder or a mux4 is about 1.2 ns, so a stage holds about six
such levels.

===================  =======  ================================================
Step                 Stages   Logic per stage
===================  =======  ================================================
Derotator multiply   2        16 x 12 signed products. Each 12-bit sine or
                              cosine is split into a signed upper nibble and
                              two unsigned nibbles, so the first stage forms
                              16 x 5 partial products. The second stage joins
                              them into the 28-bit product.
Derotator add        1        I cos + Q sin and Q cos - I sin, rounded and
                              saturated to 16 bits
Slicer and detector  1        sign, conditional negation and label select
Loop filter          2        gain shifts, then integrator add and
                              proportional plus integral sum
Phase accumulator    1        phase plus filter output
Sine/cosine lookup   2        table read at the address and its complement,
                              then quadrant select and sign
Total                9
===================  =======  ================================================

No stage is spare. A programmable gain would add a multiplier stage, and
registers enabled by the sample strobe would stretch the nine stages to 36
cycles. Assertions in the carrier loop check in every run that the phase
register changes only 7 cycles after a sample entered the derotator, and the
lookup output only 2 cycles after the phase used changed. A sample in cycle t
is therefore first used by a derotation in cycle t + 9. In unit simulation
the assertions fired when one register was added after the loop filter or
inside the lookup.

With on-time amplitude A, the proportional gain is A 2 pi 2^-(16 + kp) and
the integral gain A 2 pi 2^-(24 + ki) per sample, where kp and ki are the
CARRIER shifts. Carrier lock uses three averages over about 256 samples: the
phase error e, the on-time magnitude and the deviation of that magnitude from
its mean. Lock is set after 512 samples with the magnitude of the mean e below
1/8 of the mean magnitude (about 7 degrees) and a mean deviation below 3/8 of
it, and cleared at the first sample with the magnitude of the mean e above 1/4
of the mean magnitude or the mean deviation above 1/2 of it.

In detail, every pair that leaves the derotator is one sample, whatever its
label, and the averages are registers with 8 fraction bits that a reset or a
clear sets to 0.

==============  =======  ========  ============================================
Average         Bits     Signed    Step added for each pair
==============  =======  ========  ============================================
E, error        25       yes       e - floor(E / 256), taken to 18 bits
M, magnitude    24       no        m - floor(M / 256), taken to 17 bits
D, deviation    24       no        d - floor(D / 256), taken to 17 bits
==============  =======  ========  ============================================

Here e is the detector output of the pair and m the magnitude of its on-time
sample (32768 for -32768). The deviation is d = abs(m - floor(M / 256)), and
d and every step are formed with the averages as they stood before the pair.
Each sum wraps at the register's width. The pair is then judged with E and M
after its own step and with D before it:

* in the window when abs(E) < floor(M / 8) and D < floor(M / 4) + floor(M / 8);
* out of the window when abs(E) > floor(M / 4) or D > floor(M / 2).

A pair out of the window clears the lock and the count. A pair in the window
sets the lock when the count is 511 and otherwise adds 1 to it. A pair in
neither leaves both, so the 512 pairs need not be consecutive, only free of a
pair out of the window. The interface specification gives the cycle in which
STATUS[2] follows.

The deviation test is needed because the detector's mean output with
root-raised-cosine pulses falls to a few percent near 45 degrees, where the
phase error alone would pass. In unit simulation the capture range was about
1% of the pair rate (200 kHz at 10 Msym/s). A loop started at 90 degrees with
the labels held fixed settled at 0 or 180 degrees, because 90 degrees is not
stable unless the labels flip.

A decision-directed loop locks at any of four phases. At 180 degrees every
chip is inverted. At 90 degrees, together with a timing shift of half a rail
period, the rails swap and 802.15.4 symbol k is read as symbol k + 8 (whose
sequence is that of k with its odd chips inverted). For 802.15.4 the
despreader resolves the rotation and the symbol boundary from the packet
header, eight repeats of symbol 0 followed by the SFD, symbols 7 and A.

* On every chip the last 32 chips are scored against the 16 sequences, one
  point per agreeing chip.
* A score of 28 or more is a hit at 0 degrees for sequence 0 and at 90 degrees
  for sequence 8. A score of 4 or less is a hit at 180 degrees for sequence 0
  and at 270 degrees for sequence 8. The 0 and 180 degree hits need chip c0 on
  rail 0 (I), the 90 and 270 degree hits need it on rail 1.
* The search takes the first hit as a candidate boundary. The same class must
  hit again every 32 chips, five times in all, and may go on hitting after
  that. A miss before the fifth hit returns to the search.
* After five or more hits, the first window on the boundary that misses must
  be symbol 7 and the next one symbol A, both as the class shows them. At 90
  and 270 degrees these are sequences 15 and 2, and at 180 and 270 degrees
  their chips are inverted. The last hit and the two SFD windows together
  may hold at most two chips that disagree with their sequences. Otherwise
  the search starts again.
* When the SFD is found, the despreader takes its boundary as the symbol
  boundary, adds the class's quarter turns to the rotation that the carrier
  loop uses, flips the timing labels for 90 and 270 degrees and sets
  ``synced``.
* While synced it emits one symbol every 32 chips, from the symbol after the
  SFD on. Each is the best of the 16 scores, with ties going to the lower
  number. Sync drops after two symbols in a row that score below 24.
* The search goes on while synced, so every header found sets the boundary
  again. A header on the current boundary at 0 degrees changes nothing.

A preamble alone does not fix the boundary, because symbols 1 to 7 are
symbol 0 turned by 4 to 28 chips, and a run of equal payload symbols k hits
4k chips off the boundary. The payload symbols 1 1 1 0 B A, 1 1 1 0 B B and
7 7 7 6 9 come closest to a header. Read four chips after or before the
boundary, they differ from it in four chips across the last hit and the SFD,
so the bound of two errors keeps the search off every payload without chip
errors. Two chip errors in those four would pass the bound, so five hits are
needed, and a lookalike then needs a run of at least five equal symbols as
well. A candidate that began in the payload fails within the first three
symbols of the next preamble, whose other offsets score at most 20, and the
five symbols left of that preamble and its SFD then set the boundary. A
header with three or more chip errors in its last preamble symbol and SFD,
or with fewer than five of its preamble symbols received, is missed, and
sync stays where it was.

The rotation found is kept until the data path is cleared. For telemetry the
host sets the quarter turns in CONTROL and resolves the remaining ambiguity
from its frame sync. A quarter turn also exchanges the rails' on-time and mid
instants, so an odd change of the host's rotation flips the timing labels in
the same way as the despreader's correction.

Measurement
-----------

The measurement rebuilds the reference from the decisions and accumulates 17
sums, which the host reads from the result stream and solves. The on-time
reference of a rail is c0 times its decision. The block never multiplies by
c0, so the host applies it in the solve, and REF_TAPS0 only holds c0 for the
host.

Each derotated pair holds the on-time sample of one rail (o) and the mid
sample of the other (m). The mid reference of rail m is
c1 (d(k) + d(k+1)) + c3 (d(k-1) + d(k+2)) for its decisions d around the mid
instant, saturated to 16 bits. The taps are the pulse after matched filtering
sampled at 0, 1 and 3 half-symbols from its centre. The tap at two
half-symbols is zero for a Nyquist pulse. For 802.15.4 the half-sine pulse
after its matched filter spans two rail periods, so c3 = 0.

A rail whose instant lies tau from the shared one shows, at its mid instant,
its reference plus tau times the slope there, and the slope is proportional
to the transition e = (d(k+1) - d(k)) / 2. Rail m's bank therefore fits
y_m = G r + beta e, and beta gives that rail's timing offset. Rail o's bank
fits its on-time sample y_o = u a + C r, where a is its decision and r the
other rail's reference at the same instant. u gives the gain, and C the
leakage of the other rail, which gives the phase imbalance. The exact sums,
their indices and the pairs they cover are given in the interface
specification (section Sums).

A pair enters the sums once the decision three pairs after it has arrived.
The product sums take it up to five cycles after that, so a start drops the
pairs still in the pipeline together with the sums.
Each sum is held in 18 to 48 bits, which is enough for 65,535 symbols, and is
read sign-extended to 64 bits.

A data path clear ends only a measurement in progress, with its sums at 0,
and keeps the sums and ``done`` of a finished measurement.

The host solves each rail X from its own bank, with N the number of symbols
(half of sum 0) and T the rail symbol period.

* det = N Srr - Sar^2
* u = (Sya Srr - Sar Syr) / det, and C_X = (N Syr - Sar Sya) / det
* G_X = u / c0, and E_X = Syy - u Sya - C_X Syr
* beta_X = (Sye - G_X Sre) / See, and delta_X = beta_X T / (u s)

With M_II = G_I, M_IQ = C_I, M_QQ = G_Q and M_QI = C_Q, and
g_I = hypot(M_II, M_QI) and g_Q = hypot(M_IQ, M_QQ), the results follow.

* Gain imbalance is 20 log10(g_Q / g_I) dB.
* Quadrature skew is atan2(M_QI, M_II) + atan2(M_IQ, M_QQ).
* Offset skew is delta_I - delta_Q, positive when Q is late.
* EVM is sqrt((E_I + E_Q) / N / (c0^2 (g_I^2 + g_Q^2))).

Here s = -2 T p'(T/2) / p(0) for the pulse p after matched filtering. We also
give kappa2, the sum over j other than 0 of (T p'(jT) / p(0))^2. A timing
offset tau adds to a rail's on-time samples a disturbance of (tau / T)^2
kappa2 times the signal power, which is zero for the half-sine pulse.

=====================================  =====  =====  =====  ======  ======
Pulse                                  c0     c1     c3     s       kappa2
=====================================  =====  =====  =====  ======  ======
Half-sine (802.15.4)                   16384  5215   0      pi      0
Root-raised-cosine, roll-off 0.35      16384  10135  -2661  2.6171  1.7917
=====================================  =====  =====  =====  ======  ======

The host keeps 2 (abs(c1) + abs(c3)) below 32,768, so the reference never
saturates. We recommend 20,000 symbols or more per measurement. At 10 Msym/s
the skew errors seen in unit simulation were -0.04 to +0.03 ns, and the
standard deviation at 20,000 symbols is expected to be about 0.05 ns.

The block's own filter, interpolators and loops leave a residual EVM. A clean
10 Msym/s signal reads 6.0 to 6.5% in the workload runs of run 86 with seeds 1
to 8, each over 400 symbols: root-raised-cosine pulses with roll-off 0.35, the
12-tap bank, the CIC bypassed, no noise, no carrier offset, and CARRIER 5, 4
then 9, 12. A carrier offset raises the figure. With CARRIER 4, 2 held after
lock, offsets of 200 to 400 kHz read 8 to 11% in the same run.

Settings
--------

The host loads the coefficient bank and the reference taps after every core
reset. The register reset values are given in the interface specification,
and we recommend the following settings.

=======================  ========================================================
Setting                  Value
=======================  ========================================================
CIC decimation D         1 (bypass) at 10 Msym/s, 5 for 802.15.4
CIC shift                4 log2 D, rounded up where D is not a power of two, so
                         that the CIC gain D^4 / 2^shift is at most 1
TIMING step              65536 divided by the filter input samples per symbol,
                         within 8192 to 16384. That is 16384 at 10 Msym/s with
                         the CIC bypassed and 8192 for 802.15.4 at D = 5
TIMING kp, ki            6, 12 at 10 Msym/s and for 802.15.4
CARRIER kp, ki           5, 4 to acquire, then 9, 12 to track. 4, 2 for carrier
                         offsets of 200 to 400 kHz at 10 Msym/s. 802.15.4 keeps
                         5, 4 throughout
MEASURE symbols          20,000 or more
Reference taps           as in the table above
=======================  ========================================================

In run 86, CARRIER 4, 2 was tried on 10 Msym/s signals with carrier offsets
of +200 to +400 kHz and of -250 and -400 kHz, without noise and with Gaussian
noise of 30 LSB rms on each rail (pulses of 8,000 LSB peak), two seeds each.
Timed from the write that sets ``run``, 26 of the 28 tries locked within 3 ms,
22 of them within 0.5 ms (median 241 us, slowest 2.3 ms). These are the
figures of those runs, and no lock time is guaranteed. In the other two tries,
both at 400 kHz with noise, neither timing lock nor carrier lock came. When no
lock comes within about 3 ms, the host clears the data path (``run`` 0) and
starts again, and both of those tries then locked within 0.9 ms.

The change to 9, 12 after a lock with 4, 2 left decision errors in the next
stored block in two tries of run 86 (+100 kHz and -400 kHz, no noise). With
4, 2 held through the block, the same tries had none.

For root-raised-cosine signals at 4 samples per symbol with roll-off 0.35,
the 16 taps of the bank at ``MF_MACS`` = 4 are, tap 0 first: 211, -653,
-1450, -1321, 329, 3313, 6584, 8722, 8722, 6584, 3313, 329, -1321, -1450,
-653, 211.

Memories
========

Only port 0 (read/write) of each 1rw1r macro is used. Port 1 is tied off
(``csb1`` high, ``clk1`` and ``addr1`` low) and its outputs are left open.
The capture banks are clocked by the capture unit's gated clock, and the
symbol store's macros by ``core_clk`` ungated.

=============  ==========================  ======  ===============================
Unit           Instances                   Macro   Contents
=============  ==========================  ======  ===============================
Capture        ``bank0`` to ``bank3``      32x512  2,048 raw samples, I in [31:16],
                                                   Q in [15:0], circular, bank from
                                                   address bits [10:9]
Symbol store   ``rail_i``, ``rail_q``      32x512  512 symbols of one rail, on-time
                                                   in [31:16], mid in [15:0]
Symbol store   ``decisions``               8x1024  both decisions of each of the
                                                   512 symbols, then the despread
                                                   symbols
=============  ==========================  ======  ===============================

The instances sit in ``u_capture`` and ``u_symbols``.
The 32x512 macro is sky130_sram_2kbyte_1rw1r_32x512_8 and the 8x1024 macro is
sky130_sram_1kbyte_1rw1r_8x1024_8.

The kit gives the macros a typical view only (1.8 V, 25 C). Read data leaves
on the falling edge of the clock, 0.38 to 0.53 ns after it in that view. The
wrapper registers it on the next rising edge in a flop placed at the macro's
pins, so a read issued at edge k is usable after edge k+1. The path has about
6.25 - 0.53 - 0.375 = 5.3 ns, less the sign-off derate for a typical-only
view. Every figure that rests on these views is an estimate.

The kit's view limits the transition at the address and mask inputs to
0.04 ns, which no cell of the kit meets. The layout and the sign-off read a
copy of the view that holds those pins to 0.75 ns instead (integration notes,
section SRAM models).

Pin sides, read from the kit LEFs, are as follows before the flip.

===========  ================================  ================================
Edge         32x512 (683.1 x 416.54 um)        8x1024 (455.3 x 446.46 um)
===========  ================================  ================================
South, met4  ``din0``, ``dout0``, ``wmask0``,  ``din0``, ``dout0``, ``wmask0``,
             ``addr0[1:0]``, and               ``addr0[2:0]``
             ``addr1[8:7]`` near the east end
West, met3   ``clk0``, ``csb0``, ``web0`` at   ``clk0``, ``csb0``, ``web0`` at
             40 to 50 um from the bottom,      41 to 52 um, ``addr0[9:3]`` at
             ``addr0[8:2]`` at 140 to 185 um   142 to 186 um
North, met4  ``clk1``, ``dout1``,              ``dout1``, ``addr1[2:0]``
             ``addr1[1:0]``
East, met3   ``csb1`` near the top,            ``clk1`` and ``csb1`` near the
             ``addr1[6:2]`` at 68 to 98 um     top, ``addr1[9:3]`` at 55 to 100
                                               um
===========  ================================  ================================

The supplies (``vccd1``, ``vssd1``) form rings inside the outline, on met3
along the south and north edges and on met4 along the west and east edges.
Obstructions cover met1 to met4 over the whole macro, and met5 is free.

Clocks and modes
================

==============================  =========  ===================================
Clock                           Period     Source
==============================  =========  ===================================
``core_clk``                    12.5 ns    sample synthesizer, twice the ADC
                                           sample rate
``lane0_clk`` to ``lane3_clk``  25 ns      each recovered by its PHY slice,
                                           asynchronous to the core and to
                                           each other, phase wander within 2
                                           lane words
``ring_clk``                    100 ns     register ring, asynchronous
==============================  =========  ===================================

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps.

The two modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` is 1 and
each lane clock and ``ring_clk`` is replaced by ``core_clk`` in its
``clock_mux``, placed at its pins, so every flop shifts from the ``core_clk``
pin at 50 ns. ``scan_en`` is 1 in ``shift`` and 0 in ``func``, and it opens
every ``clock_gate`` through its test enable.

In ``func`` the measurement unit's gate is enabled by a measurement start,
while the unit is busy and while the readout is busy. The capture unit's gate
is enabled by arm, by a soft trigger, while the unit is busy and while the
readout is busy. The ``trigger`` pin is registered once on ``core_clk``
before the capture sees it.

Clock gates inside the units
----------------------------

The units after the lane receivers clock each group of at least 16 register
bits that loads on one condition through a ``clock_gate`` of its own. A gate
opens on exactly the condition under which its registers load, so every
register holds the same value in every core cycle as it would on the free
clock. The data-path clear (and, for the despreader, its disable) opens a gate
only while its registers differ from the value that the clear loads, since
reloading that value changes nothing, and the enable compares the group's own
registers with it. This keeps the gates closed through a held clear (38% of
the workload run) and leaves every next state unchanged. The Farrow output
gate keeps the plain clear, because its label register has no reader on the Q
rail and synthesis removes it. Gates of registers without the clear also open
while the core reset is asserted, so that the registers behind them take their
reset values in simulation, where the reset has no edge from time zero. Those
registers keep their own load condition, since their gate then opens beyond it. Scan
enable opens every gate in ``shift``. The I and Q copies of a unit have a set
of gates each, and bit counts are per copy. The layout makes copies of each
gate for groups of up to 32 of its registers (see the clocking plan).

===================  ==============================  ==================================================  =====
Unit                 Gate                            Opens when                                          Bits
===================  ==============================  ==================================================  =====
``cic_decimator``    ``u_integrator_clock_gate``     clear, an input taken outside bypass, or the valid  128
                                                     tag of integrator stage 0, 1 or 2
``cic_decimator``    ``u_comb_delay_clock_gate``     clear or any comb step                              128
``cic_decimator``    ``u_comb_value_clock_gate``     any comb step                                       32
``cic_decimator``    ``u_output_clock_gate``         clear, an input in bypass, or comb done             16
``matched_filter``   ``u_odd_line_clock_gate``       clear, or an input with ``pair_second`` low         96
``matched_filter``   ``u_even_line_clock_gate``      clear, or an input with ``pair_second`` high        96
``matched_filter``   ``u_accumulator_clock_gate``    ``part_valid``                                      102
``matched_filter``   ``u_output_clock_gate``         clear or ``rounded_valid``                          16
``farrow_interp``    ``u_window_clock_gate``         clear or an input sample                            64
``farrow_interp``    ``u_coefficient_clock_gate``    clear or the third cycle after an input sample      71
``farrow_interp``    ``u_output_clock_gate``         clear or a valid tag at the last Horner stage       17
``gardner_loop``     ``u_previous_clock_gate``       clear or an on-time sample                          17
``gardner_loop``     ``u_mid_clock_gate``            clear or a mid sample                               16
``gardner_loop``     ``u_swing_clock_gate``          an on-time sample                                   17
``gardner_loop``     ``u_error_clock_gate``          clear or ``scaled_valid``                           16
``timing_control``   ``u_nominal_clock_gate``        clear or the last round of a division               32
``timing_control``   ``u_pending_clock_gate``        clear, or an I error without a Q error              16
``timing_control``   ``u_error_clock_gate``          clear, a Q error, or an I error with one pending    16
``timing_control``   ``u_update_clock_gate``         clear or ``update``                                 45
``timing_control``   ``u_control_clock_gate``        clear or ``integ_valid``                            38
``timing_control``   ``u_request_clock_gate``        clear or an interpolant request                     17
``timing_control``   ``u_offset_clock_gate``         clear, or an open interval that is neither paused   32
                                                     nor met by an MF sample
``lane_deskew``      ``u_history_clock_gate``        a word from any lane                                480
``lane_deskew``      ``u_delayed_clock_gate``        a word from every lane (``slot``)                   40
``lane_deskew``      ``u_search_clock_gate``         a search step that extends an open or new marker    20
                                                     window without lock or timeout
``lane_deskew``      ``u_lane_delay_clock_gate``     ``lock``                                            16
``lane_deskew``      ``u_sample_clock_gate``         a sample emitted (``emit``)                         32
``carrier_loop``     ``u_mean_clock_gate``           clear, a reset, or a lock-detector sample           49
                                                     (``lock_valid[0]``)
``carrier_loop``     ``u_deviation_clock_gate``      clear, a reset, or a lock-detector sample at its    24
                                                     second stage (``lock_valid[1]``)
``chip_despreader``  ``u_window_clock_gate``         clear, a reset, the despreader disabled, or a chip  33
                                                     decision (``dec_valid``)
``reg_file``         ``u_configuration_clock_gate``  a reset or a host write being performed             128
``reg_file``         ``u_coefficient_clock_gate``    a reset or a host write to COEF_DATA                192
``readout``          ``u_issue_clock_gate``          a reset, a record accepted, or a header or payload  48
                                                     word issued
``readout``          ``u_assembly_clock_gate``       a reset or a decision word at the second read       24
                                                     stage
``symbol_store``     ``u_rail_clock_gate``           a reset, a store start, or a carrier output while   44
                                                     the rail block is filling
===================  ==============================  ==================================================  =====

In release 1.2 these gates held 2,990 bits of 9,024. Registers that load in every cycle stay
on the free clock: valid tags, counters, the pipeline of the carrier loop and
the sine and cosine lookup. So do groups whose load condition comes late in
the cycle: the divider of ``timing_control``, whose condition compares the
clamped step with the divisor over 16 bits, and the readout's output word and
FIFO, whose condition depends on ``result_ready``. The carrier loop's
``integral`` and ``phase`` hold only because their step is zero, so they load
in every cycle as well, and the loop keeps its nine stages.

Crossings
---------

Every crossing between clock domains leaves its domain straight from a flop,
and every crossing has a ``set_max_delay`` of 8.0 ns with
``-ignore_clock_latency`` and its hold cut.

* Lane to core: the 5-bit Gray write pointer, and the buffer words, which are
  qualified by that pointer. The 5-bit Gray occupancy record, which moves one
  step per lane clock toward the write side's record, so only one bit changes
  at a time even after a clear. The acknowledge and stopped levels of the
  restart handshake.
* Core to lane: the 5-bit Gray read pointer, the flush level of the restart
  handshake and the occupancy-clear toggle.
* Ring to core: the request level of the four-phase handshake. Direction,
  address and data stand still from before it rises until it falls.
* Core to ring: the acknowledge level, with status and read data, which change
  on the same edge and then stand still until the request falls, through a
  core reset too (see Resets), and the core ready level. The ring node takes
  them only once the synchronized acknowledge is high.
* Resets: each pin through its own ``reset_sync``, and each neighbour's reset
  as a level through ``sync_bits``. The core reset pin also sets the ring
  node's core-reset event flop asynchronously, and that flop feeds only its
  own synchronizer. ``test_mode`` and ``scan_en`` are static.

In the core, every lane-to-core synchronizer feeds one more register before
its value is used (see Resets).

The buffer words need no more than the 8.0 ns. A word is written on the same
lane edge that advances the write pointer. The read side uses it no earlier
than three core cycles after the first synchronizer flop could capture the new
pointer, 37.5 ns after that edge, so a word that arrives within 8.0 ns has
29.5 ns to spare. Only one bit of a Gray bus changes per lane clock, and lane
clocks are 25 ns apart, so the 1.0 ns spread is far inside the safe range. The
placement keeps each pointer pair local to its lane, so the buses run under
100 um.

Resets
======

Each domain has its own active-low reset pin (``core_rst_n``,
``lane0_rst_n`` to ``lane3_rst_n``, ``ring_rst_n``). It is asserted
asynchronously and released through a ``reset_sync`` in its domain after two
edges of that domain's clock.

A structure that spans two domains is reset from both sides, because a pointer
pair or a handshake reset on one side only goes out of step. A neighbour's
reset is carried into a running domain as a level through ``sync_bits``
(reset by the receiving domain's own reset) and used there as a synchronous
clear or hold, never as an asynchronous reset. An asynchronous foreign reset
would clear a synchronizer and its stored copy at different times, and the
logic behind them would see a false change.

* A lane reset clears that lane's write side at once. Its level, synchronized
  into the core, clears the lane's read side and returns the deskew to search.
* The core reset clears the core. Its level, synchronized into each lane
  domain, holds the write side there (pointers at 0, incoming words dropped).
  A buffer restarts only through its restart handshake, which needs both of
  its sides out of reset.
* The ring handshake is a four-phase level handshake (``req``, ``ack``) whose
  reset value is idle on both sides, so a reset of either side alone leaves no
  half-finished cycle to replay.
* The core registers the request fields before decoding them. For 32 cycles
  after its reset is released it holds core ready low and does not trust the
  request synchronizer (a five-bit count). Any request it then finds raised is
  answered "not accepted" and never performed, because it may be a request
  from before the reset.
* If the ring node sees core ready low two or more ring cycles after it raised
  ``req``, that level was sampled after the request reached the core, so the
  node answers "not accepted" at once. It keeps ``req`` high until the core's
  own answer arrives, so both sides return to idle together.
* ``req_write``, ``req_addr`` and ``req_wdata`` have no reset. A reset value
  appearing on them while the core takes them would become an access that the
  master never sent. The answer fields ``ack_status`` and ``ack_rdata`` have
  no reset for the same reason in the other direction: a core reset reaching
  their flops at different times while the node takes them would hand it a
  done status with part of the data cleared. ``ack`` keeps its reset, and the
  node reads the fields only behind it.
* The count of 32 keeps the core's refusal after a reset clear of an answer
  raised before it. When the core reset clears ``ack``, the node's
  synchronizer may already hold it in its first flop, taken at a ring edge no
  later than the clear. The node then takes the answer and drops ``req`` two
  ring edges later, at most 200 ns after ``core_rst_n`` falls plus the clear
  delay of a few ns. The core's reset ends after the second ``core_clk`` edge
  after ``core_rst_n`` rises, and the refusal acts on ``req`` as sampled at
  the 32nd edge after the rise, at least 31 x 12.5 = 387.5 ns after the fall
  for any pulse that clears the reset synchronizer. It finds ``req`` low, and
  ``ack_status`` keeps the answer that the node takes. That leaves 187.5 ns
  less the clear delay, almost two ring periods. A four-bit count could sample
  ``req`` as early as 187.5 ns after the fall, before the node's latest take.
  The node's early refusal cannot answer such an access first, because the
  synchronized ready level falls no earlier than the synchronized acknowledge
  rises.
* A ring-domain flop (``u_ring.core_reset_event``) is set asynchronously by
  ``core_rst_n`` low, so a reset shorter than a ring cycle is still seen. It
  is cleared only when its own synchronized copy and the synchronized core
  ready level are both high. While it or the ready level shows a core reset,
  a new frame for this node is passed on "not accepted".

An asynchronous reset of one side clears that side's Gray pointer in one step,
which can change several bits at once. A core reset taking the read pointer
from 21 (Gray 11111) to 0 can be decoded in the lane as 31 and seen as a false
full. That only stops a buffer whose core side is in reset anyway. A lane
reset is the mirror case, a false empty in the core. Because each lane-to-core
synchronizer feeds one more register, the synchronized lane-reset level
arrives no later than a half-changed pointer, and the core drops the lane as a
reset, not as a fault. Note that after a core reset the lane fault bits in
EVENTS may still be set by the buffers' restart, so the host clears EVENTS
once the block is aligned.

A lane reset pulse narrower than one core period can be missed by the level
synchronizer. The lane then reports a fault on that lane only and recovers in
full. A pulse of 15 ns or more is seen as a reset.

In ``test_mode`` every ``reset_sync`` passes ``core_rst_n`` straight through
and the foreign levels are forced inactive, so shift depends only on pins that
the tester drives. The lane reset pins, which a PHY slice without lock holds
low, then have no effect. Because the lane sides run on ``core_clk`` in
``test_mode``, at twice the lane rate, their buffers fault there, which is
expected.

What a reset of one domain alone does at the ports, in mid-traffic, and what
the first access after it returns, is given in the interface specification
(section Resets).

Lane receive and alignment
==========================

Once a buffer has restarted, its write side writes a word on every lane
clock, with the PHY's valid flag as the tenth bit. Valid is never used as a
write enable, because a single skipped write would shift that lane by one
byte from then on.

A buffer restarts through a level handshake with the core.

#. The core raises flush, which it holds from its reset and raises whenever it
   drops the buffer.
#. The lane holds its write pointer at 0, clears stopped and raises
   acknowledge.
#. The core drops flush once it sees acknowledge with stopped clear.
#. The lane drops acknowledge and writes from the next lane clock. The core
   waits for acknowledge to fall and then fills.

The read side starts once it sees at least 7 words and then reads one word in
every sample slot. The core drops the buffer and restarts it when the read
side finds it empty in a slot, when the lane shows stopped, on a lane reset,
or when the deskew restarts a lane after a fault. The lane sets stopped by
itself when its write side finds the buffer full, and holds it from a lane
reset, which forces a new handshake.

A control word has valid and ctrl both 1, and a marker is a control word
carrying K28.3. A word with valid low is data whatever its ctrl flag. It is
never a marker and never drops alignment, and the sample that contains it is
passed on with EVENTS sample flagged set.

Buffer occupancy
----------------

The lanes carry exactly the sample rate, so after its start a buffer's
occupancy moves only with the wander of its lane clock.

* The read side starts when its own view of the level reaches 7. That view
  lags the true level by the synchronizer and the register behind it, so the
  true level at the start is 7 to 9 words.
* Wander moves it by up to 2 words either way from its value at the start,
  to a true 5 to 11.
* The read side sees the write pointer up to 2 words late and the write side
  sees the read pointer up to 3 words late.

The recorded minimum can therefore read as low as 3 and the recorded maximum
as high as 14, which keeps 2 entries spare at each end. In unit simulation,
over 48 runs with 8 words of skew and 2 words of wander, the records stayed
within 5 to 12 (6 to 13 with the read side starting at 8). The deskew run
fails if a record leaves 2 to 14.

Each side records its own view. The minimum is the read side's level just
before each read, and it reads 31 when there has been no read since the
buffer restarted or the records were cleared. The maximum is the write side's
level before each write. The lane keeps it exactly in binary and sends a Gray
copy that moves one step per lane clock toward it, so the value in the core
settles within about 16 lane clocks. A clear restarts the minimum in the core
at once and the maximum when the clear has crossed to the lane.

If the wander were taken as 2 words either side of a mean rather than of the
start phase, a buffer started at one extreme could swing by 4 words, to a true
3 to 13. The write side would then see up to 16, a false full. The testbench
models the wander about the start phase, as stated here.

Deskew
------

The buffers absorb only the wander. The lane-to-lane skew is taken up after
them by a per-lane delay of 0 to 12 words in the core. Each buffer's delay
is fixed at its start, so the skew at the buffer outputs is the skew at the
pins when the buffers started.

* Up to 8 words of skew at the pins.
* Up to 2 words of wander present at the start.
* Up to 2 words from the start itself, 1 at the write side's release and 1
  at the read side's detection of 7 words.

That gives 12 words, the range of the delay lines.

The search starts once all four buffers run. It takes the first lane whose
marker arrives and opens a window of that slot and the 12 after it, the 13
positions of delays 0 to 12. Each lane's delay is set from its marker's
position once all four have shown one inside the window. A lane whose marker
comes last gets delay 0, and any other lane the number of words by which its
marker came earlier. A lane whose marker falls outside the window sends the
search back to the start. In unit simulation of the deskew, 12 words of skew
at its input aligned and 13 never did.

The window never pairs markers of different multiframes. The four markers
of one multiframe arrive within 12 words of each other, and each lane's next
marker follows 32 words after its last. A window opened on any marker of
multiframe k therefore closes at most 24 words after the first marker of k,
before the first marker of k + 1 at 32 words. A search started inside a
group of markers may see only part of it, so it times out and aligns on the
next group. The multiframe must be longer than twice the window, and
32 > 24.

The block is declared aligned only when the markers of the next multiframe
leave all four delay lines in the same slot. This check continues until data
starts, and a slot in which some but not all delayed lanes carry a marker
returns the deskew to search. Data that arrives before the confirmation also
returns it to search.

Four multiframes are just enough, with none spare. One covers the buffers'
restart and fill, one may be lost to a search started inside a group, one sets
the delays and one confirms them.

After the confirmation, samples flow from the first slot in which no delayed
lane carries a control word. A control word on any lane after data has
started, a lane fault, a lane reset or a buffer that stops running drops
alignment and returns the deskew to search. The lanes that faulted or were
reset are restarted, and the others keep running. The delays of the last lock
are kept for LANE_DELAY.

Realign needed (EVENTS[0]) is pulsed whenever the deskew returns to search
from a lock, a confirmed alignment or data, and when a lane faults during the
search. The host's realign only returns the deskew to search. It restarts no
buffer and does not pulse realign needed.

Floorplan
=========

The outline is a 5:1 rectangle with its long edges north, facing the PHY,
and south, facing the measurement processor. Starting utilization is 45%,
taken as standard cells of the scan-ready synthesized netlist plus the SRAMs,
over the core area.

The SRAMs take 6 x 683.1 x 416.54 + 455.3 x 446.46 = 1.911 mm^2. At RTL
freeze the scan-ready netlist (46,707 cells) measures 0.546 mm^2, with each
flop counted at the size of its scan twin, and the outline was derived from
that once.

===========================  ==================================================
Quantity                     Value (measured at RTL freeze)
===========================  ==================================================
Cells plus SRAMs             0.546 + 1.911 = 2.456 mm^2
Core area at 45%             2.456 / 0.45 = 5.458 mm^2
Core                         5269.76 x 1036.32 um = 5.461 mm^2 (44.98%)
Die                          5290.40 x 1058.08 um = 5.598 mm^2 (5.000:1)
SRAMs' share of the core     35%
===========================  ==================================================

The core is a whole number of rows and sites (381 rows of 11,456 sites, from
(10.12, 10.88) um), which puts the starting utilization at 44.98%. The
floorplan check reads the placed layout, whose cells include the buffers of
the placement's repair (0.621 mm^2), and finds 46.4% (run 21).

The outline is frozen with the RTL. The flow takes the die and core above as
fixed figures, so a new netlist moves neither them nor the supply feed points
at the strap ends. The floorplan stage still computes the starting
utilization of each netlist, and it stops when that is more than one point
from 45%. Such a netlist no longer fits the plan, and the floorplan check
would otherwise find it only after placement, where the repair adds about a
point more.

The seven SRAMs sit in one row along the south edge, flipped about the
horizontal axis (MX) so that their port-0 data pins face north into the
logic. After the flip each macro's ``clk0``, ``csb0`` and ``web0`` sit on its
west edge about 45 um below its top, and its upper address pins between 55%
and 70% of its height.

* The capture banks form the west group and the rail and decision memories
  the east group, in the order ``bank0`` to ``bank3``, ``rail_i``,
  ``rail_q``, ``decisions``.
* A gap of 20 um west of every macro carries its met3 control and address
  pins, and the port-1 pins on its east edge are tied off into the same gaps.
* The flip turns port 1's top-edge pins to face south. A band of rows at least
  15 um high runs between the row and the south core edge to hold their tie
  cells, because narrower rows get no taps. The 32x512 macros' ``addr1[8:7]``
  end up on the north edge, beside the port-0 data, and are tied there.
* Each macro's top edge is placed 0.8 um above a multiple of 6.9 um. The two
  macro heights differ, so the macros are placed one by one, not flush.
* Soft blockages keep cells out of the gaps between macros and out of the
  centre gap.
* A soft blockage 20 um high above each macro keeps cells off its port-0
  pins, so that the routes along the north edges of the row find their
  horizontal tracks.

======================================================  =======================
Along the south edge                                    x (um, at the estimated
                                                        width)
======================================================  =======================
West margin                                             0 to 20
``bank0`` to ``bank3``, with 20 um gaps                 20 to 2,812
Centre gap                                              2,812 to 3,283 (471 um)
``rail_i``, ``rail_q``, ``decisions``, with 20 um gaps  3,283 to 5,145
East margin                                             5,145 to 5,165
======================================================  =======================

The centre gap holds the result-stream pins and their wires, and no logic.
It lies east of the centre because the west group is the wider one. The
readout is placed above the mouth of the gap, because logic inside it sent
some 770 nets through the 297 um mouth, where the global routes overflowed.

Above the row, with the band and the taller macro, about 570 um of height
remains for the logic.

* Each ``lane_rx``, with both of its pointer domains and synchronizers, is
  placed in a region at its own lane pins, at about 1/8, 3/8, 5/8 and 7/8 of
  the north edge. Its Gray buses then stay local. The region also holds every
  gate that feeds only the lane's registers, so that the nets between these
  gates and the registers do not cross the region's lower edge.
* The deskew is at the north centre. Each lane's read words, which are in the
  core domain, run up to 1.94 mm to it and are registered with the same
  latency on every lane.
* The DSP chain (CIC, matched filter, timing, carrier loop, measurement) is a
  cluster in the centre, between the deskew above and the readout and memory
  pins below.
* The register file sits toward the west, beside the ring node.

Placement aims at a density of 0.40 and keeps one free site on each side of
every cell. At 0.50 the cluster still left six met2 tracks overflowing on
the global routes, one on each gcell edge (run 21).

=====  =====================================================  ================
Edge   Pins                                                   Count
=====  =====================================================  ================
North  lane groups (clock, reset, data, ctrl, valid) each     49
       facing its PHY slice, ``core_clk`` at the centre
South  ``result_*`` and ``trigger``, in the centre gap of     36
       the SRAM row
West   ring, ``core_rst_n``, ``ring_rst_n``, ``test_mode``,   55
       ``scan_en``, ``scan_in``, ``scan_out``
East   none                                                   0
=====  =====================================================  ================

Signals and clocks route on met1 to met4. Met5 is left to the supply grid.

Clocking plan
=============

The ``core_clk`` tree has three parts: a trunk that the flow places, the tree
builder's trees below the trunk's taps, and branches hung on the trunk by
arrival.

* The trunk starts at the north-centre pin. Two ``clkinv_16`` at the pin drive
  the west and east arms, and every node below splits again into two equal
  arms, four levels in all, down to one tap in the middle of each sixteenth of
  the core's width (329 um). The nodes stand halfway up the standard-cell band,
  between the top of the SRAM row and the top of the core. An arm with no
  register below it is left out, which leaves 12 taps on this floorplan.
* Every node has its own ``clkinv_16`` for each arm, so no driver sees more
  than one arm, and there are four inversions to each tap. A ``clkinv_16``
  drives 0.15 pF in 0.20 ns at the slow corner, where a ``clkbuf_16`` takes
  0.41 ns, and its edges match within 15 ps.
* The arms and the pin's net have a non-default rule of double spacing on
  met3 and met4, the clock layers, and double width on met4. Their met3 wires
  are routed at the layer's own width, because the router takes no wider met3
  wire straight past the met3 pads of the strap via stacks. The tree stage
  still estimates the trunk at double width on met3.
* Every ``core_clk`` register moves to the tap of its region, and the builder
  builds one tree below each tap. Each tap is then brought to a common target
  with the size of its trunk driver and up to three ``clkbuf`` cells of size 4
  and up, with the edges on the tap's own nets within 0.35 ns on the placement
  estimates.
* The SRAMs and the clock muxes hang on the trunk through chains of
  ``clkbuf_16``. Each is tried on its three nearest trunk nets (an inverted
  net takes a ``clkinv_4`` first) and on the pin's net, with a range of chain
  lengths, and takes the one that lands nearest the target. The target is the
  latest tap or the earliest that the latest branch can come, whichever is
  later. An SRAM is judged at both edges and a clock mux by the lane or ring
  registers in ``shift``.
* Each clock gate gets a copy for every group of at most 32 of its registers
  within one region and a span of 200 um (width and height together), and each
  copy stands in the middle of its registers. A copy drives up to 10 registers
  within 60 um without a tree: an ``sdlclkp_4`` reaches the sign-off's 0.15 ns
  edge at the typical corner at about 0.045 pF. A larger group is split into
  leaves of up to 16 registers within 150 um, each driven by a ``clkbuf_16``
  in its middle. Every copy's clock pin toggles on every edge, so fewer and
  larger copies draw less: 1,010 copies of up to 10 registers drew 4.4 mW and
  needed 980 tree cells to reach them, where 279 gates and copies with 420
  leaves draw 3.6 mW (runs 30 and 35).
* The gates do not share the register taps. Each region with gates takes one
  ``clkbuf_16`` on the trunk's second-level arm, two stages ahead of the
  register taps, and its net runs to the middle of the region. There, gate
  taps of ``clkbuf_16`` each drive up to 8 gates without a tree. A gate and a
  leaf add about 0.7 ns, which gate taps on the trunk's own nets would have to
  make up with tree levels. The tap balance sizes each gate tap from
  ``clkbuf_16``, ``clkbuf_8`` and ``clkbuf_4`` and pads it like a register tap.
  A gate whose registers still come more than 50 ps ahead of the target takes
  up to three ``clkbuf`` cells ahead of its clock pin. The gates keep the
  ``sdlclkp_4``, because weaker gates left edges of 0.44 to 0.74 ns at their
  registers after routing.
* Release 1.0 had two gates, each with copies of up to 100 registers hung on
  the trunk by arrival. With the gates of release 1.1 that would have needed
  over a hundred chains, and copies of 100 registers drove trees of their own
  and came 0.5 ns after the taps' registers (run 28).

The budget below is that of run 20 at the clock tree stage, on placement
estimates at ss_100C_1v60 with the 5% derates. Run 25, on the placement
without overflow, reaches its target of 2.80 ns at the tree stage, with
registers at 2.46 to 2.95 ns.

=================================  ================  =============================
Path                               Insertion         Make-up
=================================  ================  =============================
Trunk, pin to tap net              2.0 to 2.6 ns     pin 0.29 ns, three
                                                     ``clkinv_16`` stages to 1.6
                                                     ns, the tap's driver and
                                                     buffers
Tap trees                          0.25 to 0.85 ns   two to four levels
``core_clk`` registers, both       2.87 ns           trunk, tap buffers and tree,
modes                                                to the target
Lane flops in ``func``             1.0 to 1.2 ns     pin to mux, mux, lane tree
Lane flops in ``shift``            2.87 ns           trunk arm at the lane site,
                                                     chain, mux 0.38 ns, lane
                                                     tree 0.8 ns
=================================  ================  =============================

The clock report times the finished layout at ss_100C_1v60 on the parasitics
that the finish stage extracts with the kit's maximum RC rules, as sign-off
does. It takes skew from the earliest sink under the 5% early derate
to the latest under the 5% late derate, with no credit for the common path,
and counts each SRAM clock pin at both edges, since the SRAMs launch their
read data on the falling edge. The derates add about 0.05 times the sum of the
earliest and latest insertion to the skew, about 0.28 ns at 2.8 ns.

The two halves of the trunk share only the pin's net. A path between
registers on opposite sides of the centre therefore bears the full derates on
both clock paths, about 0.3 ns, and the repair after the tree keeps 0.2 ns of
setup margin for it.

The routed tree is balanced on wires extracted with the kit's maximum RC
rules, as the clock report reads them. Every group of sinks that
starts more than 0.50 ns ahead of the latest sink, derates included, gets a
buffer ahead of its leaf driver or a weaker driver of the same footprint or
less, and only the nets that changed are routed again. Before that, a tap whose
earliest sink lies more than 0.45 ns ahead of the latest takes a weaker trunk
driver or tap buffer, with the edge behind it within 0.5 ns, since routing
moves the trunk's arms apart by up to 0.2 ns (run 20). The edge at a register
or SRAM clock pin is held to
0.21 ns at the slow corner, which stays under the sign-off limit of 0.15 ns at
the typical corner.

After the balance, an ECO stage extracts the wires as the finish stage does
and gives every end under 0.15 ns of hold at either corner hold buffers, with
setup kept. Only the new and resized cells move, and only their nets are
routed again. The balance moves clock arrivals after the last repair, and the
sign-off reads hold at the fast corner up to 45 ps under the layout's own
extraction (run 29).

In ``shift`` the lane and ring flops are ``core_clk`` sinks through their
muxes, which stand at the lane pins, under the depth-two trunk nodes at 1/8,
3/8, 5/8 and 7/8 of the width. Each mux's ``core_clk`` input hangs on the trunk
by arrival like the other branches, so that the lane tree after it lands with
the core registers.

Each lane tree starts at its ``clock_mux`` beside its pins, with targets of
0.5 ns skew and 3.0 ns insertion in ``func``. In ``shift`` the lane and ring
clocks are replaced by ``core_clk``, so their flops are ``core_clk`` sinks
and are held to its 3.5 ns and 0.6 ns. The requirements set no target for
``ring_clk`` in ``func``. The clock report gives skew and insertion per clock
and per mode.

The routed figures of run 25, from the finish stage's extraction with the
kit's maximum rules at ss_100C_1v60, are these (clock report):

=========================  ============================  =================
Clock                      Insertion                     Skew
=========================  ============================  =================
``core_clk``, ``func``     2.759 to 3.279 ns             0.520 ns
``core_clk``, ``shift``    2.757 to 3.304 ns             0.547 ns
``lane0_clk`` (worst)      1.185 to 1.456 ns             0.272 ns
=========================  ============================  =================

The routed tree spreads over 0.90 ns ahead of the balance, against an aim of
0.5 ns, because routing moves the trunk's arms apart. The balance trims the
taps and adds 113 buffers below them (run 25), where it added 310 to the
builder's tree of run 18.

Reset and test mode trees
=========================

``core_rst_n`` and ``test_mode`` enter on the west edge, at y = 934.66 um and
933.30 um, and reach loads under every lane's pins up to 4.6 mm away.
``core_rst_n`` has 18 loads: the core reset synchronizer's two flops and its
output multiplexer, the two test-mode multiplexers of each lane and ring
``reset_sync``, the first stage of each lane's ``u_core_pin_sync`` and the
ring node's ``core_reset_event``. ``test_mode`` has 27, the five clock
multiplexers among them. Left to the repair, each port became a chain of small
buffers about every 180 um, and in release 1.1 the path from ``core_rst_n`` to
the lane 3 synchronizer kept only +0.513 ns of the 8.0 ns reset bound (26
buffers).

Each port therefore has a trunk of ``buf_16`` repeaters along its pin's row,
set after global placement and before any repair. A repeater stands at the
pin, at the x of each lane's reset pin and halfway between two lane pins, so
no span is longer than 700 um. Each load takes the tap of the nearest lane, a
``buf_4`` 40 um above the trunk inside the lane region, with an ``inv_4``
beside it for the loads that take ``test_mode`` inverted. The ring's loads
hang on the lane 0 and lane 1 taps, and the core reset synchronizer's on the
lane 2 tap. The repeaters, the taps and the trunk nets are fixed and marked
dont_touch, so no repair changes them. The tap nets stay open to the repair,
which pads the lane 0 paths for hold in ``shift``. The test-mode multiplexers
of ``reset_sync`` are kept, and only the buffers and inverters already on the
ports are replaced.

========================================  ======  ======================  ==============================
Cells of each port                        Cell    x (um)                  Drives
========================================  ======  ======================  ==============================
``_trunk_0``                              buf_16  15, at the pin          span to lane 0, lane 0's taps
``_trunk_1``, ``_trunk_3``, ``_trunk_5``  buf_16  681, 1955, 3278         span to the next halfway
                                                                          repeater
``_trunk_2``, ``_trunk_4``, ``_trunk_6``  buf_16  1318, 2616, 3939        span to lanes 1, 2 and 3 and
                                                                          their taps
``_tap_0`` to ``_tap_3``                  buf_4   681, 1955, 3278, 4601   loads in their own polarity
``test_mode_tap_0_inv`` to ``_3_inv``     inv_4   681, 1955, 3278, 4601   loads that take ``test_mode``
                                                                          inverted
========================================  ======  ======================  ==============================

On the finish stage's extraction of commit b36bc73's layout at ss_100C_1v60,
a span loads its repeater with 0.12 to 0.15 pF, which it drives in 0.27 to
0.47 ns with an edge of 0.20 to 0.25 ns.

``scan_en`` enters beside them at y = 931.94 um and reaches every scan flop
and clock gate, 9,076 loads. Left to the repair it became a tree of 578
buffers and inverters at a depth of up to 27, so it has the same trunk, and
the repair builds each tap's tree within its quarter of the core. Both modes
hold ``scan_en`` and ``test_mode`` by case analysis, so no timing check sees
them, and ``make reset-paths`` measures their trees with the case taken off.

``make reset-paths`` gives these figures on the finish stage's extraction of
run 57 at ss_100C_1v60. Every reset path keeps the 2.0 ns aimed at, and the
check fails below it.

============================================  ===============================================
Path                                          Run 57
============================================  ===============================================
Worst recovery, ``func``                      +3.125 ns, core reset synchronizer to
                                              ``u_gardner_i`` (20 buffers and inverters)
``core_rst_n`` to its worst load, ``func``    +3.609 ns (13 buffers and inverters)
``core_rst_n`` to lane 3's synchronizer       +4.075 ns
Worst removal, ``func``                       +0.473 ns
``test_mode`` tree                            31 buffers and inverters, depth 10, 3.850 ns
``scan_en`` tree                              484 buffers and inverters, depth 18, 12.961 ns
============================================  ===============================================

In release 1.1 the worst reset path had +0.513 ns. The ``scan_en`` figure is
well inside the 50 ns shift period, and a tester that changes ``scan_en``
must allow it before the capture edge.

Margins of release 1.2
======================

The size, power and clocking budgets above were derived for release 1.0. On
the layout of release 1.2 (run 57) the targets stand as follows. The cell
count leaves out taps, fill and decap and takes in the spares.

============================  ===========  ===========  ===========
Target                        Limit        Run 57       Margin
============================  ===========  ===========  ===========
Cells after layout            58,000       54,626       3,374
Power, tt_025C_1v80           105 mW       104.03 mW    0.97 mW
Setup, ss_100C_1v60           +0.5 ns      +0.718 ns    0.218 ns
Hold, ff_n40C_1v95            +0.08 ns     +0.142 ns    0.062 ns
``core_clk`` skew             0.55 ns      0.499 ns     0.051 ns
``core_clk`` insertion        3.35 ns      3.223 ns     0.127 ns
Reset paths                   +2.0 ns      +3.125 ns    1.125 ns
============================  ===========  ===========  ===========

Power grid
==========

The grid is met1 rails, met4 vertical straps and met5 horizontal straps. The
met5 straps are the block's supply pins, so the chip grid continues over the
block and no signal uses met5. They cross the SRAMs, whose obstructions stop
at met4, and join each macro's ring through vias on its met4 west and east
edges.

In the chip the block owns met1 to met4 and nothing lies above met5, so supply
current enters the met5 straps only at their west and east ends. The drop
along 5.2 mm of met5 is then most of the total. For a strap of width w fed at
both ends with its current I spread along it, the largest drop is
I x R / 8, with R = 0.0285 ohm/sq x 5,165 um / w.

The plan estimated 37 mA per rail, of which the seven SRAMs take 23.3 mA at
6 mW each and 1.8 V. We size the straps for more, about 100 mW of cells
spread over the 540 um of logic height and 42 mW of SRAMs in their 440 um
row. The whole sign-off of run 18 gives 115.4 mW for the block in all.

====================================  ==================================
Straps per rail                       Largest met5 drop, fed at the ends
====================================  ==================================
3 um every 180 um (plan's example)    37.8 mV, 2.1%, at the plan's 37 mA
16 um every 180 um                    21 mV (1.2%) under the cells, 11 mV
                                      under the SRAMs
====================================  ==================================

We use 16 um straps every 180 um per rail, the chip grid's pitch, with VGND
at 55.88 um and VPWR at 145.88 um above the die's south edge, six of each.
This leaves about 0.8% for the met4 straps, vias, met1 rails and the SRAM
rings. The met4 straps are 1.6 um wide at a 27.6 um pitch. The whole sign-off
of run 18 measured 0.74% on VPWR and 0.63% on VGND with the feeds at the strap
ends. The integration notes give the strap width, pitch and offset.

Static drop is judged by the sign-off ir check with its sources at the west and
east ends of the met5 straps only, at 2% per rail with 6 mW in each SRAM.

Scan
====

Every flop becomes a scan flop (sky130_fd_sc_hd sdfxtp or sdfrtp), and
``SCAN_CHAINS`` = 16 chains run between ``scan_in`` and ``scan_out``. Chains
never cross a clock domain.

* Four chains, one per lane domain, of about 200 flops each.
* One chain for the ring domain.
* Eleven chains in the core, each of at most 1,000 flops, which caps the
  core at 11,000 scan flops.

A full load takes 1,000 x 50 ns = 50 us. Chains are stitched by location
after the first global placement, and no chain ends on a synchronizer's first
stage. The RTL ties ``scan_out`` low, and the layout stitches the chains.

Spare cells
===========

Release 1.2 carries spare cells, so that a late fix can be made in metal
alone. They stand in clusters of 18 cells, each cluster with two tie cells of
its own, and 69 clusters give 1,242 cells of 11,310 um^2. On the layout of
run 57 that is 2.3% of the 54,626 cells after layout (taps, fill and decap
left out) and 1.8% of their 620,959 um^2.

The mix follows the synthesized netlist, whose 46,200 cells hold 9,024
registers. All but 68 of them are ``dfrtp`` or ``dfxtp``, which the scan stage
turns into ``sdfrtp`` and ``sdfxtp``.

==============  =====  ===============================================================
Cell            Count  Use in a fix
==============  =====  ===============================================================
``sdfrtp_1``    2      A register with reset, which can join a scan chain through its
                       ``SCD`` and ``SCE`` pins. With ``RESET_B`` tied high it stands in
                       for a register without reset, and with inverters at ``D`` and
                       ``Q`` for one of the 68 set registers.
``fa_1``        1      One bit of an adder. The filters and accumulators hold 3,347
                       full adders.
``mux2_1``      1      A new select, such as a bypass or a hold of a register.
``xor2_1``      1      Sums, comparisons and Gray codes (2,284 ``xor2`` and ``xnor2``).
``xnor2_1``     1
``a22oi_1``     1      ``a22o`` is the netlist's most common gate (3,329). With an
                       inverter this gate replaces one.
``a21oi_1``     1      The most common and-or-invert and or-and-invert gates (1,600
``o21ai_1``     1      ``a21oi`` and 2,947 ``o21ai``).
``nand2_1``     2      Any small function, and gating of a strobe (5,744 ``nand2`` and
``nor2_1``      2      3,590 ``nor2``).
``buf_2``       1      A new net of some length, or a delay on a path short of hold.
``inv_2``       2      Polarity, and the output stage of ``a22oi``.
``conb_1``      2      The cluster's low and high tie nets.
==============  =====  ===============================================================

Each cluster has two flops and 14 gates, so a fix to one register and its
next-state logic can be made within one cluster. A fix across a bus (a
16-bit hold, say) needs more gates of one kind than a cluster holds and
reaches over several clusters, so it is a change of the base layers.

A spare may have to drive a net across the whole 250 um reach of its
cluster, about 50 fF of wire. At drive 1, ``xor2``, ``xnor2``, ``a21oi``,
``o21ai``, ``nor2`` and ``a22oi`` allow only 0.040 to 0.056 pF at
ss_100C_1v60, so a fix that spans the reach puts a ``buf_2`` spare on the
long net, and the ECO's electrical check judges the result. Drive 2 for these
gates (0.076 to 0.105 pF, 2,100 um^2 more in all) was tried in run 58, whose
layout left a held gate-tap group of the clock tree 0.6 ns early, so release
1.2 keeps drive 1. A gate on a spare drives a longer net than the gate that it
replaces, so a fix needs slack on its path: the metal-only ECO's trial of run
55 lost 1.1 ns on a five-gate path.

Placement
---------

The clusters follow the registers. Their centres come from the register
positions of an earlier placed layout of release 1.2 (commit b230d35):
k-medians over all registers, started from 60 centres, and a centre added at
the farthest register until every register lies within 200 um of one. The
50 um kept in hand covers the registers that move when the layout is placed
again around the new clusters. A plan taken from release 1.1's layout left
four registers 269 um from a cluster once the spares and the reset trees were
in (run 56).

* Each cluster's first flop takes the free site nearest its centre, and the
  other cells take the free sites nearest that flop, so a cluster beside a
  blockage stays in one piece.
* A cell keeps one free site on each side, as the placement does, and two
  from a tap cell.
* Clusters avoid the SRAMs and their halos, the soft blockages of the floorplan
  and the lane regions.

The committed cluster plan lists every cluster centre and each spare's cell,
place and orientation. A stage between scan insertion and placement creates
the spares from it and fixes them before global placement, so the placer and
every later repair work around them. Hard placement blockages hold the free
site beside each spare until the fill, because the legalizer keeps its own
padding from a fixed cell but not the fixed cell's padding.

Hookup
------

Every input is tied to a net of its own cluster, ``spare_cNN_lo`` from the
cluster's first tie cell or ``spare_cNN_hi`` from its second. The ``nor2`` and
``a21oi`` inputs are tied high and all others low, so that each gate's off
transistors are in series. The spare flops have ``CLK``, ``RESET_B`` and every
other input low, so they hold 0 and are sinks of no clock. Outputs are left
open. Instances are named ``spare_cNN_FUNCTION_K`` (``spare_c07_nand2_0``,
``spare_c07_flop_1``), and the tie cells ``spare_cNN_tie_K``.

Spare cells are held against repair and resizing from their stage on, and so
are their tie nets. The spare flops are left out of the scan chains. The scan
check and the floorplan check leave out a flop only if it has a spare's name
and all five of its inputs on its own cluster's low tie net.

==============================================  =========================
Rule (spare check, finished layout)             Limit
==============================================  =========================
Every register to the centre of a cluster with  250 um (Manhattan)
at least one spare flop and 8 spare gates
A tie net, half the perimeter of its pins' box  50 um
Each spare's cell, place and orientation        as in the cluster plan
Spare outputs                                   open
Spare flop clock and reset                      tied low
==============================================  =========================

Carrier lock lost
=================

A measurement block is only good if the carrier loop held lock for the
whole of it. STATUS[2] shows the lock now, and a host that polls it through
the ring can miss a loss that is regained between two reads. EVENTS[10]
therefore latches a loss, and the host reads and clears it with the other
events after each block.

EVENTS[10] is set when ``carrier locked`` falls while ``run`` is 1 and the
block is aligned. Two registers of the register file, on the free-running
core clock and cleared by the core reset, give it::

   carrier_locked_last <= carrier_locked
   carrier_lock_lost   <= carrier_lock_lost & ~(clearing write & wdata[10])
                          | carrier_locked_last & ~carrier_locked & run & aligned

If ``carrier locked`` falls on core edge k, EVENTS[10] reads 1 from edge
k+1, and a read of EVENTS that the register file performs from then on
returns it. Writing 1 clears it. A loss in the cycle of a clearing write is
kept, as for the other EVENTS bits. A stop (``run`` to 0) or a loss of
alignment sets the data path clear register one edge later, and that clears
``carrier locked`` one edge after that, when ``run`` and ``aligned`` already
read 0. Neither sets the bit, since EVENTS[0] and STATUS report them. A
stop and a restart within one core cycle cannot happen, because each takes
a ring write.

Size
====

The requirements estimate about 39,000 standard cells. The locked sign-off
limits give 78,000 cells, twice that estimate.

The matched filter's ``MF_MACS`` sets the size. It is planned at 4 and
accepted from 3 to 6. One multiply-accumulate unit costs about 1,300 cells per
rail, so each step of ``MF_MACS`` moves the total by about 2,600 cells, not
the 2,200 of the architecture plan.

The figures marked per-unit synthesis come from synthesizing each unit alone
at ss_100C_1v60. They are estimates for the flat design, and the rest are the
architecture plan's estimates.

==============================  ======  ==========  =======  ====================
Unit                            Copies  Each        Cells    Source
==============================  ======  ==========  =======  ====================
Lane receive                    4       877         3,508    per-unit synthesis
Deskew and sample assembly      1       1,719       1,719    per-unit synthesis
CIC                             2       1,935       3,870    per-unit synthesis
Matched filter, ``MF_MACS`` 4   2       5,124       10,248   per-unit synthesis
Farrow                          2       3,767       7,534    per-unit synthesis
Gardner detector                2       973         1,946    per-unit synthesis
Timing control                  1       1,783       1,783    per-unit synthesis
Carrier loop                    1       5,364       5,364    per-unit synthesis
Despreader                      1       1,146       1,146    per-unit synthesis
Measurement                     1       5,430       5,430    per-unit synthesis
Capture, symbol store, readout                      1,800    architecture plan
Ring node and register file                         1,500    architecture plan
==============================  ======  ==========  =======  ====================

==============  =========================================
``MF_MACS``     Matched filter, one copy (per-unit
                synthesis)
==============  =========================================
3               3,891
4               5,124
5               6,517
6               7,786
==============  =========================================

Added up, these figures give about 45,800 cells at ``MF_MACS`` = 4 and 43,400
at 3, both above the planned 39,000. The sum leaves out the top level and any
optimization across units, so it is not a count of the whole design. The
full-design count is set by the first full synthesis, and ``MF_MACS`` is then
chosen as the value from 3 to 6 that comes nearest 39,000 cells.

The first full synthesis counted 49,423 cells at ``MF_MACS`` = 4 (run 1).
``MF_MACS`` is set to 3, the accepted value nearest 39,000, and the design
then synthesizes to about 46,700 cells with 9,024 registers (run 5). The
design is about 20% over the planned 39,000 with ``MF_MACS`` at the lowest
accepted value, so the plan is corrected to about 47,000 cells. The
difference lies in the units' own logic (the per-unit figures above, which
the architecture plan's estimates for the carrier loop, Farrow and
measurement units did not foresee), not in padding or in the top level.
Taps, scan, the clock trees and repair take the laid-out design to about
60,700 cells. The RTL of release 1.3 synthesizes to 46,319 cells with 9,043
registers (run 88). The 45% starting utilization and the 5:1 outline are derived
from the measured count.

Targets
=======

Timing is judged at ss, 1.60 V, 100 C with 5% OCV, and hold also at ff,
1.95 V, -40 C.

==================  ==============================  ==========================
Target              Value                           Judged by
==================  ==============================  ==========================
Setup and hold      met in ``func`` and ``shift``   sign-off timing
Port budgets        as in the interface             sign-off timing
                    specification
``core_clk``        skew 0.6 ns, insertion 3.5 ns,  clock report, both modes
                    both modes
Each lane clock     skew 0.5 ns, insertion 3.0 ns   clock report
Gray pointer buses  8.0 ns from launch to the       Gray report, at both
                    first synchronizer flop, 1.0    corners
                    ns spread, per bus (eight
                    buses)
Deskew              8 words of skew at the pins     ``+test=deskew``
                    absorbed, occupancy records
                    within 2 to 14 under full
                    wander
Carrier loop        at most 9 core cycles           assertion in the carrier
                                                    loop, every run
Throughput          ``cycles_per_sample`` at most   ``+test=workload``
                    2.0
Static IR drop      2% per rail, 6 mW per SRAM,     sign-off ir
                    fed at the met5 strap ends
Scan shift          every chain shifts, with the    scan shift simulation
                    lane reset pins held low
Reset               no control output unknown       four-state simulation
                    after reset
Floorplan and scan  45% starting utilization, 5:1   floorplan check in CI
                    outline, pins by edge, macros
                    MX, 16 chains, signals on met1
                    to met4
Spare cells         as in Spare cells               spare check
==================  ==============================  ==========================

The Gray occupancy record of each lane is held to the same 8.0 ns bound as the
pointers.

Changes from the architecture plan
==================================

A second review of the plan found six more failing cases, listed in the
design review as R13 to R18, and a review of the changed plan found ten more,
R19 to R28. The architecture changed as follows.

* One timing loop for both rails (Architecture plan, section Data path). The
  plan had a Gardner loop per rail. We share one instant driven by the mean
  error, because it keeps each derotated pair at one instant and leaves the
  offset skew in the least-squares sums. The reason first given for it, that
  per-rail loops push apart between 45 and 135 degrees of carrier phase, rests
  on a wrong sign (R19). Each rail keeps its detector and interpolator, and
  the shared loop filter and NCO are a recorded deviation from a loop per
  rail. The plan's strobe-offset term is dropped, because with one instant
  there is no offset between strobes to accumulate. The skew is taken from the
  least-squares sums instead, which replaces the fix the plan gave for R12.
* The transmitter also sends the alignment sequence after every core reset,
  once both sides of every buffer are released, and when the host asks after
  "realign needed" (Architecture plan, section Lane alignment). A core reset
  alone clears the deskew, and without markers it would wait indefinitely.
* The despreader resolves the lock rotation from the 802.15.4 preamble, and
  the host sets it for telemetry (Architecture plan, section Data path). A
  decision-directed loop can lock at four phases. An odd change of the host's
  rotation flips the timing labels as the despreader's correction does (R25).
* A neighbour's reset enters a running domain as a synchronized level used as
  a synchronous clear (Architecture plan, section Clocks, modes and resets).
  The plan released it through a ``reset_sync`` with asynchronous assertion,
  which could make a false write strobe.
* Each lane's write side writes every lane clock and carries valid as a tenth
  bit, so the buffers and delay lines are 10 bits wide, not 9 (Architecture
  plan, section Data path). An empty or full buffer or an unexpected marker
  drops alignment and reports "realign needed". A word with valid low is data
  whatever its ctrl flag (R28).
* The register ring's handshake is a four-phase level handshake instead of
  request and acknowledge toggles (Architecture plan, section Clocks, modes
  and resets). Its reset value is idle on both sides, so a reset of one side
  cannot replay an access or start a phantom one (R20).
* A sticky core-reset event in the ring domain makes the node refuse new
  accesses "not accepted" during and just after a core reset, and the core
  answers "not accepted" to a request it finds raised after its reset
  (Architecture plan, section Clocks, modes and resets). A short core reset
  could otherwise leave an access reported done though lost, or waiting
  indefinitely. The event is cleared only by its own synchronized copy
  together with the synchronized core ready level (R21).
* Each buffer restarts through a flush and acknowledge handshake, and its
  occupancy record crosses as a Gray code that moves one step per lane clock
  (R23). Each lane-to-core synchronizer feeds one more register, so a lane
  reset is seen no later than a half-changed pointer and is not taken as a
  fault (R22).
* The read side starts at 7 words, not 8, to keep 2 entries spare at the top
  of the buffer (R24).
* The alignment window covers its opening slot and the 12 after it (R26), and
  alignment is confirmed on the markers of the next multiframe before data may
  start.

Two statements of the plan are corrected (Architecture plan, section
Floorplan). The kit LEFs put ``csb1`` and the upper port-1 address pins on the
east edge and the 32x512's ``addr1[8:7]`` on the bottom edge beside port 0, so
not every port-1 tie faces south after the flip. The met5 straps are sized for
the SRAM current, which enters only the straps that cross the SRAM row.
