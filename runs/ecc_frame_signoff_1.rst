Sign-off of the frame unit
==========================

The frame unit was taken again from its floorplan to GDS on the flow of this run and given a whole sign-off (signoff/ecc_frame.toml) with its figures recorded. It ended SIGNOFF PASS, the first level to do so.

.. image:: ecc_frame_signoff_1.png
   :width: 300

The picture shows the finished layout on M3 and M4, drawn from the finish stage's DEF by flow/picture.tcl: the four buffer memories in the middle column, the column accumulators either side.

Cause and fix
-------------

The last layout (record ecc_frame_route_2) left two D pins of u_drain's slot flags 3 and 5 ps over the 320 ps slew limit at SS. Their driver had already been sized up to an AND2x6, the largest of its kind, and the slew came from the length of its net. The routing stage now ends with a second look at the extracted routes: a driver that still leaves pins over the limit gets a BUFx12f beside it, which takes the long wire, and only the nets that it splits are routed again. In this run that was one net (the AND2x6's), and the electrical check passes.

Two fixes outside the layout came in since the last whole run: the lane's assertions, which had fired from a random start at gate level, now wait for eight cycles of reset, and the partition's unread test_mode is listed under [[allow]] with its reason.

==================================  ===============  ===============
figure                              route_2 run      this run
==================================  ===============  ===============
verdict                             FAIL             PASS, 27 checks
setup WNS at SS, ps                 +12.0            +12.0
hold WNS at FF, ps                  +7.9             +7.9
pins over the slew limit            2                0
hold cells, share of cell area      4.6%             4.7%
cell area, um2                      7,155.4          7,155.7
static IR drop                      0.28%            0.27%
power, mW (memories 17.9)           -                36.1
==================================  ===============  ===============

Result
------

::

  PASS  electrical   13 of 13 items passed, 539 s
  PASS  slack        36 of 36 items passed, 542 s
  PASS  gatesim      2 of 2 items passed, 1553 s
  PASS  drc          3 of 3 items passed, 2339 s
          note: the deck ran on 40 of the die's 200 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2473 s
  figures: bench_frame_cycles=636.7 synth_cells=35269 die_area_um2=19318 core_area_um2=19318 cell_area_um2=7155.7 wire_length_um=3.615e+05 power_mw=36.054 period_ns=1 setup_slack_ns=0.012035 hold_slack_ns=0.007915 timed_endpoints=44196 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS ecc_frame: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The whole run takes about 42 minutes with 4 threads a tool.

The frame unit's check ran the workload alone in that run. Its configuration now lists all twelve runs of the testbench, and a second whole run on the same layout also ended SIGNOFF PASS, in 44 minutes beside other runs:

::

  PASS  coverage     3 of 3 items passed, 1592 s
  PASS  gatesim      24 of 24 items passed, 2519 s
  PASS  mutants      2 of 2 items passed, 2644 s
  SIGNOFF PASS ecc_frame: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its mutant check caught 29 of 30 (two set aside by rule) and 18 of 20, and coverage reached 94.3% of lines and 99.0% of branches; the lines not reached are in the package's functions that the frame unit does not call, and the branch not taken is the default item of the fill's case statement. The slack, power and drop figures are those of the first run.

The finish stage was later run again from the same routed layout, which streamed a GDS with a new date, and the crossbar RTL of the testbench changed; then the build machine was replaced, and every result was made again from the committed files with 4 threads. A third whole run, on the rebuilt frame unit and with --record, ended SIGNOFF PASS with the same figures and the same run-table row, in 23 minutes beside other runs:

::

  PASS  ir           2 of 2 items passed, 1076 s
  PASS  coverage     3 of 3 items passed, 1111 s
  PASS  gatesim      24 of 24 items passed, 1267 s
  PASS  drc          3 of 3 items passed, 1294 s
          note: the deck ran on 40 of the die's 200 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1372 s
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  figures: bench_frame_cycles=636.7 synth_cells=35269 die_area_um2=19318 core_area_um2=19318 cell_area_um2=7155.7 wire_length_um=3.615e+05 power_mw=36.054 period_ns=1 setup_slack_ns=0.012035 hold_slack_ns=0.007915 timed_endpoints=44196 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS ecc_frame: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its mutants were again 29 of 30 and 18 of 20, with the same three survivors (u_drain.flag_valid_q[16] stuck at 1; u_fill.beat_half and u_buffer.reset_n stuck at 1 in the control set).

Not checked
-----------

The DRC deck ran on 40 of the die's 200 windows of 10 um, as sign-off draws them, and on 40 more in each of two other draws (--seed 2 and 3, --only drc), which also passed; windows outside the three draws were not checked. The buffer memories have no layout in the kit, so LVS and DRC take them as their LEF pins. Power counts the memories by their Liberty and the specification's macro power, so the 36.1 mW is an estimate. The record check had no earlier row to compare with, and this run wrote the row.
