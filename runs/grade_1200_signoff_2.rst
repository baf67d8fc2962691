Sign-off of grade 1200, second round
====================================

Each level of grade 1200 was signed off on its finished layout of the development build, one whole run at a time, with ``signoff run signoff/ecc_LEVEL_1200.toml -j 4 --record``, which wrote each level's figures into runs/signoff.csv, and the project's own checks of the grade followed (``make GRADE=1200 signoff-checks``). The lane's layout is that of grade_1200_signoff_1 (the same finished DEF, sha256 f55fbc60868e), the frame unit's that of commit 3b435dd (outputs repaired 40 ps beyond sign-off), and the top's that of commit e1f0386 (M8 straps every 5.4 um, M9 straps 3.84 um wide, extra hold at the stream ports), record grade_1200_layout_2.

=========================  ============  ============  =======================================
figure                     lane          frame unit    top
=========================  ============  ============  =======================================
verdict                    SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
checks passed              28            28            29
setup slack, ps            +24.3         +27.4         +3.7
hold slack, ps             +5.9          +5.7          +5.3
power on the workload, mW  28.68         42.62         159.87 (the whole decoder)
drop VDD / VSS             0.53% / 0.51% 0.33% / 0.27% 1.11% / 1.05%
cell area, um2             2,039.8       7,046.6       836.3
=========================  ============  ============  =======================================

The top's excerpt:

::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 70 points of power.sources; VSS at the 70 points of power.sources
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 27 (all): ecc_sram_64x256.sv:10: u_lane2.u_flag0.enable stuck at 1 at pin ce_in of u_lane2.u_flag0.u_ram
          note: survivor 95 (control): ecc_lane.sv:436: 'clear_hit[s] | first_hit[s]' stuck at 1, in the logic of u_lane3.flag_enable
  PASS  drc          3 of 3 items passed
          note: the deck ran on 132 of the die's 660 windows; --seed draws others
  PASS  levels       2 of 2 items passed
  SIGNOFF PASS ecc_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drc draw of this run included window (8, 11) of the 30 x 22 windows (scripts/drc_windows.py), which holds the V4 spacing fault of grade_1200_signoff_1 at lane 0's east edge, and found nothing there. The two surviving mutants are of the kind known from release 1.1 (a flag memory's chip enable held at 1, and the logic of a lane's flag enable), which only add reads that no output takes (record bench_2).

Earlier whole runs of the top
-----------------------------

The first run of this round, with the M8 straps alternating every 5.4 um at their first offset, passed all 29 checks with +5.5 ps setup, +3.1 ps hold, 159.94 mW and 1.11% / 1.05% of drop, but the grade's floorplan check then failed on the M8 straps and pins, which that check still compared; see grade_1200_layout_2. A run with the M8 straps 2.0 um wide at grade 1000's places failed ir, and was stopped after it:

::

  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 1.4824 % (at most 1.4), 10.4 mV at u_lane2 (235.146, 123.458)

Own checks of grade 1200
------------------------

=============  ======  ====================================================================================
part           result  figures
=============  ======  ====================================================================================
flat-timing    FAIL    SS setup +13.4 ps, hold +10.1 ps; FF hold +5.7 ps; one bus outside its share, the
                       frame unit's syn2_data, 2.7 ps late at SS (open, grade_1200_layout_2); the bad input
                       fails as it must
clock          PASS    taps within 5.4 ps (SS), 4.2 ps (FF), 5.2 ps (TT); insertion 580.8 ps at SS; skew
                       59.3 ps at SS over 18,788 clock pins, the 28 SRAMs' included
cells          PASS    SLVT 5.5%, 0.7%, 5.5% of the lane's, frame unit's and top's cells; hold buffers 0.8%,
                       3.7%, 5.7% of their cell area; the top's 5,476 cells against 5,568
drop           PASS    as the sign-offs above
power          PASS    TT: lane 28.68 mW, frame unit 42.62 mW, top 2.63 mW, decoder 159.97 mW; SS: 28.03,
                       38.21, 2.15 and 152.48 mW; leakage at TT 3.67 mW and at SS 4.13 mW for the decoder,
                       of which the memories' typical-only views give most
floorplan      PASS    every level; routed utilization 52.5% (lane) and 53.9% (frame unit); grade 1000's
                       outlines, pins and pin order, M6 reservation, taps, partitions and M9 straps, the M8
                       straps listed and not compared
reset-paths    PASS    on the top sign-off's parasitics at SS: in_ready +40.2 ps, out_valid +56.8 ps
scan           PASS    18 chains, 18,948 flip-flops
workload       PASS    636.7 cycles a frame on the assembled final netlists at +period_ns=0.833; the reset
                       runs, reset_both included, pass
xprop          PASS    every level's RTL and final netlist
=============  ======  ====================================================================================

The power part's TT figures equal the sign-offs' (the lane's 28.68 mW, the frame unit's 42.62 mW), which checks its reading of their wires and activity.

Not run
-------

No DRC draw beyond the sign-off's own was made on grade 1200. The release's clean-checkout run of both grades, and the hand-off of grade 1200, were not made.

The pictures show M4 to M7 of the finished top, and its M8 (across) and M9 (upright) grid, drawn from its GDS by scripts/gds_picture.py.

.. image:: grade_1200_signoff_2.png

.. image:: grade_1200_signoff_2_grid.png

Found later
-----------

The top signed off here had been built on the frame unit's FF timing view of its earlier layout, since the top's stages listed only the partitions' SS views as inputs; a clean build of the same commit gives another top (record grade_1200_layout_3).
