Spurfowl-ECC specification
==========================

Spurfowl-ECC decodes product-code frames for an enterprise SSD controller. A frame is an array of 256 rows by 256 columns. Every row and every column is a word of one (256, 228) code, the even-weight subcode of the three-error BCH code over GF(2^9) with primitive polynomial x^9 + x^4 + 1, shortened to positions 0 to 255. The decoder is built in ASAP7 for a 1.0 GHz core clock as five hardened partitions (one frame unit and four identical lanes) under a top level that holds the glue logic and a scripted H-tree.

Levels and names
----------------

==========  =========  ==================  =============  ===================================
level       module     instances           planned cells  SRAMs
==========  =========  ==================  =============  ===================================
lane        ecc_lane   u_lane0 to u_lane3  19,000 each    4 fakeram7_64x28, 2 fakeram7_64x256
frame unit  ecc_frame  u_frame             24,000         4 fakeram_256x128
top         ecc_top    one                 10,000 own     none of its own
==========  =========  ==================  =============  ===================================

Lane L is instance u_laneL, with lane_id tied to L. The frame unit's planned count is exceeded by its column accumulators alone: 256 x 28 = 7,168 scan flip-flops, each with an XOR and a select, come to about 21,500 cells and 4,400 um2. The frame unit is therefore expected near 30,000 cells and 6,500 um2 of cells after routing, and its outline is sized for that. As placed, the decoder holds about 116,000 cells and 28 SRAMs.

CHIEN_WIDTH, a constant in ecc_pkg, is the number of positions that a lane's Chien search tests per cycle. It can be 16, 32 or 64 and is 32. It is a package constant rather than a module parameter because a hardened partition takes no parameter override. A nonzero word holds the Chien search for 256 / CHIEN_WIDTH cycles (the word time, 8 cycles at 32), and a zero word costs the reader one cycle.

Code
----

Word bit i is code position i for every i from 0 to 255, so a row word's bit c is column c and a column word's bit r is row r. A one at position i adds (alpha^i, alpha^3i, alpha^5i, 1) to the word's 28-bit syndrome. The syndrome word holds S1 in bits 8:0, S3 in bits 17:9, S5 in bits 26:18 and the parity S0 in bit 27. Field elements are 9-bit vectors in the polynomial basis, with bit k the coefficient of x^k, and alpha = x (value 2). The generator is (x + 1) m1(x) m3(x) m5(x) and the minimum distance is 8.

A nonzero syndrome is decoded as follows. The locator computes

* sigma1 = S1
* D = S1^3 + S3
* if D is nonzero: sigma2 = (S1^2 S3 + S5) / D and sigma3 = D + S1 sigma2
* if D is zero: sigma2 = sigma3 = 0

and the Chien search tests z^3 + sigma1 z^2 + sigma2 z + sigma3 = 0 at z = alpha^i for every position i from 0 to 255. The verifier adds the contributions of the positions found and commits the word only when the sum equals all 28 bits of the syndrome. A word is therefore corrected only when at most three positions add up exactly to its syndrome, so every pattern of up to three errors is corrected and no pattern of four is miscorrected.

Decoding of a frame
-------------------

A frame is decoded in passes that alternate between rows and columns, starting with rows. In a pass, each of the 256 words of the pass's direction is decoded from its syndrome as it stood when the pass began. For a committed word every position found is corrected: the flag at (r, c) is flipped and the crossing word's syndrome is updated with the contribution of the crossing position (in a row pass, column c gets the contribution of position r; in a column pass, row r gets the contribution of position c). The committed word's own syndrome is written as zero. A word whose verification fails is left as it is and counts as failed.

Corrections of a pass only change syndromes of the other direction, so the result of a pass does not depend on the order in which words are decoded or on lane timing.

At the end of pass n (counted from 1) the sequencer applies these rules in order:

1. Clean: pass n read every word as zero, n is at least 2, and pass n - 1 left no failed word. The frame leaves without error.
2. No progress: n is at least 2, pass n read at least one nonzero word and committed no correction. The frame leaves as uncorrectable.
3. Pass limit: n is at least the pass limit. The frame leaves as uncorrectable.
4. Otherwise pass n + 1 starts in the other direction.

