ECO reset_gate on the released top
===================================

Release 1.0 lowered in_ready and out_valid one clk edge after the registered core reset, so a beat could move at the fourth edge after rst_n fell, the edge at which the stream slice behind the port is cleared, and was lost. The ECO reset_gate gates both handshakes, and the frame unit's in_valid and out_ready, with that reset (eco/reset_gate/rtl.patch), and applies the change to the released top's finished layout (eco/reset_gate/eco.tcl). This run built it with ``make reset-gate-layout`` on the release build of commit 30f8e9f (the layouts of release_1_0) at 4 threads, and signed it off with ``signoff run signoff/ecc_top_reset_gate.toml --record``.

The patched bench on the released RTL
-------------------------------------

The testbench patch was written first and run on the released RTL with ``make reset-gate-bench-base``. Every new test fails there at the tightened port check, at the fourth clk edge of a core reset, with a beat moving at that edge:

::

  reset_window: exit 0, 3.2 s, BENCH FAIL
    reset_window
      first error:  ERROR at 1870.5 ns: in_ready 1 out_valid 1 at clk edge 4 of a core reset, input beat taken, output beat taken
  reset_output_cut: exit 0, 1.1 s, BENCH FAIL
    reset_output_cut
      first error:  ERROR at 858.5 ns: in_ready 1 out_valid 1 at clk edge 4 of a core reset, output beat taken
  reset_core,reset_window,reset_output_cut: exit 0, 3.8 s, BENCH FAIL
    reset_core
      first error:  ERROR at 790.5 ns: in_ready 1 out_valid 0 at clk edge 4 of a core reset, input beat taken
  PASS reset-gate-bench-base: every test of every run fails on the released RTL at the core reset check

Each run on the released RTL also reports, first of all, ``in_ready x out_valid x at clk edge 4`` at 3.5 ns, since four-state simulation leaves the handshake registers unknown until the reset reaches them at that edge. The target therefore asks for the error with a beat taken as well. On the patched RTL, ``make reset-gate-bench`` passed all twelve runs of the 1.1 bench list in 17.9 s, the combined reset run in 5.0 s, and the workload's frame time is unchanged at 636.7 cycles.

The change
----------

=============================  =======================  ==========================================
gate                           register                 loads moved
=============================  =======================  ==========================================
reset_gate_in_ready            u_in_slice.up_ready      an inverter toward in_ready
reset_gate_frame_in_valid      u_in_slice.down_valid    an inverter toward the frame unit
reset_gate_frame_out_ready     u_out_slice.up_ready     an inverter toward the frame unit
reset_gate_out_valid           u_out_slice.down_valid   five, of them an inverter toward out_valid
=============================  =======================  ==========================================

The gates are OR2x2 cells beside their registers. Each takes the register's inverted output and the inverted core reset from the buffered net that passes nearest (net183 at the north end, net1361 at the south). The scan-in pins that the registers drive stay on them: u_in_slice.skid_valid and u_reset_sync.stage[1] directly, u_out_slice.skid_valid and u_crossbar.valid[0] through buffers that keep their input. 324 fillers gave their sites and the finish stage filled again.

The first routing left the path from the reset register to out_valid 48.7 ps short at SS, as the reset reaches the south through six buffers of its tree (303 ps). The script then gave every cell on that path but the register the SLVT flavour in place: rebuffer178, rebuffer183, rebuffer176, rebuffer181, rebuffer1357, rebuffer1363, reset_gate_out_valid, _4168_ and output1209. The flavours share footprint and pins, so no wire moved.

====================================  ===============  ===============  ======================  ===================
path, setup slack at SS in ps         first routing    after the swap   sign-off's parasitics   flat timing
====================================  ===============  ===============  ======================  ===================
reset_n to out_valid (450 ps budget)  -48.7            +128.5           +99.9                   +87.6
reset_n to in_ready (500 ps budget)   +115.3           +173.3           +142.4                  +132.4
====================================  ===============  ===============  ======================  ===================

The first two columns are the stage's own timing on its extraction (build/ecc_top_reset_gate/reset_gate.rpt), the third is eco/reset_gate/paths.tcl on the parasitics that the sign-off extracted, and the fourth is ``make flat-timing-ss`` on every level's final netlist and wires. The paths' check was seen to fail on a bar of 1,000 ps (``FAIL reset paths: 99.9 ps of slack, under 1000 ps``). The frame unit's in_valid and out_ready paths keep more (418.8 and 183.2 ps at the first routing), and flat timing puts the frame unit's in_valid at 275.5 ps and out_ready at 414.3 ps of its 689.9 ps limit at SS (184.4 and 205.8 before).

Frozen and goals
----------------

::

  PASS  frozen       6 of 6 items passed
  cells_added=4 cells_removed=0 cells_resized=9 cells_moved=0 nets_rerouted=12

The nets routed again are the four registers' outputs (_1131_, _1134_, _1143_, _1148_), the two buffer outputs that lost loads to a gate (net1246, net1371), the four gates' outputs and the two reset nets that the gates tap (net183, net1361). The frozen check leaves filler out by itself: a first configuration that listed FILLER* as an exception failed with ``1 frozen.except names that match no change: FILLER*``.

