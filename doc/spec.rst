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

The block is one flat level in sky130hd (sky130A) with seven kit SRAMs and
about 39,000 standard cells, and the core runs at 80 MHz. Ports, registers,
ring frames, result records and the behaviour seen at the ports are given in
the interface specification.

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
Gardner         ``u_gardner_i``,            core         timing error detectors
                ``u_gardner_q``
Carrier loop    ``u_carrier``               core         derotator to sine/cosine
                                                         lookup
Despreader      ``u_despread``              core         32-chip correlation
Measurement     ``u_measure``               core, gated  least-squares sums
Capture         ``u_capture``               core, gated  raw samples, four banks
Symbol store    ``u_symbols``               core         timed rail samples and
                                                         decisions
Readout         ``u_readout``               core         result-stream records
Register ring   ``u_ring``, ``u_regs``      ring, core   frames, registers and
                                                         toggle handshake
==============  ==========================  ===========  =========================

The lane buffers hold {valid, control flag, byte} and their read sides start by
themselves at 8 words. The CIC works with 32 bits inside and rounds and
saturates to 16 bits. The matched filter decimates by two and takes its Q1.15
coefficients from one bank shared by both rails. The Farrow interpolators are
cubic Lagrange on the last four filter outputs, with the interval mu in Q0.16.

The RTL reaches kit cells only through six wrappers: ``sram_512x32``,
``sram_1024x8``, ``clock_gate`` (sky130_fd_sc_hd__sdlclkp_4),
``clock_mux``, ``sync_bits`` and ``reset_sync``.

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

Timing recovery
---------------

Both rails share one timing instant. The timing control averages the two
Gardner errors, filters them with a PI loop of power-of-two gains, and runs one
NCO that issues a request with its interval mu to both Farrow interpolators at
the same time, at most one request per two core cycles. Each request carries a
label that alternates 0, 1, 0, 1.

* Label 0 yields the pair (I on-time, Q mid).
* Label 1 yields the pair (I mid, Q on-time).

In offset QPSK the Q rail's on-time instant is the I rail's mid instant, so
these pairs are time-aligned complex samples, two per symbol. The derotator
works on them directly, and the Gardner detectors, slicer, symbol store and
measurement all take derotated samples. Timing lock therefore does not depend
on the carrier phase.

The NCO step is the nominal number of interpolants per filter output, in
Q2.14. At 10 Msym/s the filter gives 20 Msps and we need 20 M interpolants
per second, a step of 1.0 (``0x4000``). For 802.15.4 with D = 5 the filter
gives 4 Msps and we need 2 M per second, a step of 0.5 (``0x2000``).

We share the instant because two independent loops diverge. At carrier phase
p the derotated I error is cos^2(p) tI + sin^2(p) tQ and the Q error is
sin^2(p) tI + cos^2(p) tQ. Their difference is cos(2p) (tI - tQ), which
pushes the two instants apart whenever p lies between 45 and 135 degrees. The
shared loop sees only the mean (tI + tQ) / 2 at every phase. A real offset
skew between the rails stays in the timed samples, and the least-squares sums
measure it.

Carrier loop
------------

The slicer decides the rail whose on-time sample is in the pair. The detector
gives sign(I) x Q on label 0 and -sign(Q) x I on label 1. The loop gains are
power-of-two shifts. Every loop register advances on every core cycle with a
valid tag, never on the sample strobe, so the latency counts in core cycles.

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
Derotator multiply   2        16 x 12 signed products. Radix-4 Booth recoding
                              of the 12-bit sine or cosine gives six partial
                              products, reduced to two by three carry-save
                              levels in the first stage. The second stage is
                              the 28-bit carry-propagate add.
Derotator add        1        I cos - Q sin (and I sin + Q cos), rounded to 16
                              bits
Slicer and detector  1        sign, conditional negation and label select
Loop filter          2        integrator add, then proportional plus integral
                              sum (shifts are wiring)
Phase accumulator    1        phase plus filter output
Sine/cosine lookup   2        quadrant fold and quarter-wave table, then
                              select and sign
Total                9
===================  =======  ================================================

