DRC draws of the reset_gate top
===============================

The ECO reset_gate changed 18 of the top's 660 DRC windows, and thirteen draws of the sign-off's drc check (record eco_reset_gate_1) checked 17 of them. Window (20, 4), which holds rebuffer1363 in its new flavour and a stretch of net1361 in the east channel, was left. Ten further draws were run on the same layout (build/ecc_top_reset_gate/finish.gds and finish.def, not rebuilt), two at a time, with ``signoff run signoff/ecc_top_reset_gate.toml --only drc --seed N -j 3 --out build/drc-rg/seed_N`` for N = 16 to 25. scripts/eco_windows.py was run after each pair on the released and the ECO top's finished DEF with every draw so far.

Every draw passed, with no marker beyond the rules that stock blocks break too. None of them drew window (20, 4).

====  =======  =============  =============  ===============  =====================
seed  verdict  stock markers  windows drawn  changed windows  changed windows added
====  =======  =============  =============  ===============  =====================
16    PASS     63,101         131            13               none
17    PASS     63,265         130            13               none
18    PASS     65,148         131            10               none
19    PASS     64,772         132            14               none
20    PASS     64,812         131            12               none
21    PASS     65,586         132            13               none
22    PASS     63,472         131            12               none
23    PASS     64,844         132            13               none
24    PASS     63,064         131            12               none
25    PASS     63,535         130            12               none
====  =======  =============  =============  ===============  =====================

The check of seed 21 and the count after the last pair::

  PASS  drc          3 of 3 items passed, 1441 s
          note: the deck ran on 132 of the die's 660 windows; --seed draws others
          note: 65586 markers lie in 13 rules that stock blocks break too, and are not judged

  build/drc-rg/seed_24: 131 windows drawn, 12 of them changed, 0 not in an earlier draw
  build/drc-rg/seed_25: 130 windows drawn, 12 of them changed, 0 not in an earlier draw
  17 of 18 changed windows checked by the draws
  not checked: (20, 4)

Each check took 1,121 to 1,441 s with three threads. The draw is not even over the die. In the 23 draws of the reset_gate top, 20 windows were in every draw, along the north and south edges and in the columns beside the spine (9 and 20), and 20 were in none. Of the changed windows, the six on the north strip, (17..20, 0) and (20, 11) were in 18 to 23 draws, (20, 1) in 13, (18, 1), (19, 1), (20, 2), (20, 3) and (20, 17) in 4 to 6, and (20, 4) in none. Its neighbours (20, 3) and (19, 4) were drawn four times, and (21, 4) twice.

The window count that scripts/eco_windows.py takes from scripts/drc_windows.py finds 130 or 131 distinct windows in seven of these draws. It places a window file under the centre of its small shapes, and in sparse windows near the die's west and east edges (columns 0 to 2 and 27 to 29) and in columns 7 and 8 that centre falls one column or row off. In every window file at least 92% of the shapes lie within 0.6 um of one window, and over 99.7% in files of more than 2,000 shapes. Placed by that margin instead, each of the 23 draws has 132 distinct windows, and the placement agrees with the count for every file in or beside a changed window, so the changed windows above are the same either way.

scripts/drc_windows.py now places a window file by that margin: in the window that the most of its shapes touch, each window widened by 0.6 um, and it refuses a file unless that window holds 90% of the shapes (tests/cases/drc_windows_cases.sh, run by hand with a Python that has the klayout module, shows it placing a made-up file in window (3, 2) and refusing one split between two windows). Run again on the 22 draws whose window files are kept (seeds 2, 3 and 6 to 25; the default draw of eco_reset_gate_1 kept none), it gives 132 distinct windows in every draw and 639 of the die's 660 in all, and scripts/eco_windows.py with those draws gives each draw the same number of changed windows as the table above and the same result: 17 of 18 checked, (20, 4) not.

Not checked
-----------

Window (20, 4) of the 1.1 change has not been checked by any sign-off DRC draw, in 23 draws of the reset_gate top (thirteen in eco_reset_gate_1 and ten here) and five of the released top (drc_draws_1). The other 17 changed windows passed in every draw that reached them. No other DRC check covers (20, 4), since the project runs only the sign-off's. Seeds 4 and 5 were not run on this top.
