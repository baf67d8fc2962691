Testbench of grade 1200
=======================

The grade's testbench is the released one with the ECO's patch and grades/1200/tb.patch, run on the grade's RTL (build/grade_1200/src) with every run of designs/ecc_top_1200.json at ``+period_ns=0.833`` (``make GRADE=1200 grade-bench``, the simulator in four states).

First run
---------

Before the grade had a testbench patch of its own, the workload run failed and the eleven other runs passed, on the grade's RTL and on the 1.1 RTL alike:

::

  FIGURE frame_cycles 637.5
  ERROR at 9127.7 ns: input frames 0 and 1 ended 576.7 cycles apart
  BENCH FAIL

The same runs passed at ``+period_ns=0.9`` and, on the grade's RTL, at 1.0. The bench waits half a period between clock edges, and 0.4165 ns is no whole number of its 1 ps steps, so every half was rounded to 0.417 ns and the clock ran at 0.834 ns. Measured against 0.833 ns, the 576-cycle spacing of the first two frames read 576.7 cycles, outside the bench's half-cycle window, and the frame time 637.5 cycles. The patch rounds the first half of each period down and gives the second half the rest, so that every period is 0.833 ns. At 1.0 ns both halves are 0.5 ns as before.

Reset lengths
-------------

The released bench holds rst_n low for 16 clk cycles, the minimum of grade 1000, which is 13.3 ns at 0.833 ns and shorter than grade 1200's minimum of 19 cycles (specification, Speed grade 1200, Reset lengths and waits). The patch takes the core reset's length and the configuration waits from the period: 6 + ceil(10 ns / period) cycles, 5 periods + 20 ns and 2 periods + 20 ns, which give 16 cycles, 25 ns and 22 ns at 1.0 ns and 19 cycles, 24.2 ns and 21.7 ns at 0.833 ns. The reset runs therefore hold rst_n for the grade's minimum, and in_ready must rise within the grade's tighter wait.

Result
------

::

  +test=workload +period_ns=0.833                              exit 0   BENCH PASS frame_cycles 636.7
  +test=backpressure +period_ns=0.833                          exit 0   BENCH PASS
  ...
  +test=reset_core,reset_window,reset_output_cut +period_ns=0.833 exit 0   BENCH PASS
  +test=reset_fabric +period_ns=0.833                          exit 0   BENCH PASS
  +test=reset_both +period_ns=0.833                            exit 0   BENCH PASS
  ...
  PASS grade-bench: 12 runs

=====================  ==============  =============
run                    before          after
=====================  ==============  =============
workload               BENCH FAIL      BENCH PASS
frame time, cycles     637.5           636.7
other eleven runs      BENCH PASS      BENCH PASS
=====================  ==============  =============

The frame time is that of grade 1000 in cycles, since the RTL's cycles are those of release 1.1. At 1.2 GHz 636.7 cycles are 531 ns a frame.

Not run
-------

These are RTL runs. The gate-level runs on the assembled grade 1200 netlists belong to the grade's own checks after its sign-offs, and the bench is not seen to fail on a wrong reset length, since the design meets the shorter 16-cycle reset as well.
