Testbench: flag memory enables and first-beat latency
=====================================================

The top's last whole sign-off (record ecc_top_signoff_3) left two survivors, both on the enable of a lane's flag SRAM, and the lane's and the frame unit's sign-offs left three each. Each was planted again by hand in a copy of the RTL and run against all twelve runs of the testbench in the simulator. None can be shown at a port, so no new test was added for them. The testbench now also prints the latency from a frame's in_last beat to its first output beat.

Flag SRAM enable
----------------

Survivor 95 of the top's control draw is described as the flag enable of lane 3 ('clear_hit[s] | first_hit[s]' stuck at 1, line 436 of the lane). In the mutated netlist of that check, the OR of clear_hit and first_hit feeds one chain of ORs that ends at ce_in of the flag SRAM and nowhere else; the write enable, the address and the write data are separate logic. The mutant is therefore the SRAM's chip enable held high, which is also survivor 27 (u_lane2.u_flag0.enable stuck at 1), for one slot of another lane:

::

  assign _011434_ = _016218_ | _011495_[95];    // the mutant: clear_hit | first_hit, or 1
  assign _016219_ = _011434_ | _016217_;        // | second_hit
  assign _016222_ = _016219_ | _016221_;        // | engine_hit & (read | write)
    .ce_in(_016222_),                           // flag SRAM, its only load

No test can show either mutant. The SRAM writes only when both ce_in and we_in are high, and the lane's write enable (clear_hit, or engine_hit with the engine's write and no flag read) is high only in cycles in which the enable is already high, so holding the enable high adds no write. It adds reads, which change rd_out only in the cycle after one without enable. Every user of the read data takes it only in the cycle after an enabled access of the same SRAM: the flag output one cycle after first_hit (flag_second) and after second_hit (flag_third) of flag_hold_slot, and the flag read-modify-write in its fetch cycle, one cycle after its read of the pass slot. The SRAM model gives unknown read data after every cycle without enable, and all twelve runs pass in four states on it with no unknown output, so no run takes data of an idle cycle. No flag write exists that the enable alone blocks, so no frame can turn the mutant into a wrong flag.

Survivors planted by hand
-------------------------

Each change below was made in a copy of the RTL under the build folder, and all twelve runs were made on it in the simulator. Where the sign-off's mutant touches one instance, the plant was made in the module, for every instance, except the flag read-modify-write's fetch, where only that instance was changed, because the crossing syndrome's engine shares the module. As a check of the method, a write enable of the flag SRAM with the clear term lost fails all twelve runs (``frame 0 beat 0: data xxxx...``, unknown output beats).

==============  ======  ==============================================================  ==============  ==========================================================================================
check           mutant  planted change                                                  runs passed     reason no port shows it
==============  ======  ==============================================================  ==============  ==========================================================================================
top, all        27      flag_enable[s] = 1'b1, every lane and slot                      12 of 12        the SRAM's chip enable only, as above
top, control    95      the same                                                        12 of 12        the same
lane, all       3       commit loads xb_index on every fire                             12 of 12        xb_out_index differs only while xb_out_valid is low, and the crossbar loads it only with xb_out_valid
lane, control   90      commit fire = ready                                             12 of 12        in a row pass the flag read-modify-write takes every flip, since the commit stage leaves a cycle between words, in which the open word is written
lane, control   99      flag read-modify-write fetch without reset                      12 of 12        fetch follows sram_read, low from the second edge of the lane's reset; a write in the reset's first cycles lands in a slot whose next fill clears it
frame, all      31      drain takes lane 0's flag data of group 4 with valid or not     12 of 12        the lane holds flag_data at zero whenever flag_valid is low, and from its reset on
frame, control  100     row syndrome written on the even beat too                       12 of 12        the odd beat of the same row, which padding always supplies, writes the full syndrome over it
frame, control  101     drain start_q without reset                                     12 of 12        the sequencer holds drain_start low from one cycle before the frame unit's reset
==============  ======  ==============================================================  ==============  ==========================================================================================

The reasons for the lane's and the frame unit's survivors are those of record bench_1, which the hand-planted runs confirm. They rest on reading the RTL, not on a proof.

First-beat latency
------------------

The workload run now prints three more figures, besides the frame time. The latency is counted from the clk edge that takes a frame's in_last beat to the edge at which its first output beat is offered (out_valid high), with the sink always ready. The idle figure is that of the workload's first frame (48 random errors), which enters an idle decoder with the output free. Sent alone, with the next frame held back until it had left, the same frame gives the same 264 cycles, since the next frame's input uses the other slot. The workload figures are the mean and the worst over the fifth to the sixteenth frame, the frames over which the frame time is measured.

==================================  ========  ======================================
figure                              cycles    frames
==================================  ========  ======================================
frame_cycles                        636.7     mean spacing of last beats, 5 to 16
latency_idle_cycles                 264.0     frame 1, decoder idle
latency_workload_cycles             262.8     mean, frames 5 to 16
latency_workload_max_cycles         270.0     worst, frames 5 to 16
==================================  ========  ======================================

The latency barely grows under the workload, because the decoder finishes a frame well within the 576 cycles of the next frame's input, and the frame time is set by the input and the output. The sign-off's bench check on the top, the lane and the frame unit (--only design,bench) passed every run in Verilator and read the figures as bench_latency_idle_cycles=264, bench_latency_workload_cycles=262.8 and bench_latency_workload_max_cycles=270.

Not checked
-----------

The mutant and coverage checks were not run again: no RTL changed, the testbench's stimulus and checks are as before, and only the printing of the figures was added. The figures come from seed 1 of the workload and depend on its frames.
