Spurfowl-ECC specification
==========================

Spurfowl-ECC decodes product-code frames for an enterprise SSD controller. A frame is an array of 256 rows by 256 columns. Every row and every column is a word of one (256, 228) code, the even-weight subcode of the three-error BCH code over GF(2^9) with primitive polynomial x^9 + x^4 + 1, shortened to positions 0 to 255. The decoder is built in ASAP7 for a 1.0 GHz core clock, and in a second speed grade for 1.2 GHz (Speed grade 1200), as five hardened partitions (one frame unit and four identical lanes) under a top level that holds the glue logic and a scripted H-tree.

Levels and names
----------------

==========  =========  ==================  =============  ============  ==============  ===================================
level       module     instances           planned cells  placed cells  first estimate  SRAMs
==========  =========  ==================  =============  ============  ==============  ===================================
lane        ecc_lane   u_lane0 to u_lane3  13,400 each                  19,000 each     4 fakeram7_64x28, 2 fakeram7_64x256
frame unit  ecc_frame  u_frame             35,300                       24,000          4 fakeram_256x128
top         ecc_top    one                 3,200 own      4,889         10,000 own      none of its own
==========  =========  ==================  =============  ============  ==============  ===================================

Lane L is instance u_laneL, with lane_id tied to L. The planned cells are the first synthesis at the SS corner, which corrected the first estimates. The lane came to 10,160, 11,153 and 12,502 cells at CHIEN_WIDTH 16, 32 and 64, so the sizing parameter is set to 64, the value nearest the first estimate, and the lane is still 30% below it. The frame unit is above its estimate because its column accumulators alone are 256 x 28 = 7,168 scan flip-flops, and each bit synthesizes to a flip-flop and three small cells, since the kit's flip-flops have only an inverted output and synthesis keeps each register's polarity. The top's own logic is the reset synchronizer, the register file, the crossings, the sequencer, the crossbar register and the stream slices, about 3,200 cells. Together the unique logic is about 52,000 cells against the first estimate of 53,000, and as placed, with taps, port buffers and scan, the decoder holds about 107,000 cells and 28 SRAMs.

CHIEN_WIDTH, a constant in ecc_pkg, is the number of positions that a lane's Chien search tests per cycle. It can be 16, 32 or 64 and is 64. It is a package constant rather than a module parameter because a hardened partition takes no parameter override. A nonzero word holds the Chien search for 256 / CHIEN_WIDTH cycles (the word time, 4 cycles at 64), and a zero word costs the reader one cycle.

Placed size of the top
~~~~~~~~~~~~~~~~~~~~~~

The top's layout holds more than its synthesized logic. Its buses run between partitions that stand up to 210 um apart, and wires that long need repeaters at 1.0 GHz. The hold cells, the port buffers and the clock cells of the H-tree and of the register groups come in addition. The placed cells in the table of levels are the sum of these, and the top's layout is held to that figure. Synthesized netlists, and the layouts of the partitions, are held to 1.5 times their planned cells.

A bit whose driver stands L um from its farthest load needs ceil(L / s) - 1 repeaters, where s is the mean distance between repeaters on the top's buses of 100 um or more, taken on the path from the driver to the farthest load in the routed top. That spacing is 37.2 um. A net with more than 64 loads (scan_en) needs one repeater more for every 64 loads. Lengths are Manhattan distances between pins, on the partitions' edges and at the top cells' places.

==========================================  =====  ===========  =========
interface                                   bits   mean length  repeaters
==========================================  =====  ===========  =========
flag data, lanes to frame unit              512    13 um        0
crossbar, lanes to crossbar and back        144    91 um        275
pass control, xb_busy and xb_hold           52     91 um        111
frame unit to lanes and sequencer           189    17 um        20
corrected data, frame unit to output slice  263    16 um        1
scan and test                               38     80 um        86
reset                                       2      131 um       9
top logic and its ports                     3,164  4 um         108
all                                                             610
==========================================  =====  ===========  =========

============================  =====
item                          cells
============================  =====
synthesized logic, planned    3,200
repeaters                     610
hold cells                    471
port buffers                  348
clock cells                   254
tie cells                     6
placed cells                  4,889
============================  =====

These figures are generated by scripts/top_repeaters.py from the routed top, and the script also prints them bus by bus. The hold, port, clock and tie cells are counted in the same layout. A layout of the top may hold a tenth more than its placed cells, because the repeaters are counted at a mean spacing.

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
  The frame unit accepts 512 beats of 128 bits. Beat 2r holds columns 0 to 127 of row r and beat 2r + 1 columns 128 to 255, with in_data bit k the column 128 (beat mod 2) + k. Beats go to the slot's left and right SRAM at address r. After each odd beat the row syndrome goes to lane r[7:6]. Every beat also XORs the row's contribution into the column accumulators of the columns whose bits are set. After the last beat the 256 column syndromes go to the lanes, one per lane per cycle, in 64 cycles, and the accumulators are cleared. The input is not ready during that transfer. On the first beat of a frame the frame unit raises fill_start, and each lane clears its flag SRAM of that slot (64 writes of zero). The first column syndrome leaves in the cycle after the last row syndrome, and fill_done leaves with the last column syndrome, so a frame whose beats arrive every cycle holds the input for 576 cycles. After rst_n the input stays not ready for 64 cycles while the same shift clears the accumulators.

DECODE
  The sequencer starts passes in all lanes at once. In a pass the lane's word reader reads its 64 words of the pass's direction, one per cycle, and drops zero words. A nonzero word goes through the locator, the Chien search (CHIEN_WIDTH positions per cycle, so 256 / CHIEN_WIDTH cycles a word) and the verifier. A verified word commits its corrections one per cycle and writes its own syndrome as zero.

DRAIN
  The output stage reads the slot row by row, requests each row's flags from the owner lane, XORs each beat with its half of the flags and sends it with out_last on beat 511 and out_error on that beat when the frame is uncorrectable or had a framing error. Rows are requested every second cycle while the output buffer has room for both beats of the row, so a sink that is always ready receives one beat per cycle.

Framing
-------

A frame ends at in_last or at beat 511, whichever comes first. A frame that ends early is padded with zero beats up to beat 511. When beat 511 arrives without in_last, later beats are taken and dropped up to and including the next in_last. Both cases count one framing error, and out_error is raised on that frame's last output beat, so the stream realigns at the next in_last. The dropped beats are taken only while the next slot is free, like the beats of a frame.

Corrections and the crossbar
----------------------------

A correction at (r, c) is carried as the 16-bit index {r, c} (row in bits 15:8, column in bits 7:0).

* Row pass: the flag is local to the decoding lane, which does one read-modify-write of flag word r per committed row. The crossing column word belongs to lane c[7:6]; that lane XORs position_syndrome(r) into column syndrome c[5:0].
* Column pass: the flag and the crossing row word belong to lane r[7:6], which flips flag (r, c) through its flag queue and XORs position_syndrome(c) into row syndrome r[5:0].

An update for the decoding lane itself stays inside the lane. An update for another lane leaves on xb_out_index, is registered once in the top, and arrives on the destination's xb_in port. Input k (k = 0, 1, 2) of lane L carries updates from lane (L + 1 + k) mod 4. The top routes by the pass direction: bits 7:6 of the index in a row pass, bits 15:14 in a column pass.

Each lane's crossing syndrome SRAM does one read-modify-write at a time: the read, then in the next cycle the write of the read data XOR the merged delta. Pending updates wait in a merge buffer keyed by address, so updates to one word merge into one write, and the write cycle's XOR compares the incoming address with the address being written to forward it. Flag flips of a column pass go through their own read-modify-write queue on the flag SRAM, and flips into one row word merge there. When either the merge buffer or the flag queue can no longer absorb every update that might still be in flight (four sources over the busy and hold round trip), the lane raises xb_busy. The top ORs the lanes' xb_busy into xb_hold for every lane, and a lane with xb_hold high commits nothing. Uncontended, a correction reaches the crossing SRAM's write within 6 cycles of its own commit: commit, lane output register, crossbar register, lane input register, SRAM read, write.

