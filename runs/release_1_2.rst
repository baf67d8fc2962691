Release 1.2
===========

Release 1.2 is commit 9891a6c: grade 1000 as released in 1.1 (the lanes, the frame unit, the released top and the top with the ECO reset_gate), and grade 1200, the 1.1 decoder laid out for a 1.2 GHz core clock (0.833 ns) in the same outlines and with the same pins. It was built from a clean checkout of that commit, with build/ an empty folder and 4 threads a tool, by ``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--release`` in make's default order (grade 1000 first) and then ``make THREADS=4 handoff``.

All seven sign-off configurations ended SIGNOFF PASS under the release bars. Grade 1000's own checks passed, 10 of 10. Grade 1200's passed 9 of 10, and the tenth, flat timing, is open at one listed item: it reads the frame unit's syn2_data 2.7 ps past its late limit at SS (signoff/pending, flat-timing-buses_1200, kept after three attempts in grade_1200_layout_2). Grade 1200 is not signed off at that item. The sign-off took 10,611 s (177 min) and the hand-off 67 s.

Four attempts came before this run: the first two are described in grade_1200_layout_3, and the third and fourth in release_1_2_attempt_3 and release_1_2_attempt_4.

Sign-off verdicts
-----------------

::

  SIGNOFF PASS ecc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_frame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ecc_top_reset_gate: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS ecc_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_frame_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  grade 1000: PASS, SIGNOFF PASS for ecc_lane ecc_frame ecc_top ecc_top_reset_gate; every part passed: 10 of 10,
    so the project's checks sign off
  grade 1200: PASS, SIGNOFF PASS for ecc_lane_1200 ecc_frame_1200 ecc_top_1200; not every part passed: 9 passed, 1 open,
    0 failed or cannot run, so the design is not signed off

==============================  ==============  ==============  ==============
grade 1200                      lane            frame unit      top
==============================  ==============  ==============  ==============
setup WNS at SS, ps             +24.3           +27.4           +3.2
hold WNS at FF, ps              +5.9            +5.7            +5.7
power on the workload, mW       28.68           42.62           159.85
drop VDD / VSS                  0.53% / 0.51%   0.33% / 0.27%   1.11% / 1.05%
cell area, um2                  2,039.8         7,046.6         835.2
placed cells                    14,674          43,479          5,568
synthesized cells               13,592          35,335          3,209
frame time, cycles              636.7           636.7           636.7
==============================  ==============  ==============  ==============

==============================  ==============  ==============  ==============  ==================
grade 1000                      ecc_lane        ecc_frame       ecc_top (1.0)   ecc_top_reset_gate
==============================  ==============  ==============  ==============  ==================
setup WNS at SS, ps             +19.7           +6.3            +24.1           +23.9
hold WNS at FF, ps              +6.7            +8.5            +5.5            +5.5
power on the workload, mW       23.98           35.53           133.56          133.56
placed cells                    14,669          44,945          5,154           5,158
==============================  ==============  ==============  ==============  ==================

Grade 1000's figures are release 1.1's, as its finished layouts are.

Own checks of grade 1200
------------------------

::

  OPEN flat-timing: ff setup 137.5 ps, hold 5.7 ps; ss setup 9.5 ps, hold 15.5 ps, 1 port bus(es) outside their budgets;
       port budgets 1 bus(es) outside; port budgets 0 bus(es) outside; out_valid setup slack 87.3 ps at ss;
       in_ready setup slack 33.3 ps at ss; in_ready setup slack 151.8 ps at ff; out_valid setup slack 199.9 ps at ff (13 s)
    pending: flat-timing-buses_1200 grade 1200: the frame unit's syn2_data stands 2.7 ps past its late limit at SS in flat
       timing after three attempts (record grade_1200_layout_2); every path through it meets from register to register
  PASS clock: ss tap spread 0.9 ps; ff tap spread 1.0 ps; tt tap spread 1.0 ps; ss insertion 583.6 ps; ff insertion 312.7 ps;
       tt insertion 409.8 ps; ss skew 55.8 ps over 18788 clock pins (28 of SRAMs); ff skew 35.3 ps over 18788 clock pins
       (28 of SRAMs); tt skew 36.9 ps over 18788 clock pins (28 of SRAMs) (6 s)
  PASS cells: ecc_lane SLVT share 5.5%; ecc_frame SLVT share 0.7%; ecc_top SLVT share 4.5%; ecc_lane hold buffers 0.8%;
       ecc_frame hold buffers 3.7%; ecc_top hold buffers 6.4% (2 s)
  PASS drop: ecc_lane_1200 VDD 0.53143 %; ecc_lane_1200 VSS 0.51014 %; ecc_frame_1200 VDD 0.32614 %;
       ecc_frame_1200 VSS 0.26671 %; ecc_top_1200 VDD 1.1077 %; ecc_top_1200 VSS 1.0533 % (1 s)
  PASS power: decoder TT 159.96 mW, leakage 3.673 mW; SS 152.46 mW, leakage 4.129 mW (9 s)
  PASS floorplan: ecc_lane 7 of 7; ecc_frame 7 of 7; ecc_top 8 of 8 (30 s)
  PASS xprop: ecc_lane 14 control outputs known; ecc_frame 16 control outputs known; ecc_top 47 control outputs known (3 s)
  PASS scan: ecc_lane 2 chains, 1828 flops; ecc_frame 8 chains, 10476 flops; ecc_top 18 chains, 18948 flops (5 s)
  PASS workload:  frame_cycles 636.7; 6 runs on build/ecc_top_1200/final.v build/ecc_lane_1200/final.v
       build/ecc_frame_1200/final.v, frame_cycles 636.7 against at most 1024 (27 s)
  PASS reset-paths: in_ready 36.8 ps of slack at ss; out_valid 94.7 ps of slack at ss (4 s)
  not every part passed: 9 passed, 1 open, 0 failed or cannot run, so the design is not signed off

