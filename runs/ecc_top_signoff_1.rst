Sign-off of the top
===================

The whole sign-off of ecc_top (signoff/ecc_top.toml) ran twice on the routed top with its merged GDS, first on the partitions routed before midnight and then on their routes of 01:34 (lane) and 01:46 (frame unit), and its timing checks once more after the fixes below. The partitions' views as their flow writes them carry no wires (record ecc_top_flat_1), and the top was built on views written from the same databases with their SPEF read, while sign-off times the top on the views named in its configuration.

.. image:: ecc_top_signoff_1.png
   :width: 600

The picture shows every layer of the routed top with the partitions as abstracts.

Cause and fix
-------------

In the first run every check that reads the netlist stopped (rtl, structure, crossings, equiv, gatesim, power, ir and parasitics), because two nets of the frame unit's H branch carried the names of their driving buffers. The nets are named apart now, and the second run passed equiv, crossings, gatesim, power, ir and parasitics. The macros check of the first run failed because the partitions were routed again while it ran.

The second run missed hold in the shift mode by 61 ps at SS from rst_n into the reset synchronizer, which has a budget there and none in the functional mode. Sign-off takes its port reference in the shift mode among the gated registers, which the flow leaves unclocked with their gates' test enables held at 1, 60 ps earlier than the flow's. The synchronizer's input now takes an HB4 delay cell. A mode read after another also kept the test ports' values and rst_n's shift budget, so the flow mode had not had its test ports free; they are taken off between modes.

The other misses are not the top's layout:

* slack: hold from the frame unit's out_data into the output slice, -37 ps at SS and -34 ps at FF on 64 to 133 ends, which the partitions' views give 100 ps too early. Timed flat, these paths meet hold with the rest (+20.9 ps at SS, +6.9 ps at FF).
* drc: 636 markers of M4.W.3, all on the M4 enclosures (0.312 x 0.096 um) of the VIA45_1_5_58_58 arrays over the east lane's syndrome memories, a via of the lane's own grid that its own GDS holds in the same shape. The deck ran on 132 of 660 windows.
* routing: the router's rule check had not finished after 30 minutes on one tile, the partitions' abstracts carrying every shape of their own.
* structure: 29 inputs that the RTL never reads (htrans[0], hwdata[10] and 27 more); rtl: the written-out reference fails to read rtl/common/ecc_pkg.sv (line 46) and an inferred memory cell.
* levels: no run of the partitions' own has passed on these GDS files; record: runs/signoff.csv has no row for the top.

=====================================  ==================  ==================  ================
figure                                 first run           second run          after the fixes
=====================================  ==================  ==================  ================
verdict                                FAIL, 16 passed     FAIL, 23 passed     timing only
setup WNS, views, ns                   -0.004              +0.002              +0.002
hold WNS, views, ns                    -0.075              -0.061              -0.037
shift-mode hold on rst_n, ns           -                   -0.061              met
drc markers beyond stock blocks        636                 636                 -
lvs                                    pass                pass                -
=====================================  ==================  ==================  ================

Result
------

::

  SIGNOFF FAIL ecc_top (not signed off): 23 passed; failed: rtl, structure, routing, drc, slack, levels, record
  fail hold/func/SS: -0.037017 ns (at least 0), u_frame/out_data[94] to u_out_slice.skid_data[94]$_DFF_P_/D; 64 of 3453 endpoints miss
  fail rule/M4.W.3: 636 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (295.98, 119.76) in ecc_top
  error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out)
  flat timing at ss met: setup 12.3 ps, hold 20.9 ps
  flat timing at ff met: setup 260.4 ps, hold 6.9 ps

The routed top after the fixes: setup +31.7 ps at SS, hold +8.1 ps at FF in its own timing, taps within 15.0 ps at SS and 7.2 ps at FF with the partitions' registers within 9.2 and 2.6 ps, the top's registers within 48.8 ps, hold cells 4.1% of the cell area, no global routing overflow and no router violation. Sign-off's own figures of the second run: clock latency 492 ps and skew 46 ps over the top's registers, port skew 23 ps, 2.23 mW for the top's own cells (the partitions' Liberty states no power) and a static drop of 0.45% on that. The whole run takes about 75 minutes, of which the DRC deck 76 and the router's rule check 30, side by side.

Not checked
-----------

The DRC deck and LVS were not run again after the last two fixes, which add one delay cell and change no other shape. The lane was routed once more at 02:24, after the top's last build. The power and drop figures rest on the partitions' Liberty, so they are estimates.
