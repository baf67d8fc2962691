Spurfowl-ECC integration notes
==============================

Spurfowl-ECC is a hard block of about 325 x 235 um in ASAP7 that decodes product-code BCH frames at 1.0 GHz. Raw frames arrive on a 128-bit stream at the north edge, corrected frames leave on a 128-bit stream at the south edge, and configuration and status use a 32-bit AHB-Lite slave on the fabric clock. The controller holds two instances, which share nothing but their supplies. The function is given in the Spurfowl-ECC specification and the ports and registers in the Spurfowl-ECC interface.

Measured figures are those of the runs listed in runs/. Every other figure here is planned in the specification, and figures that rest on the fakeram SRAM models, which are abstract and have a typical view only, are estimates.

Clocks
------

=====  =========  ==========  ==========================================
clock  func       shift       note
=====  =========  ==========  ==========================================
clk    1.0 GHz    100 MHz     core, reaches every partition and the top
hclk   500 MHz    100 MHz     fabric, AHB-Lite slave and registers only
=====  =========  ==========  ==========================================

The two clocks are asynchronous to each other, and the block crosses between them itself.

clk enters on the north edge and reaches the block's registers about 550 ps later, and never more than 590 ps, through the block's own H-tree and partition trees. Every port budget counts from the mean arrival of the clock at the block's port registers, not from the clk pin. The chip's clock tree must therefore treat the block's clk pin as a sink with that insertion delay, so that the registers that drive in_* and receive out_* see clk at the same time as the block's port registers. The same holds for hclk and the AHB-Lite master, with the latency of the block's hclk tree. The insertion delays of a routed block are reported by its sign-off run.

Port budgets
------------

The outside figures of the specification's Port timing section are the neighbours' share of each path, counted from the mean clock arrival described above. The smallest outside delay is 0 at every port, so a neighbour's input may change at the mean clock arrival and the block's outputs hold until then. rst_n has no budget, because it enters a synchronizer. scan_en and test_mode are held constant in each mode.

Resets
------

=======  ======  =================================  ===================
reset    clock   assertion and release              minimum length
=======  ======  =================================  ===================
rst_n    clk     at any time, synchronized inside   16 clk cycles
hresetn  hclk    synchronous to hclk (AHB-Lite)     4 hclk cycles
=======  ======  =================================  ===================

Both resets are active low, and either may be asserted alone. After rst_n, in_ready stays low until the configuration has crossed from the fabric side, which takes at most two loops of the configuration handshake. A source that carries on in mid-frame through a core reset produces one short frame with a framing error, and the stream realigns at its in_last. After hresetn alone the core keeps decoding and receives the default configuration. In test_mode the reset synchronizer is bypassed, so rst_n must then meet setup and hold to clk.

Streams
-------

Both streams use valid and ready, and a beat moves in a cycle in which both are high. The source holds in_valid and its data until the beat moves. in_ready does not depend on in_valid, and out_valid does not depend on out_ready. A frame is 512 beats, row r in beats 2r and 2r + 1, with in_last on beat 511. A frame that ends early or late is realigned at in_last and reported through out_error. Every output frame is 512 beats, with out_last on beat 511 and out_error valid with it, and frames leave in arrival order.

The input takes 512 beats in 576 cycles at most, because it is not ready for 64 cycles after each frame. The sustained rate of 64 Gb/s, one frame every 1,024 cycles, assumes that the sink takes a beat in every cycle of an output frame. A sink that stalls holds the output, and once both slots are full it holds the input as well.

Power
-----

The block has one supply pair, VDD and VSS. Its top-level straps run on M7, M8 and M9, and the controller's grid must feed them at points on the M9 straps at most 30 um apart for each rail (70 points a rail, on straps 29.6 um apart). The block's own static drop, measured from those points, is at most 2% of the supply (0.6% in each partition and 1.4% in the top). The drop of the controller's grid up to the feed points comes on top of that and is the chip's to budget.

The grid holds the top's share of the drop up to about 95 mW for the block, an estimate from the feed pitch. The SRAMs are counted at 22.8 mW in all, also an estimate. The block's power on the sustained workload is reported by the sign-off run of the top and recorded in runs/.

Routing over the block
----------------------

The block routes signals on M1 to M7. Its partitions leave a third of their M6 tracks to the block's top, which uses them, together with M7, for the crossbar, the sequencer and the clock H-tree, so no M6 or M7 track over the block is free. Chip wires must not cross the block on M1 to M7. M8 and M9 carry the block's power straps, and chip wires may cross on them only where the block's LEF abstract leaves room between the straps.

Every pin is on the north edge except out_valid, out_ready, out_data, out_last and out_error, which are on the south edge.

Scan
----

The block has 18 scan chains, from scan_in[17:0] to scan_out[17:0]. Bits 7:0 are the lanes' chains, two for each lane in lane order, bits 15:8 the frame unit's, bit 16 the top's clk chain and bit 17 its hclk chain. Shift runs both clocks at 100 MHz with scan_en and test_mode at 1. In func mode both must be 0. Each chain runs on one clock from end to end, bit 17 on hclk and the others on clk, so a chip chain that joins them across clocks needs its own lockup latch. Chain lengths are reported by the scan stitch of each level.

Hand-off views
--------------

=======  ===================================================  ================
view     content                                              corners or modes
=======  ===================================================  ================
GDS      the routed top with the partitions and SRAMs merged
LEF      the top's abstract: outline, pins and obstructions
Liberty  the top's timing model                               SS, TT, FF
netlist  the top's final Verilog, with partition instances
SPEF     parasitics of the top and of each partition
SDC      the top's constraints                                func, shift
=======  ===================================================  ================

The views are to be built by the Makefile from a clean checkout and the installed tools, after every level has been routed, and written under build/, never committed. That target does not exist yet, so no view has been built. Each Liberty view is written from a session with one corner loaded and from constraints without a driving cell on the clock port, so that the model's arcs hold neither another corner's delays nor the driver's. A partition's SPEF belongs at the path of its instance in the top (u_lane0 to u_lane3, u_frame).
