Flat timing of the assembled decoder
====================================

The decoder was timed flat at SS and at FF, one corner a session (make flat-timing, flow/flat_timing.tcl): the top's final netlist with the final netlists of the lane and the frame unit, each level's extracted SPEF read at its instances, the top's constraints in the functional mode, 5% OCV, and the memories derated by 10% as in the partitions. The port budgets count from the mean of every register of the decoder, and each partition port bus is held to its budget from the mean arrival at that partition's own registers: an input may come at most 650 ps after it and an output at most 320 ps after it, an input no earlier than it and an output no earlier than 10 ps after it, the late limits counted from the late mean and the early ones from the early mean, as the partitions time themselves.

.. image:: ecc_top_flat_1.png
   :width: 600

The picture shows M7 of the routed top: the wires between the lanes and the frame unit gather in the channels beside the spine.

Cause and fix
-------------

The first flat run, on the top routed against the partitions' views as their flow writes them, missed hold by 13.7 ps at SS on the corrected data outputs, with the top's registers 45 ps ahead of the partitions' and the decoder's registers spread over 116 ps. The top had been balanced to the clock tree tables of the views, and the views proved short: their flow extracts the partition's wires but does not read them back into the timer, so the views are timed without wires. The lane's mean register arrival is 269.0 ps in the views' session and 320.8 ps with its SPEF read after the constraints, and the clock-to-output arcs fall short of the same netlists timed flat by about 65 to 75 ps for the lane and 100 ps for the frame unit at SS.

=============================  ==============  ==============  ==========
clock to output at SS, ps      flat, min/max   view, min/max   short by
=============================  ==============  ==============  ==========
u_frame/scan_out[2]            440.9 / 520.6   323.4 / 393.5   118 / 127
u_frame/out_data[5]            432.1 / 518.9   334.7 / 405.8   97 / 113
u_lane0/xb_out_index[0]        441.0 / 523.3   376.5 / 449.3   65 / 74
u_lane0/pass_done              433.1 / 510.8   364.5 / 432.3   69 / 79
=============================  ==============  ==============  ==========

These flat figures count from the driver of each partition's clock pin, a few ps ahead of the pin itself. With those views the top's hold repair padded every partition output that the top captures, and put three HB4 cells on the frame unit's scan outputs to the scan_out ports, which then missed their 500 ps budget by 101 ps at SS in the flat run. The top is now built on views written from the partitions' own databases with their SPEF read after the constraints, and its registers are delayed to each partition's own tree as measured flat (lane 329.5 and frame unit 308.3 ps at SS, 171.4 and 168.6 ps at FF).

With those, the flat run missed hold by 0.7 ps at SS, from scan_in[16] into the input slice, since the frame unit's registers, 10,480 of the decoder's 18,787, sat 21 ps ahead of the lanes' and pulled the decoder's mean 18 ps ahead of the top's own. The taps are now set apart to even out the partitions' registers, and the frame unit's tap comes 9 ps after the lanes'. A partition's clock pin is no timing node in a flat netlist and read its driver's arrival, 14 ps early for the frame unit, so the taps are taken at the first cell inside.

=======================================  ==============  ===============  ===============  =============
figure                                   top on the      old views, flat  new views,       taps set
                                         views' tables   insertion        equal taps       apart
=======================================  ==============  ===============  ===============  =============
setup WNS SS, ps                         +27.4           -101.0           +32.3            +32.3
hold WNS SS, ps                          -13.7           +14.5            -0.7             +13.5
hold WNS FF, ps                          -7.5            +6.6             -                +6.6
decoder register spread SS / FF, ps      116.4 / 55.1    57.8 / -         57.2 / -         46.9 / 26.7
insertion, clk pin to any register, ps   549.0           557.7            553.5            552.6
port buses outside their budgets         1               0                0                0
=======================================  ==============  ===============  ===============  =============

Result
------

::

  flat timing at ss met: setup 32.3 ps, hold 13.5 ps
  flat timing at ff met: setup 261.8 ps, hold 6.6 ps
  level      registers      mean     least    latest    spread  insertion
  ecc_top          971     497.8     473.2     515.0      41.8      552.6
  u_frame        10480     482.7     468.1     500.5      32.4      540.2
  u_lane0         1834     494.5     487.6     512.1      24.4      550.6
  decoder        18787     487.9     468.1     515.0      46.9      552.6
  partition taps: u_frame/clk 174.4, u_lane0/clk 165.0, u_lane1/clk 165.0, u_lane2/clk 164.1, u_lane3/clk 164.0, spread 10.3 ps
  port budgets: 0 bus(es) outside

The worst setup path at SS, +32.3 ps, runs inside the lanes' Chien search, and the worst hold at both corners inside the frame unit's input stage (+13.5 ps at SS, +6.6 ps at FF). Of the 173 partition port buses, the tightest late margin is 41.5 ps (the frame unit's in_ready at SS) and the tightest early margin 1.2 ps (the frame unit's syn1_addr at FF). Each corner takes about 20 seconds with 4 threads.

Not checked
-----------

The shift mode was not timed flat. The SRAMs' timing rests on typical-only abstract views and is an estimate. The frame unit's own tree is 21 ps shorter than a lane's at SS, against the 10 ps that the specification allows each partition around the common insertion; the top takes it up at its taps.
