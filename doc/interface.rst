Spurfowl-ECC interface
======================

This is what is seen at the ports and registers of ecc_top.

Ports
-----

=================  =====  ======  =====================================================
port               dir    clock   function
=================  =====  ======  =====================================================
clk                in             core clock, 1.0 GHz, or 1.2 GHz in grade 1200
rst_n              in             core reset, active low, asynchronous to clk
hclk               in             fabric clock, 500 MHz
hresetn            in     hclk    fabric reset, active low, released synchronously
in_valid           in     clk     frame input beat valid
in_ready           out    clk     frame input beat taken when both are high
in_data[127:0]     in     clk     beat data
in_last            in     clk     last beat of a frame
out_valid          out    clk     corrected beat valid
out_ready          in     clk     sink ready
out_data[127:0]    out    clk     corrected beat data
out_last           out    clk     beat 511 of a frame
out_error          out    clk     frame uncorrectable or misframed, valid with out_last
hsel               in     hclk    AHB-Lite slave select
haddr[11:0]        in     hclk    byte address
htrans[1:0]        in     hclk    transfer type (only bit 1 is used)
hwrite             in     hclk    write when high
hsize[2:0]         in     hclk    transfer size (2 is the only size supported)
hwdata[31:0]       in     hclk    write data, in the data phase (only bits 3:0 are used)
hready             in     hclk    previous transfer complete on the bus
hreadyout          out    hclk    this slave's transfer complete
hresp              out    hclk    0 OKAY, 1 ERROR
hrdata[31:0]       out    hclk    read data
irq                out    hclk    interrupt, active high
scan_en            in             scan enable (shift mode 1)
test_mode          in             test mode (shift mode 1), bypasses the reset synchronizer
scan_in[17:0]      in             scan chain inputs
scan_out[17:0]     out            scan chain outputs
=================  =====  ======  =====================================================

Input and output budgets count from the mean arrival of the port's clock at the registers behind the ports. Their figures are given in the specification's Port timing section.

Streams
-------

Both streams use valid and ready. A beat moves in a cycle in which valid and ready are both high. valid, once high, stays high with its data unchanged until the beat moves, except that a core reset withdraws out_valid (see Resets). The input side does not depend on in_valid to raise in_ready, and the output side does not depend on out_ready to raise out_valid.

Input beat 2r carries columns 0 to 127 of row r, bit k being column k, and beat 2r + 1 carries columns 128 to 255. The output has the same layout. Every output frame is exactly 512 beats, with out_last on beat 511 only, except a frame that rst_n cuts short, which stops without out_last. out_error is valid only with out_last and is 0 on other beats. While out_valid is low, out_data, out_last and out_error keep the values of the last beat offered, or are 0 if no beat has been offered since a core reset made them known.

Framing rules are in the specification. A framing error and an uncorrectable frame both set out_error; the registers tell them apart.

Latency and throughput
----------------------

A frame takes the input for at most 576 cycles (512 beats and the 64-cycle column syndrome transfer), and frames leave in arrival order. The top's input slice and the slice ahead of the frame unit hold two beats each, so in_ready stays high for up to four beats after the frame unit stops taking them, for frame beats, dropped beats and during the column syndrome transfer alike. At full rate a frame's first beat therefore moves 512 cycles after the previous frame's first. Latency counts from the clk edge at which the beat with in_last moves to the edge at which out_valid rises with the frame's first output beat. For a frame that finds the decoder and the output idle it is the column syndrome transfer, the frame's passes and the hand-over to the output stage. The testbench bounds that case by 128 cycles plus, for each pass, 128 cycles, 4 cycles for each nonzero word of the busiest lane and 2 cycles for each correction of the pass.

The frame time is the mean spacing of the last output beats on the sustained workload (16 frames of 48 random errors, sink always ready, frames 5 to 16). Its limit is 1,024 cycles.

