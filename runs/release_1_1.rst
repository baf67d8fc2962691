Release 1.1
===========

Release 1.1 is commit bb4c2e6: the lanes and the frame unit of release 1.0, and the released top with the ECO reset_gate, which gates the stream handshakes with the core reset (record eco_reset_gate_1). It was built from a clean checkout of that commit with build/ empty by ``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--release`` and then ``make THREADS=4 handoff``. All four sign-off configurations ended SIGNOFF PASS under the release bars with nothing open, and every one of the project's own checks after them passed on the 1.1 design. The sign-off took 7,031 s and the hand-off 37 s.

make rebuilt the released levels from the same inputs: the finished DEF of the lane, the frame unit and the released top are the same line for line as release 1.0's, so the released top's record check passed against its 1.0 rows in runs/signoff.csv, and the ECO's finished DEF and GDS are the same as those of eco_reset_gate_1, on which the DRC draws of the changed area ran.

Verdicts
--------

::

  SIGNOFF PASS ecc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_frame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ecc_top_reset_gate: 31 passed; not applicable: antenna, rebuilt, faults

==============================  ==============  ==============  ==============  ==================
figure                          ecc_lane        ecc_frame       ecc_top (1.0)   ecc_top_reset_gate
==============================  ==============  ==============  ==============  ==================
setup WNS at SS, ps             +19.7           +6.3            +24.1           +23.9
hold WNS at FF, ps              +6.7            +8.5            +5.5            +5.5
power on the workload, mW       23.98           35.53           133.56          133.56
placed cells                    14,669          44,945          5,154           5,158
synthesized cells               13,358          35,269          3,190           3,187
frame time, cycles              636.7           636.7           636.7           636.7
mutants, all and control        96.7%, 90%      96.7%, 90%      96.7%, 95%      93.3%, 95%
==============================  ==============  ==============  ==============  ==================

The reset_gate configuration's frozen check against the released top passed with 4 cells added, none removed or moved, 9 resized and 12 nets routed again, its goals on those figures passed, and its record check passed against the rows of eco_reset_gate_1.

Own checks
----------

On the 1.1 design, the reset_gate top with the lanes and the frame unit:

::

  PASS flat-timing: ss setup 12.3 ps, hold 11.8 ps; ff setup 253.1 ps, hold 6.2 ps; port budgets 0 bus(es) outside;
       in_ready setup slack 132.4 ps at ss; out_valid setup slack 87.6 ps at ss (8 s)
  PASS clock: ss tap spread 18.1 ps; ff 11.2 ps; tt 13.5 ps; ss insertion 524.4 ps; ss skew 53.0 ps over 18787 clock pins
       (28 of SRAMs); ff skew 31.1 ps (5 s)
  PASS cells: ecc_lane SLVT share 1.9%; ecc_frame SLVT share 0.3%; ecc_top SLVT share 2.7%; hold buffers 1.6%, 4.7%, 5.9% (2 s)
  PASS drop: ecc_lane VDD 0.56829 %; VSS 0.54229 %; ecc_frame VDD 0.244 %; VSS 0.257 %; ecc_top_reset_gate VDD 1.3291 %;
       VSS 1.253 % (0 s)
  PASS floorplan: ecc_lane 7 of 7; ecc_frame 7 of 7; ecc_top 8 of 8 (32 s)
  PASS xprop: ecc_lane 14 control outputs known; ecc_frame 16 control outputs known; ecc_top 47 control outputs known (4 s)
  PASS scan: ecc_lane 2 chains, 1828 flops; ecc_frame 8 chains, 10476 flops; ecc_top 18 chains, 18947 flops (5 s)
  PASS workload: frame_cycles 636.7; 6 runs on build/ecc_top_reset_gate/final.v build/ecc_lane/final.v build/ecc_frame/final.v,
       frame_cycles 636.7 against at most 1024 (31 s)
  PASS reset-paths: in_ready 142.4 ps of slack at ss; out_valid 99.9 ps of slack at ss (3 s)
  every part passed: 9 of 9, so the project's checks sign off

The workload part ran the workload and the reset runs reset_core, reset_fabric, reset_both, reset_window and reset_output_cut on the assembled final netlists with the patched testbench. The scan part shifted a pattern through all 18 chains of the ECO top's netlist.

Hand-off
--------

``make handoff`` wrote the 39 views (507 MB) with build/handoff/manifest.txt, which names commit bb4c2e67eac3b886e5fafab616f1aed5bb774cfd with a clean checkout. The top's views are those of the reset_gate top. Every partition view has the same sha256 as in release 1.0's manifest except the two partition GDS files, which differ in the dates that a GDS stream carries. With those dates set to zero (scripts/gds_digest.py), the lane's and the frame unit's GDS are the same as release 1.0's:

::

  c9dc37ebdb13354500966cf80f77b306c4ca4daced2815873d7ead4ae256c29a  ecc_lane.gds, release 1.0 and 1.1
  00e59f0752c6a8afd0a8c4e971c3f9db843ac61447effb4390b27fa52762f14c  ecc_frame.gds, release 1.0 and 1.1
  2e35a3221f1cf457673423a7fa144523aed015f8ac92de8c9a6dfe8106dafdd8  ecc_top.gds, release 1.0
  778e4dfc9742ab0adf06e7b54c38e511b9622d99a494b49f94fbbef5763855d9  ecc_top.gds, release 1.1

Not run
-------

The DRC draws beyond the sign-off's own were not repeated on this build, since its ECO layout is that of eco_reset_gate_1, where thirteen draws checked 17 of the 18 changed windows. The last, window (20, 4), was covered only by the differential window check of that record, which has since been taken out, so no sign-off draw has checked it. The top's mutants include a third survivor, a frame buffer memory's chip enable stuck at 1, which adds only unused reads (record eco_reset_gate_1). CI ran ``.ci/run`` on a fresh clone of the same commit with an empty HOME: 8 parts passed, 0 failed, in 849 s.
