Run 2 and 3: first placement
============================

The flow ran from synthesis to placement with scan stitching on the designed floorplan: die
5290.40 x 1058.08 um (5.000:1), core 5269.76 x 1036.32 um, starting utilization 44.99%
(546,234 um2 of scan-ready cells and 1,910,504 um2 of SRAMs over the core), seven SRAMs in one
row along the south edge, flipped MX, with 59.8 um channels and a 297 um centre gap.

Run 2 (commit 39e9dc3) gave WNS -2.147 ns and TNS -3.899 ns. The functional core_clk paths
were nearly met (worst -0.03 ns, ``u_carrier.deviation_step`` to ``deviation_mean``). All the
rest came from two constraints:

- The bound on each lane's buffer words was written ``-to [get_clocks core_clk]``. That also
  caught the scan output ports, whose output delay is on core_clk, so the path from the last
  lane flop of a chain to ``scan_out[15]`` across 4.5 mm got 8.0 ns minus 5.0 ns.
- The scan ports were timed against core_clk although four chains are clocked by the lane
  clocks and one by the ring clock.

Fix: the bound now ends at each lane's word registers, the stitching gives the lane and ring
chains the fixed scan ports 0 to 4, and each scan port is timed against its own chain's clock.

======================  ==========  ==========
Run                     WNS (ns)    TNS (ns)
======================  ==========  ==========
2 (commit 39e9dc3)      -2.147      -3.899
3 (commit b64ab0f)      -0.090      -0.107
======================  ==========  ==========

Run 3 is within the 5% of the period (0.6 ns) aimed at before the clock tree. Its placement
stage reports 47.5% utilization after repair. The early sign-off on the placed DEF gave SIGNOFF
PARTIAL with lock, sdc, constrained, exceptions and taps passing. Not run at this stage: hold,
global routing, shift-mode timing.

.. image:: img/r003_place.png
   :width: 100%
