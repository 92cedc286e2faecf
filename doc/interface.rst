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
4, range 3 to 6) and ``RING_NODE_ID`` (default ``4'h1``).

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

A word with ``laneN_valid`` low is stored like any other. It is never taken as
a marker, and a sample that contains it is passed on and sets EVENTS[8].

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

Once samples have started, the transmitter must not send a control character
until the next alignment sequence. The block is aligned (STATUS[0]) within
two multiframes after the buffers have started.

Register ring
=============

A frame is 7 bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid``
high, and ``ring_in_valid`` must be low for at least one cycle between frames.
The ring master has at most one frame in flight on the ring.

=======  ==========================================================
Byte     Content
=======  ==========================================================
0        node in [7:4], command in [3:0] (1 read, 2 write)
1        register address
2 to 5   data [31:24], [23:16], [15:8], [7:0]
6        status, sent as ``8'h00`` by the master
=======  ==========================================================

* A frame for another node is forwarded unchanged, 2 ring cycles later.
* A frame for this node with command 1 or 2 is held, performed in the core
  and then sent on with its status. It leaves at most 8 ring cycles after
  its last byte arrived, so an access takes at most 22 ring cycles (2.2 us).
  A read returns the register in the data bytes. A write returns its data
  unchanged.
* A frame for this node with any other command is sent on with status
  ``8'h03`` and nothing is done.
* A burst of other than 7 bytes is dropped and not forwarded.

==========  ============  ==============================================
Status      Name          Meaning
==========  ============  ==============================================
``8'h01``   done          performed. A write to a read-only register is
                          ignored and returns done. A read of COEF_DATA
                          returns 0.
``8'h02``   not accepted  the core was in reset, or was reset while the
                          access waited. No register keeps a value from
                          the access.
``8'h03``   unknown       address not in the map, or unknown command. A
                          read returns 0.
==========  ============  ==============================================

Register map
============

Registers are 32 bits in the core domain. Unlisted bits read 0 and ignore
writes. A self-clearing bit reads 0 and acts once for each write of 1. Every
read-write field resets to 0.

======  ==========  ======  ======================================================
Addr    Name        Access  Fields
======  ==========  ======  ======================================================
0x00    ID          RO      ``32'h0A5B_0100``
0x01    CONTROL     RW      [0] run, [1] standard (1 = 802.15.4, 0 = telemetry),
                            [3:2] rotation in quarter turns, [8] realign
                            (self-clearing)
0x02    STATUS      RO      [0] aligned, [1] timing locked, [2] carrier locked,
                            [3] despreader synced, [5:4] rotation found,
                            [6] capture busy, [7] capture done, [8] measure busy,
                            [9] measure done, [10] store busy, [11] store done,
                            [12] readout busy, [19:16] lanes in reset
0x03    EVENTS      R/W1C   [0] realign needed, [7:4] lane fault per lane,
                            [8] sample flagged invalid, [9] result record dropped
0x04    CIC         RW      [4:0] decimation, [12:8] shift
0x05    TIMING      RW      [15:0] step in Q2.14, [19:16] kp shift, [23:20] ki shift
0x06    CARRIER     RW      [3:0] kp shift, [7:4] ki shift
0x07    COEF_ADDR   RW      [4:0] tap index
0x08    COEF_DATA   WO      [15:0] coefficient in Q1.15
0x09    CAPTURE     RW      [10:0] pre-trigger samples, [16] arm (self-clearing),
                            [17] soft trigger (self-clearing)
0x0A    MEASURE     RW      [15:0] symbols, [16] start (self-clearing)
0x0B    REF_TAPS0   RW      [15:0] c0, [31:16] c1, both Q1.15
0x0C    REF_TAPS1   RW      [15:0] c3 in Q1.15
0x0D    STORE       RW      [16] start (self-clearing)
0x0E    READOUT     RW      [1:0] record, [16] request (self-clearing)
0x10    SAMPLES     RO      samples accepted by the data path since core reset,
                            wrapping at 2^32
0x11    OCCUPANCY   RO, W   lane 0 minimum [4:0] and maximum [12:8], lane 1
                            minimum [20:16] and maximum [28:24]. Any write
                            restarts the records of all four lanes.
0x12    OCCUPANCY2  RO      the same for lanes 2 and 3
0x13    LANE_DELAY  RO      delay in words, lane 0 in [3:0] to lane 3 in [15:12],
                            0 while not aligned
======  ==========  ======  ======================================================

Fields
------

* ``run`` at 0 holds the CIC, matched filter, timing, carrier loop and
  despreader clear. Capture takes raw samples from the deskew whatever
  ``run`` is.
* ``rotation`` adds r quarter turns to the carrier phase theta, where the
  derotator gives (I + jQ) exp(-j theta). The despreader's correction adds to
  it.
* ``realign`` returns the deskew to search without restarting the buffers
  and without setting EVENTS[0]. The host then asks the transmitter for the
  alignment sequence.
* CIC decimation 0 and 1 both bypass the CIC. Decimation above 16 and shift
  above 16 are reserved and must not be written.
* Each shift field sets a loop gain of 2^-shift.
* COEF_ADDR increments by one, modulo 32, after each write to COEF_DATA. A
  write to a tap index at or above 4 x ``MF_MACS`` is ignored. Tap 0 weights
  the newest input sample. The bank resets to 0, so the host loads it after
  every core reset.
* The occupancy records are each side's own view of its buffer (see the
  specification, section Lane receive and alignment), and they restart from
  the next occupancy seen after a write to OCCUPANCY.
