Lane placement on the first synthesis
=====================================

The lane was placed from its first synthesized netlist (13,389 cells, 1,828 registers, two fakeram7_64x256 and four fakeram7_64x28) as the north-west copy, in a square of 93.96 um. The flag SRAMs stand in a column on the west edge, mirrored so that their pins face east. The syndrome SRAMs stand mirrored in a column at mid-height, 16.2 um east of them, which leaves rows of over 14 um in the channel so that they get taps. Timing is the functional mode at SS with 5% OCV, ideal clocks and placement parasitics.

.. image:: ecc_lane_place.png
   :width: 300

Cause and fix
-------------

The column of flag SRAMs is 93.6 um high, so the square cannot shrink below that, while the netlist's cells would fill a square of about 90 um at the plan's 52%. Cells and taps take 39.2% of the rows after placement, against the floorplan check's window of 42% to 52% before the clock tree and hold repair, so that check fails for the lane. The square was taken down from the first estimate of 103.68 um to the least that holds the flag column, since logic may not be added to reach a size.

Sixteen flops had been sized to SDFHx4 by timing-driven placement before stitching, and the first stitch left them out because it looked for the swapped masters only. The stitch now takes every flop that has a scan input.

=========================================  =======  ========  ========
run                                        netlist  WNS (ps)  outline
=========================================  =======  ========  ========
flow mode, chains in bands                 13,244   +50.7     94.5 um
functional, chains in strips, RVT buffers  13,244   +64.6     93.96 um
same flow on the next RTL                  13,389   +125.9    93.96 um
=========================================  =======  ========  ========

TNS is 0 in every run. Between runs of the same netlist with small changes the worst slack moved by up to 40 ps, so these rows rank the flows only roughly.

Result
------

::

  worst slack max 125.86
  tns max 0.00

==============================================  =====  ==========
path                                            cells  slack (ps)
==============================================  =====  ==========
u_verifier.step[0] to u_verifier.sum[7]         17     +125.9
u_locator.power15[8] to u_locator.power255[1]   12     +129.0
u_chien.constant[0] to u_chien.block_roots[63]  12     +130.8
==============================================  =====  ==========

The verifier's step counter selects the position syndrome that is summed, and the locator's power chain and the Chien search's root test are the next deepest logic.

Placed cells are 15,416, of which 1,195 taps, 1,828 scan flops in two chains of 914, and 267 port buffers. SLVT cells are 510 (3.6% of the cells without taps). The stages took 1.3 s (floorplan), 0.7 s (power grid), 10 s (placement) and 1.7 s (views for one corner) with 4 threads.

Not checked
-----------

The early sign-off run could not start, since designs/ecc_lane.json is not written yet. Hold, the clock tree and routing are not run. A static drop estimate with every net at an activity of 0.2 read 0.58% worst on VDD against the 0.6% share.
