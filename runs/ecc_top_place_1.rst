Top placement on planning abstracts
===================================

The first placement of ecc_top ran on the synthesized top (3,171 cells, 1,159 registers) with the partitions as planning abstracts: lanes of 103.68 x 103.68 um and a frame unit of 98.28 x 196.56 um, pins on their planned edges, and a Liberty view that gives every partition input 350 ps of setup and every output 350 ps from the clock, the 35% of the period that the specification leaves inside a partition. Every figure here is therefore an estimate, to be repeated on the partitions' own views.

The die came out at 329.616 x 225.18 um. Timing is the functional mode at SS with 5% OCV and ideal clocks.

.. image:: ecc_top_place.png
   :width: 600

The picture is the placement on the lanes of 87.48 um.

Cause and fix
-------------

The first run missed by 215 ps. Global placement stopped at an overflow of 0.08, with 255 cells left over the frame unit, and legalizing moved them up to 58 um, so that the slews and paths repaired before legalization broke again (an AND3x1 drove 35 fF into u_lane1 with a 446 ps slew). The placer now runs to an overflow of 0.03 and the design is repaired a second time on the legal places, which brought the worst path to -48 ps.

The rest were the lanes' scan ports. Their pins had been held to the north edge over the east lanes, so lane 0's chain crossed the die. The scan and test pins may now take any place on the north edge, and the pin placer puts each beside its partition.

::

  Endpoint                              Delay  Delay  Slack
  u_lane1/scan_in[1] (ecc_lane)         620.0  618.4    1.6 (MET)
  u_lane1/scan_in[0] (ecc_lane)         620.0  616.6    3.4 (MET)
  u_lane3/scan_in[1] (ecc_lane)         620.0  615.1    4.9 (MET)
  scan_out[2] (output)                  470.0  455.5   14.5 (MET)

=====================================  =========  =========  ============
run                                    WNS (ps)   TNS (ps)   max move
=====================================  =========  =========  ============
overflow 0.1, one repair               -214.8     -1,908     58 um
overflow 0.03, repair again on legal   -48.5      -217       52 um, 0 after
scan pins free on the north edge       +1.6       0          52 um, 0 after
the partitions' first views            +96.9      0
lanes of 89.64 um, core inset a row    +134.2     0
lanes of 87.48 um, top strip 7.83 um   +78.1      0
=====================================  =========  =========  ============

The fourth row is the same flow on the views that the partition flow wrote after its first placement (lanes of 94.5 x 94.5 um, the frame unit unchanged), which made the die 311.256 x 225.18 um. Its worst path was the scan input of the core chain, and the worst path between the top and a partition had 152 ps to spare. The last row is on the lanes' later outline of 89.64 um, with the core a row inside the north and south edges, so that no rail leaves the die: the die is 301.536 x 225.72 um, and the worst paths are the lanes' scan outputs and the corrected data, with 134 ps to spare. It has 4,415 cells (716.7 um2).

The last row is on the lanes' outline of 87.48 um, with the top logic's strip north of the frame unit cut from 24.57 to 7.83 um after the specification's plan of the top fell from 10,000 to 3,200 cells. The die is 297.216 x 208.98 um, 4,406 cells (732.9 um2) are placed, the worst paths are the lanes' scan inputs with 78 ps to spare, and a global route of the placed top ends without overflow, its tightest spot at 99% of what the detailed router can fill.

Placed cells: 3,915 (642.5 um2), of which 1,159 scan flip-flops in two chains (971 on clk to scan_out[16], 188 on hclk to scan_out[17]). The output slice's 131 registers stand in their strip below the frame unit.

Not checked
-----------

The early sign-off run could not start, since the design description is not written yet. Hold, the clock tree and routing are not run. The partitions' real views will move every partition-to-top path.

Two flops had been sized to SDFHx4 by timing-driven placement before stitching, a drive that has no plain twin in the swap list, and were first left out of the chain. The stitch now takes every flop that has a scan input.