The pass limit is the CTRL register's field, taken as 2 when it is below 2, and latched when the frame's first pass starts. The output is always the frame data XOR the flags as they stand when decoding stops.

Slots and data flow
-------------------

Each frame moves through one of two slots, in the order 0, 1, 0, 1 and so on. A slot is a frame buffer in the frame unit (two fakeram_256x128, left and right half) plus, in every lane, one row syndrome SRAM, one column syndrome SRAM (fakeram7_64x28 each) and one flag SRAM (fakeram7_64x256). A slot goes FILL, DECODE, DRAIN and back to FILL. Frames leave in arrival order: the sequencer decodes slots in fill order and drains them in decode order.

Lane L owns rows and columns 64L to 64L + 63. An index's owner is its bits 7:6 and its local address is bits 5:0. Row r's flags are word r[5:0] of lane r[7:6]'s flag SRAM, bit c for column c.

FILL
  The frame unit accepts 512 beats of 128 bits. Beat 2r holds columns 0 to 127 of row r and beat 2r + 1 columns 128 to 255, with in_data bit k the column 128 (beat mod 2) + k. Beats go to the slot's left and right SRAM at address r. After each odd beat the row syndrome goes to lane r[7:6]. Every beat also XORs the row's contribution into the column accumulators of the columns whose bits are set. After the last beat the 256 column syndromes go to the lanes, one per lane per cycle, in 64 cycles, and the accumulators are cleared. The input is not ready during that transfer. On the first beat of a frame the frame unit raises fill_start, and each lane clears its flag SRAM of that slot (64 writes of zero).

DECODE
  The sequencer starts passes in all lanes at once. In a pass the lane's word reader reads its 64 words of the pass's direction, one per cycle, and drops zero words. A nonzero word goes through the locator, the Chien search (CHIEN_WIDTH positions per cycle, so 256 / CHIEN_WIDTH cycles a word) and the verifier. A verified word commits its corrections one per cycle and writes its own syndrome as zero.

DRAIN
  The output stage reads the slot row by row, requests each row's flags from the owner lane, XORs each beat with its half of the flags and sends it with out_last on beat 511 and out_error on that beat when the frame is uncorrectable or had a framing error.

Framing
-------

A frame ends at in_last or at beat 511, whichever comes first. A frame that ends early is padded with zero beats up to beat 511. When beat 511 arrives without in_last, later beats are taken and dropped up to and including the next in_last. Both cases count one framing error, and out_error is raised on that frame's last output beat, so the stream realigns at the next in_last.

Corrections and the crossbar
----------------------------

A correction at (r, c) is carried as the 16-bit index {r, c} (row in bits 15:8, column in bits 7:0).

* Row pass: the flag is local to the decoding lane, which does one read-modify-write of flag word r per committed row. The crossing column word belongs to lane c[7:6]; that lane XORs position_syndrome(r) into column syndrome c[5:0].
* Column pass: the flag and the crossing row word belong to lane r[7:6], which flips flag (r, c) through its flag queue and XORs position_syndrome(c) into row syndrome r[5:0].

An update for the decoding lane itself stays inside the lane. An update for another lane leaves on xb_out_index, is registered once in the top, and arrives on the destination's xb_in port. Input k (k = 0, 1, 2) of lane L carries updates from lane (L + 1 + k) mod 4. The top routes by the pass direction: bits 7:6 of the index in a row pass, bits 15:14 in a column pass.

Each lane's crossing syndrome SRAM does one read-modify-write at a time: the read, then in the next cycle the write of the read data XOR the merged delta. Pending updates wait in a merge buffer keyed by address, so updates to one word merge into one write, and the write cycle's XOR compares the incoming address with the address being written to forward it. Flag flips of a column pass go through their own read-modify-write queue on the flag SRAM, and flips into one row word merge there. When either the merge buffer or the flag queue can no longer absorb every update that might still be in flight (four sources over the busy and hold round trip), the lane raises xb_busy. The top ORs the lanes' xb_busy into xb_hold for every lane, and a lane with xb_hold high commits nothing. Uncontended, a correction reaches the crossing SRAM's write within 6 cycles of its own commit: commit, lane output register, crossbar register, lane input register, SRAM read, write.

Pass completion
---------------

