Lane to GDS
===========

The lane was taken from its placement through the clock tree, routing and the finish stage to a merged GDS and views, in the square of 87.48 um with the flag SRAMs side by side. Slack is at SS for setup and FF for hold in the functional mode, on parasitics extracted with the platform's rules, with 5% OCV.

.. image:: ecc_lane_route_1.png
   :width: 300

Cause and fix
-------------

The first tree hung the SRAM clock pins on the nearest leaf net. Three syndrome SRAMs then shared one leaf, and their 25 fF clock pins made it 110 ps later than the registers at SS. Each SRAM now has a clock buffer of its own beside its clock pin, fed from the net that feeds the nearest ungated leaf buffer, and sized to land on the leaf's registers.

The first route left five router violations. Three were M4 spacing at the stacked syndrome SRAMs, whose lowest read pin lay one track above the M4 obstruction of the SRAM below, so the SRAMs now stand 0.48 um apart. Two were at the clock pin, which was 0.064 um tall while M6 takes no width between 0.032 and 0.16 um. It is now one track wide, and only its own track is open in the M6 stripe for a micron either side.

With 0.12 um M5 straps every 5.4 um, the whole sign-off read a static drop of 1.15% on VDD at u_col_syn0, against the 0.6% share. The power check gives each syndrome SRAM 3.1 mW in a 14.6 x 6 um outline, and its current reached the M6 straps through the three M5 straps that cross it. The syndrome SRAMs now have M5 straps of 0.312 um every 1.8 um in a macro grid of their own. With the same per-instance power the drop reads 0.50% on VDD and 0.47% on VSS (the sign-off's own script on the new layout).

The lane's tree as built has a mean insertion of 177 ps at SS. It is padded at its root by five buffers toward the frame unit's routed insertion of 331 ps. Hold repair keeps 30 ps more at the 107 registers behind the input ports. Padding those registers with buffers rather than delay cells, to spare setup at SS, cost more area than it saved slack, and delay cells now serve every hold path.

====================================  ===========  ===========  ===========
figure                                first route  whole run    final
====================================  ===========  ===========  ===========
side, um                              87.48        87.48        87.48
utilization placed / routed           50.8 / 52.3  50.7 / 53.0  50.7 / 52.1
setup WNS at SS, ps                   +13.0        +27.8        +19.7
hold WNS at FF, ps                    +5.2         +9.9         +6.7
mean insertion SS / FF, ps            307.5 / -    325.4 / 169  322.0 / 168
register spread SS / FF, ps           15.0 / 11.2  19.3 / 17.7  17.8 / 16.4
router violations                     5            0            0
tracks over the derated capacity      5            9            10
hold cells, um2 (share)               39 (1.9%)    66.5 (3.2%)  31.6 (1.5%)
static drop VDD / VSS, %              1.15 / 1.12  0.50 / 0.47  0.50 / -
====================================  ===========  ===========  ===========

Slack in the first column is the flow's on its own extraction, in the others the sign-off's. The whole run is the sign-off of every check on the layout before the flow's last changes (test ports freed in the flow mode, margins on the electrical limits, clock cells fixed after the tree, hold repaired once more on the extracted routes), and the final column is the layout that the flow now builds. No edge of global routing is over its real tracks.

Result
------

The whole sign-off ended ``SIGNOFF FAIL ecc_lane (not signed off): 24 passed; failed: mutants, rtl, structure, record``. None of the four is of the layout:

::

  ERROR rtl          error run: read_slang: yosys exited with 1: ERROR: Design elaboration failed
  ERROR mutants      error run: Yosys cannot read the RTL: ERROR: Design elaboration failed
  FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  ERROR record       error run: runs/signoff.csv has no row for ecc_lane: run once with --record, and commit it
  PASS  ir           2 of 2 items passed
  figures: power_mw=23.993 setup_slack_ns=0.027769 hold_slack_ns=0.009922 clock_skew_ns=0.0195 ir_drop_pct=0.496

On the final layout, the layout, timing and drop checks (placement, grid, routing, lvs, drc, macros, slack, corners, clocks, electrical, power, ir):

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  figures: cell_area_um2=2021.8 power_mw=23.984 setup_slack_ns=0.01973 hold_slack_ns=0.006701
           clock_latency_ns=0.3210 clock_skew_ns=0.0174 ir_drop_pct=0.496
  SIGNOFF PARTIAL ecc_lane (not signed off): 12 passed

The worst setup paths are input ports whose registers carry the hold padding of the boundary margin. The worst hold paths are scan shifts between neighbouring flops of different leaves. The flow from the floorplan to the views takes about two minutes with 4 threads, of which detailed routing 9 s.

Not checked
-----------

The SRAM power and timing rest on typical-only abstract views and are estimates.
