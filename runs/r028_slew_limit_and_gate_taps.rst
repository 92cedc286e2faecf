Run 28: slew limit, the flow's setup gap, and gate taps on the release 1.0 netlist
==================================================================================

Run 28 tries three of the causes that run 27 pointed to, on the RTL of release 1.0 and judged at
placement, the clock tree stage and global route. Nothing of it went to GDS. It was built from the
working tree that became commits 966358c (slew limit) and a0a194a (gate taps).

Slew limit
----------

The constraints held every pin to 0.75 ns, half the kit's 1.5 ns, to protect the SRAM address and
mask pins, whose Liberty stops at 0.04 ns. Run 27 found 3,317 ``load_slew`` cells on the finished
layout and 12,004 repair cells at placement. We set the kit's 1.5 ns on every pin, the edge of the
cells' output tables at ss_100C_1v60 and 12% of the core period, and hold the SRAM pins to 0.75 ns
in the layout through its run-time copy of the SRAM Liberty. The sign-off can only hold them to the
design's figure, since ``set_max_transition`` takes no pin (the timer answered STA-0100), so the
finish stage now reports their slowest edge and stops above 0.75 ns.

=========================================  ==================  ==================
Figure (1.0 RTL)                           0.75 ns everywhere  1.5 ns, SRAMs 0.75
=========================================  ==================  ==================
Synthesis, cells                           46,714              47,656
Repair cells after placement               12,004              3,732
Cells after placement                      59,494              52,015
Setup after placement, ideal clocks        0.000 ns            -0.491 ns
Cells after the clock tree stage           60,566              53,116
Setup after the clock tree stage (flow)    -0.140 ns           +0.666 ns
=========================================  ==================  ==================

Synthesis reads the same constraints and builds about 900 more, smaller cells at the looser limit,
for the same area. Setup after placement is worse, but the repair after the tree ends 0.8 ns better
than with the tight limit, because fewer buffers stand on the long nets. Global route then left 2
tracks of overflow on met2 among the CIC and deskew registers at (930, 838) um, and stopped.

The flow's setup against the sign-off's
---------------------------------------

Release 1.0 read +0.677 ns in the flow and +0.991 ns in the sign-off. The worst flow path
(``u_farrow_q.step1_v[1]`` to ``u_farrow_q.step2_high[26]``) launches west of the centre and
captures east of it, so it shares only the pin's net and has no credit for the common path. The
same path reads +0.998 ns in the sign-off. Timed in the router with the sign-off's own SPEF it reads
+0.990 ns, and with the finish stage's SPEF +0.677 ns::

    single setup 0.676595703125
    signoff spef setup 0.9895512695312499

Both SPEFs come from the kit's maximum-RC calibration. The finish stage's extraction gives
865.3 pF over the 66,401 nets and the sign-off's 800.6 pF, 8% more. The gap is therefore the
layout tool's extraction, not a margin of the flow. We keep it, because it errs on the safe side,
and keep the repair margins of 0.2 ns at the tree stage and at global route. The finish figures in
these records stay the flow's own, and the sign-off's are quoted beside them.

Gate taps
---------

Release 1.1 puts about fifty new clock gates in the units. The 1.0 tree hung each gate and its copies
of up to 100 registers on the trunk through a chain of ``clkbuf_16``, which would need over a
hundred chains. Instead each region now has a gate tap beside its register tap, driven from the same
trunk node. On the 1.0 netlist at the clock tree stage (placement estimates, ``func``):

==========================================================  ==================  ======
Tree                                                        ``core_clk``        Skew
==========================================================  ==================  ======
1.0 tree, 1.5 ns limit                                      2.578 to 3.075 ns   0.496
Gate taps, copies of up to 100 registers                    2.274 to 3.212 ns   0.938
Gate taps, copies of up to 100, early gates trimmed         2.691 to 3.212 ns   0.521
Gate taps fed one trunk level higher by a ``clkbuf_16``      2.675 to 3.219 ns   0.544
Gate taps, copies of up to 24, early gates trimmed          2.400 to 2.862 ns   0.461
==========================================================  ==================  ======

With copies of 100 registers, each copy drives a tree of its own, and the measure unit's registers
came 0.5 ns after the other taps' fastest, which set the target of every tap. Feeding the gate taps
earlier did not help, because the buffer stands about 500 um from the region's gates. Copies of 24
bring the gates to where leaf buffers of the register tree would be, and the target fell from 3.118
to 2.762 ns. Run 29 takes this tree to GDS with the gated RTL.

Not run
-------

No stage after global route, no sign-off check and no power figure: run 28 only decides what run 29
builds.