A lane's internal done is true when its reader has read all 64 words of the pass and its locator, Chien search, verifier, commit stage, output register, input registers, merge buffer, flag queue and pending SRAM writes are all empty. pass_done is that signal through exactly one output register, and pass_nonzero, pass_failed and pass_corrections are valid with it. pass_done falls no later than the second cycle after pass_start is seen at the lane's port.

The sequencer registers each lane's pass_done once more, and registers the crossbar register's emptiness twice, so that both describe the same cycle. It ends the pass at the first cycle, at least six cycles after pass_start, in which all four lanes are done and the crossbar was empty in that same cycle. No update of a pass can then still be in flight, since only a lane that is not done can create one.

Throughput
----------

A slot spends 576 cycles in FILL (512 beats and the 64-cycle column syndrome transfer), D cycles in DECODE and 512 cycles in DRAIN when the sink is always ready. The input, the lanes and the output each serve one slot at a time while the two slots alternate, so the frame period is

  max(576, (576 + D + 512) / 2) cycles

for D up to 1,088 cycles, beyond which decoding alone would set the period. A frame carries 65,536 bits, so the sustained rate of 64 Gb/s is a period of 1,024 cycles at 1.0 GHz, which allows D up to 960 cycles.

With 48 random errors a lane sees about 12 errored rows in the first row pass, and the busiest lane about 16. At CHIEN_WIDTH = 32, D is then near 8 x 16 + 48 + 64 + 60 = 300 cycles: the Chien search of the busiest lane's errored rows, one commit cycle for each correction, the column pass that reads all 64 words as zero, and about 60 cycles of pipeline and pass-end latency. The period is then near 700 cycles. At CHIEN_WIDTH = 16, D is near 430 cycles. These are estimates. The testbench's sustained workload measures the period, and the specification's limit of 1,024 cycles applies to that measured figure.

Partition interfaces
--------------------

Every partition port is registered at the boundary inside the partition. The top wires partition to partition without registers, except for the crossbar, the pass control and the stream slices. The port lists are those of the partitions' RTL, and their groups and budgets are given under Port timing.

Lane syndrome load
  syn_valid writes syn_data to the row (syn_column = 0) or column syndrome SRAM of slot syn_slot at syn_addr. At most one write per cycle, never refused.

Lane flag read
  flag_req asks for flag word flag_req_addr of slot flag_req_slot. flag_valid is high exactly 3 and 4 cycles after flag_req at the lane's ports, with columns 0 to 127 of the row on the first cycle and 128 to 255 on the second. At most one request every two cycles. Requests only address a slot in DRAIN, whose flag SRAM nothing else uses.

Lane pass control
  fill_start with fill_slot starts the flag clear of that slot. pass_start is a one-cycle pulse with pass_slot and pass_column (0 for rows). pass_done, pass_nonzero (some word was read nonzero), pass_failed (some word failed verification) and pass_corrections (corrections committed, at most 192) are levels that hold until the next pass_start.

Frame unit slot handshakes
  fill_start and fill_slot pulse on a frame's first beat. fill_done pulses with fill_done_slot and fill_error when the last column syndrome of the slot has left. drain_start pulses with drain_slot and drain_error (the frame is uncorrectable); the sequencer sends it only while no drain is in progress. drain_done pulses after the last beat has been taken by the sink, and the slot is then free for FILL.

Clocks, modes and resets
------------------------

=========  =======  ==========  ==========  =====================================
clock      port     functional  scan shift  domain
=========  =======  ==========  ==========  =====================================
core       clk      1.0 ns      10 ns       every partition and the top's core logic
fabric     hclk     2.0 ns      10 ns       AHB-Lite slave and register file
=========  =======  ==========  ==========  =====================================

The clocks are asynchronous. Modes are func (scan_en = 0, test_mode = 0) and shift (scan_en = 1, test_mode = 1).

Both resets are active low and synchronous in use; no flip-flop has an asynchronous clear or set.

rst_n is synchronized to clk on both edges by a two-stage synchronizer in the top, whose output is registered once more and distributed to the top's core logic and to each partition's rst_n port, where it is registered again. In test_mode the synchronizer is bypassed so that rst_n drives the reset directly. Every output of the core domain (in_ready, out_valid and the rest) changes only at a clk edge. in_ready and out_valid are low from the first clk edge at which the logic behind them is in reset until it has left reset and the core holds a configuration received after that reset. Every clock-gate enable is ORed with its domain's reset and with scan_en, so that reset reaches every gated register. rst_n must stay low for at least 16 clk cycles.

