Sustained workload on the assembled netlist
===========================================

The top's sign-off simulates each partition as its RTL, so its gate-level runs do not measure the frame time of the decoder as built. make check-workload-netlist runs the testbench on the top's final netlist with the final netlists of the lane and the frame unit, the SRAMs as their behavioural models and the kit's cells as the project's four-state models, without timing and from X. It runs the sustained workload (+test=workload) and the three reset runs (+test=reset_core, +test=reset_fabric, +test=reset_both). Every run must end with BENCH PASS and exit 0, and the workload's frame_cycles must not exceed the 1,024 cycles of the locked limits. The testbench needed no change, since it reaches the decoder only through its ports.

The run was made on a copy of the build of commit 2e8fba0, whose lane and frame unit netlists were written at 10:46 and 10:47 and the top's at 15:28 on 24 December. The RTL figures are those of the sign-off bench check (Verilator) on the same commit.

Result
------

::

    workload      exit 0       2.5 s  BENCH PASS  frame_cycles 636.7
    reset_core    exit 0       3.6 s  BENCH PASS
    reset_fabric  exit 0       2.2 s  BENCH PASS
    reset_both    exit 0       3.7 s  BENCH PASS
  PASS 4 runs on build/ecc_top/final.v build/ecc_lane/final.v build/ecc_frame/final.v, frame_cycles 636.7 against at most 1024

=============  =================  ===============  ==============  ==================================
run            netlist, verdict   netlist, wall    RTL, wall       frames in, out
=============  =================  ===============  ==============  ==================================
workload       BENCH PASS         2.5 to 3.5 s     0.44 s          16, 16
reset_core     BENCH PASS         3.6 to 7.3 s     0.74 s          24, 5
reset_fabric   BENCH PASS         2.2 to 3.0 s     0.33 s          11, 11
reset_both     BENCH PASS         3.0 to 4.6 s     0.37 s          11, 5
=============  =================  ===============  ==============  ==================================

The netlist gives 636.7 cycles a frame, exactly the RTL's figure, against the limit of 1,024. Every line that the testbench prints (counters, frames and beats, the figure) is the same in both simulations. The netlist wall times are the range over four to six runs of each test on a shared machine, and the RTL runs are single-threaded. The whole check takes 12 to 16 s with 4 threads, far inside the simulator's time-out of 900 s a run.

The check was seen to fail on its bad input (make check-workload-netlist-case, a limit of 600 cycles in tests/cases/workload_limits_tight.toml), and with the netlists missing (WORKLOAD_STAGE=route), where every run failed to compile. A copy of the lane's netlist with the write enable of one flag SRAM tied low gave BENCH FAIL on unknown output data at 858.5 ns, so the partitions' netlists are those simulated.

Not checked
-----------

The other eight runs of the testbench were not run on the netlist, and the shift mode was not simulated. The runs carry no timing, so they show the cycle behaviour of the netlists and no path delay. The SRAM models are behavioural and give unknown read data after every cycle without enable.