===============================================  ============================  =====================================================================
figure                                           value                         run
===============================================  ============================  =====================================================================
latency, decoder idle                            264 cycles                    bench_2 (latency_idle_cycles)
latency, sustained workload                      262.8 cycles, 270 at most     bench_2 (latency_workload_cycles)
frame time, sustained workload                   636.7 cycles                  make_signoff_1 (bench check, bench_frame_cycles)
===============================================  ============================  =====================================================================

The frame time is measured on the RTL, and the assembled final netlists of the top, the lanes and the frame unit give the same 636.7 cycles (make_signoff_1, workload check on the netlists). The latency figures come from seed 1 of the workload and depend on its frames. A sink that stalls holds the output, and once both slots are full it holds the input as well.

AHB-Lite
--------

Only 32-bit accesses (hsize = 2) to word-aligned addresses are supported. Any other transfer with hsel and htrans NONSEQ or SEQ gets a two-cycle ERROR response and has no effect. Transfers to unmapped addresses read as zero and ignore writes, with an OKAY response. The slave never inserts wait states on an OKAY transfer. IDLE and BUSY transfers get an OKAY response with no wait states.

Registers
---------

=======  ==============  ======  ============  ===========================================================
offset   name            access  reset         fields
=======  ==============  ======  ============  ===========================================================
0x000    ID              RO      0xECC0_0100   identification
0x004    CTRL            RW      0x0000_0008   bits 3:0 pass limit; other bits read 0
0x008    STATUS          RO      0x0000_0000   snapshot: bit 0 busy (a slot not free); bits 11:8 pass limit held by the core; bit 16 core configured
0x00C    FRAMES          RO      0x0000_0000   snapshot: frames sent, 32-bit count, wraps
0x010    UNCORRECTABLE   RO      0x0000_0000   snapshot: frames sent as uncorrectable, 32-bit count, wraps
0x014    FRAMING         RO      0x0000_0000   snapshot: framing errors, 32-bit count, wraps
0x018    CORRECTED       RO      0x0000_0000   snapshot: corrections committed, 32-bit count, wraps
0x01C    IRQ_STATUS      RW1C    0x0000_0000   bit 0 uncorrectable frame sent; bit 1 framing error
0x020    IRQ_ENABLE      RW      0x0000_0000   bits 1:0 enable of IRQ_STATUS bits
=======  ==============  ======  ============  ===========================================================

The reset values are those of hresetn. STATUS bits 11:8 show the pass limit as the core holds it, which is the CTRL value as written. Until it is configured after rst_n, the core holds the default limit (8), with bit 16 clear. The floor of 2 is applied when a frame latches the limit, so CTRL = 1 reads back as 1 in both registers. After a reset of either domain alone, STATUS bits 11:8 come to equal CTRL bits 3:0 again without a write, because the handshake loop sends the configuration all the time. irq is high while any IRQ_STATUS bit and its enable are both set. Snapshot registers come from the core through the handshake loop and are at most two loops old. The counters in the core clear with rst_n. A frame counts in FRAMES, UNCORRECTABLE and IRQ_STATUS when its last beat is taken. Its event bit is set in IRQ_STATUS, and irq follows, one hclk cycle after the snapshot that first shows it in the counters, or one loop earlier when its last beat is taken in the core side's own step. A framing error counts when the frame's fill ends, with its last column syndrome loaded into the lanes.

Resets
------

rst_n resets the core domain: the streams, the partitions, the sequencer, the core side of the configuration handshake and the counters. hresetn resets the fabric domain: the AHB-Lite slave and the register file. Both are active low and act through synchronous resets, so each domain's clock must run while its reset is low. Either clock may stop while the other runs, clk only while rst_n is high and hclk only while both resets are high; the handshake loop waits for a stopped clock, and the bounds in time count from its return. Below, edge n is the n-th rising edge of the reset's own clock after the reset falls or rises.

rst_n passes two synchronizer stages and a register in the top before it reaches the core logic, and the partitions register it once more. In test_mode the synchronizer is bypassed, and every edge count below for rst_n falls by two.