* The done bits stay set until the unit starts again or the core is reset.

Units started by the host
=========================

Capture
  Arm clears ``done``, sets ``busy`` and writes every sample from the deskew
  into the banks in a circle. The pre-trigger count is taken at arm. A
  trigger is either a rising edge on ``trigger`` or a soft trigger, and
  triggers are ignored until the pre-trigger count of samples has been
  written. The trigger sample is the first sample written after the trigger
  is seen. The record holds exactly the pre-trigger count of samples before
  it and 2,048 in all, and then ``busy`` falls and ``done`` rises.
  ``trigger`` is sampled on every core cycle, so it must stay low for at least
  one cycle and then high for at least one cycle to make an edge.

Measurement
  Start clears the sums, takes the symbol count and sets ``busy``. The sums
  then take the next that many symbols and ``done`` rises. A count of 0 ends
  at once with every sum 0.

Symbol store
  Start sets ``busy``. The store writes the 512 symbols that begin with the
  next label-0 pair, with their 1,024 decisions, and ``done`` rises.

Readout
  A request sends the chosen record on the result stream and sets the
  readout busy until its last word is taken.

Result stream
=============

A word moves on a rising edge of ``core_clk`` at which ``result_valid`` and
``result_ready`` are both high. Once ``result_valid`` is high it stays high,
with ``result_data`` and ``result_last`` steady, until the word moves. Only a
core reset takes it low earlier. ``result_valid`` never waits for
``result_ready``, and a record can move at one word per cycle.

Every record begins with a header word and ends with ``result_last`` on its
last payload word. The length counts the payload words after the header.

=========  ===================
Bits       Header word
=========  ===================
[31:24]    ``8'hA5``
[23:16]    record type, 0 to 3
[15:0]     length in words
=========  ===================

=====  =========  ======  ====================================================
Type   Record     Length  Payload
=====  =========  ======  ====================================================
0      sums       46      the 23 sums below in index order, each as bits [31:0]
                          then [63:32]
1      capture    2,048   samples from the oldest, I in [31:16], Q in [15:0]
2      symbols    1,024   for symbol k, word 2k is the I rail entry and word
                          2k+1 the Q rail entry, each with the on-time sample
                          in [31:16] and the mid sample in [15:0]
3      decisions  256     four decision bytes per word, the first in [7:0].
                          Byte 2k is symbol k's I decision and byte 2k+1 its
                          Q decision.
=====  =========  ======  ====================================================

The Q rail's on-time sample of symbol k lies half a symbol after I's, and its
mid sample one symbol after I's on-time sample.

=======  ======================================================
Bits     Decision byte
=======  ======================================================
[0]      decision, 1 for a positive sample
[1]      rail, 0 for I and 1 for Q
[2]      a despread symbol ended with this chip (802.15.4 only)
[6:3]    that despread symbol (802.15.4 only)
[7]      0
=======  ======================================================

Sums
----

For symbol k, Ion, Imid, Qon and Qmid are the derotated samples, and a and b
are the I and Q decisions (+1 or -1). The I references are PIon = c0 a(k),
PImid = c1 (a(k) + a(k+1)) + c3 (a(k-1) + a(k+2)) and the transition
SI = a(k+1) - a(k). PQon, PQmid and SQ are the same with b. Every sum is a
signed 64-bit integer over the symbols of the measurement.