The floorplan part compared grade 1200's finished layouts with grade 1000's: outlines, rows, partition places and orientations, taps, pins and pin order and the M9 strap centre lines are grade 1000's. The reset-paths part times the reset paths on the top sign-off's parasitics. The flat-timing part's one bus outside is the listed syn2_data at SS; at FF no bus is outside.

Own checks of grade 1000
------------------------

::

  PASS flat-timing: ff setup 253.1 ps, hold 6.2 ps; ss setup 12.3 ps, hold 11.8 ps; port budgets 0 bus(es) outside;
       in_ready setup slack 318.9 ps at ff; out_valid setup slack 293.6 ps at ff; in_ready setup slack 132.4 ps at ss;
       out_valid setup slack 87.6 ps at ss (13 s)
  PASS clock: ff tap spread 11.2 ps; ss tap spread 18.1 ps; tt tap spread 13.5 ps; ff insertion 287.3 ps; ss insertion 524.4 ps;
       tt insertion 372.6 ps; ff skew 31.1 ps over 18787 clock pins (28 of SRAMs); ss skew 53.0 ps over 18787 clock pins
       (28 of SRAMs); tt skew 36.6 ps over 18787 clock pins (28 of SRAMs) (6 s)
  PASS cells: ecc_lane SLVT share 1.9%; ecc_frame SLVT share 0.3%; ecc_top SLVT share 2.7%; ecc_lane hold buffers 1.6%;
       ecc_frame hold buffers 4.7%; ecc_top hold buffers 5.9% (3 s)
  PASS drop: ecc_lane VDD 0.56829 %; ecc_lane VSS 0.54229 %; ecc_frame VDD 0.244 %; ecc_frame VSS 0.257 %;
       ecc_top_reset_gate VDD 1.3291 %; ecc_top_reset_gate VSS 1.253 % (1 s)
  PASS power: decoder TT 133.63 mW, leakage 3.642 mW; SS 127.24 mW, leakage 3.923 mW (9 s)
  PASS floorplan: ecc_lane 7 of 7; ecc_frame 7 of 7; ecc_top 8 of 8 (28 s)
  PASS xprop: ecc_lane 14 control outputs known; ecc_frame 16 control outputs known; ecc_top 47 control outputs known (3 s)
  PASS scan: ecc_lane 2 chains, 1828 flops; ecc_frame 8 chains, 10476 flops; ecc_top 18 chains, 18947 flops (6 s)
  PASS workload:  frame_cycles 636.7; 6 runs on build/ecc_top_reset_gate/final.v build/ecc_lane/final.v build/ecc_frame/final.v,
       frame_cycles 636.7 against at most 1024 (28 s)
  PASS reset-paths: in_ready 142.4 ps of slack at ss; out_valid 99.9 ps of slack at ss (4 s)
  every part passed: 10 of 10, so the project's checks sign off

The power part now gives the decoder's figure in its line (commit 7705879); grade 1000's TT figure, 133.63 mW, is the sum of four lanes, the frame unit and the top's own cells in the project's power check, against 133.56 mW in the top's sign-off.

Hand-off
--------

``make handoff`` wrote 39 files for each grade, with build/handoff/manifest.txt (507 MB) and build/handoff_1200/manifest.txt (500 MB), each naming commit 9891a6c3d8d6bf217d03ba882b742f9f3a1551b2. With their dates set to zero (scripts/gds_digest.py), grade 1000's GDS files are release 1.1's, and grade 1200's are those below:

::

  c9dc37ebdb13354500966cf80f77b306c4ca4daced2815873d7ead4ae256c29a  ecc_lane.gds, grade 1000 (release 1.1)
  00e59f0752c6a8afd0a8c4e971c3f9db843ac61447effb4390b27fa52762f14c  ecc_frame.gds, grade 1000 (release 1.1)
  778e4dfc9742ab0adf06e7b54c38e511b9622d99a494b49f94fbbef5763855d9  ecc_top.gds, grade 1000, the top with the ECO (release 1.1)
  b52e36e9beb32c897b9fa56a36711b8c882aefaa6a8e3abf91e1dafa6b1dd33a  ecc_lane.gds, grade 1200
  276afa8afc0c01cba4a0c59f482c67ece787c446faf88f8314d06420155e7476  ecc_frame.gds, grade 1200
  edd45ae22f70262e3b52d584577bbe1e15530af47cde0354a0c34cbf85830bcb  ecc_top.gds, grade 1200

Not run
-------

No DRC draw beyond the sign-offs' own was made on this build. Window (20, 4) of the 1.1 change has still been checked by no sign-off DRC draw (record drc_draws_2). The top's record check of grade 1200 passed against its rows in runs/signoff.csv, which come from the development top of grade_1200_signoff_2 (setup +3.7 ps, 836.3 um2, 159.87 mW), as in release_1_2_attempt_3.
