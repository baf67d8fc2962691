Top H-tree on modelled partition trees
======================================

The H-tree was built on the placed top with partition views whose clock trees are modelled: the partitions' first timing views, written before their trees, with every clock-to-output and clock tree path delayed by 300 ps at SS and 200 ps at FF, every setup constraint eased and every hold constraint raised by as much, and a clock pin load of 3 fF. The partitions' own tree views will replace them, so every figure here is an estimate.

The tree runs from clk at the north edge to a root buffer north of the frame unit. Each side's branch crosses the north strip to the channel beside the frame unit (55 um of M6), runs down it to the channel between the side's lanes (111 um of M7), along that to the lanes' middle (53 um of M6) and up and down to the two clock pins (53 um of M7 each). The frame unit's branch runs out to the west channel and back (2 x 55 um) before it drops 100 um onto the frame unit's pin. Buffers stand only in the top's rows.

Cause and fix
-------------

The taps are evened out by the sizes of the H's buffers. With the frame unit's branch straight down from the root, its tap came 48 ps early, and delay cells in its first stages evened SS to 13 ps but left 21 ps at FF, above the 20 ps limit, because the delay cells slow down over the corners more than buffers and wire do. With the detour along the strip, the frame unit's branch has about as much wire as a lane's and only buffers, and the taps track.

=============================================  ===========  ===========
frame unit's branch                            spread, SS   spread, FF
=============================================  ===========  ===========
straight drop, first stages as delay cells     12.8 ps      20.9 ps
the same, lane stages resized too               9.7 ps      18.7 ps
detour along the strip, buffers only            2.6 ps       6.4 ps
=============================================  ===========  ===========

::

  u_lane0/clk ss: r 232.5:267.2    ff: r 146.2:167.2
  u_lane2/clk ss: r 230.9:265.2    ff: r 144.7:165.4
  u_frame/clk ss: r 230.9:264.7    ff: r 141.1:160.9

The top's core registers were first built as one tree with each gated net named, which the tree builder does not balance: their mean latencies ran from 383 to 807 ps. Each root now feeds its plain registers and its clock gates through a buffer each, and delay cells go ahead of each group until its registers are as late as the partitions' registers, 300 ps behind the taps (566 ps at SS). The fourteen groups of the core clock now lie between 559 and 578 ps, and the three of hclk between 154 and 169 ps.

Port paths take the early and late variation of the whole 566 ps latency, about 60 ps at SS, so every input into a top register needed hold padding. Buffers alone took 1,658 cells, 16.1% of the top's cell area; with the kit's delay cells freed for hold repair it took 847, 8.9%, under the 10% limit.

=====================================  ======  =========  =========
step                                   cells   hold area  share
=====================================  ======  =========  =========
hold repair with buffers               6,151   140.5 um2  16.1%
hold repair with delay cells           5,373   73.8 um2   8.9%
=====================================  ======  =========  =========

After the tree the functional worst setup slack at SS is -5.5 ps and hold +8.5 ps, by placement estimates.

Not checked
-----------

The H-tree is not routed yet: its runs are estimated, not held to M6 and M7. The partitions' own trees, FF hold against extracted wires, and flat timing across the levels are not run.
