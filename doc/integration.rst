Spurfowl-ECC integration notes
==============================

Spurfowl-ECC is a hard block of 297.216 x 210.06 um in ASAP7 that decodes product-code BCH frames at 1.0 GHz. Raw frames arrive on a 128-bit stream at the north edge, corrected frames leave on a 128-bit stream at the south edge, and configuration and status use a 32-bit AHB-Lite slave on the fabric clock. The block is built as two levels: four instances of the lane (ecc_lane) and one frame unit (ecc_frame), each a hardened partition, under the top level (ecc_top). The controller holds two instances of the block, which share nothing but their supplies. The function is given in the Spurfowl-ECC specification and the ports, registers and reset behaviour in the Spurfowl-ECC interface.

Every measured figure below names the run that made it, whose record is kept with the run table. Figures that rest on the fakeram SRAM models, which are abstract and have a typical view only, are estimates.

Outlines
--------

=========  ======================  ===================================  ===================
level      die, um                 core, um                             run
=========  ======================  ===================================  ===================
ecc_lane   87.48 x 87.48           the die                              make_signoff_1
ecc_frame  98.28 x 196.56          the die                              make_signoff_1
ecc_top    297.216 x 210.06        297.216 x 209.52, from y = 0.27      make_signoff_1
=========  ======================  ===================================  ===================

The top's core stands one row (0.27 um) inside the die's north and south edges. The partitions are placed in the top as follows (make_signoff_1, lower left and upper right corners, in um):

========  ===========  ========================================
instance  orientation  outline in the top
========  ===========  ========================================
u_lane0   R0           (0.000, 101.520) to (87.480, 189.000)
u_lane1   MX           (0.000, 2.160) to (87.480, 89.640)
u_lane2   MY           (209.628, 101.520) to (297.108, 189.000)
u_lane3   R180         (209.628, 2.160) to (297.108, 89.640)
u_frame   R0           (99.360, 6.480) to (197.640, 203.040)
========  ===========  ========================================

The channels are 11.88 um wide on the west side (between the lanes and beside the frame unit) and 11.988 um on the east side. The top's own logic stands in the strip north of the frame unit, its output slice in the strip south of it, and its hold and clock cells in the channels. The top keeps its rows 1.0 um away from every partition.

Pins
----

Every signal pin of the top is on M5. Positions are those of the finished layout (make_signoff_1), as x along the edge in um.

===========  =====  ==================================================  ==================
edge         layer  pins                                                x, um
===========  =====  ==================================================  ==================
north        M5     hsel, haddr, htrans, hwrite, hsize, hwdata,         10.1 to 97.3
                    hready, hreadyout, hresp, hrdata, irq, hclk,
                    hresetn
north        M5     in_valid, in_ready, in_data, in_last                117.7 to 178.9
north        M5     clk, rst_n                                          148.5, 151.8
north        M5     scan_en, test_mode                                  133.6, 142.8
north        M5     scan_in, scan_out                                   0.7 to 210.4
south        M5     out_valid, out_ready, out_data, out_last,           152.6 to 187.9
                    out_error
whole die    M9     VDD, VSS (the M9 straps, under Power)
===========  =====  ==================================================  ==================

The partitions' pins, in their R0 orientation, are those of their abstracts from the same run (make_signoff_1). Each partition's clock pin is a short M6 shape at its centre, where the top's tap reaches it from M7.

==================  =====  ================================================================================
edge                layer  pins
==================  =====  ================================================================================
lane, east          M4     every signal port from y = 2.1 to 38.7 um: scan_in, test_mode, crossbar, pass
                           control, fill, lane_id and scan_en to y = 18.1, then syndrome load, flag read,
                           scan_out and rst_n
lane, centre        M6     clk at (43.728, 43.728)
frame unit, north   M5     in_*, rst_n, fill_*, drain_*, scan_in, scan_out, scan_en, test_mode
frame unit, south   M5     out_*, from x = 51.3 to 84.7 um
frame unit, west    M4     lane 0 (syn0_*, flag0_*) from y = 116.0 to 132.9 um, lane 1 from y = 43.7 to 60.6 um
frame unit, east    M4     lane 2 from y = 116.0 to 132.9 um, lane 3 from y = 43.7 to 60.6 um
frame unit, centre  M6     clk at (49.168, 98.256)
==================  =====  ================================================================================

