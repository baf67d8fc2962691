Top H-tree on modelled partition trees
======================================

The H-tree was built on the placed top with partition views whose clock trees are modelled: the partitions' timing views, written before their trees, with every clock-to-output and clock tree path delayed by 300 ps at SS and 175 ps at FF, every setup constraint eased and every hold constraint raised by as much, and a clock pin load of 3 fF. The partitions' own tree views will replace them, so every figure here is an estimate.

The tree runs from clk at the north edge to a root buffer north of the frame unit. Each side's branch crosses the north strip to the channel beside the frame unit (about 55 um of M6), runs down it to the channel between the side's lanes (about 110 um of M7), along that to the lanes' middle (about 50 um of M6) and up and down to the two clock pins (about 50 um of M7 each). The frame unit's branch runs out to the west channel and back (2 x 55 um) before it drops 100 um onto the frame unit's pin. Buffers stand only in the top's rows.

Cause and fix
-------------

The taps are evened out by the sizes of the H's buffers. With the frame unit's branch straight down from the root, its tap came 48 ps early, and delay cells in its first stages evened SS to 13 ps but left 21 ps at FF, above the 20 ps limit, because the delay cells slow down over the corners more than buffers and wire do. With the detour along the strip, the frame unit's branch has about as much wire as a lane's and only buffers, and the taps track.

=============================================  ===========  ===========
frame unit's branch                            spread, SS   spread, FF
=============================================  ===========  ===========
straight drop, first stages as delay cells     12.8 ps      20.9 ps
the same, lane stages resized too               9.7 ps      18.7 ps
detour along the strip, buffers only            2.6 ps       6.4 ps
the same, lanes of 89.64 um                     5.7 ps       4.8 ps
=============================================  ===========  ===========

::

  u_lane0/clk ss: r 232.5:267.2    ff: r 146.2:167.2
  u_lane2/clk ss: r 230.9:265.2    ff: r 144.7:165.4
  u_frame/clk ss: r 230.9:264.7    ff: r 141.1:160.9

The top's core registers were first built as one tree with each gated net named, which the tree builder does not balance: their mean latencies ran from 383 to 807 ps. Each root now feeds its plain registers and its clock gates through a buffer each, and cells go ahead of each group until its registers are as late as the partitions' registers, a partition tree behind the taps, at both corners. The partitions' trees are read from their views (max_clock_tree_path), here the model's 300 ps at SS and 175 ps at FF.

Delay cells (HB1 to HB4) balanced SS to within 12 ps with two or three a group, but their delay falls to a third from SS to FF, where the partitions' trees fall to little more than half, so every group came early at FF. Buffers track better, and each cell now takes the size that leaves the smaller of the two misses.

====================================  ==================  =================
cells ahead of each group             miss at SS          miss at FF
====================================  ==================  =================
delay cells, sized at SS only         -7 to +12 ps        not looked at
delay cells, sized at both corners    +29 to +54 ps       -33 to -54 ps
buffers, sized at both corners        +8 to +32 ps        -21 to -34 ps
====================================  ==================  =================

The fabric clock's three groups lie within 11 ps of its latest at both corners.

Port paths take the early and late variation of the whole latency, about 60 ps at SS, so every input into a top register needs hold padding. Buffers alone took 1,658 cells, 16.1% of the top's cell area. With the kit's delay cells freed for hold repair it took 777, 7.8%, under the 10% limit.

After the tree the functional worst setup slack at SS is +23.8 ps and hold +8.9 ps, by placement estimates, on the partitions' views of lanes 89.64 um square (die 301.536 x 225.72 um).

Not checked
-----------

The H-tree is not routed yet: its runs are estimated, not held to M6 and M7. The partitions' own trees, FF hold against extracted wires, and flat timing across the levels are not run. A first global route of the placed top, with clock trunks held to M6 and M7, ended without overflow.