In each lane the merge buffer is a queue of 32 entries, each holding the local address of the crossing word and the position whose contribution is added. In a column pass an entry also stands for the flag flip at that row and position, so the flag queue shares the merge buffer's entries and both SRAMs of the row are updated in the same cycles. The read-modify-write takes the oldest entry and keeps its word open while the next entries are for the same word, so a run of updates to one word, and the flips of one committed row in a row pass, cost one read and one write. xb_busy is the registered result of the queue's entries plus the valid input registers reaching 14. After that decision, and beyond the input registers, at most 18 more updates can enter (the three remote sources for five cycles, the local source for three) while at least three entries leave, so the queue never holds more than 32.

Pass completion
---------------

A lane's internal done is true when its reader has read all 64 words of the pass and its locator, Chien search, verifier, commit stage, output register, input registers, merge buffer, flag queue and pending SRAM writes are all empty. pass_done is that signal through exactly one output register, and pass_nonzero, pass_failed and pass_corrections are valid with it. pass_done falls no later than the second cycle after pass_start is seen at the lane's port.

The sequencer registers each lane's pass_done once more, and registers the crossbar register's emptiness twice, so that both describe the same cycle. It ends the pass at the first cycle, at least six cycles after pass_start, in which all four lanes are done and the crossbar was empty in that same cycle. No update of a pass can then still be in flight, since only a lane that is not done can create one.

Frame sequencer
---------------

The sequencer keeps two queues of at most two entries. fill_done appends fill_done_slot to the decode queue. When no frame is in decode, the sequencer takes the oldest slot of that queue, latches the pass limit that the core holds (2 when it is below 2) and starts the frame's first pass. A pass starts with a registered one-cycle pulse of pass_start, with pass_slot and pass_column, to all four lanes. The next pass of a frame starts in the cycle after the end of the pass before it. The first pass of the next frame starts at the earliest two cycles after the end of the last pass of the frame before, and the lanes are then still done, since nothing has started them.

The lanes' pass_nonzero, pass_failed and pass_corrections are registered together with pass_done, and the stop rules of the section on decoding of a frame are applied at the end of each pass. When a frame stops, its slot goes to the drain queue, marked uncorrectable unless the clean rule stopped it. The oldest entry leaves the drain queue as a registered pulse of drain_start, with drain_slot and drain_error (uncorrectable), in a cycle in which no drain is in progress. A drain is in progress from drain_start until drain_done, which frees the slot.

The crossbar holds one register per source lane, valid and index, loaded every cycle from xb_out_valid and xb_out_index. Its destination is index bits 7:6 in a row pass and bits 15:14 in a column pass. xb_hold is the OR of the four xb_busy, registered once in the top.

An assertion in the top checks that at every pass_start every crossbar register is empty and every lane holds pass_done. It is off while the rst_n port is low, because the registers behind the synchronizer hold any value until the reset has reached them.

============================  ========================================================================
counter or event              counts or sets when
============================  ========================================================================
FRAMES                        a beat with out_last is taken at the output port
UNCORRECTABLE, event bit 0    such a beat belongs to a frame drained with drain_error
FRAMING, event bit 1          fill_done comes with fill_error
CORRECTED                     a pass ends, by the sum of the four pass_corrections, two cycles later
============================  ========================================================================

STATUS busy is high while some slot lies between its fill_start and its drain_done.

Throughput
----------

A slot spends 576 cycles in FILL (512 beats and the 64-cycle column syndrome transfer), D cycles in DECODE and 512 cycles in DRAIN when the sink is always ready. The input, the lanes and the output each serve one slot at a time while the two slots alternate, so the frame period is

  max(576, (576 + D + 512) / 2) cycles

for D up to 1,088 cycles, beyond which decoding alone would set the period. A frame carries 65,536 bits, so the sustained rate of 64 Gb/s is a period of 1,024 cycles at 1.0 GHz, which allows D up to 960 cycles.

With 48 random errors a lane sees about 12 errored rows in the first row pass, and the busiest lane about 16. At CHIEN_WIDTH = 32, D would be near 8 x 16 + 48 + 64 + 60 = 300 cycles: the Chien search of the busiest lane's errored rows, one commit cycle for each correction, the column pass that reads all 64 words as zero, and about 60 cycles of pipeline and pass-end latency, so the period would be near 700 cycles. At the chosen CHIEN_WIDTH = 64 the Chien term halves and D is near 4 x 16 + 48 + 64 + 60 = 240 cycles, with the period still set by FILL and DRAIN near 670 cycles. At CHIEN_WIDTH = 16, D is near 430 cycles. These are estimates. The testbench's sustained workload (+test=workload, 16 frames of 48 random errors with the sink always ready) measures the period as the mean spacing of the frames' last output beats from the fifth frame to the sixteenth, and the limit of 1,024 cycles applies to that figure.

Partition interfaces
--------------------

Every partition port is registered at the boundary inside the partition. The top wires partition to partition without registers, except for the crossbar, the pass control and the stream slices. The port lists are those of the partitions' RTL, and their groups and budgets are given under Port timing.

Lane syndrome load
  syn_valid writes syn_data to the row (syn_column = 0) or column syndrome SRAM of slot syn_slot at syn_addr. At most one write per cycle, never refused.

Lane flag read
  flag_req asks for flag word flag_req_addr of slot flag_req_slot. flag_valid is high exactly 3 and 4 cycles after flag_req at the lane's ports, with columns 0 to 127 of the row on the first cycle and 128 to 255 on the second. At most one request every two cycles. Requests only address a slot in DRAIN, whose flag SRAM nothing else uses.

Lane pass control
  fill_start with fill_slot starts the flag clear of that slot. pass_start is a one-cycle pulse with pass_slot and pass_column (0 for rows). pass_done, pass_nonzero (some word was read nonzero), pass_failed (some word failed verification) and pass_corrections (corrections committed, at most 192) are levels that hold until the next pass_start. pass_done is low while the lane is in reset and high from the second cycle after rst_n rises at the lane's port, with the other three zero, until the first pass_start.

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

rst_n is synchronized to clk on both edges by a two-stage synchronizer in the top, whose output is registered once more and distributed to the top's core logic and to each partition's rst_n port, where it is registered again. In test_mode the synchronizer is bypassed so that rst_n drives the reset directly. Every output of the core domain (in_ready, out_valid and the rest) changes only at a clk edge. In each stream slice, in_ready and out_valid, and the frame unit's in_valid and out_ready, are the handshake registers ANDed with the registered core reset, so they are low from the clk edge at which that reset is asserted, the third after rst_n falls (the first in test_mode), until the logic behind them has left reset and the core holds a configuration received after that reset. The frame unit enters reset one edge later, so no beat moves into or out of it while it is in reset. Release 1.0 lowered them one edge later, at the edge at which the slices are cleared, so a beat could move into a slice in reset and was lost. Every clock-gate enable is ORed with its domain's reset and with scan_en, so that reset reaches every gated register. The core's status copy for the handshake loop is the one exception, described below. rst_n must stay low for at least 16 clk cycles (19 in grade 1200). This covers the four edges of the reset path to the partitions' own reset registers, the clock-gate latches, and a step of the fabric side that began before the reset, which ends within 5 hclk cycles of the acknowledge it answers and so before the core side can step again.