Each port synL_* or flagL_* of the frame unit stands opposite the port of the same name of lane L across the channel, in the same order and at the same pitch (0.096 um), so that no bit crosses another. Lanes 1 and 3 are mirrored top to bottom in the top, so their ports run in the reverse order of those of lanes 0 and 2. In the finished top every one of these 696 frame unit ports stands 0.768 um south of its lane pin.

Routing layers and keep-outs
----------------------------

The partitions route signals on M2 to M6 and the top on M2 to M7. M8 and M9 carry only the top's power straps.

==================  =======================================================================================
where               kept out
==================  =======================================================================================
over the block      chip wires on M1 to M7, and on M8 and M9 wherever the abstract shows a strap
over a partition    the partition's own wires in the M6 stripes that the top keeps (below)
around a partition  the top's standard cells, within 1.0 um of the partition's outline
==================  =======================================================================================

Over every partition the top keeps a third of the M6 tracks, in stripes of 28 tracks (1.792 um) every 5.4 um, centred on the partition's middle so that mirrored copies keep them. The partition places neither wires nor straps in a stripe, except on the clock pin's own track for 1.0 um either side of the pin, and its abstract leaves the stripes open. The top's east-west wires over a partition use these stripes and its north-south wires use M7. Since every M6 and M7 track over the block is either the top's or a partition's, no chip wire may cross the block below M8.

Clocks
------

=====  =========  ==========  ==========================================
clock  func       shift       note
=====  =========  ==========  ==========================================
clk    1.0 GHz    100 MHz     core, reaches every partition and the top
hclk   500 MHz    100 MHz     fabric, AHB-Lite slave and registers only
=====  =========  ==========  ==========================================

The two clocks are asynchronous to each other, and the block crosses between them itself. clk enters at the north edge over the spine and runs down an H-tree on M6 and M7 to a tap at the clock pin of each partition. Every wire of the H lies on those two layers, with only the via stacks down to the pins of its buffers and of the top's clock cells that hang from it below them, and the top's floorplan check holds this on the finished layout. The lanes' taps end the H's legs, and the frame unit's tap, at its centre, hangs from the middle of the H's crossbar. The taps are set apart, within the specification's 20 ps, so that the partitions' registers rather than their clock pins meet, because the frame unit's own tree is shorter than a lane's. The top's own core registers hang from three points of the H and are delayed to the partitions' registers. hclk has an ordinary tree in the top.

The table gives, from flat timing with the extracted wires of every level on grade 1000's layouts of event_htree_1, the latency from the clk pin to each partition's clock pin (taken at its first clock cell), which is the latency that each partition expects at its clock pin in this top, and the partition's own tree from there to the mean of its registers.

=========  ===============  ===============  ===============  ===============
instance   tap at SS, ps    tap at FF, ps    own tree SS, ps  own tree FF, ps
=========  ===============  ===============  ===============  ===============
u_frame    174.8            102.6            296.0            163.0
u_lane0    165.3            95.0             325.2            169.9
u_lane1    165.3            94.9             325.2            169.8
u_lane2    163.7            93.6             325.2            169.9
u_lane3    163.7            93.5             325.2            169.8
=========  ===============  ===============  ===============  ===============

The taps spread by 11.1 ps at SS and 9.0 ps at FF. From the clk pin to any register the insertion is at most 546.3 ps at SS and 299.4 ps at FF, and the registers of the decoder (18,787, SRAM clock pins included) spread by 48.2 ps at SS and 26.1 ps at FF (event_htree_1, flat timing with OCV derates). The project's clock check, on the same netlists and wires without derates, gives a tap spread of 11.2 ps, an insertion of 520.3 ps and a skew of 45.5 ps at SS, and 9.2, 285.1 and 27.7 ps at FF (event_htree_1).

Port budgets
------------