===============================  ==========================================================  ==============================================================
port                             while rst_n is low                                          after rst_n rises
===============================  ==========================================================  ==============================================================
in_ready                         low from edge 3                                             low at least through edge 5, and until the cycle after the core is configured
out_valid                        low from edge 3, whether or not its beat has moved          low until a frame taken after the reset has been decoded
out_data, out_last, out_error    0 from edge 6, and at edges 3 to 5 they may change with     0 until the first beat after the reset
                                 out_valid low
hreadyout, hresp, hrdata, irq    not affected                                                not affected
===============================  ==========================================================  ==============================================================

The core is configured at most 25 ns after rst_n rises, with the pass limit that CTRL holds, when CTRL is not written with another value in that time. A CTRL write that changes the value restarts the wait: the core then holds the value written, and is configured, at most 32 ns after the data phase of the last such write, or at the bound above if that comes later. The frame unit clears its column accumulators for 64 cycles after its own reset ends, so the input may take two beats into its register slice and then hold in_ready low until that clear is done.

in_ready and out_valid are gated with the core reset that the top registers, so they are low from the edge at which it is asserted (edge 3), and both change only at clk edges. No beat moves on either stream at edge 4 or later while rst_n is low. An input beat that moves at edges 1 to 3 is taken before any logic behind the port is in reset, and is dropped together with every frame in the decoder, and both slots are freed. An output beat that moves at edges 1 to 3 is delivered, and the open output frame then ends without out_last or out_error. If its beat has not moved, out_valid falls at edge 3 all the same. This is the only case in which a beat is withdrawn, so a sink that is not reset together with the decoder must drop its open frame when rst_n is asserted. Release 1.0 lowered in_ready and out_valid only at edge 4, the edge at which the register slices behind the ports are cleared, so a beat that moved at that edge was lost. Input beats taken after the reset start a new frame, so a source that carries on in mid-frame gives one short frame with a framing error, and the stream realigns at its in_last. The core's counters clear. The fabric registers keep their values, and the snapshot registers show the state before the reset until the handshake refreshes them, within two loops after the core leaves reset. Events that the handshake has not yet carried into IRQ_STATUS when the core's reset acts are lost with the counters.

===============================  ==========================================================  ==============================================================
port                             while hresetn is low                                        after hresetn rises
===============================  ==========================================================  ==============================================================
hreadyout                        high from edge 1                                            high, low only in the first cycle of an ERROR response
hresp                            OKAY from edge 1                                            OKAY, ERROR only for an unsupported transfer
hrdata                           0 from edge 1                                               0 until the data phase of the first read
irq                              low from edge 1                                             low until an IRQ_STATUS bit and its enable are both set
in_ready, out_valid, out_*       not affected                                                not affected
===============================  ==========================================================  ==============================================================

Transfers whose address phase falls at an edge while hresetn is low are ignored, and a data phase cut by the reset writes nothing. Every register of the map returns to its reset value. The snapshot registers (STATUS, FRAMES, UNCORRECTABLE, FRAMING, CORRECTED) read 0 until the fabric side's second step after the reset, within two loops. Events that the handshake has not carried into IRQ_STATUS when hresetn falls, and events while it is low, may be lost or set after the reset; every event after it rises is set. The core keeps decoding and holds the default pass limit (8) at most 22 ns after hresetn rises, when CTRL is not written with another value in that time, and holds a value written after the rise at most 32 ns after the data phase of the last such write. Frames whose first pass starts before then use the pass limit that the core held.

When both resets are low together, each port behaves as for its own reset. The core then holds the default pass limit, and counts as configured, at most 25 ns after the later of the two rises, and in_ready rises in the cycle after that. A CTRL write that changes the value in that time moves the bound to 32 ns after the data phase of the last such write, as for rst_n alone. STATUS shows the pass limit that the core holds, with bit 16 set, within 70 ns of the end of any reset or of a CTRL write. After a write, that time covers four loops and the read: one loop until the fabric side takes CTRL, two for the samples that must agree, and one for the status copy, which the second sample loads with the old limit.