hresetn is released synchronously to hclk by the fabric, as AHB-Lite requires, and the fabric domain uses it directly as a synchronous reset. From the first hclk edge at which it is low, hreadyout is high, hresp is OKAY and transfers are ignored. A transfer whose address phase is in the first cycle after it rises completes normally. hresetn must stay low for at least 4 hclk cycles. When both resets fall together, as at power-up, that is also long enough for the core's acknowledge, known from the fourth clk edge, to pass the fabric side's synchronizer before the fabric side leaves reset.

Control outputs are never unknown once their reset has acted, even from an unknown state. At the top, in_ready and out_valid are known from the third clk edge after rst_n falls, out_last and out_error from the sixth (the output slice loads them from the frame unit), and hreadyout, hresp and irq from the first hclk edge after hresetn falls. A partition's control outputs are known from the second clk edge after its own rst_n port falls, which is the fifth after rst_n falls at the top.

Configuration and status cross between the clocks in a handshake loop that runs all the time. The fabric side holds a request toggle and the core side an acknowledge toggle. Each reaches the other clock through a two-stage synchronizer, and both reset to 0.

* The fabric side steps in the cycle in which the synchronized acknowledge equals its request. It takes the core's status copy into the snapshot registers and the copied event bits into a register of their own, loads CTRL bits 3:0 into the configuration that it holds for the core, and toggles the request. The held configuration does not change again until the next step. In the cycle after the step the taken event bits are ORed into IRQ_STATUS, so an event is set in IRQ_STATUS, and irq follows, one hclk cycle after the snapshot taken with it.
* The core side steps in the cycle in which the synchronized request differs from its acknowledge, but never while it is in reset. It samples the held configuration, loads its status copy and sets the acknowledge equal to the request. The copy holds busy, the applied pass limit, the configured bit, the four counters and the two event bits (uncorrectable frame sent, framing error). The event bits are sticky in the core, and a step copies and clears them, so an event in the step's own cycle goes into that copy.
* The core applies a configuration, and counts as configured, in the second cycle after a step whose sample equals the sample of the step before it.

The status copy has no reset, so that a core reset never changes it while the fabric side may be taking it, and its clock gate opens for a load alone. Its event bits do clear with rst_n, so that a copy that the fabric side takes again after a core reset repeats no event. That clear can fall in the hclk cycle in which the fabric side takes them, so each event bit is taken by exactly one hclk register, and IRQ_STATUS, irq and the read data of IRQ_STATUS all follow from it. An event that a core reset clears while it is taken is therefore either set in IRQ_STATUS or lost with the core's reset, and irq, IRQ_STATUS and a read agree in every cycle. The fabric side takes no snapshot at its first step after hresetn, because that step answers no request of its own and the copy may be older than the reset. A configuration that hresetn changes without a request toggle can be sampled half-changed by the core, and the rule of two agreeing samples discards it.

One loop takes 3 to 5 hclk cycles (6 to 10 ns), the last cycle only when a synchronizer stage resolves late. A reset of either side alone therefore ends with the configuration sent again and the snapshot refreshed within two loops, with no write needed.

=========================================  ==========================  ========
after                                      the core holds              at most
=========================================  ==========================  ========
rst_n rises, rst_n alone                   the configuration of CTRL   25 ns
hresetn rises, hresetn alone               the default configuration   22 ns
both resets, counted from the later rise   the default configuration   25 ns
the data phase of the last CTRL write      the value written           32 ns
=========================================  ==========================  ========

The bounds after a reset hold when CTRL is not written with another value in that time. They count the reset path (3 clk cycles for rst_n), two loops and the 2 clk cycles of the agreement. A write that changes CTRL restarts the wait, since the two samples must agree. The fabric side takes CTRL at its next step, up to a loop after the write, and two loops and the agreement follow, so the core holds the value written, and is configured, at most 32 ns after the write's data phase, or at the bound after the reset if that comes later. in_ready rises in the cycle after the core is configured.

A reset of one domain alone:

* rst_n alone: every frame in the decoder is dropped and both slots are freed. An output frame stops where it is, without out_last or out_error, and out_valid falls at the third clk edge whether or not its beat has moved, so a sink that is not reset with the decoder drops its open frame when rst_n is asserted. Input beats after reset start a new frame, so a source that carries on mid-frame gives one short frame with a framing error, and the stream realigns at its in_last. The core's counters and event bits clear. The fabric registers keep their values.
* hresetn alone: the fabric registers return to their reset values and IRQ_STATUS clears. The core keeps decoding and receives the default configuration within two loops. Frames that start their first pass before then use the configuration that the core held.

Port timing
-----------

Every port budget counts from the mean arrival of the port's clock at the registers behind the ports, not from the clock pin. clk reaches those registers about 570 ps after the clk pin, so the neighbours that drive and receive the streams must be clocked with the same latency. Counted from the pin instead, out_data would have to be valid 520 ps after clk and in_ready 470 ps after it, which the insertion alone exceeds, and every input would need about 570 ps of hold delay. The sign-off timing check places the port delays against the mean arrival in the same way, and its clock check holds every port register near that mean.

In the tables, outside is the largest input or output delay that a neighbour takes, and inside is what is left for the block after the 30 ps of setup uncertainty. The smallest outside delay is 0 at every port, so hold at an input also counts from the mean arrival.

=======================================================  =====  =======  ========
top ports                                                clock  outside  inside
=======================================================  =====  =======  ========
in_valid, in_data, in_last, in_ready                     clk    500 ps   470 ps
out_valid, out_data, out_last, out_error, out_ready      clk    450 ps   520 ps
AHB-Lite inputs and outputs, irq                         hclk   800 ps   1170 ps
every port in shift mode                                 both   3.0 ns   6.97 ns
=======================================================  =====  =======  ========

rst_n has no budget against the clock, because it enters the reset synchronizer, and its path to the synchronizer's first stage is bounded to one clk period in func mode and keeps the 3.0 ns budget in shift mode. hresetn takes the AHB-Lite inputs' budget. scan_en and test_mode are constant in each sign-off mode, and the layout's own constraints give them and the scan ports a 500 ps budget so that their wires are repaired like the rest.

A partition port gives 65% of the period to the outside and 35% to the inside, in both modes. In func mode a partition therefore has 350 ps, or 320 ps after the uncertainty, for the path between a port and its boundary register. A path from one partition's port register to another's, with no register in the top between them, is left 1000 - 30 - 2 x 320 = 330 ps for the top's wires and buffers, of which the top plans 300 ps and keeps 30 ps for the flat check. A path from or to a top register gives the top 650 ps less its own register's timing. Each partition's budgets count from the mean arrival of clk at its own port registers. These means are equal within the tap and tree matching given under Clock distribution, so the budgets of two levels add up in flat timing.

==========================  ===============================  =================
partition interface         between                          top register
==========================  ===============================  =================
syndrome load, flag read    frame unit and each lane         none
fill_start, fill_slot       frame unit and each lane         none
crossbar, xb_busy, xb_hold  lane and lane                    crossbar register
pass_* ports                sequencer and each lane          yes
slot handshakes             frame unit and sequencer         yes
in_* and out_* streams      frame unit and top ports         register slices
scan_in, scan_out           partition and top pins           none
==========================  ===============================  =================

Floorplan
---------

The frame unit and the top logic form a spine from north to south in the middle of the die, with two lanes on each side whose ports face it across a channel. Frame input, AHB-Lite, the clocks and the resets enter on the north edge next to the top logic, and corrected data leaves on the south edge.

==========  ==================  ===========  ===========  ==========================
block       outline             utilization  orientation  place
==========  ==================  ===========  ===========  ==========================
u_lane0     about 88 x 88 um    52%          R0           north-west
u_lane1     about 88 x 88 um    52%          MX           south-west
u_lane2     about 88 x 88 um    52%          MY           north-east
u_lane3     about 88 x 88 um    52%          R180         south-east
u_frame     about 99 x 198 um   54%          R0           spine, below the top logic
top logic   about 95 x 25 um                              north end of the spine
die         about 300 x 235 um
==========  ==================  ===========  ===========  ==========================

