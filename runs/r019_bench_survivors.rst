Run 19: tests for the surviving mutants
=======================================

Run 19 is the function checks (``make signoff-function``, that is ``signoff run
signoff/oqpsk_analyzer.toml --only lock,design,bench,coverage,mutants -j 4``) on commit d505c76,
with the RTL unchanged since its freeze. Lock, design, bench and coverage pass, and the twelve
runs take 16.7 s together (18.0 s before). The mutant check now meets both bars, and its only
failure is the pending row, which has to go::

    FAIL  mutants      2 of 3 items passed, 578 s
            fail pending/*: nothing fails under the pending row oqpsk_analyzer:mutants: remove the row

    all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    control  75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

=========================  ==============  ==============
Draw                       Run 18          Run 19
=========================  ==============  ==============
All modules (26 needed)    25 of 30        26 of 30
Control logic (14 needed)  14 of 20        15 of 20
=========================  ==============  ==============

The row is removed in the same commit as this record.

Carrier lock instant (mutant 6)
-------------------------------

Mutant 6 clears bit 1 of the on-time magnitude of negative samples in the carrier lock
detector. At working amplitudes this moves the averages by under 0.1%, and the specification
gave the lock rule only roughly, so no run could tell. We wrote the rule out to the pair from
the RTL (specification, section Carrier loop), with the cycle in which STATUS[2] follows and the
cycle in which store done rises (interface specification, sections Register map and Units
started by the host). The model gained the detector, pair by pair.

The exact data-path run now holds (-3, 3) at the pins, with the CIC in bypass, one tap of
``0x7FFF``, a TIMING step of 1.0 and the largest CARRIER shifts, so a pair of (-3, 3) leaves the
derotator every 4 cycles. Each trial starts the store while the data path is cleared and then
sets run. A first trial reads STATUS back to back, then repeated trials find the exact cycle of
store done with a single read each, placed to the core cycle by slipping the ring clock. The
model runs on the stored pairs and gives the lock pair, and STATUS[2] must read 0 one cycle
before the predicted instant and 1 at it::

    carrier lock instant: held pair (-3, 3), store done 4131 cycles after the run write,
    model locks at pair 1080, expected 4357 cycles after the run write

On this input the mutant reads magnitudes of 1 and 3, whose deviation is half their mean, and
never locks::

    mutant 6, test=exact: BENCH FAIL: carrier lock instant: within 16000 cycles of the run write,
    store done read 1 and carrier lock never read 1

The exact comparison was also seen to fail on the unmutated design with the model's count set
one short (``not locked at the model's instant (4353 cycles)``), and with the step left 0.8%
fast from the equal-rails part, where one extra pair moves the lock against store done
(``locked one cycle before the model's instant``). The step is now set back to 1.0 first.

The store does not keep the Q sample of the first pair. It lies before the zero pair that
follows, so the model takes it as 0. Pairs after the block are taken as the held pair, which
every stored pair from the third on equals.

Ring handshake after a core reset (mutant 106)
----------------------------------------------

Mutant 106 ends the node's side of the handshake one ring cycle sooner. After an access that
the core performs, the handshake has finished before the answer's last byte leaves, so frames
back to back (``registers``) cannot show it. It shows only after an access that waited through
a core reset, whose handshake finishes after the core's own refusal. A probe over release
phases of 5 to 95 ns after a ring edge, and over the eight core-cycle phases of the ring clock,
gave one rule: with R the first ring edge after core ready rises (the fifth ``core_clk`` edge
after ``core_rst_n``), a frame is refused before edge R + 4, performed from R + 5, and at R + 4
performed only when no access was waiting. The interface had said that every frame from edge 6
on is performed, which is wrong for a waiting access released more than about 40 ns after a
ring edge. The interface now gives the rule, and ``resets`` puts frames at edge 1, at R + 4 with
and without a waiting access, and at R + 5 after a late release::

    mutant 106, test=resets: BENCH FAIL: core reset, access waiting, release 10 ns after a ring
    edge, first access at ring edge 5: ended 01, expected 02 with core ready first sampled at
    ring edge 1

The interface also gives the core cycle in which an access is performed. Its answer is then
always sampled at the next ring edge at these clock rates, so the answer's byte 0 leaves at the
fifth ring edge after byte 6 and an answered access takes 18 ring cycles, both now checked
exactly (6 or 7 cycles and up to 22 were allowed before).

First access after each reset and clear (mutant 26)
---------------------------------------------------

Besides the core frames above, a lane now sends markers on the three edges after its reset pin
rises, the last in the first lane cycle after the reset ends, and they must be dropped. The ring
reset part already put a frame at the first edge after its release. Each lock trial starts the
store while the data path is cleared, so the first pair after the clear must be the block's
first. Mutant 26 (``sym_valid`` of the despreader never reset) survives all of these. Its next
value is 0 while the clear holds, and the clear is set at once by the reset, so it differs only
between the reset's assertion and the next core edge, while every reader of it is itself held
in reset.

The other survivors
-------------------

Each was run on all twelve runs of the new bench, and none fails. No port sequence was found
that tells them from the design:

- 18, the capture clock gate always open. The gate is closed only while the capture is idle.
  The only register that follows an input then is the trigger's previous level, which the arm
  cycle ignores and refreshes.
- 20, bit 6 of the Gardner error inverted in its upper saturation test. The flip moves the value
  by 64 and never across 32767 (``0x7FC0`` to ``0x7FFF`` have bit 6 set), so the test is
  unchanged for every value.
- 29, one delay-line bit of the deskew inverted at its register output. The register holds a
  word by feeding its output back, so the bit toggles in each hold cycle. Lane words come every
  second cycle, after an odd number of holds, so each word leaves as it entered. Only a core
  reset moves the sample slots, and the words held across it are flushed before the next
  delays are set.
- 91, 94 and 103 change no port value: a flag reloaded by every request, a take that needs
  decisions in consecutive cycles (the pair spacing is asserted), and a count that is never 0
  while the readout issues.
- 104 writes only Q rail entries that the label-0 pair clearing the flag writes again, and the
  flag is clear when the block ends.
- 99 differs only in test mode while core ready is low, which the specification uses for scan
  shift alone, where ring frames are not defined.

Open and unchecked
------------------

The gate-level runs of the sign-off (gatesim) were not run on the new bench. The lock instant
is checked on one input, and the ring rules at the bench's one phase between ``ring_clk`` and
``core_clk`` (3.1 ns after a core edge) with whole core periods of slip.