Every port budget counts from the mean arrival of the port's clock at the registers behind the ports, not from the clock pin. The chip's clock tree must therefore treat the block's clk and hclk pins as sinks with these latencies, so that the registers that drive and receive the block's ports see their clock at the same time as the block's port registers. The sign-off clock check measured the references, and holds every port register within 50 ps (clk) or 100 ps (hclk) of its mean.

==============================  =================  =================  =================  ===================
reference                       SS, ps             TT, ps             FF, ps             run
==============================  =================  =================  =================  ===================
ecc_top, clk port registers     487.9              342.5              260.0              event_htree_1
ecc_top, hclk port registers    203.0              141.7              106.9              event_htree_1
ecc_lane, from its clock pin    321.0              223.0              167.7              make_signoff_1
ecc_frame, from its clock pin   320.2              225.4              171.9              make_signoff_1
==============================  =================  =================  =================  ===================

The table gives the largest outside delay at each of the top's ports, and the specification's Port timing section gives what is left inside. The smallest outside delay is 0 at every port, so a neighbour's input may change at the reference and the block's outputs hold until then.

====================================================  =====  =============  ==============
top ports                                             clock  outside, func  outside, shift
====================================================  =====  =============  ==============
in_valid, in_data, in_last, in_ready                  clk    500 ps         3.0 ns
out_valid, out_data, out_last, out_error, out_ready   clk    450 ps         3.0 ns
AHB-Lite inputs, hresetn                              hclk   800 ps         3.0 ns
hreadyout, hresp, hrdata, irq                         hclk   800 ps         3.0 ns
scan_in[16:0], scan_out[16:0]                         clk    500 ps         3.0 ns
scan_in[17], scan_out[17]                             hclk   500 ps         3.0 ns
rst_n                                                 clk    none (below)   3.0 ns
====================================================  =====  =============  ==============

In the functional mode rst_n only has to reach the first stage of its synchronizer within a clk period. scan_en and test_mode are held constant in each mode.

A partition gives 65% of the period outside its ports and keeps 35% inside, in both modes: 650 ps outside in func and 6.5 ns in shift, with 0 as the smallest outside delay. Its budgets count from the mean arrival of clk at its own port registers (the table above), and the top's taps bring the partitions' registers together, so that the budgets of the two levels add up in flat timing. Flat timing on grade 1000's layouts of event_htree_1 found no partition port bus outside its budget at SS or FF.

Power
-----

The block has one supply pair, VDD and VSS. The partitions' supply pins are their M6 straps, in pairs (0.288 um wide, 0.096 um apart) every 5.4 um between the top's stripes: 16 pairs in a lane and 36 in the frame unit. Their abstracts also mark the ends of the M1 and M2 rails at the partition's edge, which the top leaves unconnected. The top adds straps on M7, M8 and M9 and joins each partition's M6 pairs from the M7 straps that cross them. The top's supply pins are its M9 straps.

=====  =========  ============================  ============================================================
layer  width, um  pitch of a pair, um           where
=====  =========  ============================  ============================================================
M5     0.12       2.7                           the top's rows
M6     0.288      5.4                           the top's rows
M7     0.288      10.8, VDD and VSS 5.4 apart   the whole die
M8     1.6        10.8, VDD and VSS 5.4 apart   the whole die
M9     3.2        29.6, VDD and VSS 14.8 apart  the whole die, VSS centred at x = 7.4 um and VDD at 22.2 um, then every 29.6 um
=====  =========  ============================  ============================================================

The controller's grid must feed the block at points on its M9 straps at most 30 um apart: 70 for each rail, seven on each of the ten straps at y = 15.228 um and every 29.934 um above. The top's power grid stage writes them, and the top's sign-off reads them from signoff/ecc_top.power.toml, which holds the points that make_signoff_1 wrote. The static drop limit of 2% for each rail is shared as 0.6% inside each partition, from its M6 pins, and 1.4% in the top, from the feed points. Measured on the workload, the drop is 0.57% on VDD and 0.54% on VSS in a lane, 0.24% on VDD and 0.26% on VSS in the frame unit (make_signoff_1), and 1.33% on VDD and 1.25% on VSS in the top with the partitions' power counted (event_htree_1). The drop of the controller's grid up to the feed points comes on top of that and is the chip's to budget.

