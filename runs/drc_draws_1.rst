DRC beyond the sign-off's draw
==============================

The sign-off's drc check runs the kit's deck on a draw of each die's windows: 36 of the lane's 81, 40 of the frame unit's 200 and 132 of the top's 660. On the finished layouts of run make_signoff_1 (commit aa301e5, build of that run), ``signoff run signoff/LEVEL.toml --only drc --seed N`` was run for N = 2, 3, 4 and 5 on each level, each with its own --out folder, beside the whole run's own draw. Every draw passed, with no marker beyond the rules that stock blocks break too.

The windows of each draw were counted by scripts/drc_windows.py from the window files that the check leaves, which holds every draw's count to the one that the run reports. The die is cut into the fewest equal windows of at most 10 um on each axis, so the top's are 9.91 x 9.55 um.

=========  =======  ============  ============================  ======================
level      windows  in one draw   distinct over the five draws  stock markers a draw
=========  =======  ============  ============================  ======================
ecc_lane   81       36            52 (64%)                      12,451 to 13,695
ecc_frame  200      40            128 (64%)                     15,939 to 16,574
ecc_top    660      132           364 (55%)                     63,274 to 64,462
=========  =======  ============  ============================  ======================

::

  ecc_top: 132 windows drawn, 132 distinct, 132 not in an earlier draw (the whole run)
  ecc_top_2: 132 windows drawn, 132 distinct, 80 not in an earlier draw
  ecc_top_3: 132 windows drawn, 132 distinct, 66 not in an earlier draw
  ecc_top_4: 132 windows drawn, 132 distinct, 47 not in an earlier draw
  ecc_top_5: 132 windows drawn, 132 distinct, 39 not in an earlier draw
  364 distinct windows in all

The lane's draws come back to the same windows more than the others' (the fourth draw added none), so its further draws added little. The window count was first written with 10 um windows from the die's corner, and its check against each run's own count failed on the top (125 to 129 distinct of 132), which showed that the windows are the die's equal parts.

Not checked
-----------

The windows outside the draws (29 of the lane's, 72 of the frame unit's and 296 of the top's) were not checked. The memories have no layout in the kit, so the deck sees them as their LEF pins only.