A first attempt met the out_valid budget with a branch of five strong buffers from the reset register beside the tree's own, which gave +123.8 ps in the stage's timing and passed sign-off's slack check. It added five cells and six long nets along the east channel, where the flavour swap moves no wire, so the swap was kept.

Sign-off
--------

``signoff run signoff/ecc_top_reset_gate.toml -j 6 --record`` on this layout, with the lane's and frame unit's runs of release_1_0 in build/signoff, wrote the configuration's rows into runs/signoff.csv:

::

  PASS  frozen       6 of 6 items passed, 69 s
  PASS  equiv        6 of 6 items passed, 58 s
  PASS  slack        36 of 36 items passed, 66 s
  PASS  bench        16 of 16 items passed, 764 s
  PASS  gatesim      24 of 24 items passed, 981 s
  PASS  drc          3 of 3 items passed, 1575 s
  PASS  mutants      2 of 2 items passed, 1581 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS ecc_top_reset_gate: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  ================  ================
figure                             released top      reset_gate top
=================================  ================  ================
setup WNS at SS, ps                +24.1             +23.9
hold WNS at FF, ps                 +5.5              +5.5
cell area, um2                     804.4             804.7
placed cells                       5,154             5,158
wire length, um                    62,205            62,223
power on the workload, mW          133.56            133.56
frame time, cycles                 636.7             636.7
mutants caught, all and control    29 of 30, 19/20   28 of 30, 19/20
=================================  ================  ================

The survivors are mutants 27 and 95, the same as in the released top's run (record bench_2), and mutant 28, which sets the chip enable of one frame buffer memory to 1. The released top's run set mutant 28 aside by the sign-off's rule for a memory's unused reads and drew another. Like the other two, it only adds reads whose data no output takes, so no test can tell it apart, and it is left as a survivor.

DRC of the changed area
-----------------------

scripts/eco_windows.py compares the released top's finished DEF with the ECO's and lists the 10 um windows (the die's 30 x 22 equal parts of 9.91 x 9.55 um) that hold a cell added, moved or given another master, fill that changed, or wiring of a net routed differently: 18 windows, (13..18, 21) along the north strip, (17..20, 0..4) round the output slice and up the east channel, and (20, 11) and (20, 17), which hold only rebuffer1357 and rebuffer181 in their new flavour. Besides the whole run's draw, ``signoff run signoff/ecc_top_reset_gate.toml --only drc --seed N`` ran for N = 2, 3 and 6 to 15, each with its own --out folder (seeds 4 and 5 were left out, since on the released top they drew no changed window beyond those of the default draw and seeds 2 and 3, and these three draws came out the same here). Every draw passed, with 61,696 to 64,463 markers in the rules that stock blocks break too.

::

  build/signoff/ecc_top_reset_gate: 132 windows drawn, 13 of them changed, 13 not in an earlier draw
  build/drc-rg/seed_2: 132 windows drawn, 12 of them changed, 1 not in an earlier draw
  build/drc-rg/seed_3: 132 windows drawn, 11 of them changed, 1 not in an earlier draw
  build/drc-rg/seed_6: 131 windows drawn, 12 of them changed, 1 not in an earlier draw
  build/drc-rg/seed_8: 132 windows drawn, 11 of them changed, 1 not in an earlier draw
  (seeds 7 and 9 to 15 added none)
  17 of 18 changed windows checked by the draws
  not checked: (20, 4)

After thirteen draws, window (20, 4), which holds rebuffer1363 in its new flavour and a stretch of net1361 in the east channel, had not been drawn. No draw on the released top reached it either. It was checked instead by scripts/window_drc.py (``make reset-gate-window-drc``), which runs the flow's KLayout deck on the window cut with 1 um round it from both layouts: 601 markers in 36 rules before and after, none more after the change. The markers in that cut are the stock rules' and those that the cut's edges make, so the check shows that the change added no marker, not that the window is clean by the sign-off's measure. It was seen to fail on the ECO top with one 10 nm M2 wire added in the window (``FAIL window drc: M2.W.1 has 3 markers after the change, 2 before``). The window count reads two files of seeds 6, 11 and 14 as one window at the lanes' west edge (131 distinct of 132); neither is a changed window. scripts/eco_windows.py was seen to fail while windows were still unchecked (exit 1, ``not checked: (20, 2) (20, 3) (20, 4)`` after the first three draws). The differential check and its bad input were later taken out of the project, because the only DRC that the project runs is the sign-off's, so the result above stands as a record and no longer covers the window.

The picture shows the output slice's corner of the ECO top, M1 to M7, with the two southern gates and the nets that they touch picked out (``openroad -gui`` on flow/top_picture.tcl, AREA 160 0 210 45, HIGHLIGHT_CELLS reset_gate_* and the south's rerouted nets).

.. image:: eco_reset_gate_1.png
   :width: 480

Not checked
-----------

Window (20, 4) was not reached by any sign-off draw. The differential deck run above found no marker added there, but that check has since been taken out, so no check that the project keeps covers the window. The gate-level sign-off runs start only reset_core of the combined run from random and all-ones states. The bench checks the ports only, so the gating of the frame unit's in_valid and out_ready rests on the equivalence and RTL checks against the patched RTL. The flat hold of the new paths was not reported separately; flat timing's worst hold at FF is unchanged at +6.2 ps.
