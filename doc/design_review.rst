Spurfowl-ECC design review
==========================

The plan of the decoder, which is the specification with its floorplan and clocking, was reviewed against the requirements before design work. Each finding was shown with a concrete case that fails, and the specification was corrected for every one. Cases 13 to 15 were found afterwards by reading the plan, and case 16 by the first placement, and were resolved in the same way.

The last column names the bench run, by its plusargs, or the sign-off check that covers the case. A test marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A pass could end while words were still inside a lane. With a single error at (255, 7), lane 3 reads row 255 last, and once every reader is done and every queue is empty the row pass ends, with the row still in lane 3's decoder. Lane 0 then reads column 7 before the crossing update lands, corrects (255, 7) a second time and flips the flag back.
     - serious
     - pass_done rises only when the reader, locator, Chien search, verifier, commit stage, port registers, merge buffer, flag queue and pending writes are all empty, and the sequencer delays the crossbar's emptiness to match the registered status (Pass completion).
     - +test=review (single errors at (255, 7), (7, 255) and (255, 255)). In every run, the lane's assertion that a pass starts with every update of the pass before retired, and the sequencer's that every lane is done and the crossbar empty when a pass starts.
   * - 2
     - The no-progress stop fired on the first pass. With four errors in row 5 at columns 0 to 3 and nothing else, the row pass rejects row 5 and commits nothing, so the frame was stopped as uncorrectable although one column pass corrects it.
     - serious
     - The stop applies from the second pass on.
     - +test=review (four errors in row 5, four in column 130), and +test=uncorrectable for the stops that must still fire.
   * - 3
     - The verifier accepted a degree-one locator whose S5 disagreed. Row 0 with errors at columns 91, 188, 199, 224 and 228 gives S1^3 = S3 and S5 unequal to S1^5, with odd parity. The old check took a single root at column 70 and zeroed the syndrome, and the residue (0, 0, 266, 0) that it left later marked a correct frame uncorrectable.
     - serious
     - The verifier adds the contributions of the positions found and commits only when all 28 bits equal the syndrome.
     - +test=review (that five-error row, and rows of 4 to 7 random errors checked against the reference model).
   * - 4
     - Ports accepted transfers while their logic was in reset. A two-stage synchronizer on hresetn held the AHB slave in reset for two edges after the master's reset ended, so the master's first write was lost with an OKAY response. in_ready, a register, stayed high for up to a cycle after rst_n fell.
     - serious
     - hresetn is used directly as a synchronous reset, since AHB-Lite releases it synchronously to hclk. in_ready and out_valid are low from the first clk edge at which the logic behind them is in reset (case 15 replaced the plan's gating with the synchronizer's asynchronous output).
     - +test=reset_core, +test=reset_fabric and +test=reset_both (each reset in mid-traffic, an access in the first cycle after it ends). In every run, the bench's check that in_ready and out_valid are low from the fifth clk edge of a core reset, and hreadyout high with an OKAY response during a fabric reset.
   * - 5
     - Synchronous reset did not reach registers behind a closed clock gate. After power-up the Chien search's gate enable resets to 0, so its registers keep random or unknown values through reset and can commit a random index in the first cycles.
     - serious
     - Every gate enable is ORed with its domain's reset and with scan_en, and the minimum reset length covers the gate's latch.
     - The four-state simulation in which no control output is unknown after reset (make check-xprop, on the RTL of every level and the placed netlists), the bench's check in every run that in_ready and out_valid are never unknown once reset has acted, and the sign-off gate-level runs from random starts and from all ones.
   * - 6
     - in_last never realigned the framing. A source that drops one beat shifts every later frame by a beat, and each is decoded wrongly until rst_n. A core reset alone at beat 200, with the source carrying on, did the same.
     - serious
     - A frame ends at in_last or at beat 511, whichever comes first. A short frame is padded, a long one trimmed, and both raise out_error (Framing).
     - +test=framing (short, long and row-misaligning frames, each followed by frames that must decode), and +test=reset_core (core resets in mid-input with the source carrying on).
   * - 7
     - The flag queue had no back-pressure. When rows 0 to 2 fail in the row pass and every column's errors lie in them, the column pass sends 1.5 flag flips a cycle into lane 0, whose flag SRAM retires 0.5 a cycle.
     - minor
     - The flag queue's occupancy also raises xb_busy, and flips into one row word merge.
     - +test=stress (every correction of the column pass aimed at lane 0, output checked against the reference model), and the merger's assertion, in every run, that its queue stays bounded.
   * - 8
     - A pass limit below 2 broke every frame. With a limit of 1 even clean frames were reported uncorrectable, and a limit lowered in mid-frame below the current pass never fired.
     - minor
     - The limit is taken as 2 when below 2, latched when the frame's first pass starts, and compared with greater-or-equal.
     - +test=uncorrectable (limits 0, 1 and 2, and CTRL written while a frame decodes).
   * - 9
     - Later corrections of a word missed the 6-cycle bound. Three corrections committed together leave one per cycle through xb_out_index, so the third reached its owner's SRAM write in cycle 8.
     - minor
     - Corrections commit one per cycle, and the bound counts from each correction's own commit.
     - The lane's assertion, in every run, that a lone update reaches its SRAM write three cycles after the lane's input register. The three register stages before it are fixed by the port registers and the crossbar register.
   * - 10
     - The plan described two different codes. A word extended by a parity bit and the generator (x + 1) m1(x) m3(x) m5(x) disagree on every error in row 255 or column 255.
     - minor
     - Every position 0 to 255 contributes (alpha^i, alpha^3i, alpha^5i, 1) (Code).
     - +test=review (one error in every row and every column, so each syndrome unit sees all 256 positions, checked against the reference model).
   * - 11
     - The frame unit was sized below its own accumulators. 256 x 28 accumulator bits need about 21,500 cells and 4,400 um2 of scan flip-flops, XORs and selects, so 24,000 cells in 95 x 190 um at 54% cannot hold the unit, which needs about 31,000 cells at 56 to 64%.
     - minor
     - The frame unit is expected near 30,000 cells in about 99 x 198 um, and the die is about 325 x 235 um. All three are set again from the first synthesis (Floorplan).
     - The sign-off size check on the synthesized frame unit, and the floorplan check (make check-floorplan) of utilization on the frame unit.
   * - 12
     - SRAM clock pins fell outside the skew budget. The tree builder gives macros a tree of their own, which clocked an SRAM 150 ps before its registers, beyond the skew limit of 100 ps.
     - minor
     - SRAM clock pins are taken off the clock net before the tree is built and hung on the register tree afterwards (Clock distribution).
     - The flat timing run (make flat-timing), which reports insertion and register spread with the SRAM clock pins included: 552.6 ps and 46.9 ps at SS (record ecc_top_flat_1).
   * - 13
     - The stream budgets could not be met if they counted from the clk pin. With about 550 ps of insertion, out_data must be valid 520 ps after the pin and in_ready 470 ps after it, and every input would need about 550 ps of hold delay.
     - serious
     - Every port budget counts from the mean arrival of the clock at the port registers, and the neighbours are clocked with the matching latency (Port timing). The sign-off timing check measures the budgets the same way.
     - The sign-off sdc check of the port budgets against the specification's, and its clocks check of the port registers against the mean arrival.
   * - 14
     - A reset of one domain alone left the core using a pass limit other than the register's. After CTRL was written to 3, rst_n alone returned the core to the default of 8 while CTRL still read 3, because the crossing sent the configuration only on a write. hresetn alone did the reverse.
     - serious
     - The configuration and status loop runs all the time, so the configuration is sent again after either reset. After a core reset, in_ready stays low until a configuration has arrived (Clocks, modes and resets).
     - +test=reset_core, +test=reset_fabric and +test=reset_both, which compare STATUS bits 11:8 with CTRL after each reset, with the reset swept over the configuration loop and CTRL just written.
   * - 15
     - The asynchronous assertion of rst_n changed in_ready and out_valid at any time relative to the neighbours' clk edges, so a neighbour could see a beat taken or offered that the decoder did not count.
     - serious
     - rst_n is synchronized on both edges, and every stream handshake output changes only at a clk edge. The minimum reset length of 16 clk cycles covers the synchronizer, the reset pipeline and the pipelines that it clears.
     - +test=reset_core and +test=reset_both (rst_n at its minimum length from arbitrary phases of clk), and the bench's check in every run that no beat is taken or offered from the fifth clk edge of a core reset until five edges after it ends.
   * - 16
     - The lane's flag SRAMs in a column on the outer edge made the square lane too large for its utilization target. The column of two fakeram7_64x256 is 93.6 um high, while the synthesized lane of 13,400 cells fills a square of about 88 um at 52%, so the lane placed at 39%.
     - minor
     - The two flag SRAMs stand in the north corners of the lane, pins facing each other across a channel that holds the slot muxes, and the square shrinks to 87.48 um (Floorplan).
     - The floorplan check of the routed lane's utilization (make check-floorplan): 52.3% routed, record ecc_lane_route_1.