The outlines frozen with the RTL are 87.48 x 87.48 um for a lane, 98.28 x 196.56 um for the frame unit and 297.216 x 210.06 um for the die. The die came out about 25 um lower than planned, because the top logic's strip at the north end of the spine is sized for its 3,200 planned cells at half density, about 8 um high, and the channels and the strips north of the lanes take what the clock trees and repairs add.

Utilization is standard-cell area, taps and clock tree included and fill and decap not, over the core area that the macros and their keep-outs leave, measured on the routed partition. The outlines are the first estimate. They are set from the first synthesis and frozen with the RTL. Every channel, between a lane and the spine and between the two lanes of a side, is plain and at most 12 um wide.

The outlines follow from the cell and SRAM areas:

* Lane: the placed cells and taps of the first synthesis take about 2,000 um2, and the clock tree, hold buffers and timing repair add about 3%, so the routed lane's 2,060 um2 at 52% needs 3,960 um2 of rows. The six SRAMs take 3,460 um2 and their keep-outs about 260 um2, which gives a square of 87.5 um. The flag SRAMs side by side, 66.5 um, fit across it with their channel.
* Frame unit: the 2:1 outline of 99 x 198 um is 19,600 um2. The four SRAMs take 5,620 um2 and their keep-outs and pin-escape strips about 1,900 um2, which leaves 12,000 um2 for the expected 6,500 um2 of cells at 54%.
* Die: across, two lanes, the spine and two channels make 2 x 87.5 + 99 + 2 x 12 = 298 um. Down, the top logic, the frame unit and about 12 um for the output register slice and the core margins make 25 + 198 + 12 = 235 um. The two lanes of a side and their channel, 187 um, fit beside the spine.

The lane is described in its R0 orientation, in which u_lane0 stands. The two flag SRAMs (fakeram7_64x256, 33.25 x 46.8 um) stand in the north-west and north-east corners. Their pins all lie on one side on M4, and the west one is mirrored so that the pins of both face each other across a channel of about 21 um. The same bit of the two SRAMs then has its read and write pins at the same height, so the slot muxes of the read data and the shared write data sit in the channel beside their pins, and only the selected read word, the flag output and the write data leave it, about 640 wires instead of the 1,024 pins. The channel's rows, 19 um long, also take the hold buffers that the SRAM inputs need at every corner. With both SRAMs facing east instead, all 1,024 pins escape through two strips of 10 to 16 um, and global routing overflows there. The four syndrome SRAMs (fakeram7_64x28, 14.63 x 6 um) stand in a column on the west edge under the west flag SRAM, 0.48 um apart, mirrored the same way, with their pins toward the decoder and the merger. Stacked without a gap, the wire to the lowest read pin of one would come too near the metal of the next. The decoder and the merger fill the rest of the lane. Every port lies on the east edge below the flag SRAMs, whose east one stands at that edge.

In the frame unit the four fakeram_256x128 (16.72 x 84 um) form a 2 x 2 block of about 33 x 168 um in the middle, slot 0 to the north and the left halves to the west, with 0.48 um between the slots for the same reason as in the lane's column. The west pair stands R0 and the east pair is mirrored, so that every SRAM's pins face outward. The column accumulators for columns 0 to 127 lie west of the block, beside lanes 0 and 1, and those for columns 128 to 255 east of it, beside lanes 2 and 3. The input stage and the row syndrome unit lie at the north edge and the output stage at the south edge.

=====================  ====================================================================
edge                   pins
=====================  ====================================================================
die, north             clk, rst_n, hclk, hresetn, in_*, AHB-Lite, irq, scan_en, test_mode,
                       scan_in, scan_out
die, south             out_*
lane (R0), east        every port, below the flag SRAMs, with the crossbar and pass
                       control at the south end, toward the die's centre line
frame unit, north      in_*, slot handshakes, fill_start, fill_slot, test ports
frame unit, south      out_*
frame unit, west       lane 0 ports on the north half, lane 1 ports on the south half
frame unit, east       lane 2 ports on the north half, lane 3 ports on the south half
=====================  ====================================================================

Each syndrome and flag port of a lane stands on the frame unit's edge opposite the lane's port of the same name, within one M4 track of the height at which the top's floorplan places the lane, so that every bit crosses its channel straight and no two bits cross. The frame unit's floorplan reads these heights from the lane's abstract and the top's floorplan, so the frame unit is laid out again whenever the lane's pins move. The output slice's registers are kept below the frame unit in a region that spans the frame unit's out pins and the out ports, with 4 um to either side, and is widened only where its registers would otherwise take more than 30% of its rows.

Each partition's clock pin stands at its centre, where the top's tap reaches it.

Routing layers
--------------

Partitions route signals up to M6 and the top up to M7. M8 and M9 carry only the top's power straps. M6 runs east to west and M7 north to south, both at a 64 nm pitch.

Over every partition the top keeps a third of the M6 tracks. They lie in stripes of 28 tracks, one every 5.4 um (28 x 64 nm is a third of 5.4 um), centred on the partition's middle so that mirrored copies keep them. The partition places neither wires nor straps in a stripe, and its LEF abstract leaves the stripes free. The top's east-west wires over a partition use these stripes, and its north-south wires use M7. The frame unit, 198 um high, leaves about 1,030 such tracks, against at most 4 x (17 + 51 + 2 + 16) = 344 east-west wires of the lanes' crossbar, busy and hold, and pass control ports, together with the crossbar of the clock H-tree.

Clock distribution
------------------

The top's H-tree is built by script on M6 and M7. It runs from the clk pin on the north edge down the spine to the centre of the H. The H's crossbar lies in the channels between the two lanes of each side and crosses the frame unit on its M6 stripes, and its four legs end at taps at the lanes' centres. The frame unit's tap, at its own centre, hangs from the middle of the crossbar and is delayed by buffers to match the lane taps.

===========================================  ====================================
item                                         figure
===========================================  ====================================
H-tree, clk pin to each tap                  about 250 ps
spread of the five taps                      at most 20 ps, at every corner
partition tree, clock pin to registers       about 320 ps at SS, common to all five
mean insertion of each partition             within 10 ps of that common figure
skew among one partition's clock pins        at most 50 ps
insertion, clk pin to any register           at most 590 ps, about 570 ps planned
skew over the whole decoder                  at most 100 ps
===========================================  ====================================

The insertion of 250 + 320 = 570 ps stays 20 ps below its limit. The skew over the decoder adds up to at most 20 + 2 x 10 + 50 = 90 ps, which leaves 10 ps for the difference between flat extraction and each level's own. The frame unit's column accumulators load its tree far more than a lane's registers load a lane's, so the frame unit's own tree sets the common insertion and the lanes' trees are padded to it at their roots. The partition trees get a repeater on every clock net longer than 40 um, because the frame unit's upper nets run round the SRAM block in its middle, and left long they came out 40 ps slower when routed than the estimate that balanced them. That costs the frame unit about 25 ps of insertion and keeps the spread of its registers near 30 ps. The upper half of each tree's levels routes with a wider non-default spacing, and the tree's cells stay where they were legalized while repair adds cells round them, since without them the frame unit's routed insertion moved by 20 to 40 ps from one run to the next.

SRAM clock pins are taken off the clock net before a partition's tree is built and hung on the register tree afterwards, because the tree builder would otherwise give the SRAMs a tree of their own that clocks them up to 150 ps before the registers. Each SRAM then gets a clock buffer of its own beside its clock pin, fed from the input of the nearest ungated leaf buffer, since its clock pin loads 25 fF, as much as a whole leaf of registers. The top's own core registers hang from the nearest of three points of the H (the top's tap in the north strip and each side's arm in the channel beside the frame unit), and every group of them is delayed by buffers to the partitions' registers. The taps may stand apart within their 20 ps to even out the partitions' own trees, so that the partitions' registers, not their clock pins, meet. hclk has an ordinary tree in the top and is not balanced to clk.

