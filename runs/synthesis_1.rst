First synthesis and sizing
==========================

Every level was synthesized at the SS corner with RVT and LVT cells, registers kept with their polarity and every flip-flop given a scan twin (make synth). The lane was synthesized at each value of the sizing parameter CHIEN_WIDTH, and the value nearest the first estimate was taken.

==========  ===========  ==============  ========  =========
level       CHIEN_WIDTH  first estimate  cells     registers
==========  ===========  ==============  ========  =========
lane        16           19,000          10,160    1,774
lane        32           19,000          11,153    1,790
lane        64           19,000          12,502    1,822
frame unit               24,000          35,301    10,476
top                      10,000          3,183     1,159
==========  ===========  ==============  ========  =========

CHIEN_WIDTH is 64, and the lane is still 30% below its first estimate. The frame unit is 47% above, because each of its 7,168 accumulator bits synthesizes to a flip-flop and three small cells, since the kit's flip-flops have only an inverted output. The top's own logic is a third of its estimate. The unique logic comes to about 52,000 cells against the first estimate of 53,000. The planned sizes in the specification were corrected to 13,400, 35,300 and 3,200 cells. The current netlists hold 13,355, 35,260 and 3,186 cells (make check-size, lane at the final RTL).

Not checked
-----------

Cell counts with scan flip-flops swapped in, taps and port buffers are in the placement records, not here.
