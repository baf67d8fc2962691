Sign-off of the decoder from a clean checkout
=============================================

One ``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--record`` was run on a clean checkout of commit aa301e5, with build/ empty. It synthesized every level, ran the layout stages (route, eco and finish included) and the partitions' views, gave each level a whole sign-off, partitions first, and then ran the project's own checks of the finished layouts. All three levels ended SIGNOFF PASS and all eight own parts passed. The run took 4,805 s (80 minutes) of wall time. For part of it, DRC draws of the lane and the frame unit with other seeds ran beside it (record drc_draws_1).

.. image:: make_signoff_1.png
   :width: 600

The picture shows M4 to M7 of the finished top with the partitions as abstracts, drawn by flow/top_picture.tcl from this run's finish stage.

Changes since the last sign-offs
--------------------------------

The records ecc_lane_signoff_1, ecc_frame_signoff_1 and ecc_top_signoff_3 were made on layouts that this run replaces. These changes came in between:

* Post-route repair is a stage of its own, eco, between route and finish, which keeps the routed wires and routes again only the nets that new or resized cells touch.
* The frame unit's lane ports stand opposite each lane's own pins, so the flag and syndrome buses cross the channel straight (44 um to 13 um a bit), and the output slice's region spans its pins. The top's repeaters fell from 1,487 to 782 and its cells from 5,797 to 5,154.
* In the layout's own constraints, partition outputs keep 10 ps of hold beyond sign-off's, and the top's scan_en and test_mode take the whole clk period. A first build of the above had left the frame unit's out_data 0.6 ps short of its early limit in flat timing at FF, and about 400 repeaters on scan_en.
* The top's core grid no longer runs M5 and M6 straps over the partitions. The new reservation check of the finished top had found 121 M5 and 119 M6 pieces over lanes 1 and 3 and the frame unit, 28 of them outside the M6 stripes over u_lane3, through gaps in the partitions' abstracts. They were in the earlier signed-off top too.

Sign-off
--------

==============================  ==============  ==============  ==============
figure                          ecc_lane        ecc_frame       ecc_top
==============================  ==============  ==============  ==============
verdict                         PASS, 28        PASS, 28        PASS, 29
setup WNS at SS, ps             +19.7           +6.3            +24.1
hold WNS at FF, ps              +6.7            +8.5            +5.5
power on the workload, mW       23.98           35.53           133.56
static drop VDD / VSS           0.57% / 0.54%   0.24% / 0.26%   1.33% / 1.25%
synthesized cells               13,358          35,269          3,190
cell area, um2                  2,021.8         7,139.2         804.4
mutants caught, all / control   29/30, 18/20    29/30, 18/20    29/30, 19/20
coverage, lines / branches      100% / 100%     94.3% / 99.0%   99.8% / 98.9%
==============================  ==============  ==============  ==============

Against the earlier records, the frame unit's setup slack fell from +12.0 to +6.3 ps, on an input port path (in_data[14] to u_input.port_data_q[14]), and the top's hold slack from +7.9 to +5.5 ps, on a shift path inside the output slice. The top's drop fell from 1.36% to 1.33% on VDD. Each level's frame time on the workload is 636.7 cycles, with latencies of 264 cycles idle and 262.8 (270 at most) at the workload.

Own checks
----------

::

  PASS flat-timing: ss setup 12.3 ps, hold 11.8 ps; ff setup 253.1 ps, hold 6.2 ps; port budgets 0 bus(es) outside (7 s)
  PASS clock: ss tap spread 18.1 ps; ff tap spread 11.2 ps; tt tap spread 13.5 ps; ss insertion 524.4 ps;
       ff insertion 287.3 ps; tt insertion 372.6 ps; ss skew 53.0 ps over 18787 clock pins (28 of SRAMs);
       ff skew 31.1 ps; tt skew 36.6 ps (5 s)
  PASS cells: ecc_lane SLVT share 1.9%; ecc_frame SLVT share 0.3%; ecc_top SLVT share 2.6%; ecc_lane hold buffers 1.6%;
       ecc_frame hold buffers 4.7%; ecc_top hold buffers 5.9% (1 s)
  PASS drop: ecc_lane VDD 0.56829 %; ecc_lane VSS 0.54229 %; ecc_frame VDD 0.244 %; ecc_frame VSS 0.257 %;
       ecc_top VDD 1.3291 %; ecc_top VSS 1.253 % (0 s)
  PASS floorplan: ecc_lane 7 of 7; ecc_frame 7 of 7; ecc_top 8 of 8 (35 s)
  PASS xprop: ecc_lane 14 control outputs known; ecc_frame 16 control outputs known; ecc_top 47 control outputs known (4 s)
  PASS scan: ecc_lane 2 chains, 1828 flops; ecc_frame 8 chains, 10476 flops; ecc_top 18 chains, 18947 flops (5 s)
  PASS workload: 4 runs on build/ecc_top/final.v build/ecc_lane/final.v build/ecc_frame/final.v,
       frame_cycles 636.7 against at most 1024 (15 s)
  every part passed: 8 of 8, so the project's checks sign off

The cells part also held each layout's count: the lane 14,669 cells against at most 20,100, the frame unit 44,945 against 52,950, and the top 5,154 against 5,377 (1.1 times its 4,889 placed cells). In flat timing the tightest early margin of a partition bus is 5.5 ps (lanes 2 and 3, pass_corrections, at FF) and the tightest late margin 36.0 ps (the frame unit's out_data at SS).

Not checked
-----------

The DRC deck ran on the windows that each sign-off draws (36 of the lane's 81, 40 of the frame unit's 200, 132 of the top's 660); further draws are in record drc_draws_1. The memories have no layout in the kit, so DRC and LVS take them as their LEF pins, and their power is the fakeram Liberty's plus the specification's allowance, so power and drop are estimates and upper bounds. Two mutants survive at the top, a flag memory's chip enable and the lane's flag enable stuck at 1, which drive only the flag memory's chip enable and add reads whose data nothing uses (record bench_2). The workload on the assembled netlist runs without timing.