Clock gates are ICG cells behind ecc_clock_gate, with scan_en on the test enable. There is one for each group of column accumulators in the frame unit, one for the Chien search and one for the locator in each lane, and one for each register group in the top. A gate's clock pin must see the clock within its own delay of its registers, since the registers that drive its enable stand at the common latency. In the top, no buffer stands between a gate and its registers: a gate with more than 24 registers, or with registers spread over more than 30 um, is copied at layout for each such group, and the delay that balances its registers stands ahead of it.

Hold between partitions is the first timing risk, because the launch and capture clocks of a boundary path part in the H-tree and run through different partition trees. With 5% OCV on each partition's tree of about 300 ps, early at launch and late at capture, such a path loses 2 x 0.05 x 300 = 30 ps. Each partition therefore repairs hold at its boundary registers to at least 30 ps of slack against an outside delay of 0, and the top repairs what the H-tree's own variation takes, with buffers in the channels. Hold buffers stay under 10% of the cell area of each level, and SLVT cells under 28% of the cells of each level.

Power
-----

Every level has M1 and M2 rails along the rows and straps on M5 and M6. A partition's supply pins are its M6 straps of VDD and VSS. The top adds straps on M7, M8 and M9 and reaches the partitions' M6 pins from M7. For the drop analysis the top is fed at points on its M9 straps, which stand for the controller's grid above the decoder: first about 40 um apart for each rail, and at most 30 um apart since the workload's power came out above 95 mW (below).

The drops of the two levels add, so the static drop limit of 2% for each rail is shared out as 0.6% inside each partition, counted from its M6 pins, and 1.4% in the top, from the feed points to the partition pins and the top's own cells. At the typical corner's 0.7 V these are 4.2 mV and 9.8 mV.

================  =====  ==========  =======
SRAM              count  power each  total
================  =====  ==========  =======
fakeram_256x128   4      1.5 mW      6.0 mW
fakeram7_64x256   8      1.5 mW      12.0 mW
fakeram7_64x28    16     0.3 mW      4.8 mW
all               28                 22.8 mW
================  =====  ==========  =======

The SRAM figures are fixed allowances, because the fakeram models are abstract and have a typical view only, so every power and drop figure that includes them is an estimate. The sign-off's power check counts each memory at its Liberty power plus the allowance above, so its figures are upper bounds against this table. In the top's sign-off of the workload (run make_signoff_1) the memories came to 102.2 mW of 133.6 mW, 77%, where this table allows 22.8 mW. With the table's figures the decoder would draw about 54 mW. The power grid is sized for the sign-off's figure and is kept as it is, so the drop figures are upper bounds too. Static drop on a strap mesh fed at points grows with the power density and with the square of the feed pitch. At a 40 um pitch the top's 1.4% holds up to about 1.3 W/mm2, which is about 95 mW over the die's core. The first power figure of the sustained workload is checked against 95 mW. If it is higher, the feed pitch is tightened, and at 30 um the same drop holds about 1.8 times the power.

Corners and margins
-------------------

======  ==============  =============================
corner  conditions      use
======  ==============  =============================
SS      0.63 V, 100 C   setup and hold
FF      0.77 V, 0 C     hold and setup
TT      0.7 V, 25 C     power and static drop
======  ==============  =============================

Every mode is timed at SS and at FF with parasitics extracted from the layout, and setup binds at SS and hold at FF. On-chip variation is 5%, early and late, on cells and nets. The SRAMs have a typical Liberty view only, so they are derated by 10% and their timing at SS and FF is an estimate. Clock uncertainty is 30 ps for setup and 10 ps for hold.

Test
----

Full scan with ASAP7 SDFH flip-flops swapped in after the floorplan and stitched by location after the first global placement. Chains never cross a clock domain or a partition edge. Each lane has 2 chains, the frame unit 8 and the top 2 (one for clk, one for hclk), brought out to scan_in and scan_out in this order: lanes 0 to 3 in bits 7:0, the frame unit in bits 15:8, the top's core chain in bit 16 and its fabric chain in bit 17. In RTL the scan outputs are tied low. Clock gates take scan_en as their test enable.

Because no chain crosses a clock domain or a partition edge, no lockup latch is needed. A partition's scan ports are wired straight to the top's scan pins, with no register of the top between them. No flip-flop has an asynchronous clear, so every flip-flop is on a chain, the synchronizer stages included. The first stage of a synchronizer never ends a chain, so that no port is driven by a flip-flop that can go metastable. In shift mode both clocks run at 10 ns with scan_en and test_mode at 1, test_mode bypasses the reset synchronizer, and every port keeps the 3.0 ns budget given under Port timing. A shift simulation on the netlist passes a pattern through every chain.

Speed grade 1200
----------------

Grade 1200 is the decoder of release 1.1 built for a core clock of 1.2 GHz. Its function and its behaviour in every cycle are those of release 1.1, that is the released RTL and testbench with both patches of the ECO reset_gate and two patches of the grade's own. The patch grades/1200/rtl.patch gives the output slice a copy of the core reset (Reset paths below), and grades/1200/tb.patch makes the testbench's clock keep exactly the period that it is given, which two equal halves rounded to 1 ps steps do not at 0.833 ns. It keeps the outlines, pins, pin order, partition placement, orientations, clock tap positions and M9 strap positions of grade 1000, so it takes the place of grade 1000 in the controller's floorplan without change. Every level is laid out again for the new clock. Grade 1000, which is releases 1.0 and 1.1, stays as released. The make variable GRADE (1000 by default) selects the grade, and the constraints take the clk period from it.

=============================  ========================================  ========================================
item                           grade 1000                                grade 1200
=============================  ========================================  ========================================
clk in func mode               1.0 ns                                    0.833 ns
hclk in func mode              2.0 ns                                    2.0 ns
both clocks in shift mode      10 ns                                     10 ns
uncertainty                    30 ps setup, 10 ps hold                   30 ps setup, 10 ps hold
OCV and corners                5%, SS and FF                             5%, SS and FF
sign-off configurations        signoff/ecc_lane.toml, ecc_frame.toml,    signoff/ecc_lane_1200.toml,
                               ecc_top.toml, ecc_top_reset_gate.toml     ecc_frame_1200.toml, ecc_top_1200.toml
layouts                        build/ecc_lane/ and so on                 build/ecc_lane_1200/ and so on
=============================  ========================================  ========================================

Every other target is that of grade 1000 and is held by the same check: utilization in the same outlines, tap spread, insertion and skew, hold buffers and SLVT cells, static drop, the frame time, and flat closure across both levels at SS and FF. The rest of this section derives what changes with the period. The testbench runs with +period_ns=0.833.

Top port budgets
~~~~~~~~~~~~~~~~

The top's port budgets are set by the decoder's neighbours, so they keep their values in picoseconds, and the shorter period comes entirely out of the inside share. Outside and inside are counted as under Port timing, from the mean arrival of clk at the port registers, with 30 ps of setup uncertainty.

=======================================================  =====  =======  ============  ============
top ports                                                clock  outside  inside, 1000  inside, 1200
=======================================================  =====  =======  ============  ============
in_valid, in_data, in_last, in_ready                     clk    500 ps   470 ps        303 ps
out_valid, out_data, out_last, out_error, out_ready      clk    450 ps   520 ps        353 ps
AHB-Lite inputs and outputs, irq                         hclk   800 ps   1170 ps       1170 ps
every port in shift mode                                 both   3.0 ns   6.97 ns       6.97 ns
=======================================================  =====  =======  ============  ============

