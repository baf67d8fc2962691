Spurfowl-ECC interface
======================

This is what is seen at the ports and registers of ecc_top.

Ports
-----

=================  =====  ======  =====================================================
port               dir    clock   function
=================  =====  ======  =====================================================
clk                in             core clock, 1.0 GHz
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
hsel ... hrdata    both   hclk    AHB-Lite slave
irq                out    hclk    interrupt, active high
scan_en            in             scan enable (shift mode 1)
test_mode          in             test mode (shift mode 1), bypasses the reset synchronizer
scan_in[17:0]      in             scan chain inputs
scan_out[17:0]     out            scan chain outputs
=================  =====  ======  =====================================================

Input and output budgets count from the mean arrival of the port's clock at the registers behind the ports. Their figures are given in the specification's Port timing section.

Streams
-------

Both streams use valid and ready. A beat moves in a cycle in which valid and ready are both high. valid, once high, stays high with its data unchanged until the beat moves. The input side does not depend on in_valid to raise in_ready, and the output side does not depend on out_ready to raise out_valid.

Input beat 2r carries columns 0 to 127 of row r, bit k being column k, and beat 2r + 1 carries columns 128 to 255. The output has the same layout. Every output frame is exactly 512 beats, with out_last on beat 511 only, except a frame that rst_n cuts short, which stops without out_last. out_error is valid only with out_last and is 0 on other beats. While out_valid is low, out_data, out_last and out_error keep the values of the last beat taken, or are 0 if no beat has been taken since a core reset made them known.

Framing rules are in the specification. A framing error and an uncorrectable frame both set out_error; the registers tell them apart.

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
0x00C    FRAMES          RO      0x0000_0000   snapshot: frames sent, wraps
0x010    UNCORRECTABLE   RO      0x0000_0000   snapshot: frames sent as uncorrectable, wraps
0x014    FRAMING         RO      0x0000_0000   snapshot: framing errors, wraps
0x018    CORRECTED       RO      0x0000_0000   snapshot: corrections committed, wraps
0x01C    IRQ_STATUS      RW1C    0x0000_0000   bit 0 uncorrectable frame sent; bit 1 framing error
0x020    IRQ_ENABLE      RW      0x0000_0000   bits 1:0 enable of IRQ_STATUS bits
=======  ==============  ======  ============  ===========================================================

STATUS bits 11:8 show the pass limit as the core holds it, which is the CTRL value as written. The floor of 2 is applied when a frame latches the limit, so CTRL = 1 reads back as 1 in both registers. After a reset of either domain alone, STATUS bits 11:8 come to equal CTRL bits 3:0 again without a write, because the handshake loop sends the configuration all the time. irq is high while any IRQ_STATUS bit and its enable are both set. Snapshot registers come from the core through the handshake loop and are at most two loops old. The counters in the core clear with rst_n. A frame counts in FRAMES, UNCORRECTABLE and IRQ_STATUS when its last beat is taken. A framing error counts when the frame's fill ends, with its last column syndrome loaded into the lanes.

Where requests meet
-------------------

=================================================  ===========================================================
case                                               outcome
=================================================  ===========================================================
two lanes update one crossing syndrome word        both updates are applied; XOR is order-free
a flag flip and a crossing update on one row        flags and syndromes are separate SRAMs; both are applied
an event and a write of 1 to its IRQ_STATUS bit     the event wins and the bit stays set
CTRL written mid-frame                             the frame in decode keeps its latched limit
AHB write and a status snapshot in one cycle        independent registers; the snapshot updates, the write lands
=================================================  ===========================================================