The currents below are each partition's sign-off power on the sustained workload at the typical corner, divided by its 0.7 V. Each partition draws its current through its M6 pins from the top's M7 straps. The sign-off power counts each memory at its Liberty power plus the specification's allowance, so these figures are upper bounds and estimates.

==========================  ==========  ===============  ==================  ==========================
level                       power, mW   memories, mW     current, mA         run
==========================  ==========  ===============  ==================  ==========================
ecc_lane, each of four      23.98       21.1             34.3                make_signoff_1
ecc_frame                   35.53       17.7             50.8                make_signoff_1
ecc_top, its own cells      2.02                         2.9                 event_htree_1
block                       133.47      102.2            190.7               event_htree_1
==========================  ==========  ===============  ==================  ==========================

The top's own figure is the block's less the four lanes and the frame unit.

Streams
-------

The streams' rules, the frame layout, the latency and the sustained frame time are given in the interface's Streams and Latency and throughput sections. The sustained rate of 64 Gb/s assumes that the sink takes a beat in every cycle of an output frame.

Resets
------

rst_n (core, asynchronous to clk) and hresetn (fabric, released synchronously to hclk) are independent, and either may be asserted alone at any time. Both reset synchronously once inside, so clk must run while rst_n is low and hclk while hresetn is low. At power-up both are held low with both clocks running, rst_n for at least 16 clk cycles and hresetn for at least 4 hclk cycles, and they may be released in either order. No register needs to be written after a reset: the default pass limit reaches the core by itself, and in_ready rises once the core is configured. What each reset does at the ports, and the outcome of a transfer in the first cycle after it, are given in the interface's Resets section.

In test_mode the reset synchronizer is bypassed, so rst_n then acts as a synchronous input with the shift budget above.

Scan
----

The block has 18 scan chains, from scan_in[17:0] to scan_out[17:0]. Each runs on one clock from end to end and never crosses a partition edge, so no lockup latch is needed inside the block. A chip chain that joins bit 17 (hclk) to the others needs its own lockup latch.

=============  ======================  =====  ===============  ===================
bits           chains                  clock  length, flops    run
=============  ======================  =====  ===============  ===================
2L, 2L + 1     lane L (L = 0 to 3)     clk    914 each         make_signoff_1
8 to 15        frame unit              clk    1,309 or 1,310   make_signoff_1
16             top, core domain        clk    971              make_signoff_1
17             top, fabric domain      hclk   190              event_htree_1
=============  ======================  =====  ===============  ===================

Shift runs both clocks at 100 MHz with scan_en and test_mode at 1, and a load of the longest chain takes 1,310 shift cycles. In func mode both are 0. test_mode bypasses the core reset synchronizer, and scan_en opens every clock gate. Only the two modes, func and shift, are timed. A capture cycle with test_mode at 1 and scan_en at 0 is not.

Hand-off views
--------------

``make handoff`` writes the views of the block and of each partition into ``build/handoff/LEVEL/``, from the last stage of every level, once every level has been routed. The block's views are those of the grade's top, laid out from the RTL with the changes of Changes to the RTL, and grade 1000's partitions' are those of release 1.0. Nothing of it is committed. ``build/handoff/manifest.txt`` lists each file with its size and sha256, and the commit it was built from, marked dirty where the checkout had changes. A missing or empty view, or constraints that source another file, fail the target, and no manifest is then written.

=================  =====================================================  ================
file               content                                                corners or modes
=================  =====================================================  ================
LEVEL.gds          the routed layout, partitions merged into the block's
LEVEL.lef          the abstract
LEVEL_CORNER.lib   the timing model in func mode                          ss, tt, ff
LEVEL.v            the final netlist
LEVEL_pg.v         the final netlist with VDD and VSS, for LVS
LEVEL_CORNER.spef  parasitics of the level's own wires                    ss, tt, ff
LEVEL_MODE.sdc     the constraints after the clock tree                   func, shift
=================  =====================================================  ================