The review also recomputed and found sound the frame period of max(576, (1088 + D) / 2) cycles with D near 300 for 48 random errors, the errored rows of the busiest lane, the field polynomial and syndrome layout, the count of 28 SRAMs, the one-cycle syndrome read-modify-write (about 400 ps of the 1,000 ps period), the port budgets against die distances, the insertion of about 550 ps, hold across subtrees at FF, the M6 reservation against the crossing buses, the split of the IR limit, and the SLVT limit, which nothing in the plan presses against.

Release 1.1 change
------------------

Release 1.1 gates in_ready and out_valid, and the frame unit's in_valid and out_ready, with the registered core reset, as a functional ECO (reset_gate) on the released top. The change was reviewed against the requirements and the plan before it was made, and the plan was corrected for each finding below. Row 15's bench check began at the fifth clk edge of a core reset, one edge after the beat that release 1.0 took at the fourth, which is how that beat went unseen. The 1.1 bench checks from the fourth edge (the second in test_mode).

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 17
     - Output beats that move at edges 1 to 3 of a core reset are already at the sink, and the open frame never gets out_last. With one frame in its output, the sink always ready and rst_n falling at beat 200, beats 200 to 202 reach the sink, the rest of the frame is lost, and a clean frame after the reset gives the sink 715 beats between two out_last beats, none flagged. With out_ready low, out_valid falls at edge 3 with no transfer.
     - serious
     - The interface states that a core reset alone ends the open output frame without out_last or out_error and withdraws out_valid at edge 3 whether or not its beat has moved, the only withdrawal, so a sink that is not reset with the decoder drops its open frame when rst_n is asserted (Resets).
     - +test=reset_core,reset_window,reset_output_cut in the 1.1 bench: rst_n at output beats 0, 200 and 511 with the sink ready and at beat 511 with out_ready low, each followed by a clean frame checked whole against the reference model; the sink's check in every run allows a withdrawal only at edge 3 of a core reset. The same runs on the assembled 1.1 netlists in make signoff (record eco_reset_gate_1).
   * - 18
     - Rewiring every load of a handshake register would move a scan-in pin or scan_out to the new gate. The register drives the next flip-flop's SI on its chain, and in shift mode the core reset register is itself a scan flip-flop carrying pattern bits, so a pattern loses its bits wherever it holds 0. Neither the frozen check nor the equivalence check, which works in functional mode, sees it.
     - serious
     - The ECO moves only the functional loads of each register, taking a buffer whole only where it serves functional loads alone. Scan-in pins stay on the register, and so does a buffer that drives one (two such buffers on the output slice's registers).
     - The scan shift simulation through every chain of the 1.1 top's final netlist in make signoff (18 chains, record eco_reset_gate_1).
   * - 19
     - No free site is empty in the routed 1.0 top, so placing the gates takes out filler, which a frozen placement check of every 1.0 cell could report as removed cells, failing a correct ECO.
     - minor
     - The ECO takes out the filler round each gate and fills again after routing. The sign-off's frozen check leaves filler out of its comparison by itself, and refuses an exception that matches no change, so the configuration lists none and states why.
     - The frozen check of the 1.1 configuration on the ECO's layout: cells_removed 0 with 324 fillers taken out and placed again (record eco_reset_gate_1).

Release 1.2 change
------------------

Release 1.2 adds grade 1200, the decoder of release 1.1 built for a 1.2 GHz core clock in the same outlines and pins (specification, Speed grade 1200). The grade was reviewed against the requirements and the plan before its layouts were built, and the plan was corrected for each finding below. A row whose run has not passed on the grade 1200 layouts is marked open.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 20
     - A minimum input delay taken at FF, less the tap spread and OCV, removed none of the frame unit's input hold buffers. The path from in_data to u_input.port_data_q is about 145 ps, with 200 ps of hold buffers at SS, against 292 ps inside the partition at 0.833 ns with grade 1000's split of the period. The driving register's clock-to-output and buffer at FF, about 30 ps, less 20 ps of tap spread and 15 ps of OCV come to about -5 ps, no better than 0, so the buffers and the miss of 53 ps stay.
     - serious
     - Partition port delays, minimum and maximum, count from the clock arrival at the boundary registers at each corner. The minimum is the driving boundary register's clock-to-output and output buffer in grade 1200's own cells, less the tap spread and the OCV of the two subtrees, at SS and at FF, and flat hold must be positive at both corners. Each class of port gets its own shares of the period (Partition ports).
     - The frame unit's input paths in the sign-off of signoff/ecc_frame_1200.toml, and flat timing of grade 1200 at SS and FF with every partition bus's early and late margin. The frame unit's sign-off passes under the release bars (+27.4 ps setup, +5.7 ps hold, record release_1_2). Flat hold is +15.5 ps at SS and +5.7 ps at FF, with the stream ports' extra hold in the top's repair (records grade_1200_layout_2, release_1_2). On the grade's top with the event register, the H-tree on M6 and M7 and a buffer beside the frame unit's syn2_data[11] pin, flat hold is +6.0 ps at SS and +3.0 ps at FF, and every partition bus is within its share at both corners, the frame unit's syn2_data by 1.1 ps at SS (record grade_1200_pin_buffer_1).
   * - 21
     - Scaling the stream budgets with the period relaxed the requirements' 500 ps and 450 ps, and with the budgets kept the south reset path fails. With 450 ps outside, reset_n to out_valid has 833 - 450 - 30 = 353 ps, and in release 1.1 it used 420 ps with every cell on it but the register already SLVT, a miss of 67 ps.
     - serious
     - The stream budgets keep their values in picoseconds. The output slice takes its own copy of the core reset, loaded from the synchronizer in the same cycle and with the same test-mode bypass, as an RTL patch of the grade (grades/1200/rtl.patch) that gives its reason (Reset paths).
     - The reset paths' slack at SS in the sign-off of signoff/ecc_top_1200.toml and in flat timing of grade 1200, and the testbench's reset runs (+test=reset_core,reset_window,reset_output_cut) at +period_ns=0.833 on the grade's RTL and assembled netlists. Flat timing gives +33.3 ps to in_ready and +87.3 ps to out_valid at SS, the top's sign-off passes its slack check under the release bars, the reset paths on that sign-off's parasitics keep +36.8 ps to in_ready and +94.7 ps to out_valid at SS, and the reset runs pass on the grade's RTL and on the assembled netlists, reset_both included, since rst_n now changes in the testbench's nonblocking region (records grade_1200_layout_2, release_1_2). The top's hold repair keeps delay cells off these paths' nets, since one at reset_n's output had left in_ready 11.7 ps short in flat timing (record grade_1200_layout_3).
   * - 22
     - The plan gave the feed pitch as 40 um in one place and 30 um in another, and at 40 um the top's share fails. At 160 mW over about 0.076 mm2, the plan's own model gives the top about 2.25% at 40 um, over the whole 2% per rail.
     - serious
     - The 30 um pitch as built is a requirement on the controller's grid, given in the integration notes. Grade 1200 keeps it and the positions of the M9 straps, and sizes each level's grid from that level's own power in grade 1200 (Power and static drop).
     - The grade 1200 top's static drop on VDD and VSS at the 30 um pitch in the sign-off of signoff/ecc_top_1200.toml, and the drop part of the project's own checks of grade 1200. The top's sign-off, with the partitions' power counted (159.9 mW on the workload), reads 1.11% and 1.05% on VDD and VSS with the M9 straps widened at their places and the M8 straps every 5.4 um (records grade_1200_signoff_2, release_1_2).
   * - 23
     - Keeping the outlines with utilization left without a target relaxed the requirements' 52% and 54%. 4% more cell area in a lane from upsizing takes it from 52% to about 54% in the same outline.
     - serious
     - Utilization keeps its targets and its check. Threshold swaps, which keep each cell's footprint, come before upsizing and buffering (Utilization and threshold flavours).
     - The floorplan part of the project's own checks on the grade 1200 lane and frame unit, and its cells part for the SLVT share and hold buffers of every level: 52.5% and 53.9% routed (record grade_1200_signoff_2, whose lane and frame unit layouts are those of release_1_2), SLVT at most 5.5% and hold cells at most 6.4% of a level's cell area (record release_1_2).
   * - 24
     - The grade named only the RTL patch of release 1.1, so the released testbench would check release 1.0's reset behaviour. That bench expects a beat to move at the fourth edge of a core reset, which the 1.1 RTL never does.
     - minor
     - The grade's testbench is the released testbench with eco/reset_gate/tb.patch, run with +period_ns=0.833. A patch of the grade's own, grades/1200/tb.patch, makes its clock keep that period exactly.
     - The bench and gate-level checks of signoff/ecc_lane_1200.toml, ecc_frame_1200.toml and ecc_top_1200.toml, which pass in all three (records grade_1200_signoff_2, release_1_2).
   * - 25
     - Reset lengths and waits counted in core cycles cover less time at 1.2 GHz. A count of 2k core cycles covers k fabric cycles at 1.0 GHz and about 0.83k at 1.2 GHz.
     - minor
     - The specification gives each reset's minimum length and the configuration waits at both grades, with the part that spans fabric-clock events counted for 0.833 ns. rst_n needs 19 clk cycles in grade 1200 against 16 in grade 1000 (Reset lengths and waits).
     - The testbench's reset runs at +period_ns=0.833, at the minimum lengths. The grade's testbench patch takes the core reset's length and the configuration waits from the period (19 cycles, 24.2 ns and 21.7 ns at 0.833 ns, the released 16 cycles, 25 ns and 22 ns at 1.0 ns), and the twelve runs of the grade's bench list pass on the grade's RTL (record grade_1200_bench_1). On the assembled grade 1200 netlists reset_both had failed at edge 4 of a core reset, where rst_n fell in the same time step as a clk edge; with rst_n changed in the nonblocking region it passes, in the own checks and in the top's gate-level runs (records grade_1200_layout_2, grade_1200_signoff_2).

The section names in the fix column are those of the specification's Speed grade 1200. The review also found that the split of 292 ps inside a partition and 250 ps in the top was both fixed and still to be derived, and the specification now derives the shares of each class of partition port from the paths of grade 1000. It found that a margin of about 560 ps for the read-modify-write left out the write setup and rested on the typical-only memory model, which the specification now states. It found that power scaled with the clock covers only the dynamic part, so the grids are sized from the grade's own figure, and that the M9 straps, where the controller feeds the decoder, must keep their positions. It recomputed and found sound the 0.833 ns period, the south reset path of 420.1 ps against 428.3 ps at budgets scaled with the period, the shortfall of about 155 ps on the lane's Chien search path, the frame time in Gb/s, the scaling of the power and of the memory allowances, and the synchronizers' resolution time at both grades.
