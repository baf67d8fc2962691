Sign-off of the lane
====================

The lane was taken again from its power grid to GDS and given a whole sign-off (signoff/ecc_lane.toml) with its figures recorded. It ended SIGNOFF PASS.

.. image:: ecc_lane_signoff_1.png
   :width: 300

The picture shows the finished layout on M3 and M4, drawn from the finish stage's DEF by flow/picture.tcl: the flag memories in the north corners, the syndrome memories stacked on the west edge.

Cause and fix
-------------

The top's sign-off (record ecc_top_signoff_1) found 636 markers of M4.W.3 on the vias between the syndrome memories' M4 supply pins and the lane's wide M5 straps over them. With three or more cuts, the generated via takes the full 0.096 um height of the pin on M4, an even multiple of the minimum width, and the memories' layouts are empty, so that metal stands alone in the GDS. The memories' M4 to M5 vias now take at most two cuts, whose M4 is 0.024 um tall, as in the core grid. The 513 crossings keep their vias, with two cuts each in place of five, and the drop rose from 0.50% to 0.57% against the lane's share of 0.6%.

The lane's own sign-off had run the workload alone, on which 19 of 30 mutants were caught. It now runs all twelve runs of the testbench, as the top's does, and the testbench's new three-error frames catch one more (record bench_1). The earlier failures of rtl and mutants, an elaboration error in the Chien search's constant tables, and of structure, the unread test_mode, were mended before this run.

==============================  ===============  ===============
figure                          route_1 run      this run
==============================  ===============  ===============
verdict                         FAIL, 24 passed  PASS, 27 checks
setup WNS at SS, ps             +19.7            +19.7
hold WNS at FF, ps              +6.7             +6.7
M4 to M5 vias over memories     513 of 5 cuts    513 of 2 cuts
static IR drop                  0.50%            0.57%
clock skew, ps                  19.5             17.4
mutants caught, all / control   not run          29 of 30 / 18 of 20
coverage, lines / branches      not run          100% / 100%
power, mW (memories 21.1)       24.0             24.0
==============================  ===============  ===============

Result
------

::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed, 1683 s
  PASS  gatesim      24 of 24 items passed, 1811 s
  PASS  drc          3 of 3 items passed, 1879 s
          note: the deck ran on 36 of the die's 81 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1969 s
  figures: bench_frame_cycles=636.7 synth_cells=13358 die_area_um2=7652.8 core_area_um2=7652.8 cell_area_um2=2021.8 wire_length_um=1.0592e+05 power_mw=23.984 period_ns=1 setup_slack_ns=0.01973 hold_slack_ns=0.006701 timed_endpoints=8980 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS ecc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The whole run takes about 33 minutes with 4 threads a tool beside other runs.

The finish stage was run again later from the same routed layout, which gave the same DEF and a GDS with a new stream date, and the crossbar RTL of the testbench changed. A third whole run on those files also ended SIGNOFF PASS, with the record check comparing its figures to the row of this run:

::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS ecc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The build machine was replaced after that run, and every result was made again from the committed files (synthesis, layout stages and views, with 4 threads). A fourth whole run on the rebuilt lane, with --record, also ended SIGNOFF PASS with the same figures; it took 15 minutes beside the top's layout runs, with the mutants at 29 of 30 and 18 of 20 as before:

::

  PASS  coverage     3 of 3 items passed, 692 s
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  figures: bench_frame_cycles=636.7 synth_cells=13358 die_area_um2=7652.8 core_area_um2=7652.8 cell_area_um2=2021.8 wire_length_um=1.0592e+05 power_mw=23.984 period_ns=1 setup_slack_ns=0.01973 hold_slack_ns=0.006701 timed_endpoints=8980 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS ecc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not checked
-----------

The DRC deck ran on 36 of the die's 81 windows of 10 um, as sign-off draws them, and on 36 more of another draw (--seed 2, --only drc), which also passed; windows outside both draws were not checked. The memories have no layout in the kit, so LVS and DRC take them as their LEF pins. Power counts the memories by their Liberty and the specification's macro power, which is most of the 24.0 mW, so that figure and the drop are estimates. The record check had no earlier row to compare with, and this run wrote the row.
