Testbench against the surviving mutants
=======================================

The lane's mutant check, run on all twelve runs of the testbench, passed its bars but left four survivors, and the top's and the frame unit's mutant checks had left survivors of their own. Each survivor was worked through the decoder's ports: data, out_error, the FRAMES, UNCORRECTABLE and CORRECTED registers, the pass limit, the latency bound of a frame that finds the decoder idle, stalls of the flag read-modify-write, crossbar holds and resets in mid-frame. The product code heals a word that one pass misses in the next pass of the other direction, so a fault in the Chien search changes neither the data nor the count of corrections and shows only in the passes that a frame takes.

Cause and fix
-------------

Survivor 23 of the lane's check breaks one of the 128 constant multipliers of the Chien search, sigma2 times alpha^53. Its reduction step for product bit 15 leaves result bit 6 at zero where it should be one, which happens when bit 8 of the multiplier's input (sigma2 alpha^(64 block)) is set and bits 0, 2, 3 and 5 have even parity. The evaluation at positions 53, 117, 181 and 245 is then off by alpha^6, so a root there is missed and the word fails verification. Only words with two or three errors have sigma2 nonzero, and a random frame of 48 errors puts such a word's error on one of those positions about once in eight frames, with the condition on sigma2 met about one time in four. The runs at a pass limit of 2, where a missed word would show as an uncorrectable frame, carried too few such frames.

The uncorrectable run now sends, at each of the pass limits 0, 1 and 2, a frame with three errors in every row and every column (row r at columns r s + o, r s + o + g and r s + o + 2g, with s odd). Every row is then a three-error word, whose locator uses sigma2, and each lane finds a root at each of the 64 offsets of its search three times in a frame. The model corrects the frame in the row pass and stops it clean at pass 2, so a word that the lanes miss in the row pass leaves the frame uncorrectable at a limit of 2. The mutant's own command, on the new testbench:

::

  ERROR at 8324.5 ns: frame 8 beat 511: data 75116f96... last 1 error 1, expected 75116f96... last 1 error 0;
      differs in 00000000000000000000000000000000 (passes 2 corrections 768 uncorrectable 0 framing 0, per pass 768 0z)
  ERROR at 21617.5 ns: read 010 size 2 trans 2 sel 1: read 0000000a, expected 00000007
  BENCH FAIL

All three frames fail on the mutant, and every run passes on the RTL.

The other survivors change nothing that a port can show, for the reasons in the table. Those of the frame unit were run one by one against the twelve runs, because the frame unit's own check runs the workload alone. Five of its eight are caught by runs that the testbench already has.

Survivors
---------

