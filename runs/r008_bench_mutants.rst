Run 8: bench sharpened against surviving mutants
================================================

The function checks (``signoff run signoff/oqpsk_analyzer.toml --only lock,design,bench,mutants
-j 4``, 615 s) ran on the tightened bench. Lock, design and bench pass, and the eleven runs take
16.7 s together.

=========================  ==============  ==============
Draw                       Run 5           Run 8
=========================  ==============  ==============
All modules (26 needed)    18 of 30        23 of 30
Control logic (14 needed)  11 of 20        13 of 20
=========================  ==============  ==============

The bench loaded 16 matched-filter taps while the design, built at ``MF_MACS`` = 3, stores 12, and
its model used all 16. That left the model about 8% off, which a 12% tolerance hid. The bench now
designs 12 taps and writes 0 to the rest, fits each eighth of a block on its own, and holds the
telemetry residual to 6% and the clean-signal EVM to 12% (6 to 8% measured, 13 to 16% before).

New checks, each seen to fail on the mutant it answers:

- 802.15.4 symbols whose chips tie two sequences for the best score, which must go to the lower
  number (``zigbee``, ``zigbee_quarter``), answering 2, 24 and 31;
- a weak-signal block at 5 Msym/s and 1/64 of full amplitude with the CIC at full gain
  (``lowrate``), answering 1 and 14;
- a ring low phase one core period longer, which moves the next store start to the other cycle
  parity (``carrier``), answering 98;
- a 3 ns lane reset pulse between core edges, which must still report the lane fault and realign
  (``resets``), answering 111.

The fourteen survivors and the reason each is not caught are in ``signoff/pending``. The bench's
802.15.4 blocks lock 0.7 to 1.7 decimated samples off the symbol centres, with residuals of 1.4 to
5.9% against 0.5 to 2.4% in telemetry. No failing case shows it.
