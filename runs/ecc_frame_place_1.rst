Frame unit placement on the first synthesis
===========================================

The frame unit was placed from its first synthesized netlist (35,269 cells, 10,476 registers, four fakeram_256x128) in an outline of 98.28 x 196.56 um. The four SRAMs stand as a 2 x 2 block of 33.44 x 168 um in the middle, slot 0 north and the left halves west, with the west pair R0 and the east pair MY so that every SRAM's pins face outward. Timing is the functional mode at SS with 5% OCV, ideal clocks and placement parasitics.

.. image:: ecc_frame_place.png
   :width: 300

Cause and fix
-------------

The first placement read the constraints in their flow mode, which leaves scan_en and test_mode free with the port budget of 650 ps. scan_en then reached its 10,476 SE pins through a tree that the placer built for speed, 14 cells deep and mostly SLVT, and still missed by 100 ps. That path is constant in the functional mode and has 10 ns in shift, so placement is now timing-driven in the functional mode, and the test ports are freed only for the electrical repair that builds the scan_en tree from BUFx4 and larger buffers.

The worst functional path then ran from scan_in[0] on the north edge to the first flop of chain 0, which lay in a band across the south end of the unit, so the port's wire crossed the whole height. Chains are now cut into strips across the edge of the scan ports. Each chain runs away from the edge in one half of its strip and back in the other, so both of its ends lie beside its ports. Port buffers were SLVT until the flow named BUFx4_ASAP7_75t_R for them.

=========================================  =======  ========  =====================
run                                        netlist  WNS (ps)  worst path
=========================================  =======  ========  =====================
flow mode, chains in bands                 34,799   +41.0     logic
flow mode, scan_en budget                  34,799   -95.7     scan_en to SE
functional, chains in bands                34,799   +20.6     scan_in[0] to chain 0
functional, chains in strips, RVT buffers  34,799   +54.2     lane port output
same flow on the next RTL                  35,269   +67.2     lane port output
=========================================  =======  ========  =====================

TNS is 0 in every functional run.

Result
------

::

  worst slack max 67.22
  tns max 0.00

  Startpoint: syn_data_q[11]$_SDFF_PP0_
  Endpoint: syn0_data[11] (output port clocked by clk)
     2    9.7  161.4  139.1  139.1 ^ syn_data_q[11]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     1    0.7   38.7   46.5  185.6 v rebuffer3069/Y (INVx1_ASAP7_75t_R)
     1    8.9   57.3   59.3  244.9 v output4396/Y (BUFx2_ASAP7_75t_R)
                      -650.0  320.0   output external delay
                              67.2   slack (MET)

=======================================================  =====  ==========
path                                                     cells  slack (ps)
=======================================================  =====  ==========
syn_data_q[11] to port syn0_data[11]                     3      +67.2
u_input.port_data_q[44] to u_input.g_entry[2].sum_q[27]  7      +89.5
u_input.port_data_q[44] to u_input.g_entry[1].sum_q[27]  7      +89.5
=======================================================  =====  ==========

The second and third paths are the input stage's half-syndrome sums, four full adders in a row after an AO32. The first is the lane-0 syndrome register driving its port: a SDFHx1 into 9.7 fF of wire, which timing repair after the clock tree will size.

Placed cells are 42,500, of which 3,499 taps, 10,476 scan flops in eight chains of 1,309 or 1,310, and 985 port buffers. Cells and taps (6,726 um2) take 50.6% of the rows, against the plan's 54% for the routed unit. SLVT cells are 11. The stages took 1.7 s (floorplan), 0.8 s (power grid), 22 s (placement) and 4 s (views for one corner) with 4 threads.

Not checked
-----------

The early sign-off run could not start, since designs/ecc_frame.json is not written yet. Hold, the clock tree and routing are not run. A static drop estimate on this placement with every net at an activity of 0.2 read 0.95% worst on VDD against the 0.6% share, with 0.05% on average. The worst pins are the input and output stages' clock gates, which drive their untreed clock nets alone and so carry the power of the whole gated tree. The figure is repeated after the clock tree.