==============  ======  =====================================================  ==========================================================================================
check           mutant  change                                                 verdict
==============  ======  =====================================================  ==========================================================================================
lane, all       23      Chien search, bit 6 of sigma2 x alpha^53 lost          caught by the uncorrectable run: out_error and UNCORRECTABLE on the three-error-per-row frames at a limit of 2
lane, all       3       commit, xb_index loaded on local corrections too       no port: xb_out_index differs only while xb_out_valid is low, and the top's crossbar register for that lane is clock-gated by xb_out_valid (or reset or scan_en); whenever that register is valid, it was loaded in the same cycle as its valid bit from a cycle in which the lane's index is the same as without the mutant
lane, control   90      commit, flip_taken stuck at 1 in fire                  no port: in a row pass the flag read-modify-write takes every flip that the commit stage offers, because all flips of one word share its address and merge into the open word, and the commit stage leaves one cycle without a flip between two words, in which the open word is written back; so flip_taken is high whenever flip_valid is, and in a column pass fire does not use it
lane, control   99      flag read-modify-write, fetch without reset            no port: fetch follows sram_read, which is low from the second edge of the lane's reset (the commit stage, the queue and the pass direction reset at the first), so the 16-cycle minimum reset clears it; the one write that it can let through in the reset's first cycle lands in slot 0's flag SRAM, which the next frame's fill clears (64 writes of zero) before any flip or flag read
top, all        27      lane 2, slot 0 flag SRAM enable stuck at 1             no port: only extra reads, since the write pin has its own enable; every user of the read data (the flag output in the two cycles after a request, the read-modify-write in its fetch cycle) takes it only after an enabled read, and the SRAM model gives unknown data after every cycle without enable, on which all runs pass
top, all        28      frame unit, slot 1 left buffer SRAM enable stuck at 1  no port: the same for the frame buffer, whose read data reaches the output only through the drain's source mask, set for the cycle after the read of that SRAM
top, control    95      lane 3, flag SRAM enable stuck at 1                    no port: as mutant 27, for the enable of every access of lane 3's flag SRAM
top, seed 2     92      frame unit drain, row counter reset to 4               no port: the row counter is loaded with 0 by every drain_start before its first request; until then it only drives flag_req_addr and the buffer read rows, which are taken only with flag_req and the read enables
frame, all      8       syndrome port register of lane 3, valid stuck at 1     caught by the ahb, framing, random, reset_both and stress runs
frame, all      31      drain, lane 0's flag valid of one group stuck at 1     no port: that group then ORs in lane 0's flag_data, which the lane holds at zero from its reset on in every cycle in which its flag_valid is low
frame, control  90      drain, drain_error lost from the frame's error         caught by the uncorrectable, review, ahb, irq_race and random runs
frame, control  98      fill, pad mode not loading                             caught by the framing, ahb, random, reset_core and reset_both runs
frame, control  100     row syndrome sent on the even beat of a row too        no port: the extra write goes to the same row word of the slot being filled, and the row's odd beat, which padding always supplies, writes the full syndrome over it before the slot can be decoded; a core reset in between frees the slot, and its next fill writes every row again
frame, control  101     drain, drain_start port register without reset         no port: the sequencer holds drain_start low from one cycle before the frame unit's reset, so the 16-cycle minimum reset clears the register
frame, control  107     fill, slot 1 held ignored when opening the next frame  caught by the framing, uncorrectable, review, irq_race and random runs
frame, control  108     output register enabled whatever out_ready             caught by the backpressure, ahb and random runs
==============  ======  =====================================================  ==========================================================================================

Figures
-------

The lane's and the top's checks were run again on bench, coverage and mutants. The frame unit's check was not run again. Its figures after are the same draw with each survivor run against all twelve runs, which its configuration does not yet list.

=============================================  ===========  ===========
check and draw                                 before       after
=============================================  ===========  ===========
the lane's mutant check, all draws             28 of 30     29 of 30
the lane's mutant check, control draws         18 of 20     18 of 20
the top's mutant check, all draws              28 of 30     28 of 30
the top's mutant check, control draws          19 of 20     19 of 20
the top's mutant check, seed 2, all draws      30 of 30     not run
the top's mutant check, seed 2, control draws  19 of 20     not run
the frame unit's mutant check, all draws       28 of 30     29 of 30
the frame unit's mutant check, control draws   14 of 20     18 of 20
=============================================  ===========  ===========

Every run passes on the RTL. Coverage of the lane's check is 100% of lines and branches, and of the top's 99.79% of lines and 98.87% of branches, as before. All twelve runs take 12.9 s together in the lane's check and 12.6 s in the top's.

Not checked
-----------

The no-port verdicts rest on reading the RTL, not on a proof. The lane's check found no difference for mutants 3 and 90 within its 8-cycle limit, and one within three cycles for mutant 99, where the SRAMs are cut out so that their pins count as outputs and the reset may be of any length. The top's check tried no proof, because its design holds cells that the prover cannot model. The frame unit's check ran the workload alone when these figures were taken; its configuration now lists all twelve runs, and its figures are those of its next whole run (record ecc_frame_signoff_1).