In func mode the path from rst_n to the first stage of its synchronizer is bounded to one clk period, 833 ps.

The scan ports carry nothing in func mode, where the layout's own constraints give them a budget only so that their wires are repaired like the rest. That budget is half the clk period, 500 ps in grade 1000 as before and 416 ps in grade 1200. With a full 500 ps the lanes' scan inputs came 5.4 ps short at SS on the first grade 1200 top, since the capturing registers lie in another clock branch and its OCV is not given back (record grade_1200_layout_1).

out_ready and the stream inputs reach the enables of the stream slices' clock gates, and out_ready those of the counters' gates in u_link through the frame-sent term, with 353 ps and 303 ps inside. A clock gate is clocked about 45 ps before its registers, and its enable setup is about 60 ps at SS in the RVT flavour. These gates therefore take the SLVT flavour of their size, whose setup is about 22 ps shorter, when the top's tree is built and before its branches are balanced, so that their registers stay on the common target. The counters' enables come from the south edge through about 100 ps of repeaters, so the groups of those two gates are clocked 20 ps later than the partitions' registers. Only the counters' own loops start from these registers besides the crossing, whose bound ignores clock latency (record grade_1200_layout_1).

Partition ports
~~~~~~~~~~~~~~~

Every partition port stays registered at the boundary, and its budgets still count from the mean arrival of clk at the partition's own registers. Grade 1000's split of 65% outside and 35% inside would leave a partition 292 ps at 0.833 ns, which the frame unit's in_data path misses, because that path carries three hold buffers. With a least input delay of 0 the receiving partition repairs hold against the whole clock variation between two partitions, and those buffers are that repair. In grade 1200 every input therefore has a least delay taken from the register that drives it, and each class of port has its own share of the period.

The least delay of an input is D - 20 ps - V, rounded down to 5 ps and never below 0. D is the time from the clock pin of the driving boundary register to the receiving partition's pin (clock-to-output, inverter and port buffer, derated early), 20 ps is the tap spread allowed at every corner, and V is the variation of the two clock subtrees below their last common cell, with 5% late on the capturing subtree and 5% early on the launching one. Measured on one path of each class, V came to 42.6 to 45.2 ps at SS and 23.9 to 25.1 ps at FF, and the least delays take 46 ps and 26 ps.

==========================  =====================================  ========  ========  ========  ========
class                       register on the earliest path          D, SS     D, FF     least SS  least FF
==========================  =====================================  ========  ========  ========  ========
frame unit to lane          u_frame syndrome output registers      123.9 ps  57.6 ps   55 ps     10 ps
lane to frame unit          a lane's flag_data registers           124.8 ps  58.8 ps   55 ps     10 ps
top logic to frame unit     u_in_slice.down_data                   98.2 ps   46.2 ps   30 ps     0
top logic to lane           u_sequencer.pass_*                     159.5 ps  83.5 ps   90 ps     35 ps
crossbar to lane            u_crossbar index registers             102.6 ps  48.6 ps   35 ps     0
==========================  =====================================  ========  ========  ========  ========

Sign-off reads the constraints at one corner at a time and takes the least delay of that corner. The flow loads SS and FF together and takes the FF figure, the smaller one. Outputs keep a least delay of 0 (-10 ps in the flow), and every least delay stands in shift mode as well, because the same registers drive the ports on the same clock tree. The least delays take off the tap spread and the subtrees' variation, so the partitions of grade 1200 keep no extra 30 ps of hold margin at their boundary registers (Clock distribution). Note that the frame unit's inputs from the top logic get no least delay at FF (D is 46.2 ps against 46 ps), so a least delay alone does not remove the hold buffers on in_data, and the frame unit's inside share must hold them.

The shares follow from the grade 1000 paths at SS. A partition output needs its register, inverter and port buffer, and a partition input its port buffer, hold buffers, setup and clock offset, each with the 30 ps of setup uncertainty. The top needs its wires between two partition pins, or its own register and logic on the way to or from a pin.

==========================  ============  ============  ==============  ======  =============
class, grade 1000 at SS     sending side  top           receiving side  sum     against 833
==========================  ============  ============  ==============  ======  =============
frame unit to lane          274.0 ps      279.0 ps      331.3 ps        884 ps  51 ps over
lane to frame unit          242.3 ps      76.4 ps       346.4 ps        665 ps  168 ps spare
top logic to frame unit                   366.1 ps      351.5 ps        718 ps  115 ps spare
top logic to lane                         468.6 ps      330.8 ps        799 ps  34 ps spare
crossbar to lane                          542.9 ps      330.2 ps        873 ps  40 ps over
lane to crossbar            228.6 ps      320.0 ps                      549 ps  284 ps spare
lane to top logic           224.9 ps      280.7 ps                      506 ps  327 ps spare
frame unit to top logic     279.2 ps      353.8 ps                      633 ps  200 ps spare
==========================  ============  ============  ==============  ======  =============

Each figure is the worst port of its class. The receiving sides include hold buffers of 168 to 205 ps, and the top's 279.0 ps, 468.6 ps and 542.9 ps are fill_start, the reset tree to the lanes and xb_in_valid. The table of shares follows. Each share includes the 30 ps of setup uncertainty of the side that holds it. An input's maximum delay is the period less its inside share, and an output's is the period less 280 ps.

==========================  ==========================================================  =======  ======  =========
class                       ports at the partition                                      sending  top     receiving
==========================  ==========================================================  =======  ======  =========
frame unit to lane          lane syn_*, flag_req*, fill_start, fill_slot                280 ps   273 ps  280 ps
lane to frame unit          frame unit flag*_valid, flag*_data                          280 ps   173 ps  380 ps
top logic to frame unit     rst_n, in_valid, in_data, in_last, out_ready, drain_*                433 ps  400 ps
top logic to lane           rst_n, lane_id, pass_start, pass_slot, pass_column                   553 ps  280 ps
crossbar to lane            xb_in_valid, xb_in_index, xb_hold                                    533 ps  300 ps
lane to crossbar            xb_out_valid, xb_out_index, xb_busy                         280 ps   553 ps
lane to top logic           pass_done, pass_nonzero, pass_failed, pass_corrections      280 ps   553 ps
frame unit to top logic     in_ready, out_*, fill_start, fill_slot, fill_done*,         280 ps   553 ps
                            fill_error, drain_done
==========================  ==========================================================  =======  ======  =========

Every output gets 280 ps, set by the slowest one, the frame unit's in_ready (249.2 ps and the uncertainty). The frame unit's inputs take the spare of their classes. From the top logic, 400 ps holds the in_data path with all three hold buffers (351.5 ps), and the top keeps 433 ps against its 366.1 ps. The flag inputs get 380 ps against 346.4 ps, and the top 173 ps against 76.4 ps.

The two classes into the lane that run over with grade 1000's cells are closed by the lane's smaller hold repair. At FF the lane's input hold buffers take up to 69.2 ps (syndrome and flag request) and 66.2 ps (crossbar). With the least delays of 10 ps and 0 and without the extra 30 ps of hold margin, the lane's inside need comes to about 209 ps and 228 ps, within its shares of 280 ps and 300 ps. That estimate scales each class's worst hold buffer delay by the part of it that can go, so it only guides the layout. The top's 273 ps is 6 ps short of fill_start's 279.0 ps, a broadcast to four lanes and the sequencer that was never repaired for time at 1.0 GHz, and its 533 ps is 10 ps short of xb_in_valid's 542.9 ps. The top's layout of grade 1200 must gain both. The class from the top logic to the lanes has 553 ps in the top against 468.6 ps for the reset tree and 328.9 ps for the pass controls, and 280 ps in the lane against an estimated 208 ps.

