===============================================
O-QPSK modulation analyzer interface
===============================================

The block takes four byte lanes from the PHY on its north edge, sends
result records to the measurement processor on its south edge, and is set up
and read through a daisy-chained register ring on its west edge, where the
test ports also are.

Port budgets count from the mean clock arrival at the port's registers, and
the minimum delays are 0. Every input is driven by sky130_fd_sc_hd__buf_4 and
every output loads 10 fF. The block has two parameters, ``MF_MACS`` (default
3, range 3 to 6) and ``RING_NODE_ID`` (default ``4'h1``).

Ports
=====

==================  ===  =====  ===============  ================  ==========================================
Port                Dir  Width  Clock            Budget in func    Function
==================  ===  =====  ===============  ================  ==========================================
``core_clk``        in   1                       12.5 ns           core clock, north centre, 50 ns in shift
``core_rst_n``      in   1      async                              core reset, active low, resets every domain
                                                                   in ``test_mode``
``laneN_clk``       in   1                       25 ns             lane N clock (N = 0 to 3), from the PHY
``laneN_rst_n``     in   1      async                              lane N reset, active low, no effect in
                                                                   ``test_mode``
``laneN_data``      in   8      ``laneN_clk``    input 11.0 ns     decoded byte
``laneN_ctrl``      in   1      ``laneN_clk``    input 11.0 ns     the byte is a control character (K code)
``laneN_valid``     in   1      ``laneN_clk``    input 11.0 ns     the PHY decoded the word without error
``result_data``     out  32     ``core_clk``     output 5.0 ns     result word
``result_valid``    out  1      ``core_clk``     output 5.0 ns     ``result_data`` holds a word
``result_last``     out  1      ``core_clk``     output 5.0 ns     last word of a record
``result_ready``    in   1      ``core_clk``     input 5.0 ns      the processor takes the word
``trigger``         in   1      ``core_clk``     input 5.0 ns      capture trigger, rising edge counts
``ring_clk``        in   1                       100 ns            register ring clock
``ring_rst_n``      in   1      async                              ring reset, active low
``ring_in_data``    in   8      ``ring_clk``     input 50 ns       frame byte from the previous node
``ring_in_valid``   in   1      ``ring_clk``     input 50 ns       ``ring_in_data`` holds a byte
``ring_out_data``   out  8      ``ring_clk``     output 50 ns      frame byte to the next node
``ring_out_valid``  out  1      ``ring_clk``     output 50 ns      ``ring_out_data`` holds a byte
``test_mode``       in   1      static                             1 in ``shift``
``scan_en``         in   1      ``core_clk``     static            scan shift enable, opens every clock gate
``scan_in``         in   16     ``core_clk``     input 5.0 ns      chain inputs
``scan_out``        out  16     ``core_clk``     output 5.0 ns     chain outputs, tied low in the RTL and
                                                                   stitched in the layout
==================  ===  =====  ===============  ================  ==========================================

In ``shift`` the tester drives and strobes every data port against
``core_clk`` at 50 ns, with 20.0 ns on each side of the pins. ``scan_en`` and
``test_mode`` are 1 in ``shift`` and 0 in ``func``. The reset pins are
asynchronous, and only their paths to the synchronizers are bounded, at 8.0 ns
like the other crossings.

Lanes
=====

Each lane delivers one word on every rising edge of its clock. Lanes 0 and 1
carry I[15:8] and I[7:0], lanes 2 and 3 carry Q[15:8] and Q[7:0], in two's
complement. The lanes carry exactly the sample rate, so every lane word in
data is one byte of a sample.

A word is a control word when ``laneN_valid`` and ``laneN_ctrl`` are both 1.
A word with ``laneN_valid`` low is stored like any other and is data whatever
its ``laneN_ctrl``. It is never taken as a marker and never drops alignment,
and the sample that contains it is passed on and sets EVENTS[8].

The skew between lanes at the pins may be up to 8 words. Each lane clock may
wander by up to 2 words from its phase at the moment its buffer started.

Alignment sequence
------------------

The transmitter must send the alignment sequence on all four lanes,
starting on the same word on every lane:

* after link start,
* after any lane reset and after every core reset, starting no earlier than
  4 lane clock cycles after the reset pin rises,
* when the host asks for it after EVENTS[0] (realign needed).

The sequence is at least four multiframes of 32 words, then samples.

==========================  ======  ===========  =============
Words                       ctrl    data         Meaning
==========================  ======  ===========  =============
0 to 30 of each multiframe  1       ``8'h1C``    K28.0, filler
31 of each multiframe       1       ``8'h7C``    K28.3, marker
after the last multiframe   0       sample byte  samples, without gaps
==========================  ======  ===========  =============

Once samples have started, the transmitter must not send a control word
until the next alignment sequence. The markers of one multiframe set the
delays and those of the next confirm them, and STATUS[0] (aligned) rises at
the confirmation. This happens within three multiframes after all four
buffers have started, so four multiframes leave none spare.

Register ring
=============

A frame is 7 bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid``
high. A frame starts at the first valid byte after a cycle with
``ring_in_valid`` low, so frames must be separated by at least one such
cycle. The ring master has at most one frame in flight on the ring.

=======  ==========================================================
Byte     Content
=======  ==========================================================
0        node in [7:4], command in [3:0] (1 read, 2 write)
1        register address
2 to 5   data [31:24], [23:16], [15:8], [7:0]
6        status, sent as ``8'h00`` by the master
=======  ==========================================================

* A frame for another node passes unchanged, whatever its length and
  fragments included. Each byte leaves two ring cycles after it arrived, so a
  byte sampled at ring edge k is sampled by the next node at edge k + 2.
* A frame for this node with a command other than 1 or 2 passes in the same
  way, and nothing is done.
* A read or write for this node is held until the core answers and then sent
  on as seven consecutive bytes. Bytes 0 and 1 are as received. The data
  bytes are the register value for a read that is done, and otherwise as
  received. Byte 6 is the status.
* The node raises its request to the core at the ring edge after the one that
  samples byte 6. The core performs the access at the fourth ``core_clk`` edge
  after that ring edge: a read returns the register as it stood just before
  that edge, and a write takes effect at it. The node's synchronizer takes the
  answer at the next ring edge whatever the phase between the clocks, because
  the four core cycles last at most 50 ns of the 100 ns ring period. The
  answer's byte 0 is therefore driven at the fifth ring edge after the edge
  that samples byte 6, and an answered access takes exactly 18 ring cycles
  (1.8 us) from byte 0 in to the last byte out.
* The request and its answer then return to idle in a four-phase handshake.
  After an access that the core answered, this has finished before the
  answer's last byte leaves, so the next frame is never refused for it. After
  an access that the node answered itself with ``8'h02`` because the core was
  in reset, the handshake finishes only once the core has answered the request
  after its reset (see Resets).
* A frame for this node with a gap before byte 6 is dropped and not answered.
  Bytes that arrive from its byte 0 until the last byte of its answer has left
  are dropped, and the node then waits for a gap.
* A frame for this node is refused at the start when the core is or was in
  reset, or when the previous handshake is still finishing as byte 0 arrives.
  It then passes with the two-cycle delay, and its status byte is replaced by
  ``8'h02``.

==========  ============  ====================================================
Status      Name          Meaning
==========  ============  ====================================================
``8'h01``   done          performed. A write to a read-only register is
                          ignored and returns done, and so is a write to
                          OCCUPANCY, which restarts the records.
``8'h02``   not accepted  the core was in reset, was reset while the access
                          waited, or had not finished the previous handshake.
                          No register keeps a value from the access.
``8'h03``   unknown       address not in the map. Nothing is done, and a read
                          returns the data bytes as received.
==========  ============  ====================================================

Register map
============

Registers are 32 bits in the core domain. Unlisted bits read 0 and ignore
writes. A self-clearing bit reads 0 and acts once for each write of 1. Its
command acts one core cycle after the write, together with the fields written
by the same access.

======  ==========  ======  ==============  ======================================================
Addr    Name        Access  Reset           Fields
======  ==========  ======  ==============  ======================================================
0x00    ID          RO      ``0x0A5B0200``  [31:16] device, [15:8] base release, [7:0] metal revision
0x01    CONTROL     RW      ``0x00000000``  [0] run, [1] standard (1 = 802.15.4, 0 = telemetry),
                                            [3:2] rotation in quarter turns, [8] realign
                                            (self-clearing)
0x02    STATUS      RO                      [0] aligned, [1] timing locked, [2] carrier locked,
                                            [3] despreader synced, [5:4] rotation found,
                                            [6] capture busy, [7] capture done, [8] measure busy,
                                            [9] measure done, [10] store busy, [11] store done,
                                            [12] readout busy, [19:16] lanes in reset
0x03    EVENTS      R/W1C   ``0x00000000``  [0] realign needed, [7:4] lane fault per lane,
                                            [8] sample flagged invalid, [9] result record dropped,
                                            [10] carrier lock lost (release 1.2.1)
0x04    CIC         RW      ``0x00000001``  [4:0] decimation, [12:8] shift
0x05    TIMING      RW      ``0x00A44000``  [15:0] step in Q2.14, [19:16] kp shift, [23:20] ki shift
0x06    CARRIER     RW      ``0x00000083``  [3:0] kp shift, [7:4] ki shift
0x07    COEF_ADDR   RW      ``0x00000000``  [4:0] tap index
0x08    COEF_DATA   WO                      [15:0] coefficient in Q1.15, reads 0
0x09    CAPTURE     RW      ``0x00000400``  [10:0] pre-trigger samples, [16] arm (self-clearing),
                                            [17] soft trigger (self-clearing)
0x0A    MEASURE     RW      ``0x00000100``  [15:0] symbols, [16] start (self-clearing)
0x0B    REF_TAPS0   RW      ``0x00004000``  [15:0] c0, [31:16] c1, both Q1.15
0x0C    REF_TAPS1   RW      ``0x00000000``  [15:0] c3 in Q1.15
0x0D    STORE       RW      ``0x00000000``  [16] start (self-clearing)
0x0E    READOUT     RW      ``0x00000000``  [1:0] record, [16] request (self-clearing)
0x10    SAMPLES     RO      ``0x00000000``  samples that entered the CIC since core reset,
                                            wrapping at 2^32
0x11    OCCUPANCY   RO, W   ``0x001F001F``  lane 0 minimum [4:0] and maximum [12:8], lane 1
                                            minimum [20:16] and maximum [28:24]. Any write
                                            restarts the records of all four lanes.
0x12    OCCUPANCY2  RO      ``0x001F001F``  the same for lanes 2 and 3
0x13    LANE_DELAY  RO      ``0x00000000``  delay in words, lane 0 in [3:0] to lane 3 in [15:12]
======  ==========  ======  ==============  ======================================================

Fields
------

* ID[7:0] is the metal revision. Each of its bits comes from a tie cell of
  its own (``u_regs.g_revision[0..7].u_tie``, ``sky130_fd_sc_hd__conb_1``),
  which a metal-only change moves between its LO and HI outputs. A metal
  revision changes these eight bits alone. ID[31:8] change only with new base
  layers. Releases 1.1 and 1.2 read ``0x0A5B0100``, release 1.2.1 (metal
  revision 1 on the base layers of release 1.2) ``0x0A5B0101``, and release
  1.3, on base layers of its own, ``0x0A5B0200``.
* ``run`` at 0 holds the CIC, matched filter, timing, carrier loop,
  despreader and measurement clear, and so does a block that is not aligned.
  Capture takes raw samples from the deskew whatever ``run`` is. SAMPLES
  counts only while ``run`` is 1 and the block is aligned.
* ``carrier locked`` follows the lock rule of the specification (section
  Carrier loop), pair by pair. It changes in the fifth core cycle after the
  one in which the pair that decides it leaves the carrier loop.
* ``carrier lock lost`` (EVENTS[10], from release 1.2.1) is set when
  ``carrier locked`` falls while ``run`` is 1 and the block is aligned, that
  is, when the carrier loop loses lock on live data. If STATUS[2] falls on core
  edge k, EVENTS[10] reads 1 from edge k+1. A stop (``run`` to 0) or a loss of
  alignment clears the carrier loop two core cycles later, when ``run`` and
  ``aligned`` already read 0, so neither sets the bit: EVENTS[0] and STATUS
  report those. Release 1.2 and earlier read 0 in this bit.
* The lock detector declares a loss only when its averages, which follow
  the decisions with a time constant of 256 pairs, leave the lock window.
  A disturbance therefore sets EVENTS[10] tens to hundreds of pairs after it
  begins (two pairs per symbol, 20 pairs per us at 10 Msym/s). In the
  testbench's carrier run of run 88, at 10 Msym/s with root-raised-cosine
  pulses of roll-off 0.35, the 12-tap bank matched to them, on-time
  amplitudes of about 8,000, no added noise, TIMING kp, ki 6, 12 and CARRIER
  9, 12, a 30 degree phase step without a carrier offset was declared 160 to
  240 pairs after it. With a 20 kHz offset the same step left the lock held,
  and a second 30 degree step was declared 120 to 200 pairs after it. Over
  seeds 1 to 12, steps of 40 and 60 degrees at 20 kHz were declared 160 to
  800 pairs after the step (run 87). Another pulse, bank, noise level or gain
  setting gives another lag. A loss declared after ``run`` has gone to 0 is
  never flagged. To judge a
  measurement block, the host clears EVENTS[10], starts the block only once
  STATUS[2] reads 1, and after MEASURE done keeps ``run`` at 1 for 512 more
  pairs before it reads EVENTS[10]. A loss that begins in those 512 pairs
  also sets the bit, so a good block may be discarded. A loss declared more
  than 512 pairs after its disturbance is missed, as were 13 of the 24
  steps at 20 kHz in run 87.
* ``despreader synced`` follows the sync rule of the specification (section
  Carrier loop). It rises once the SFD of a packet is found, and despread
  symbols begin with the symbol after that SFD. A header found while it is
  set moves the symbol boundary without a fall.
* ``rotation`` adds r quarter turns to the carrier phase theta, where the
  derotator gives (I + jQ) exp(-j theta). The despreader's correction, read in
  STATUS[5:4], adds to it and is cleared with the data path. An odd change of
  ``rotation`` also flips the timing labels.
* ``realign`` returns the deskew to search without restarting the buffers
  and without setting EVENTS[0]. The host then asks the transmitter for the
  alignment sequence.
* CIC decimation 0 and 1 both bypass the CIC, which then ignores the shift.
  Decimation above 16 and shift above 16 act as 16.
* A TIMING shift s gives a gain of 2^(20 - s) NCO steps of 2^-30 filter
  sample per error LSB. A CARRIER kp shift gives a proportional gain of
  A 2 pi 2^-(16 + kp) and a ki shift an integral gain of
  A 2 pi 2^-(24 + ki) per sample, for an on-time amplitude A. The TIMING step
  is held to 0.5 to 1.0 (``0x2000`` to ``0x4000``), the steps of the supported
  rates. TIMING reads back as written, and a step outside that range acts as
  the nearer limit. A new step takes effect after a 44-cycle division.
* COEF_ADDR increments by one, modulo 32, after each write to COEF_DATA. A
  write to a tap index at or above 4 x ``MF_MACS`` is not stored, and the
  index still advances. Tap 0 weights the newest input sample. The bank
  resets to ``0x7FFF`` in tap 2 x ``MF_MACS`` - 1 and 0 in every other tap,
  so the host loads it after every core reset.
* REF_TAPS0[15:0] holds c0 for the host, and the block does not use it.
* An occupancy minimum is the read side's level before each read, and reads
  31 when there has been no read since the buffer restarted or the records
  were restarted. A maximum is the write side's level before each write and
  settles within about 16 lane clocks of a change. A write to OCCUPANCY
  restarts the minima at once and the maxima when the request has crossed to
  each lane. The specification, section Lane receive and alignment, gives the
  expected ranges.
* LANE_DELAY holds the delays of the last lock. It is 0 after a core reset
  and is not cleared when alignment drops.
* Capture done stays set until the next arm, and store done and measure
  done until the next start.

Units started by the host
=========================

Capture
  Arm clears ``done``, sets ``busy``, takes the pre-trigger count P and writes
  every sample from the deskew into the banks in a circle from address 0. The
  first sample written is the first one presented in or after the arm cycle. A
  trigger is a soft trigger or a rising edge on ``trigger``. An edge in the
  arm cycle is ignored, so a level already high at arm does not count. A
  trigger that comes before P samples have been written is held until they
  have, and so is a soft trigger written together with arm. With P = 0 that
  soft trigger is accepted in the arm cycle. The trigger sample is the first
  sample presented in or after the cycle in which the trigger is accepted. It
  sits at word P of the record, which is complete after 2,048 - P more writes,
  and then ``busy`` falls and ``done`` rises. ``trigger`` must stay low for at
  least one core cycle and then high for at least one to make an edge.

Measurement
  Start clears the sums, takes the symbol count and sets ``busy``. The sums
  begin with the first label-0 pair among the fifth and sixth pairs that leave
  the carrier loop after the start, the start cycle included, and take 2 x
  symbols pairs in all, so each rail gets exactly that many on-time samples,
  and then ``done`` rises. A count of 0 takes no pair and sets ``done`` in the
  tenth core cycle after the start, with every sum 0. A data-path clear
  (``run`` 0 or the block not aligned) ends a measurement in progress with its
  sums cleared and ``done`` low. Finished sums and ``done`` are kept through a
  data-path clear, so they can be read after ``run`` is taken low. A start
  while ``run`` is 0 or the block is not aligned clears the sums, and the
  measurement ends in the next cycle with ``done`` low.

Symbol store
  Start sets ``busy``. The store takes the 512 symbols that begin with the
  first label-0 pair after the start, the start cycle included, with their
  decisions and despread symbols. ``done`` rises once all 512 rail symbols and
  all 1,024 decision entries are written, in the third core cycle after the
  pair that completes the block (the label-0 pair after symbol 511's label-1
  pair) leaves the carrier loop. A label-1 pair with no I on-time sample
  waiting is ignored. A start while the data path is cleared takes the first
  pair after the clear ends as the first pair of the block.

Readout
  A request sends the chosen record on the result stream and sets the
  readout busy until its last word is taken. A request while the readout is
  busy, or while the unit that produces the record is busy, is dropped and
  sets EVENTS[9].

Result stream
=============

A word moves on a rising edge of ``core_clk`` at which ``result_valid`` and
``result_ready`` are both high. Once ``result_valid`` is high it stays high,
with ``result_data`` and ``result_last`` steady, until the word moves. Only a
core reset takes it low earlier, and it does so at once. ``result_valid``
never waits for ``result_ready``. The capture and symbol records can move at
one word per cycle, the sums record at one word per two cycles and the
decisions record at one word per four cycles, because the decisions memory
gives one byte per cycle.

Every record begins with a header word and ends with ``result_last`` on its
last payload word. The length counts the payload words after the header.

=========  ===================
Bits       Header word
=========  ===================
[31:24]    ``8'hA5``
[17:16]    record type, 0 to 3
[11:0]     length in words
=========  ===================

The other header bits are 0.

=====  =========  ======  ====================================================
Type   Record     Length  Payload
=====  =========  ======  ====================================================
0      sums       34      the 17 sums below in index order, each as bits
                          [63:32] then [31:0]
1      capture    2,048   samples from the oldest, I in [31:16], Q in [15:0]
2      symbols    1,024   for symbol k, word 2k is the I rail entry and word
                          2k+1 the Q rail entry, each with the on-time sample
                          in [31:16] and the mid sample in [15:0]
3      decisions  256     the 1,024 bytes of the decisions memory in order,
                          four per word, the first in [7:0]
=====  =========  ======  ====================================================

The I rail entry of symbol k holds a label-0 on-time sample and the label-1
mid sample that follows it. The Q rail entry holds the label-1 on-time sample
(half a symbol after I's) and the label-0 mid sample that follows it (one
symbol after I's on-time sample).

If the unit that produces a record is started again while the record is
being sent, the record keeps its length and ``result_last``. The word that
``result_data`` shows on the core edge on which the unit starts leaves as it
stands, since a presented word is held until it is taken. In the SRAM
records every later payload word is 0, up to ``result_last``, also once the
unit is done again. In the sums record the later words carry the sums as the
new measurement leaves them, except that the first three of them may still
carry the old sums, so one sum can leave with its two halves from different
measurements. The host reads the sums again after the new measurement is
done.

=============  =======  ======================================================
Byte           Bits     Decisions memory, for symbol k from 0 to 511
=============  =======  ======================================================
k              [0]      symbol k's I decision, 1 when its on-time sample is
                        not negative
k              [1]      symbol k's Q decision, by the same rule
k              [7:2]    0
512 + k        [3:0]    the despread symbol filed with symbol k (802.15.4)
512 + k        [4]      1 when a despread symbol arrived after symbol k-1's
                        Q decision and no later than symbol k's
512 + k        [7:5]    0
=============  =======  ======================================================

Without a despread symbol for symbol k, byte 512 + k is 0. In telemetry the
despreader is off and bytes 512 to 1,023 are 0.

Sums
----

For each pair taken, o is the rail whose on-time sample the pair holds (I for
label 0, Q for label 1) and m is the other rail. y_o is the on-time sample,
y_m the mid sample and a the rail-o decision of the pair, as +1 or -1. d(n-3),
d(n-1), d(n+1) and d(n+3) are the rail-m decisions of the pairs one and three
before and after it.

* r = sat16(c1 (d(n-1) + d(n+1)) + c3 (d(n-3) + d(n+3))) is rail m's
  reference at the pair.
* e = (d(n+1) - d(n-1)) / 2 is rail m's transition there (-1, 0 or +1).

Sum 0 counts the pairs taken, 2 x symbols. Each pair also adds to two banks.
Rail o's bank takes the five on-time sums and rail m's bank the three mid
sums. Indices 1 to 8 are rail I's bank and 9 to 16 rail Q's.

=====  =====  ======  ======================  ======
I      Q      Name    Term                    Bits
=====  =====  ======  ======================  ======
1      9      Sya     y_o x a                 32
2      10     Syr     y_o x r                 48
3      11     Sar     a x r                   32
4      12     Srr     r x r                   48
5      13     Syy     y_o x y_o               48
6      14     Sye     y_m x e                 32
7      15     Sre     r x e                   32
8      16     See     e x e, the transitions  18
=====  =====  ======  ======================  ======

Sum 0 is held in 18 bits. Every sum is a signed integer, sign-extended to 64
bits on the stream, and none can overflow for 65,535 symbols. The host solve
is given in the specification (section Measurement).

Resets
======

Each reset pin is asserted asynchronously and released after two edges of
its own clock. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 29 29

   * - Reset
     - During the reset
     - After release
     - First access after release
   * - Lane N alone
     - Lane N's write side holds and its words are dropped, and STATUS[16+N]
       is set. If the deskew had found the markers, alignment drops and
       EVENTS[0] is set. The data path is cleared, which ends a measurement
       in progress without ``done``. Capture and the symbol store receive no
       samples and keep their state. The other lanes' buffers keep running.
       The ring and result stream are not affected.
     - Lane N's buffer restarts through its handshake with the core. The
       block aligns on the alignment sequence and samples flow again. The
       host repeats a measurement that was running.
     - Words are dropped until the restart handshake has completed, and the
       alignment sequence covers them. A pulse narrower than one core period
       can be missed, and lane N then reports a fault (EVENTS[4+N]) and
       recovers in full. A pulse of 15 ns or more is seen as a reset.
   * - Core alone
     - Every core register, the coefficient bank, the sums and the unit
       states return to their reset values. ``result_valid`` falls at once,
       and a record in progress ends without ``result_last``. ``trigger`` is
       ignored. Every lane's write side holds and drops its words. A frame
       for this node is passed on with status ``8'h02``. An access that was
       waiting also ends ``8'h02``, from the core after its reset, or from the
       node once it sees core ready low two or more ring cycles after raising
       its request. Frames for other nodes pass.
     - The buffers restart and the transmitter sends the alignment sequence.
       SRAM contents are kept, and the capture record starts from address 0
       until the next capture. The lane fault bits in EVENTS may be set by
       the buffers' restart.
     - Core ready rises at the 34th ``core_clk`` edge after ``core_rst_n``
       rises, and R is the first ring edge after that (edge 5 or 6 after the
       release). A frame whose byte 0 is sampled before edge R + 4 ends
       ``8'h02``, and one from edge R + 5 on is performed and sees reset
       values. At edge R + 4 the frame is performed, unless an access was
       waiting when the reset came and ended ``8'h02``. Its handshake must
       then finish first, and the frame ends ``8'h02``. Where that
       ``core_clk`` edge falls within a flop's setup and hold time of a ring
       edge, either ring edge can be R. An access is waiting from the ring
       edge after its byte 6, when the node raises its request. The node sees
       the reset only at the second ring edge after ``core_rst_n`` falls and
       raises requests until then, so a frame whose byte 6 is sampled at the
       first ring edge after the fall still counts as waiting, and one whose
       byte 6 comes later does not.
   * - Ring alone
     - The frame in flight is dropped and ``ring_out_valid`` is low. Core
       registers keep their values. The core drops its acknowledge and any
       request it has not yet performed.
     - The node ignores the bytes sampled at the first three ``ring_clk``
       edges and then waits for a gap.
     - The first frame whose byte 0 is sampled at edge 4 or later, after a
       gap, is served. A frame already under way is dropped.

After a core reset the next record on the result stream starts with its
header, so the processor finds the record boundary again from the
``8'hA5`` mark and the length.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Ring write of 1 to an EVENTS bit in the cycle the hardware sets it
     - the bit stays set
   * - Ring read of a register in the cycle the hardware changes it
     - old or new value, the order is free. The 32 bits come from one cycle.
   * - OCCUPANCY write in the cycle a record changes
     - the records restart, the change is lost
   * - Realign written in the cycle a fault drops alignment
     - one return to search. The fault sets EVENTS[4+N], and EVENTS[0] is not
       set because the realign takes precedence.
   * - CIC, CARRIER or REF_TAPS written while running
     - takes effect on the next core cycle. Outputs in between are not
       guarded, so the host changes them with ``run`` low.
   * - TIMING written while running
     - the gains take effect on the next core cycle, and a new step after the
       44-cycle division, with the old spacing used meanwhile
   * - Coefficient write while the filter runs
     - the tap changes at once. An output whose four cycles span the write
       may mix old and new taps, and outputs started after the last write use
       the new bank.
   * - Arm while capture is busy
     - the capture restarts with the new pre-trigger count
   * - Arm while the readout sends the capture record
     - the capture restarts, and the rest of the record is 0 as given under
       Result stream
   * - Trigger or soft trigger while not armed
     - ignored
   * - Trigger or soft trigger before the pre-trigger count is written
     - held, and accepted once the count is written
   * - Trigger pin and soft trigger in the same cycle
     - one trigger
   * - CAPTURE or MEASURE count written while the unit is busy, without a
       start
     - the running unit keeps the count it took at its start
   * - Measurement start while busy
     - the measurement restarts with cleared sums, and no pair taken before
       the start reaches them
   * - Measurement start while the readout sends the sums
     - the measurement restarts, and the rest of the record carries the new
       sums as given under Result stream
   * - Store start while busy
     - the store restarts
   * - Store start while the readout sends symbols or decisions
     - the store restarts, and the rest of the record is 0 as given under
       Result stream
   * - Readout request while the readout is busy
     - dropped, EVENTS[9] set, nothing sent
   * - Readout request for a record whose unit is busy (measurement for the
       sums, capture for the capture record, store for symbols or decisions)
     - dropped, EVENTS[9] set, nothing sent
   * - Readout of the sums while ``run`` is 0 or the block is not aligned
     - sent in full with the sums of the last finished measurement, or every
       sum 0 where a measurement was ended by the clear or started since
   * - Readout request for a record not produced since core reset
     - sent in full. The sums are 0. SRAM records hold whatever the
       memories hold.
   * - Ring frame arriving while the node holds a frame for itself or is
       sending its answer
     - the arriving frame is dropped and not forwarded
   * - Frame for this node while the previous handshake is still finishing
     - passed on with status ``8'h02``, nothing done
   * - Ring access meeting a core reset
     - ends ``8'h02``, registers at reset values afterwards. An access that
       the core performed before the reset may instead end with its own
       answer (``8'h01`` with its read data, or ``8'h03``).
   * - Ring access meeting a ring reset
     - the frame is lost. A write may or may not have been performed, the
       order is free, so the host reads the register back.
   * - Buffer empty or full on lane N
     - lane N's buffer restarts, EVENTS[4+N] and EVENTS[0] set, alignment
       drops