``build/handoff/eco/`` holds the eco stage's scripts (eco.tcl and eco_repair.tcl for a partition, top_eco.tcl for the block), with which a later change is applied to a routed database as described under ECO. The SRAMs are empty cells in every GDS, as the kit has no layout of them. A partition's abstract is the one that the block's top was built on. The block's abstract obstructs M1 to M7 over the whole block and leaves M8 and M9 open between its supply straps, which are its VDD and VSS pins. The LVS netlist leaves out fill and tap cells, as the final netlist does.

Each Liberty view is written from a session with one corner loaded and from constraints without a driving cell on the clock port, so that the model's arcs hold neither another corner's delays nor the driver's. Its area is the cell area, the partitions' included, and the LEF gives the outline. ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same extraction. A partition's SPEF belongs at the path of its instance in the top (u_lane0 to u_lane3, u_frame). The SDC files are written by the timer with every corner loaded, so that each port delay refers to one register clock pin, the one nearest the mean clock arrival at all three corners, and they source no other file. Times are in ps and loads in fF, as in the kit's Liberty.

ECO
---

The flow has an eco stage between routing and the finish stage, with its own checkpoint (build/LEVEL/eco.odb). It keeps the routed wires and routes only what it changes, so a later change does not move the rest of the layout.

A later functional or metal-only change is applied as a script on the frozen design's finished database. The frozen design's RTL, tests and flow scripts stay as they are, so that make still rebuilds that database. An RTL or test change is kept as a patch, which make applies to a copy of the sources. The change has its own sign-off configuration, which includes the same limits, and its own targets, given as goals in that configuration. Its [frozen] table names what must stay as it was:

=================  ===================================================================================
key                meaning
=================  ===================================================================================
frozen.start       the database or netlist of the frozen design that the change starts from
frozen.keep        what must match the start, chosen from ports, netlist, clock_tree, logic, placement,
                   base_layers (for a metal-only change), pins, pin_order and outline
frozen.layers      the layers whose wires, vias and fill stay as they were
frozen.except      names that may differ all the same, as the check prints them
frozen.reason      the written reason for those exceptions
=================  ===================================================================================

Changes to the RTL
------------------

The RTL of the levels is frozen, and each change to it is kept as a patch, which make applies to a copy of rtl/ and tb/ in build/grade_GRADE/src (scripts/grade.mk). The top of each grade is synthesized and laid out from that copy, and the lanes and the frame unit from the frozen RTL.

================================  ==================================================================================
file                              content
================================  ==================================================================================
eco/reset_gate/rtl.patch          ecc_top_slice: up_ready and down_valid are the handshake registers ANDed with the
                                  slice's rst_n, and accept and take use the gated signals (interface, Resets)
eco/reset_gate/tb.patch           the testbench's tighter core reset check, the sink's one allowed withdrawal, the
                                  runs reset_window and reset_output_cut, and lists of tests in +test
changes/event_taken/rtl.patch     ecc_top_regs: the copied event bits are taken at the fabric side's step into one
                                  register, events_taken, from which IRQ_STATUS, irq and the read data follow
changes/event_taken/tb.patch      irq_race places the event's cycle by irq and checks the write of 1 and the
                                  snapshot against it
grades/1200/rtl.patch             grade 1200 only: the south stream slice on its own copy of the core reset
grades/1200/tb.patch              grade 1200 only: the clock, reset lengths and waits of the grade
designs/ecc_top.json              the patched sources and the bench list of grade 1000's top, for its sign-off
designs/ecc_top_1200.json         the same for grade 1200
eco/reset_gate/paths.tcl          the gated handshakes' port paths from the core reset register at SS
================================  ==================================================================================

The change reset_gate was first laid out as a functional ECO on the finished top of release 1.0, which is release 1.1. Its script eco/reset_gate/eco.tcl, its design file and its configuration signoff/ecc_top_reset_gate.toml stay in the tree and run at commit 9891a6c (release 1.2); make no longer builds them.

``make signoff`` rebuilds every level and runs each sign-off configuration: the lane, the frame unit and the top of each grade.

Speed grade 1200
----------------