=======  ==============  =======================================================================================
reset    minimum length  set by
=======  ==============  =======================================================================================
rst_n    16 clk cycles   the four edges to the partitions' own reset registers, the clock-gate latches, and a step
                         of the fabric side that began before the reset, which ends within 5 hclk cycles of the
                         acknowledge that it answers, before the core side can step again
hresetn  4 hclk cycles   both resets falling together: the core's acknowledge, known from clk edge 4, must pass the
                         fabric side's two-stage synchronizer before the fabric side leaves reset
=======  ==============  =======================================================================================

The lengths are those of grade 1000. Grade 1200 asks for 19 clk cycles of rst_n (Speed grade 1200).

=============================================  ================================================================================
in the first cycle after the reset ends        outcome
=============================================  ================================================================================
rst_n, a beat offered on the input             not taken, since in_ready is low. It waits, as valid and ready require, and is
                                               the first beat of a new frame when taken.
rst_n, out_ready high                          no beat moves, since out_valid is low
rst_n, an AHB-Lite transfer                    completes as it would without the reset, with no wait state
hresetn, an AHB-Lite transfer                  completes normally with no wait state. A write lands. A read returns the
                                               register's reset value (CTRL 0x8, the snapshot registers 0).
hresetn, a beat on either stream               moves as it would without the reset
=============================================  ================================================================================

Where requests meet
-------------------

=====================================================  ============================================================
case                                                   outcome
=====================================================  ============================================================
two lanes update one crossing syndrome word            both updates are applied; XOR is order-free
a flag flip and a crossing update on one row           flags and syndromes are separate SRAMs; both are applied
an event and a write of 1 to its IRQ_STATUS bit        the event wins and the bit stays set
CTRL written mid-frame                                 the frame in decode keeps its latched limit
AHB write and a status snapshot in one cycle           independent registers; the snapshot updates, the write lands
a write whose data phase hresetn cuts                  the reset wins and the write is lost
an AHB read right behind a write to the same register  returns the written value
=====================================================  ============================================================

Speed grade 1200
----------------

Grade 1200 has the ports, registers, function and cycle behaviour of release 1.1, with clk at 1.2 GHz. Every count of clk edges or cycles in this document holds in both grades, the minimum length of rst_n excepted, and so do the latency in cycles and the frame time limit of 1,024 cycles. hclk stays at 500 MHz.

The port budgets keep their values in picoseconds, counted from the mean arrival of the port's clock at the registers behind the ports.

=======================================================  =====  ========  =======  ========
ports                                                    clock  period    outside  inside
=======================================================  =====  ========  =======  ========
in_valid, in_data, in_last, in_ready                     clk    0.833 ns  500 ps   303 ps
out_valid, out_data, out_last, out_error, out_ready      clk    0.833 ns  450 ps   353 ps
AHB-Lite inputs and outputs, irq                         hclk   2.0 ns    800 ps   1170 ps
every port in shift mode                                 both   10 ns     3.0 ns   6.97 ns
=======================================================  =====  ========  =======  ========

Inside is what is left after the 30 ps of setup uncertainty. The smallest outside delay is 0 at every port.

The figures of the Resets section that are times, or that span both clocks, differ between the grades as follows.

=====================================================  =====================  =====================
item                                                   grade 1000             grade 1200
=====================================================  =====================  =====================
rst_n, minimum length                                  16 clk cycles, 16 ns   19 clk cycles, 15.8 ns
hresetn, minimum length                                4 hclk cycles          4 hclk cycles
core configured after rst_n rises, rst_n alone         25 ns                  24.2 ns
core configured after hresetn rises, hresetn alone     22 ns                  21.7 ns
core configured after the later rise, both resets      25 ns                  24.2 ns
core configured after a CTRL write that changes it     32 ns                  31.7 ns
STATUS shows the configuration after a reset or write  70 ns                  70 ns
=====================================================  =====================  =====================

in_ready rises in the cycle after the core is configured in both grades.