=====  ===================  =====  ===================
Index  Sum                  Index  Sum
=====  ===================  =====  ===================
0      number of symbols    12     PQmid x SQ
1      Ion x PIon           13     SI x SI
2      Qon x PQon           14     SQ x SQ
3      PIon x PIon          15     Qon x PImid
4      PQon x PQon          16     Qmid x PIon
5      Imid x PImid         17     Ion x Ion
6      Qmid x PQmid         18     Qon x Qon
7      PImid x PImid        19     Imid x Imid
8      PQmid x PQmid        20     Qmid x Qmid
9      Imid x SI            21     Ion
10     Qmid x SQ            22     Qon
11     PImid x SI
=====  ===================  =====  ===================

Sums 15 and 16 correlate each Q sample with the I reference at the same
instant, which gives the phase imbalance.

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
     - Words on lane N are dropped and STATUS[16+N] is set. Alignment drops,
       EVENTS[0] is set and no samples reach the data path. The other lanes'
       buffers keep running. Capture, measurement and store pause and keep
       their state. The ring and result stream are not affected.
     - Lane N's buffer restarts. The block aligns on the alignment sequence
       and samples flow again. A measurement that spanned the gap is flagged
       only by EVENTS[0], and the host repeats it.
     - Words at the first two ``laneN_clk`` edges are dropped. The word at
       the third edge is the first written.
   * - Core alone
     - Every core register, the coefficient bank, the sums and the unit
       states return to reset values. ``result_valid`` falls, and a record
       in progress ends without ``result_last``. ``trigger`` is ignored.
       Every lane's write side holds and drops its words. Ring accesses to
       this node end ``8'h02``, including one waiting, and frames for other
       nodes pass.
     - The buffers restart and the transmitter sends the alignment sequence.
       SRAM contents are kept, and the capture record starts from address 0
       until the next capture.
     - A ring access whose frame ends in the first ring cycle after
       ``core_rst_n`` rises ends ``8'h02``. One that ends 5 or more ring
       cycles after it is performed and sees reset values, and in between
       either can happen. ``trigger`` edges in the first two core cycles
       are ignored.
   * - Ring alone
     - The frame in flight is dropped and ``ring_out_valid`` is low. Core
       registers keep their values. Both handshake toggles clear.
     - Frames are taken from the third ``ring_clk`` edge on.
     - A frame starting in the first two cycles is cut short and dropped.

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
     - one return to search, EVENTS[0] set by the fault
   * - CIC, TIMING, CARRIER or REF_TAPS written while running
     - takes effect on the next core cycle. Outputs in between are not
       guarded, so the host changes them with ``run`` low.
   * - Coefficient write while the filter runs
     - the tap changes at once. An output whose four cycles span the write
       may mix old and new taps, and outputs started after the last write use
       the new bank.
   * - Arm while capture is busy
     - ignored
   * - Arm while the readout sends the capture record
     - ignored
   * - Trigger or soft trigger while not armed, or before the pre-trigger
       count is written
     - ignored
   * - Trigger pin and soft trigger in the same cycle
     - one trigger
   * - CAPTURE or MEASURE count written while the unit is busy
     - the running unit keeps the count it took at its start
   * - Measurement start while busy, or while the readout sends the sums
     - ignored
   * - Store start while busy, or while the readout sends symbols or
       decisions
     - ignored
   * - Readout request while the readout is busy
     - dropped, EVENTS[9] set, nothing sent
   * - Readout request for a record whose unit is busy (measurement for the
       sums, capture for the capture record, store for symbols or decisions)
     - dropped, EVENTS[9] set, nothing sent
   * - Readout request for a record not produced since core reset
     - sent in full. The sums are 0. SRAM records hold whatever the
       memories hold.
   * - Ring frame arriving while the node holds a frame for itself or is
       sending it on
     - the arriving frame is dropped and not forwarded
   * - Ring access meeting a core reset
     - ends ``8'h02``, registers at reset values afterwards
   * - Ring access meeting a ring reset
     - the frame is lost. A write may or may not have been performed, the
       order is free, so the host reads the register back.
   * - Buffer empty or full on lane N
     - lane N's buffer restarts, EVENTS[4+N] and EVENTS[0] set, alignment
       drops