In flat timing these shares are the budgets of each partition bus. An input arrives at most the period less its inside share after the receiving partition's late mean, and at least its least delay at that corner after the receiving partition's early mean. An output leaves at most 280 ps less the uncertainty after the sending partition's early mean.

An output is launched late and measured against its partition's early mean, or launched early against its late mean. Both run through the top's clock tree down to the partition's clock pin, whose variation, the late less the early arrival at that pin, cannot be late for one and early for the other, and path timing takes it off as common path pessimism. Flat timing takes it off an output's limits too, at each partition's clock pin as it measures it (25.7 ps at SS on the grade's layouts), so that an output is held to its share as the partition's own timing counts it, in the load and slew of the assembled decoder. An input is launched in another level and is measured against the receiving partition's mean at the same side, and its limits keep no such term. On the grade's first layouts, without that term, the frame unit's outputs came up to 21.6 ps late at SS and the lanes' outputs up to 7.4 ps early at FF. A first answer, 25 ps of extra output margin for setup and for hold in both partitions' layouts, took the lanes' flag_data 37 ps past its late limit at SS, since hold cells added at FF take about twice as long at SS. The frame unit's layout then repaired its outputs 25 ps beyond its sign-off for setup, and now 40 ps, and both partitions keep grade 1000's 10 ps of extra output hold in layout. The frame unit's outputs still come within a few ps of their late limit in flat timing. Flat timing takes no common path off inside a partition, between an output's launching register and the partition's mean, which the partition's own timing takes off (9.1 ps on syn2_data[11]), and its worst bits come from registers clocked at the late end of the frame unit's tree, 407 ps against a mean of about 357 ps, with 117 ps from clock to output into 3.9 fF; the layout's repair did not reach 40 ps there (-6.6 ps against it). The worst of them, syn2_data[11], has a port buffer that drives 5.9 fF of the frame unit's own wire, and with the top's 1.7 fF of wire to lane 2 and the lane's 0.7 fF on it as well the bit would stand 2.9 ps past its limit at SS. The grade's top therefore puts a buffer beside that pin at its eco stage (partition_pin_buffers in the grade's settings), so that the frame unit's port buffer drives only its own wire and that buffer. On the grade's top every bus is then within its share at SS and FF, syn2_data by 1.1 ps at SS, its next bit by 4.4 ps, and the other buses by 8.4 ps or more (run grade_1200_pin_buffer_1). The register-to-register paths through these buses meet in flat timing.

The top's own ports are counted from the mean of the top's own registers in its sign-off and from the mean of every register of the decoder in flat timing, which lies 8.7 ps later at FF on the first layouts. The output slice's registers hang on SLVT clock gates, whose branches scale differently from the RVT tree and come out early at FF, and flat timing read out_data's hold 7.9 ps short there. The top's own hold repair keeps 15 ps more at out_valid, out_data, out_last, out_error and in_ready at grade 1200, whose setup has about 250 ps to spare at SS. Flat timing's reference also lies about 7 ps before the top's own at SS, where in_valid's hold into the input slice came to -6.1 ps on one layout, and the stream's inputs keep 10 ps more.

The scan ports are driven from and to top pins, not by another level's boundary register, so they keep 65% of the period outside (541.45 ps) and a least input delay of 0. In shift mode every port keeps 65% of the 10 ns period outside. The top gives scan_in 500 ps outside the decoder in func mode, as in grade 1000, where the frame unit's scan_in path took 922 ps at SS from the top pin to its first register (314.5 ps of it inside, with 196.5 ps of hold buffers). These paths carry no data in func mode but are timed there, and as they stand they do not fit the 833 ps period.

These figures were measured on the layouts of release 1.1 (run release_1_1), with each level's extracted parasitics, by timing each partition alone at SS and at FF and the assembled decoder flat. They stand for grade 1200 because its boundary cells are of the same kind, RVT scan flip-flops with an inverter and a port buffer. The pass_column register of the released top is already an LVT flip-flop, and its class keeps 35 ps at FF. A boundary cell that grade 1200 moves to a faster flavour shortens D and so lowers the least delay, and every share rests on grade 1000's cells. Every least delay and share is therefore measured again on the grade 1200 layouts, whose flat timing at SS and FF reports the early and late margin of every partition bus.

Reset paths
~~~~~~~~~~~

In release 1.1 both stream slices take the core reset from reset_n, the register at the north end of the spine, and the gate that it drives in each slice sets in_ready and out_valid. The time that these paths used at SS on the sign-off's parasitics follows from their slack in record eco_reset_gate_1 (+99.9 ps to out_valid and +142.4 ps to in_ready).

=========================  ================  =================  =================
path                       used in 1.1, SS   inside, 1000       inside, 1200
=========================  ================  =================  =================
reset_n to out_valid       420.1 ps          520 ps             353 ps
reset_n to in_ready        327.6 ps          470 ps             303 ps
=========================  ================  =================  =================