Grade 1200 is the block of grade 1000 built for a 1.2 GHz clk (0.833 ns). It has the outline, pins and pin order, partition placement and orientations, routing layers, M6 reservation and M9 straps of grade 1000, so it replaces grade 1000 in the controller's floorplan without change. scripts/grade_floorplan.py compares every finished level of grade 1200 with grade 1000's: outline, rows, macros and partitions, taps, every signal pin with its layer, shape and place, the supply pins' M9 shapes by centre line, the pin order along each edge, the M6 reservation and the M9 straps' centre lines, and finds them the same; it lists the top's M8 straps without comparing them (grade_1200_signoff_2). The feed points are those of grade 1000, at most 30 um apart on each rail on the M9 straps, and the controller's grid must feed the block there as in grade 1000.

The ports, registers, function and cycle behaviour are those of grade 1000, and the port budgets keep their values in picoseconds (interface, Speed grade 1200). The scan ports keep 3.0 ns in shift mode. hclk stays at 500 MHz.

==============================  ===============  ===============  ===================
figure                          grade 1000       grade 1200       run
==============================  ===============  ===============  ===================
clk period                      1.0 ns           0.833 ns
block power, workload, TT       133.47 mW        160.04 mW        event_htree_1
block power, workload, SS       127.16 mW        152.66 mW        event_htree_1
block leakage, TT / SS          3.64 / 3.92 mW   3.68 / 4.16 mW   event_htree_1
current on each rail, TT        191 mA           229 mA           event_htree_1
block drop, VDD and VSS         1.33%, 1.25%     1.11%, 1.05%     event_htree_1
lane power, workload            23.98 mW         28.68 mW         release_1_2
frame unit power, workload      35.53 mW         42.62 mW         release_1_2
lane drop, VDD and VSS          0.57%, 0.54%     0.53%, 0.51%     release_1_2
frame unit drop, VDD and VSS    0.24%, 0.26%     0.33%, 0.27%     release_1_2
clk insertion, SS / FF          520.3 / 285.1    582.6 / 310.5    event_htree_1
==============================  ===============  ===============  ===================

The power figures are the sign-off's on the workload at TT, and the project's own power check's at SS on the same wires and activity, with each memory counted at its Liberty power plus the specification's allowance (1.8 mW for a 256 x 128 or 64 x 256 memory and 0.36 mW for a 64 x 28 in grade 1200), so they are upper bounds; the memories' views are typical only, so their share of the SS figures is the typical one. The current is the block's power at 0.7 V. The top's drop counts the power of the whole block, fed at the same 70 points on each rail as grade 1000. The top's M9 straps are 3.84 um wide in place of 3.2 um, on the same centre lines, and its M8 straps come every 5.4 um in place of 10.8 um, alternating between the rails; the block's supply pins keep their M9 shapes on grade 1000's centre lines, and their M8 ends at the die's edge follow the new M8 straps. The controller's grid feeds the block at the M9 feed points, as in grade 1000.

Each partition's own tree is 357 to 359 ps long at SS at this grade, the lanes padded to the frame unit, and the clk pin's latency to the registers is about 40 ps longer than in grade 1000. The chip's clock tree must treat the block's clk pin as a sink with the latency that the grade's hand-off SDC gives.

Inside the block, the grade's top buffers one partition output at its pin: the frame unit's syn2_data[11] drives lane 2 through a BUFx2 beside the frame unit's edge, placed by the top's eco stage from the list partition_pin_buffers in the grade's settings, so that the frame unit's port buffer drives only its own wire and that buffer. With it, flat timing of the assembled block finds every partition bus within its share at SS and FF, the narrowest the frame unit's syn2_data, 1.1 ps within its late limit at SS (grade_1200_pin_buffer_1). The figures of the table above are those of this top too: its sign-off gave the same power, drop and slack as that of event_htree_1.

``make GRADE=1200 handoff`` writes the grade's views into ``build/handoff_1200/``, with the same files as grade 1000's and a manifest of their own, and ``make handoff`` writes both grades'. Release 1.2 (commit 9891a6c, record release_1_2) handed off both grades: 39 files and a manifest for each, grade 1000's GDS files the same as release 1.1's.
