Top power grid and static drop
==============================

The top's grid has M1 and M2 rails in its own rows, M5 and M6 straps over those rows, and M7, M8 and M9 straps over the whole die. The partitions' M6 supply pairs join the M7 straps that cross them. Feed points stand on the M9 straps, one strap pitch apart across (the width of the die divided into steps of at most 40 um) and at most 40 um apart along each strap, 48 for each rail on the last die (build/ecc_top/power_sources.toml, written by the grid stage).

==========  ======  =========  =======================  ===================
layer       width   pitch      spacing of the pair      where
==========  ======  =========  =======================  ===================
M5          0.12    2.7        0.072                    top rows
M6          0.288   5.4        0.096                    top rows
M7          0.288   10.8       5.4 between the rails    die
M8          1.6     21.6       10.8 between the rails   die
M9          1.6     37.12      18.56 between the rails  die
==========  ======  =========  =======================  ===================

The vias from M6 to M9 take cut pitches of 78, 78 and 114 nm, wider than the grid generator's own, which break the sign-off deck's cut spacing. The M7 straps keep as far as their pitch allows from every partition's clock pin, where the clock tree drops from M7 (1.1 um on the last die).

.. image:: ecc_top_grid.png
   :width: 600

Cause and fix
-------------

The drop was computed at the typical corner with the M8 and M9 resistances of the extraction rules, each partition drawing the planned 1.3 W/mm2 over its outline, and the top's own cells at an activity of 0.2. The first grid, with M5 straps at the partitions' pitch of 5.4 um, dropped 2.50% on VSS. The worst cells stood in the channel beside the frame unit, up to 4.8 um of M2 rail from the nearest M5 strap, because the channels' rows are only about 10 um long and the straps fell near their ends. M5 straps at 2.7 um keep every rail within 1.4 um of a strap.

=========================================  =========  =========  ==========
grid                                       VDD drop   VSS drop   power
=========================================  =========  =========  ==========
M5 at 5.4 um                               1.35%      2.50%      83 mW
M5 at 2.7 um                               0.92%      0.91%      83 mW
M5 at 2.7 um, partitions' first views      0.90%      0.89%      74 mW
M5 at 2.7 um, partitions at 2.0 W/mm2      1.41%      1.21%      127 mW
M9 pitch dividing the die, lanes of 89.64  0.86%      1.05%      70 mW
die 297.216 x 208.98, feeds at most 40 um  1.30%      0.98%      68 mW
=========================================  =========  =========  ==========

The first rows had M9 straps at 40 um from 4 um, which on the narrower die left seven VDD straps against eight VSS. The pitch now divides the die's width, so that both rails get as many, and feed points stand at most 40 um apart (37.12 um across and 34.7 um along on the last die). On the last die the worst VDD cells are the input slice's clock gates in the 7.83 um strip north of the frame unit, and at 1.6 W/mm2 over the partitions (83 mW) VDD drops 1.41%, at the limit.

The top's share of the limit is 1.4% per rail, so the grid holds about 125 mW over the die at this feed pitch, more than the 95 mW that the specification plans for.

Not checked
-----------

The partitions' powers are the planned density, not their own figures, and the top's cells were given a flat activity, so all these drops are estimates. The sign-off drop analysis with the workload's power is not run yet.