The south path reached 420.1 ps only after every cell on it but the register had taken the SLVT flavour, so no flavour is left to gain, and at 1.2 GHz it would miss by 67 ps. The output slice therefore takes its own copy of the core reset, reset_south_n, which is loaded from the same source as reset_n (the synchronizer's output, or rst_n itself in test_mode). In func mode the two registers are equal at every clk edge, so every port behaves in every cycle as in release 1.1. The copy is placed beside the output slice, and out_valid's path is then the copy's clock-to-output, the gate and the port buffer, without the reset tree, whose six buffers took 303 ps of the south path at the ECO's first routing. The copy is a scan flip-flop on a chain, like reset_n. The north path keeps reset_n and must gain about 25 ps on its 1.1 figure, for which its branch of the reset tree is built. The inputs in_valid and out_ready have 303 ps and 353 ps to the slices' clock-gate enables and registers.

Reset lengths and waits
~~~~~~~~~~~~~~~~~~~~~~~

A length or wait counted in clk cycles covers 17% less time at 1.2 GHz, while a step of the fabric side takes as long as in grade 1000. Each figure is therefore taken apart into clk cycles and hclk cycles, and the hclk part is counted again for the 0.833 ns period.

======================================  ==============================  =====================  =====================
item                                    made of                         grade 1000             grade 1200
======================================  ==============================  =====================  =====================
rst_n, minimum length                   6 clk cycles, 5 hclk cycles     16 clk cycles, 16 ns   19 clk cycles, 15.8 ns
hresetn, minimum length                 4 hclk cycles                   4 hclk cycles, 8 ns    4 hclk cycles, 8 ns
core configured, rst_n alone            5 clk cycles, two loops         25 ns                  24.2 ns
core configured, hresetn alone          2 clk cycles, two loops         22 ns                  21.7 ns
core configured, both, from later rise  5 clk cycles, two loops         25 ns                  24.2 ns
core configured, after a CTRL write     2 clk cycles, three loops       32 ns                  31.7 ns
STATUS shows the configuration          four loops, the read            70 ns                  70 ns
======================================  ==============================  =====================  =====================

The 6 clk cycles of rst_n are the four edges of the reset path to the partitions' own reset registers, one edge for the clock-gate latches and one for the phase of rst_n against clk. The 5 hclk cycles are the longest step of the fabric side that answers the acknowledge cleared by the reset, and the core must not step before that step ends. They are 10 ns, which takes 13 cycles at 0.833 ns, since 12 cycles come to 9.996 ns. hresetn is counted in hclk cycles alone. Its 4 cycles let the core's acknowledge, known from the fourth clk edge, pass the fabric side's two synchronizer stages, and that edge comes at 3.3 ns at the latest in grade 1200, against 4 ns in grade 1000. A loop of the handshake takes 3 to 5 hclk cycles in both grades, because the fabric side steps only at hclk edges and the loop's clk part is shorter in grade 1200. The configuration waits add the reset path (3 clk cycles, for rst_n) and the agreement (2 clk cycles) to two loops of at most 10 ns. After a CTRL write the fabric side takes CTRL up to a loop later, two loops give the agreeing samples, and the status copy loaded at the second of them still holds the old limit, so the new one reaches STATUS a loop after that. The interface's bound on STATUS therefore covers four loops and the read, and it holds in both grades, since none of its parts grows.

The crossings keep two stages each: rst_n and the request toggle into clk, and the acknowledge toggle into hclk. Every stage is an SDFHx1_ASAP7_75t_R scan flip-flop, and an INVx1_ASAP7_75t_R stands between the two stages because the flip-flop has only an inverted output. The pairs stay abutted. The time left for the first stage to resolve is the period less the flip-flop's clock-to-output, the inverter's delay and the second stage's setup. These are taken from the kit's SS Liberty (RVT, 0.63 V, 100 C) at 20 ps of clock and data slew, 1.44 fF on the flip-flop and 0.72 fF on the inverter, on the slower of the two polarities (QN falling).

===============================  ============  ============  ============
item at SS                       clk, 1000     clk, 1200     hclk
===============================  ============  ============  ============
period                           1000 ps       833 ps        2000 ps
clock-to-output, CLK to QN       85.6 ps       85.6 ps       85.6 ps
inverter, 40 ps input slew       20.2 ps       20.2 ps       20.2 ps
setup of D                       36.1 ps       36.1 ps       36.1 ps
time to resolve                  858.1 ps      691.1 ps      1858.1 ps
===============================  ============  ============  ============

Syndrome read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing syndrome's read-modify-write closes in one cycle from the SRAM's read data (Corrections and the crossbar). The fakeram Liberty gives a clock-to-output of 218 ps at every slew and load, and a setup of 50 ps on the address, chip enable, write enable and write data. With the memories' derate of 10% (Corners and margins), twice the OCV of the cells, the read data arrives 240 ps after the clock. At 0.833 ns that leaves 833 - 240 - 30 = 563 ps, and after the write setup about 510 ps for the XOR, the forwarding compare and their wires, against 680 ps in grade 1000. The memory model has a typical view only, so these figures are estimates.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The SRAM allowances scale with the clock.

================  =====  ==========  ========
SRAM              count  power each  total
================  =====  ==========  ========
fakeram_256x128   4      1.8 mW      7.2 mW
fakeram7_64x256   8      1.8 mW      14.4 mW
fakeram7_64x28    16     0.36 mW     5.76 mW
all               28                 27.36 mW
================  =====  ==========  ========

As in grade 1000, the sign-off's power check counts each memory at its Liberty power plus this allowance, so power and drop figures are upper bounds and estimates.

The static drop limit of 2% for each rail keeps its shares, 0.6% inside each partition from its M6 pins and 1.4% in the top from the feed points, and the feed pitch stays at 30 um. The M9 straps and the feed points keep their positions, because the controller's grid feeds the decoder there. On a given grid the static drop is proportional to the current, so a level's drop in grade 1200 is its drop in grade 1000 times the ratio of its power in the two grades. A level whose drop would then exceed its share gets a grid whose resistance is lower by at least that drop over the share. A partition gets denser M5 straps, and more M6 straps within the two thirds of M6 that the top does not reserve. The top's M9 straps get wider at their present positions, and its M8 straps denser (below). The top's drop counts the power of the whole decoder, and a partition's counts its own.

The grids are sized from each level's own power on the sustained workload at TT in its grade 1200 sign-off, the figure that came to 133.6 mW for the whole decoder in grade 1000 (Power). That figure comes from the grade 1200 layouts. Until then, the grade 1000 figures scaled with the clock are a lower bound only, because the faster flavours add leakage and capacitance. The table gives that bound, from the figures of run make_signoff_1 on the rail with the larger drop.

===========  =====  ===============  ================  ===========  ==================  ====================
level        share  power, 1000      drop, 1000        power x 1.2  drop at that power  resistance lower by
===========  =====  ===============  ================  ===========  ==================  ====================
lane         0.6%   23.98 mW         0.568%, VDD       28.78 mW     0.682%              at least 1.14 times
frame unit   0.6%   35.53 mW         0.257%, VSS       42.64 mW     0.308%              none
top          1.4%   133.56 mW        1.329%, VDD       160.27 mW    1.595%              at least 1.14 times
===========  =====  ===============  ================  ===========  ==================  ====================

The lane's and the frame unit's grids of grade 1000 were tried first at this grade's power. The lane's first sign-off read 0.677% and 0.646%, and its syndrome memories' M5 straps are now denser; the frame unit keeps its grid. For the top, the drop of grade 1000 runs mostly along the M7 straps between M8 crossings and along M9 from the feed points (Power). The M9 straps therefore widen from 3.2 um to 3.84 um about grade 1000's centre lines, the widest that the rule deck takes below its 4 um bound, and the feed points stay where they are. The M8 straps come every 5.4 um in place of 10.8 um, which halves the M7 runs between crossings. They alternate between the rails as the grid generator lays them, so half of grade 1000's M8 places carry the other rail, and the top's M8 pin ends at the die's edge move with them. The requirements fix the M9 straps, where the controller's grid feeds the decoder, and not the M8 straps, so the grade's floorplan check lists the M8 straps and their pin ends without comparing them, and compares everything else. M8 straps widened in place from 1.6 um to 2.0 um, the kit's widest M8, left 1.48% on VDD, over the top's share (run grade_1200_layout_2), and the grid generator takes one set of straps a layer, so grade 1000's M8 straps could not be kept with others added between them.

Utilization and threshold flavours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization keeps its targets of 52% in the lane and 54% in the frame unit, in the outlines of grade 1000, measured by the same check on the routed partition. Because the outlines are fixed, any growth of cell area shows directly, and 4% more cell area in a lane takes it from 52% to about 54%. Timing is therefore closed first by moving cells to a faster threshold flavour, which keeps their footprint, and only then by upsizing and buffering. In each level SLVT cells stay at most 28% of the cells and hold buffers under 10% of the cell area, as in grade 1000, whose levels closed with SLVT shares of 1.9% (lane), 0.3% (frame unit) and 2.7% (top) and hold buffers of 1.6%, 4.7% and 5.9% of cell area (run release_1_1).

Placed size of the top at grade 1200
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's placed cells are counted as for grade 1000 (Placed size of the top), by scripts/top_repeaters.py on the grade's routed top, in run event_htree_1, the first top of the grade with the event register and the H-tree on M6 and M7. The mean repeater spacing on buses of 100 um or more is 36.2 um, against 37.2 um in grade 1000, and the repeaters that the buses need at that spacing come to 658. The hold cells come to 706, against 471 in grade 1000; at this grade the top's hold repair also keeps 15 ps more at the stream's outputs and 10 ps more at its inputs (Partition ports). The clock cells are 270 and the port buffers 351. The top's layout is held to a tenth more than this figure, as in grade 1000.

============================  =====
item                          cells
============================  =====
synthesized logic, planned    3,200
repeaters                     658
hold cells                    706
port buffers                  351
clock cells                   270
tie cells                     6
placed cells                  5,191
============================  =====

The cells check of grade 1200 reads the top's figure from this table.

=======  ==========================
module   placed cells at grade 1200
=======  ==========================
ecc_top  5,191
=======  ==========================

Frame time
~~~~~~~~~~

The frame time limit stays at 1,024 cycles on the sustained workload, measured as under Throughput. At 1.2 GHz that is 65,536 bits every 853 ns, or 76.8 Gb/s. Release 1.1 measured 636.7 cycles at 1.0 GHz (run release_1_1), which would be 123.5 Gb/s at 1.2 GHz with the same cycles. The grade's own figure comes from the workload run with +period_ns=0.833 on its RTL and its assembled netlists.