No stage is spare. A programmable gain would add a multiplier stage, and
registers enabled by the sample strobe would stretch the nine stages to 36
cycles. An assertion in the carrier loop counts the cycles in every run.

A decision-directed loop locks at any of four phases. At 180 degrees every
chip is inverted. At 90 degrees, together with a timing shift of half a rail
period, the rails swap and 802.15.4 symbol k is read as symbol k + 8 (whose
sequence is that of k with its odd chips inverted). For 802.15.4 the
despreader resolves the rotation from the preamble, eight repeats of symbol 0,
by matching sequence 0 (0 degrees), inverted sequence 0 (180 degrees),
sequence 8 (90 degrees) or inverted sequence 8 (270 degrees). It then adds the
quarter turns to the carrier phase and, for 90 and 270 degrees, flips the
timing labels. For telemetry the host sets the quarter turns, and the
remaining ambiguity is resolved by the host from its frame sync.

Measurement
-----------

The measurement rebuilds the reference from the decisions with taps set by
the host (c0, c1, c3 in Q1.15). For a rail with decisions d(k) the reference
is c0 d(k) at the on-time instant and c1 (d(k) + d(k+1)) + c3 (d(k-1) + d(k+2))
at the mid instant. The taps are the pulse sampled at 0, 1 and 3 half-symbols
from its centre. The tap at two half-symbols is zero for the Nyquist pulse
after matched filtering. For 802.15.4 the half-sine pulse after its matched
filter spans two rail periods, so c3 = 0.

A rail whose instant lies tau from the shared one shows, at its mid instant,
its reference plus tau times the slope there, and the slope is proportional to
d(k+1) - d(k). The sums therefore correlate each mid sample with that
transition, which gives each rail's tau and, as their difference, the offset
skew. Gain imbalance comes from the on-time correlations, phase imbalance from
the correlation of each Q sample with the I reference at the same instant, and
EVM from the power sums. The sums are listed in the interface specification
(section Result stream).

Accumulation runs over the number of symbols set by the host, at most 65,535.
The largest product is 2^15 x 2^17 = 2^32, so a 64-bit sum never overflows.
The reference needs two decisions ahead, so each symbol enters the sums two
symbols after its samples.

Memories
========

Only port 0 (read/write) of each 1rw1r macro is used. Port 1 is tied off
(``csb1`` high, ``clk1`` and ``addr1`` low) and its outputs are left open.
The SRAM clock pins take ``core_clk`` ungated.

=============  ==========================  ======  ===============================
Unit           Instances                   Macro   Contents
=============  ==========================  ======  ===============================
Capture        ``bank0`` to ``bank3``      32x512  2,048 raw samples, I in [31:16],
                                                   Q in [15:0], circular, bank from
                                                   address bits [10:9]
Symbol store   ``rail_i``, ``rail_q``      32x512  512 symbols of one rail, on-time
                                                   in [31:16], mid in [15:0]
Symbol store   ``decisions``               8x1024  1,024 decisions with the
                                                   despread symbols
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

The macro view also limits the transition at the address and data inputs to
0.04 ns. The flow drives those pins from strong buffers placed beside the
macro, and the slew check reports any pin that misses it.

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
every ``clock_gate`` through its test enable. In ``func`` the gates in front of
capture and measurement are enabled while those units are busy or being read.

Crossings
---------

Every crossing has a ``set_max_delay`` of 8.0 ns with
``-ignore_clock_latency`` and its hold cut.

* Lane to core: the 5-bit Gray write pointer to ``sync_bits`` in the core,
  and the buffer words, which are qualified by that pointer.
* Core to lane: the 5-bit Gray read pointer to ``sync_bits`` in the lane
  domain.
* Ring and core: request and acknowledge toggles through ``sync_bits``, with
  address, data and status held stable while a toggle crosses, and the core
  ready level.
* Resets: each pin through its own ``reset_sync``, and each neighbour's reset
  as a level through ``sync_bits``. ``test_mode`` and ``scan_en`` are static.

The buffer words need no more than the 8.0 ns. A word is written on the same
lane edge that advances the write pointer. The read side uses it no earlier
than two core cycles after the first synchronizer flop could capture the new
pointer, 25 ns after that edge, so a word that arrives within 8.0 ns has
17 ns to spare. Only one bit of a Gray pointer changes per write, and writes
are 25 ns apart, so the 1.0 ns spread is far inside the safe range. The
placement keeps each pointer pair local to its lane, so the buses run under
100 um.

