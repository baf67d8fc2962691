Release 1.0
===========

Release 1.0 is commit 30f8e9f. It was built from a clean checkout of that commit with build/ empty by ``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--release`` and then ``make THREADS=4 handoff``. Every level ended SIGNOFF PASS under the release bars, with nothing open, and every one of the project's own checks after the sign-offs passed. The sign-off took 4,940 s and the hand-off 29 s.

The layouts are those of run make_signoff_1: synthesis and layout rebuilt them from the same inputs at the same thread count, every level's finished DEF is the same line for line, and the lane's GDS is the same shape for shape (the GDS files differ in their header dates). Each level's record check compared this run's figures with runs/signoff.csv, written by make_signoff_1, and passed.

Verdicts
--------

::

  SIGNOFF PASS ecc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_frame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================  ==============  ==============  ==============
figure                          ecc_lane        ecc_frame       ecc_top
==============================  ==============  ==============  ==============
setup WNS at SS, ps             +19.7           +6.3            +24.1
hold WNS at FF, ps              +6.7            +8.5            +5.5
power on the workload, mW       23.98           35.53           133.56
static drop VDD / VSS           0.57% / 0.54%   0.24% / 0.26%   1.33% / 1.25%
synthesized cells               13,358          35,269          3,190
frame time, cycles              636.7           636.7           636.7
==============================  ==============  ==============  ==============

Own checks
----------

::

  PASS flat-timing: ss setup 12.3 ps, hold 11.8 ps; ff setup 253.1 ps, hold 6.2 ps; port budgets 0 bus(es) outside (8 s)
  PASS clock: ss tap spread 18.1 ps; ff tap spread 11.2 ps; tt tap spread 13.5 ps; ss insertion 524.4 ps; ...
       ss skew 53.0 ps over 18787 clock pins (28 of SRAMs); ff skew 31.1 ps
  PASS cells: ecc_lane SLVT share 1.9%; ecc_frame SLVT share 0.3%; ecc_top SLVT share 2.6%; ecc_lane hold buffers 1.6%;
       ecc_frame hold buffers 4.7%; ecc_top hold buffers 5.9% (2 s)
  PASS drop: ecc_lane VDD 0.56829 %; ecc_lane VSS 0.54229 %; ecc_frame VDD 0.244 %; ecc_frame VSS 0.257 %;
       ecc_top VDD 1.3291 %; ecc_top VSS 1.253 % (1 s)
  PASS floorplan: ecc_lane 7 of 7; ecc_frame 7 of 7; ecc_top 8 of 8 (33 s)
  PASS xprop: ecc_lane 14 control outputs known; ecc_frame 16 control outputs known; ecc_top 47 control outputs known (3 s)
  PASS scan: ecc_lane 2 chains, 1828 flops; ecc_frame 8 chains, 10476 flops; ecc_top 18 chains, 18947 flops (5 s)
  PASS workload: frame_cycles 636.7; 4 runs on the final netlists of the top, the lane and the frame unit,
       against at most 1024 (14 s)
  every part passed: 8 of 8, so the project's checks sign off

Hand-off
--------

``make handoff`` wrote 39 files, 507 MB, and build/handoff/manifest.txt names commit 30f8e9fbfbdd33204d248b5299dabb61215d08a7 with no change in the checkout. For each level there are the GDS, the LEF, the final and the supply netlists, Liberty, SPEF at SS, TT and FF, and the SDC of the func and shift modes, and eco/ holds the eco stage's three scripts.

===========  ===========  ==========  ==========  ===============  ==============
level        GDS, bytes   LEF         netlist     Liberty SS       SPEF, each
===========  ===========  ==========  ==========  ===============  ==============
ecc_lane     25,638,180   1,279,491   1,828,603   719,448          21,363,061
ecc_frame    69,808,300   3,250,095   5,645,644   2,773,031        61,318,704
ecc_top      128,620,034  85,364      626,428     979,493          6,963,888
===========  ===========  ==========  ==========  ===============  ==============

What was not run, and what stays listed
---------------------------------------

The DRC deck ran on each sign-off's own draw of windows. Four further draws of each level on the same layouts (record drc_draws_1) passed too, and together they checked 52 of the lane's 81 windows, 128 of the frame unit's 200 and 364 of the top's 660. The rest were not checked. The memories have no layout in the kit, so DRC and LVS take them as their LEF pins, and their timing and power views are abstract and typical only, so every figure that includes them is an estimate, and power and drop are upper bounds. The three SPEF files of a level hold the same extraction, since the kit has one set of RC rules. The workload on the assembled netlist runs without timing. Two mutants survive at the top, both on a flag memory's chip enable, whose extra reads no output uses (record bench_2). The thin margins listed in the README stand: the top's hold at +5.5 ps, the frame unit's setup at +6.3 ps, the top's drop at 1.33% of 1.4% and its cell count at 5,154 of 5,377.