hresetn is released synchronously to hclk by the fabric, as AHB-Lite requires, and the fabric domain uses it directly as a synchronous reset. While it is low, hreadyout is high, hresp is OKAY and transfers are ignored. hresetn must stay low for at least 4 hclk cycles.

Configuration and status cross between the clocks in a handshake loop that runs all the time. The fabric side holds the configuration stable and toggles a request. The core side, two stages after seeing it, takes the configuration, loads its status snapshot and toggles an acknowledgement. The fabric side, two stages after seeing that, takes the snapshot, loads the configuration again and toggles the next request. The core applies a configuration only when two successive transfers agree. A reset of either side alone therefore ends with the configuration sent again and the snapshot refreshed within two loops, with no write needed.

A reset of one domain alone:

* rst_n alone: every frame in the decoder is dropped and both slots are freed. An output frame stops where it is, without out_last. Input beats after reset start a new frame, so a source that carries on mid-frame gives one short frame with a framing error, and the stream realigns at its in_last. The core's counters and event bits clear. The fabric registers keep their values.
* hresetn alone: the fabric registers return to their reset values and IRQ_STATUS clears. The core keeps decoding and receives the default configuration within two loops. Frames that start their first pass before then use the configuration that the core held.

Port timing
-----------

Every port budget counts from the mean arrival of the port's clock at the registers behind the ports, not from the clock pin. clk reaches those registers about 550 ps after the clk pin, so the neighbours that drive and receive the streams must be clocked with the same latency. Counted from the pin instead, out_data would have to be valid 520 ps after clk and in_ready 470 ps after it, which the insertion alone exceeds, and every input would need about 550 ps of hold delay. The sign-off timing check places the port delays against the mean arrival in the same way, and its clock check holds every port register near that mean.

In the tables, outside is the largest input or output delay that a neighbour takes, and inside is what is left for the block after the 30 ps of setup uncertainty. The smallest outside delay is 0 at every port, so hold at an input also counts from the mean arrival.

=======================================================  =====  =======  ========
top ports                                                clock  outside  inside
=======================================================  =====  =======  ========
in_valid, in_data, in_last, in_ready                     clk    500 ps   470 ps
out_valid, out_data, out_last, out_error, out_ready      clk    450 ps   520 ps
AHB-Lite inputs and outputs, irq                         hclk   800 ps   1170 ps
every port in shift mode                                 both   3.0 ns   6.97 ns
=======================================================  =====  =======  ========

rst_n has no budget, because it enters the reset synchronizer. scan_en and test_mode are constant in each mode.

A partition port gives 65% of the period to the outside and 35% to the inside, in both modes. In func mode a partition therefore has 320 ps for the path between a port and its boundary register. A path from one partition's port register to another's, with no register in the top between them, is left 1000 - 30 - 2 x 320 = 330 ps for the top's wires and buffers, of which the top plans 300 ps and keeps 30 ps for the flat check. A path from or to a top register gives the top 650 ps less its own register's timing. Each partition's budgets count from the mean arrival of clk at its own port registers. These means are equal within the tap and tree matching given under Clock distribution, so the budgets of two levels add up in flat timing.

==========================  ===============================  =================
partition interface         between                          register in top
==========================  ===============================  =================
syndrome load, flag read    frame unit and each lane         none
crossbar                    lane and lane                    crossbar register
pass control, fill_start    sequencer and each lane          yes
slot handshakes             frame unit and sequencer         yes
in_* and out_* streams      frame unit and top ports         register slices
scan_in, scan_out           partition and top pins           none
==========================  ===============================  =================

Test
----

Full scan with ASAP7 SDFH flip-flops swapped in after the floorplan and stitched by location after the first global placement. Chains never cross a clock domain or a partition edge. Each lane has 2 chains, the frame unit 8 and the top 2 (one for clk, one for hclk), brought out to scan_in and scan_out in this order: lanes 0 to 3 in bits 7:0, the frame unit in bits 15:8, the top's core chain in bit 16 and its fabric chain in bit 17. In RTL the scan outputs are tied low. Clock gates take scan_en as their test enable.
