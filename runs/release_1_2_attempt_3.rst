Release 1.2, third attempt
==========================

A release run of both grades from a clean checkout of commit c9b9c86 (build/ an empty folder, 4 threads a tool): ``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--release SIGNOFF_GRADES="1200 1000"`` and then ``make THREADS=4 handoff``. Grade 1200 went first, since its top had just changed (record grade_1200_layout_3) and its verdict was the one in doubt; the order is make's only change from the plain ``make signoff``. It is not release 1.2: grade 1200's floorplan part could not run in it, as below.

The first attempt, at commit c500e27, is in grade_1200_layout_3: grade 1000 passed, and grade 1200's top missed setup and was stopped. The second, at commit f0dddd8, was stopped while it built, when flat timing on the development build of the same top failed on the reset path to in_ready (grade_1200_layout_3).

Sign-off verdicts
-----------------

::

  SIGNOFF PASS ecc_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_frame_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ecc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_frame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ecc_top_reset_gate: 31 passed; not applicable: antenna, rebuilt, faults
  grade 1200: FAIL, sign-off not passed: ; not every part passed: 8 passed, 1 open, 1 failed or cannot run, so the design is not signed off
  grade 1000: PASS, SIGNOFF PASS for ecc_lane ecc_frame ecc_top ecc_top_reset_gate; every part passed: 10 of 10, so the project's checks sign off

The sign-off took 9,965 s (166 min) and make ended with an error for grade 1200's line. The hand-off then took 55 s.

==============================  ==============  ==============  ==============
grade 1200                      lane            frame unit      top
==============================  ==============  ==============  ==============
setup WNS at SS, ps             +24.3           +27.4           +3.2
hold WNS at FF, ps              +5.9            +5.7            +5.7
power on the workload, mW       28.68           42.62           159.85
drop VDD / VSS                  0.53% / 0.51%   0.33% / 0.27%   1.11% / 1.05%
cell area, um2                  2,039.8         7,046.6         835.2
synthesized cells               13,592          35,335          3,209
frame time, cycles              636.7           636.7           636.7
==============================  ==============  ==============  ==============

The run-table row gives grade 1200's levels. The top's record check passed against its rows in runs/signoff.csv, written from the development top of grade_1200_signoff_2 (setup +3.7 ps, 836.3 um2, 159.87 mW), each figure within 2%. Its mutant check set aside 28 mutants by the sign-off's rule (each changes only a memory's idle pins, unused reads, the order of words, or scan mode) and drew others in their place.

Own checks of grade 1200
------------------------

::

  OPEN flat-timing: ff setup 137.5 ps, hold 5.7 ps; ss setup 9.5 ps, hold 15.5 ps, 1 port bus(es) outside their budgets;
       in_ready setup slack 33.3 ps at ss; out_valid setup slack 87.3 ps at ss
    pending: flat-timing-buses_1200 (the frame unit's syn2_data, 2.7 ps past its late limit at SS)
  PASS clock: ss tap spread 0.9 ps; ff 1.0 ps; tt 1.0 ps; ss insertion 583.6 ps; ss skew 55.8 ps over 18788 clock pins
       (28 of SRAMs); ff skew 35.3 ps
  PASS cells: ecc_lane SLVT share 5.5%; ecc_frame 0.7%; ecc_top 4.5%; hold buffers 0.8%, 3.7%, 6.4%
  PASS drop: ecc_lane_1200 VDD 0.53143 %, VSS 0.51014 %; ecc_frame_1200 0.32614 %, 0.26671 %;
       ecc_top_1200 1.1077 %, 1.0533 %
  PASS power: no figure (9 s)
  FAIL floorplan: cannot run, missing build/ecc_top/finish.def (0 s)
  PASS xprop: ecc_lane 14 control outputs known; ecc_frame 16; ecc_top 47
  PASS scan: ecc_lane 2 chains, 1828 flops; ecc_frame 8 chains, 10476 flops; ecc_top 18 chains, 18948 flops
  PASS workload: frame_cycles 636.7; 6 runs on the assembled final netlists, against at most 1024
  PASS reset-paths: in_ready 36.8 ps of slack at ss; out_valid 94.7 ps of slack at ss
  not every part passed: 8 passed, 1 open, 1 failed or cannot run, so the design is not signed off
  grade 1200: FAIL, sign-off not passed: ; not every part passed: 8 passed, 1 open, 1 failed or cannot run

The power part's figures, in its log:

::

  level        TT power   TT leakage   SS power   SS leakage
  ecc_lane      28.68 mW     0.785 mW    28.03 mW     0.862 mW
  ecc_frame     42.62 mW     0.525 mW    38.21 mW     0.621 mW
  ecc_top        2.62 mW     0.008 mW     2.13 mW     0.060 mW
  decoder      159.96 mW     3.673 mW   152.46 mW     4.129 mW

The floorplan part compares grade 1200's finished layouts with grade 1000's, which make had not built yet with grade 1200 first: the part named its missing input and failed, as a part that cannot run must. make now builds grade 1000's finished layouts before grade 1200's sign-off (grade-reference, commit 62f6f74). On the development build, whose grade 1200 finished DEFs are byte for byte this run's, the part then passed: ``PASS floorplan: ecc_lane 7 of 7; ecc_frame 7 of 7; ecc_top 8 of 8``, grade 1000's outlines, rows, partitions, taps, pins and pin order and M9 strap centre lines among them.

Grade 1000
----------

Grade 1000's four configurations gave the figures of release 1.1 (lane +19.7 / +6.7 ps, 23.98 mW; frame unit +6.3 / +8.5 ps, 35.53 mW; released top +24.1 / +5.5 ps and top with the ECO +23.9 / +5.5 ps, 133.56 mW), and every own part passed, 10 of 10, each with release 1.1's figures: flat timing +12.3 ps setup and +11.8 / +6.2 ps hold with no bus outside, clock taps within 18.1 ps and skew 53.0 ps at SS, cells, drop (top 1.33% / 1.25%), power, floorplan, four-state reset, scan through 18 chains, the workload at 636.7 cycles and the reset paths (+142.4 ps to in_ready, +99.9 ps to out_valid on the ECO top's parasitics). Every fix since release 1.1 leaves grade 1000's four finished layouts byte for byte as released.

Hand-off
--------

``make handoff`` wrote 39 files for each grade, with build/handoff/manifest.txt (507 MB) and build/handoff_1200/manifest.txt (500 MB), each naming commit c9b9c86f4836618c0cb538cafd6f96910b00abf6. With their dates set to zero (scripts/gds_digest.py), grade 1000's GDS files are release 1.1's:

::

  c9dc37ebdb13354500966cf80f77b306c4ca4daced2815873d7ead4ae256c29a  ecc_lane.gds
  00e59f0752c6a8afd0a8c4e971c3f9db843ac61447effb4390b27fa52762f14c  ecc_frame.gds
  778e4dfc9742ab0adf06e7b54c38e511b9622d99a494b49f94fbbef5763855d9  ecc_top.gds, the top with the ECO

Not run
-------

No DRC draw beyond the sign-offs' own was made on this build. Release 1.2 itself, one clean-checkout run in which every part passes or is listed, was not made; the next run is the plain ``make signoff SIGNOFF_ARGS=--release`` at a commit with grade-reference.
