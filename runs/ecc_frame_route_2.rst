Frame unit after its first sign-off
===================================

The whole sign-off of the frame unit's first routed layout (ecc_frame_route_1) passed 24 checks, among them slack, clocks, routing, drc, lvs and ir, and failed four. Two are of the layout, both under electrical:

::

  fail slew/func/SS: 56 pins over; worst u_columns.g_column[242].u_column.u_gate.u_icg/SE 0.5139 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: flag2_valid
  fail gatesim: %Error: ecc_lane.sv:534: Assertion failed in ecc_tb.dut.u_lane1 (synthesized and final netlist alike)
  fail unread_input: test_mode
  figures: setup_slack_ns=0.01452 hold_slack_ns=0.006575 clock_latency_ns=0.3315 clock_skew_ns=0.0313 ir_drop_pct=0.280 power_mw=36.0

.. image:: ecc_frame_route_2.png
   :width: 300

Cause and fix
-------------

The tree builder moves each clock gate to its registers, and the scan enable and enable nets of the gates then ran up to 108 um from an INVx1. The electrical repairs that were meant to see them ran in the flow mode, but the constraints of that mode were read over those of the functional mode in the same session, which had held scan_en at 0, so the scan enable showed no slew. Reading the flow mode now frees the test ports first. Repair keeps a quarter of the slew and load limits in hand, and a final report lists the limits with the test ports free.

Setup repair had taken out the input buffer of flag2_valid. It now keeps every buffer.

With these changes the frame unit's routed insertion came out at 352 and 365 ps in two runs against 325 ps before, while the placement estimate stayed at 322 ps. Legalization after the hold cells had pushed leaf buffers off their registers, and clock nets detoured round the crowded columns. The tree's cells are now fixed once legalized, and the upper half of its levels routes with the wider rule. Hold cells added on the global routes, which read the tree 20 ps slower than the routed layout, had cost the input paths their setup slack. Hold is now repaired at the clock stage and once more on the extracted routes, keeping 20 ps of setup on every path.

======================================  ============  ============  ===========
figure                                  first route   fixed cells   this run
======================================  ============  ============  ===========
setup WNS at SS, ps                     +14.5         -6.1          +12.0
hold WNS at FF, ps                      +6.6          +3.9          +7.9
mean insertion SS / FF, ps              331.1 / 176   324.0 / 173   315.7 / 170
register spread SS / FF, ps             32.4 / 18.1   27.3 / 17.7   32.3 / 17.0
slew over the limit, test ports free    56            0             2
router violations                       0             0             0
hold cells, um2 (share)                 451 (6.2%)    499 (6.8%)    330 (4.6%)
routed utilization                      55.1%         55.3%         54.7%
======================================  ============  ============  ===========

Slack in the first and last columns is the sign-off's, in the middle one the flow's on its own extraction. Global routing ends 145 tracks over the derated capacity on 145 edges, none over the real tracks. The flow from the floorplan to the views takes five minutes with 6 threads, of which detailed routing one.

Result
------

::

  corner ss: registers clocked 315.7 ps after the clock pin on average, 302.5 to 334.8, spread 32.3
  corner ff: registers clocked 169.5 ps after the clock pin on average, 162.1 to 179.1, spread 17.0
  clk (max, ss)  10.24    clk (min, ff)  9.01
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst u_drain.flag_req_slot_q[3]$_SDFF_PP0_/D 0.3251 ns (at most 0.32)
  figures: cell_area_um2=7155.4 setup_slack_ns=0.012035 hold_slack_ns=0.007915

After the detailed route, the drivers of the 15 nets over the slew limit take a larger size, which leaves two pins 3 and 5 ps over it. Their driver, an AND2x6, is the largest of its kind, and the slew there comes from the length of its net.

Not checked
-----------

The two pins over the slew limit are left open: a repeater on that net would close them. Drop and power were not run again on the final layout, whose grid is unchanged (0.28% in the whole run). The gatesim and unread_input failures are not of the layout.