Resets
======

Each domain has its own active-low reset pin (``core_rst_n``,
``lane0_rst_n`` to ``lane3_rst_n``, ``ring_rst_n``). It is asserted
asynchronously and released through a ``reset_sync`` in its domain after two
edges of that domain's clock.

A structure that spans two domains is reset from both sides, because a pointer
pair or a toggle pair reset on one side only goes out of step. A neighbour's
reset is carried into a running domain as a level through ``sync_bits``
(reset by the receiving domain's own reset) and used there as a synchronous
clear or hold, never as an asynchronous reset. An asynchronous foreign reset
would clear a synchronizer and its stored copy at different times, and the
edge detector behind them would see a false toggle.

* A lane reset clears that lane's write side at once. Its level, synchronized
  into the core, clears the lane's read side, its synchronizers and its deskew
  state.
* The core reset clears the core. Its level, synchronized into each lane
  domain, holds the write side there (pointers at 0, incoming words dropped).
  A buffer restarts only when both of its sides are out of reset.
* The ring and core resets each reach the other domain as a level, and both
  handshake toggles are cleared together.
* A ring-domain flop is set asynchronously by ``core_rst_n`` low and cleared
  by the ring side once the core ready level is seen high again. It feeds only
  the ring node's synchronizer. While it or the synchronized core ready level
  shows a core reset, the ring node answers every access to a core register
  "not accepted", including an access that was waiting for its acknowledge.
  A reset shorter than a ring cycle is still seen.

In ``test_mode`` every ``reset_sync`` passes ``core_rst_n`` straight through
and the foreign levels are forced inactive, so shift depends only on pins that
the tester drives. The lane reset pins, which a PHY slice without lock holds
low, then have no effect.

What a reset of one domain alone does at the ports, in mid-traffic, and what
the first access after it returns, is given in the interface specification
(section Resets).

Lane receive and alignment
==========================

Once both of its sides are out of reset, a lane's write side writes a word
on every lane clock, with the PHY's valid flag as the tenth bit. Valid is
never used as a write enable, because a single skipped write would shift that
lane by one byte from then on. The read side starts by itself once it sees at
least 8 words and then reads one word in every sample slot. An empty buffer
seen by the read side, or a full one seen by the write side, restarts both
sides and drops alignment.

Buffer occupancy
----------------

The lanes carry exactly the sample rate, so after its start a buffer's
occupancy moves only with the wander of its lane clock.

* Nominal occupancy is 8, the start level.
* Wander moves it by up to 2 words either way from its value at the start.
* Synchronizer latency and the phase between write and read add 1 word
  either way.

The true occupancy stays within 5 to 11 of 16, which leaves 5 entries at each
end, 3 more than the 2 required. Each side records its own view. The read
side sees the write pointer up to 1.5 words late, and the write side sees the
read pointer up to 3 words late, so the recorded minimum can read as low as 3
and the recorded maximum as high as 14. The deskew run fails if a record
leaves 2 to 14.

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
  at the read side's detection of 8 words.

That gives 12 words, the range of the delay lines.

The search takes the first lane whose marker arrives and opens a window of 12
words. Each lane's delay is set from its marker's position once all four have
shown one inside the window. A lane whose marker falls outside it sends the
search back to the start.

The window never pairs markers of different multiframes. The four markers
of one multiframe arrive within 12 words of each other, and each lane's next
marker follows 32 words after its last. A window opened on any marker of
multiframe k therefore closes at most 24 words after the first marker of k,
before the first marker of k + 1 at 32 words. A search started inside a
group of markers may see only part of it, so it times out and aligns on the
next group. The multiframe must be longer than twice the window, and
32 > 24.

Four multiframes are enough. One covers the buffers' start (about 10 words
from the first word written), one may be lost to a search started inside a
group, one aligns the lanes and one is spare.

After alignment, samples flow once all four delayed lanes carry ctrl 0 in the
same slot. A control word on any lane after data has started, a lane fault or
a lane reset drops alignment and returns the deskew to search.

