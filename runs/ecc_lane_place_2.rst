Lane floorplan with the flag SRAMs side by side
===============================================

The lane was first placed at 39.2% in a square of 93.96 um, because its two flag SRAMs (33.25 x 46.8 um) stood in a column of 93.6 um on the west edge. The cells of the first synthesis (13,389 cells, 1,828 registers) need a square of about 90 um at the specification's 52%. Each arrangement below was placed and globally routed (M2 to M6, 25% of every layer held back) on the same netlist, with ideal clocks at SS and 5% OCV.

.. image:: ecc_lane_place_2.png
   :width: 300

Cause and fix
-------------

With both flag SRAMs along the north edge facing east, the west one's 512 pins escape through the channel between them and the east one's through the strip at the east edge, and together they make 1,024 wires down into the logic. A channel of 16.2 um, wide enough for rows, overflowed by 1,442 tracks around the east strip's mouth, and one of 12 um, without rows, by 360 while its rows were 62% full. Facing each other across one channel, the SRAMs put the same bit's read and write pins at the same height, so the slot muxes and the shared write data sit in the channel and about 640 wires leave it. With a channel of 16.2 um that left a strip of 6.4 um without rows east of the east SRAM and the flag ports beside it, so the rows came to 51% and the flag output paths ran long. Moving the east SRAM to the east edge widens the channel to 23.1 um and puts every port below the SRAMs, which recovers the strip's area and keeps the flag output registers near their pins.

=====================================  ========  ===========  ===========  =========  ==========
arrangement                            side um   placed util  place WNS    overflow   groute WNS
=====================================  ========  ===========  ===========  =========  ==========
flag column on the west edge           93.96     39.2%        +125.9       18         +65.4
side by side, facing east, 16.2 um     89.1      51.2%        +33.5        1,442      -177.2
side by side, facing east, 12 um       89.1      61.6%        +29.1        360        -10.8
facing, 16.2 um, strip at east edge    89.1      51.0%        -5.6         2          -27.3
facing, SRAM at east edge              89.1      47.1%        +64.9        3          +37.7
facing, SRAM at east edge              89.64     46.0%        +101.9       13         +52.9
=====================================  ========  ===========  ===========  =========  ==========

Slack is in ps, overflow in tracks after the router's extra rounds. The worst path of the 6.4 um strip's run was the flag_data[108] output, a SDFHx1 driving 8.8 fF across to its port, which placement does not repair. The side of 89.64 um was kept because the clock tree, hold buffers and repair are expected to add about 12% to the placed cells, which brings 46.0% to about 52% routed.

Result
------

::

  pass utilization 46.0% (1996 over 4333 um2) (floorplan_utilization_ecc_lane)
  worst slack max 101.94
  tns max 0.00
  Tightest area (44.5, 58.1) (46.7, 60.4) um: 106% of what detailed routing can fill; 0.7% of the die is above 100%.

The tightest global-route cell lies in the channel at the height of the write data pins. Every check of the floorplan passes.

Not checked
-----------

The 52% is reached only after routing, so the routed figure is the one that counts. Hold at the SRAM inputs, which adds buffers in the channel, is not repaired at this stage.
