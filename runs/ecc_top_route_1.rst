Top to GDS on the routed partitions
===================================

The top was taken from its floorplan through the H-tree, routing and the finish stage to a GDS merged with the partitions' own layouts, on the routed lane (87.48 um square) and frame unit (98.28 x 196.56 um). The die is 297.216 x 210.06 um. Slack is at SS for setup and FF for hold in the functional mode, on parasitics extracted with the platform's rules, with 5% OCV, the partitions being timed by their views.

The partitions' timing views as written by their flow carry no wires: they are timed after an extraction that does not annotate the timer, and their clock-to-output arcs come out 64 to 127 ps short of the same netlists and parasitics timed flat (record ecc_top_flat_1). This run used views written from the same partition databases with their SPEF read after the constraints, kept in build/ecc_top/partition_views and passed as PARTITION_VIEWS.

.. image:: ecc_top_route_1.png
   :width: 600

The picture shows M6 and M7: the top's east-west wires cross the frame unit in its M6 stripes, and its north-south wires run on M7 and down the channels.

Cause and fix
-------------

On the real views the H-tree's taps first spread by 3,781 ps, because the frame unit's view of its placement still had every register on its clock pin (1,366 fF). On the post-tree views the H balanced as before, but the top's own groups did not. The stock tree over the clock gates' clock pins ran from the north strip down the west channel to y = 15 um and back, since the gates stood in the north strip, the south strip and both channels, and the plain registers stood in the west channel as well. Every group now hangs from the nearest of three points of the H (the top's tap in the north strip and each side's arm), each point has a buffer ahead of which goes the delay that its latest group needs, and each group takes its own trim.

A clock gate that drove its registers through a tree of buffers saw the clock up to 155 ps before them, on the last database of the H-tree record. Each gate now drives at most 24 registers within 30 um itself, and is copied for each further group (15 gates became 64), the copies hanging from a branch whose tree the tree builder makes. The delay that balances a gate's registers stands ahead of that gate. The gates now see the clock 22 to 51 ps before their registers, which is the gate's own delay and a leaf of wire.

The lane taps came 46 ps earlier on global routes than in the placement estimate that had balanced them, so the taps and the groups are balanced on a global route of the whole design, with the keep-outs over the partitions in place, and the taps again at the start of routing. The frame unit's own tree is 21 ps shorter than a lane's at SS and 3 ps at FF, so the taps are set apart, within 18 ps, to even out the partitions' registers rather than the pins.

Global routing first overflowed by 26,535 tracks on 13,759 edges and ended 318 tracks over the derated capacity. The M6 stripes over the frame unit carry long runs whose only vias are at their ends, and the output slice's skid registers spilled into the mouth of the west channel. With a tenth of M6 and M7 kept back rather than a quarter, and the output strip sized for 200 flops rather than 150 (the die 1.08 um taller), global routing ends without overflow.

Hold repair on the clock stage's global routes, where the delay chains and gate copies stand unrouted, padded the input slice for 50 ps that routing did not show, and repair kept its own margin on every end that met hold narrowly. Repair now runs once, in the routing stage, with a margin just under zero.

=========================================  ===============  ===============  ============
figure                                     first route      hold at two      this run
                                                            stages
=========================================  ===============  ===============  ============
setup WNS at SS, ps                        +94.6            +48.6            +35.5
hold WNS at FF, ps                         +9.8             +17.2            +7.6
tap spread SS / FF, ps                     4.2 / 2.3        6.7 / 4.1        9.2 / 5.9
partitions' registers spread SS / FF, ps   -                -                13.0 / 3.1
top registers SS, ps                       393.8 to 458.8   485.7 to 522.1   473.2 to 515.0
global routing overflow, tracks            318              0                0
router violations                          0                0                0
hold cells, um2 (share)                    85.9 (8.8%)      102.9 (10.7%)    41.3 (4.7%)
=========================================  ===============  ===============  ============

The first route had the top's registers 45 ps ahead of the partitions', from the clock tree tables of the views, which fall short of the partitions' trees (record ecc_top_flat_1). The second column is the first run on the rewritten views and the flat insertion, with hold repaired in both stages.

Result
------

::

  taps ss: u_frame/clk 173.2 u_lane0/clk 165.0 u_lane1/clk 164.9 u_lane2/clk 164.1 u_lane3/clk 164.0, spread 9.2 ps; partitions' registers at 491.5 ps, spread 13.0 ps
  taps ff: u_frame/clk 99.3 u_lane0/clk 94.2 u_lane1/clk 94.2 u_lane2/clk 93.4 u_lane3/clk 93.4, spread 5.9 ps; partitions' registers at 265.7 ps, spread 3.1 ps
  ss clk: 971 top registers at 497.8 ps on average, 473.2 to 515.0, spread 41.8
  ff clk: 971 top registers at 263.9 ps on average, 253.5 to 274.1, spread 20.6
  hold cells 521, 41.3 um2, 4.7% of 882.6 um2 of cells
  Total          3373711        146539            4.34%             0 /  0 /  0
  [INFO ANT-0002] Found 0 net violations.
  stream: wrote build/ecc_top/finish.gds with 227 cells

The worst setup paths at SS, with 35.5 ps to spare, run from out_ready, which takes 450 ps of the period outside, to the enable of a copy of the uncorrectable counter's clock gate, and through the frame counter's 32-bit increment in u_link. The worst hold at FF is a scan path of the input slice, with 7.6 ps. The top floorplan check passes on the routed layout, and each partition's abstract obstructs its own 13,224 pieces of M6 wire and leaves the stripes open. The top takes about four minutes from the floorplan to the GDS with 4 threads.

Not checked
-----------

The top's timing rests on partition views that the partition flow has not written itself; the flat run is the check of record. The antenna check has no rules on this kit, so the nets into the partitions' pins are not judged for antennas.