Floorplan
=========

The outline is a 5:1 rectangle with its long edges north, facing the PHY,
and south, facing the measurement processor. Starting utilization is 45%,
taken as standard cells of the scan-ready synthesized netlist plus the SRAMs,
over the core area.

The SRAMs take 6 x 683.1 x 416.54 + 455.3 x 446.46 = 1.911 mm^2. The cell
area is not measured yet, and we use the architecture plan's estimate of
about 0.49 mm^2. The measured figure from the scan-ready netlist replaces it
at RTL freeze, when the outline is fixed.

===========================  ==================================================
Quantity                     Value (cell area estimated)
===========================  ==================================================
Cells plus SRAMs             0.49 + 1.911 = 2.40 mm^2
Core area at 45%             2.40 / 0.45 = 5.33 mm^2
Core width, sqrt(5 x area)   5,165 um
Core height, sqrt(area / 5)  1,033 um
SRAMs' share of the core     36%
===========================  ==================================================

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
* Soft blockages keep cells out of the gaps between macros.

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

The centre gap holds the readout and the result-stream pins. It lies east of
the centre because the west group is the wider one.

Above the row, with the band and the taller macro, about 570 um of height
remains for the logic.

* Each ``lane_rx``, with both of its pointer domains and synchronizers, is
  placed at its own lane pins, at about 1/8, 3/8, 5/8 and 7/8 of the north
  edge. Its Gray buses then stay local.
* The deskew is at the north centre. Each lane's read words, which are in the
  core domain, run up to 1.94 mm to it and are registered with the same
  latency on every lane.
* The DSP chain (CIC, matched filter, timing, carrier loop, measurement) is a
  cluster in the centre, between the deskew above and the readout and memory
  pins below.
* The register file sits toward the west, beside the ring node.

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

The ``core_clk`` tree starts at the north-centre pin and runs a trunk east and
west along the long axis through the logic region, on a non-default rule, with
branches north to the lane sites and south to the SRAM clock pins. Buffered,
the trunk costs about 0.53 ns per mm at the slow corner. The budget below is
a plan, and the clock report on the routed database replaces it.

===============================  ==============  =============================
Path                             Insertion       Make-up
===============================  ==============  =============================
``core_clk`` leaves, both modes  2.9 +/- 0.3 ns  trunk to the far end (2.6 mm)
                                                 1.4 ns, local tree 1.5 ns
Lane flops in ``func``           about 2.0 ns    pin to mux, mux 0.4 ns, lane
                                                 tree at most 1.5 ns
Lane flops in ``shift``          2.9 ns          trunk tap 1.0 ns, mux 0.4 ns,
                                                 lane tree 1.5 ns
===============================  ==============  =============================

The core leaves are balanced to 2.9 ns within 0.3 ns either way, which holds
the skew to 0.6 ns and the insertion to 3.2 ns, under the 3.5 ns target.

In ``shift`` the lane and ring flops are ``core_clk`` sinks through their
muxes. Hung on a core leaf they would reach 4.0 ns or more. Each mux's
``core_clk`` input is therefore tapped from the trunk at a point about 1.0 ns
from the pin, the delay of 1.9 mm of trunk (the distance to the outer lane
sites), and the inner lanes and the ring mux get the same tap delay. Each lane
tree after its mux is kept to 1.5 ns, so that ``core_clk`` skew and insertion
hold in both modes. The ring tree is small and is padded to the same total.

Each lane tree starts at its ``clock_mux`` beside its pins, with targets of
0.5 ns skew and 3.0 ns insertion. The requirements set no target for
``ring_clk`` in ``func``. The clock report gives skew and insertion per clock
and per mode.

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

The current is 37 mA per rail, an estimate. The seven SRAMs take 23.3 mA at
6 mW each and 1.8 V, and the logic is estimated at 13.7 mA until the
workload run gives its power. The SRAM current enters only the straps that
cross the SRAM row, which makes those straps the worst.

====================================  ===================  =================
Straps per rail                       Current per strap    Largest met5 drop
                                      over the SRAMs
