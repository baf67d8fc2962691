Frame unit to GDS
=================

The frame unit was taken from its placement through the clock tree, routing and the finish stage to a merged GDS and views, in its outline of 98.28 x 196.56 um. Slack is at SS for setup and FF for hold in the functional mode, on parasitics extracted with the platform's rules, with 5% OCV.

.. image:: ecc_frame_route_1.png
   :width: 300

Cause and fix
-------------

The first route left 36 router violations. Most were shorts between the north and south pins, which stand on M5, and the M5 supply straps, since the pins are placed before the power grid. Pins on those edges now keep 0.3 um clear of every M5 strap pair. Two more lay where the slot-0 and slot-1 SRAMs abutted, as in the lane, and the slots now stand 0.48 um apart.

The tree as first built spread its registers over 20 ps in the placement estimate and over 66 ps once routed. The late third of the registers hung from clknet_2_1_0_clk, a net of 191 um on M5 and M6 round the SRAM block, whose far end the estimate had put about 40 ps too early. With a repeater on every clock net over 40 um the routed spread is 32 ps, at the cost of 24 ps of insertion.

Hold repair first kept the delay cells off the input registers, to spare setup at SS, and padded them with buffers. With the 66 ps spread that took 10,236 cells, 10.4% of the cell area, and hold cells driving both sides of the SRAM block broke the slew limit by up to 385 ps. With the narrower spread, delay cells everywhere, and a slew repair followed by a second hold pass, the hold cells take 6.2% and no limit is broken.

========================================  ============  ============  ===========
figure                                    first route   66 ps spread  this run
========================================  ============  ============  ===========
setup WNS at SS, ps                       -6.9          +13.1         +11.8
hold WNS at FF, ps                        +21.6         +8.3          +6.6
mean insertion at SS, ps                  325.1         307.5         331.1
register spread SS / FF, ps               40.3 / -      65.7 / 46.1   32.4 / 18.1
router violations                         36            2             0
hold cells, um2 (share)                   -             784 (10.4%)   451 (6.2%)
slew and capacitance violations           194           0             0
========================================  ============  ============  ===========

Result
------

::

  corner ss: registers clocked 331.1 ps after the clock pin on average, 316.5 to 348.9, spread 32.4
  corner ff: registers clocked 176.0 ps after the clock pin on average, 167.5 to 185.6, spread 18.1
  clk (max, ss)     11.79
  clk (min, ff)      6.63
  [INFO GRT-9010] 116 gcell edges exceed the adjusted capacity by 117 tracks; all have free tracks.
  pass routed utilization 55.1% (7312 over 13264 um2) (floorplan_routed_utilization_ecc_frame)

The worst setup paths are the lanes' flag data inputs into u_drain.flag_data_q, which carry the hold padding of the boundary margin. Global routing used a quarter of each layer's tracks as reserve, and ends 117 tracks over that derated capacity on 116 edges, none over the real tracks. The flow from the floorplan to the views takes about six minutes with 4 threads, of which detailed routing one minute.

Not checked
-----------

The whole sign-off of the frame unit is recorded separately. The SRAMs' timing and power rest on typical-only abstract views and are estimates.