====================================  ===================  =================
3 um every 180 um (plan's example)    37 / 6 = 6.2 mA,     37.8 mV, 2.1%
                                      spread evenly
10 um every 150 um, 3 over the row    23.3 / 3 + 13.7 / 7  17.9 mV, 1.0%
                                      = 9.7 mA
====================================  ===================  =================

We use 10 um straps, VDD and VSS alternating 75 um apart, so that each rail
has one strap every 150 um and three of each rail cross the SRAM row. Over
the estimated 1,033 um height that is seven straps per rail. This leaves
1.0% for the met4 straps, vias, met1 rails and the SRAM rings. The met4
straps are 1.6 um wide every 100 um per rail, and with the logic's current
spread over 3.4 mm^2 their drop and that of the met1 rails are below 0.1 mV.
The integration notes give the strap width, pitch and offset.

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

Size
====

``MF_MACS`` sets the size: planned 4, accepted 3 to 6, and each step moves
the total by about 2,200 cells (two filters at about 1,100 per unit). The
estimate below is the architecture plan's.

===========================================  ==================================
Unit                                         Cells (estimate)
===========================================  ==================================
Lane receive, 4 copies                       3,200
Deskew and sample assembly                   2,100
CIC, 2 copies                                3,000
Matched filter, 2 copies at ``MF_MACS`` = 4  10,000
Farrow and Gardner, 2 copies                 8,500
Carrier loop and despreader                  7,000
Measurement                                  5,500
Capture, symbol store, readout               1,800
Ring node and register file                  1,500
Total                                        42,600
===========================================  ==================================

At ``MF_MACS`` = 4 the estimate is 9% above the 39,000 cells of the
requirements, and ``MF_MACS`` = 3 would give about 40,400. The shared timing
loop removes one loop filter and NCO, and the tenth bit adds 112 flops (one per
buffer entry and per delay-line word), so the estimate moves by a few hundred cells. The first synthesis
decides, and ``MF_MACS`` is then set to the value that comes nearest 39,000
cells. This section is updated with the measured count.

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
Gray pointer buses  8.0 ns from launch to the       Gray report
                    first synchronizer flop, 1.0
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
==================  ==============================  ==========================

Changes from the architecture plan
==================================

A second review of the plan found six more failing cases, listed in the
design review as R13 to R18. The architecture changed as follows.

* One timing loop for both rails (Architecture plan, section Data path). The
  plan had a Gardner loop per rail. Between 45 and 135 degrees of carrier phase
  the two loops push apart, so we share one instant driven by the mean error.
  The plan's strobe-offset term is dropped, because with one instant there is
  no offset between strobes to accumulate. The skew is taken from the
  least-squares sums instead, which replaces the fix the plan gave for R12.
* The transmitter also sends the alignment sequence after every core reset,
  once both sides of every buffer are released, and when the host asks after
  "realign needed" (Architecture plan, section Lane alignment). A core reset
  alone clears the deskew, and without markers it would wait indefinitely.
* The despreader resolves the lock rotation from the 802.15.4 preamble, and
  the host sets it for telemetry (Architecture plan, section Data path). A
  decision-directed loop can lock at four phases.
* A neighbour's reset enters a running domain as a synchronized level used as
  a synchronous clear (Architecture plan, section Clocks, modes and resets).
  The plan released it through a ``reset_sync`` with asynchronous assertion,
  which could make a false write strobe.
* Each lane's write side writes every lane clock and carries valid as a tenth
  bit, so the buffers and delay lines are 10 bits wide, not 9 (Architecture
  plan, section Data path). An empty or full buffer or an unexpected marker
  drops alignment and reports "realign needed".
* A sticky core-reset event in the ring domain ends a waiting or new access
  "not accepted" (Architecture plan, section Clocks, modes and resets). A short
  core reset could otherwise leave an access reported done though lost, or
  waiting indefinitely.

Two statements of the plan are corrected (Architecture plan, section
Floorplan). The kit LEFs put ``csb1`` and the upper port-1 address pins on the
east edge and the 32x512's ``addr1[8:7]`` on the bottom edge beside port 0, so
not every port-1 tie faces south after the flip. The met5 straps are sized for
the SRAM current, which enters only the straps that cross the SRAM row.
