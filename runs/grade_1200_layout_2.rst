Layouts of grade 1200, second round
===================================

This round took the open items of grade_1200_layout_1 and grade_1200_signoff_1 one by one. Slack is the flow's or flat timing's as named, at SS for setup and at FF for hold in the functional mode, on the eco stage's extracted parasitics.

The top's V4 spacing fault
--------------------------

The top's first sign-off found one V4.S.1-2-3 marker at (87.25, 109.93), 0.23 um inside lane 0's east edge. In the lane's own coordinates it lies at (87.25, 8.41), on the lane's net xb_out_index[9]:

::

  PIN xb_out_index[9]   M4 ( 87.396 8.400 ) ( 87.480 8.424 )
  lane wiring           M4 ( 87.228 8.412 ) to ( 87.468 8.412 ), VIA45 at ( 87.228 8.412 )
  top wiring            VIA45 at ( 87.276 8.412 ), on the same M4

The abstract joins each obstruction that touches a pin into the pin, so the pin that the top's router saw reached to 87.228 um. The abstract also carries the partition's V4 and V5 cuts, but only within 0.15 um of the pin itself, and the lane's VIA45 under the joined wire stood 0.168 um from it. The top's router placed its own VIA45 48 nm from the lane's, on the same net, closer than the cut spacing. The abstract now takes the cuts within 0.15 um of the pin as it draws it, joined shapes included (flow/views.tcl). With that change grade 1000's lane abstract gained cuts, and the frame unit, which reads it, would have been laid out again, so grade 1000's abstracts stay as released and only grade 1200's take the wider reach. The top's router reports no fault on the new abstracts; the sign-off's drc is in grade_1200_signoff_2.

The top's grid
--------------

At about 160 mW the top's drop would be about 1.59% on grade 1000's grid (specification, Speed grade 1200, Power and static drop). A first grid put the M8 straps every 5.4 um in place of 10.8 um and widened the M9 straps from 3.2 to 3.84 um, the widest below the deck's 4 um bound. A first run of it also moved the M9 offset by half the added width, in the belief that it placed the straps' edges; it places their centre lines, the feed points moved by 0.32 um, and the check that the top's feed points are those committed for the sign-off (grade-power-sources) stopped the run. With grade 1000's offset the top's sign-off passed with 1.11% on VDD and 1.05% on VSS, but the grade floorplan check failed: the M8 straps alternating every 5.4 um had put VDD on grade 1000's VSS straps and changed the top's M8 pins at its edges. The plan widens the M8 and M9 straps in place, and M8 straps 2.0 um wide, the kit's widest M8, at grade 1000's positions, with the M9 straps of 3.84 um, passed the floorplan check, but the top's sign-off then read 1.48% on VDD (10.4 mV at u_lane2, (235.146, 123.458)) and 1.38% on VSS, over the 1.4% share; that run was stopped after its ir check. Keeping grade 1000's M8 straps with their nets and adding straps of the other net between them did not work: the grid generator takes one set of straps a layer, and a second set, in the same grid or in a grid of its own, came out empty (38 M8 straps in each trial). The M8 straps are therefore the alternating ones of the first grid again, every 5.4 um; the requirements fix the M9 straps, where the controller's grid feeds the decoder, and not the M8 straps. The grade's floorplan check lists the M8 straps and their pin ends without comparing them (--free M8) and compares everything else; its cases show a moved M8 strap passing only with the option and a moved M9 strap failing with it. The drop is in grade_1200_signoff_2. The check read each M8 pin's end at the die's edge, 0.04 um wide and as tall as its strap, along its longer side, so that a widened strap looked moved; it now takes a supply pin's strap end by its strap's centre line, with cases for an end widened in place (passes) and one moved (fails).

Hold at the stream ports
------------------------

Flat timing read out_data's hold 7.9 ps short at FF. It counts the top's ports from the mean clock arrival of every register of the decoder, 8.7 ps later at FF than the mean of the top's own registers, from which the top's repair and sign-off count them, and about 7 ps earlier at SS. The top's hold repair now keeps 15 ps more at out_valid, out_data, out_last and out_error (port_hold_margins in flow/ecc_top_1200.tcl), whose setup has about 250 ps to spare. Two later top layouts then missed flat hold elsewhere on the stream: in_valid into the input slice by 6.1 ps at SS, and in_ready at FF by 1.5 ps. The stream's inputs keep 10 ps more and in_ready 15 ps more, and flat hold came to +10.1 ps at SS and +5.7 ps at FF on the last top.

reset_both on the assembled netlists
------------------------------------

A monitor beside the testbench printed rst_n's falls and the clk edges around the failure:

::

  MON posedge at 8520340 rst_n=1 in_ready=1
  MON posedge at 8521173 rst_n=0 in_ready=1
  MON rst_n falls at 8521173 clk=1
  MON posedge at 8522006 rst_n=0 in_ready=1
  MON posedge at 8522839 rst_n=0 in_ready=1
  ERROR at 8523.7 ns: in_ready 1 out_valid 0 at clk edge 4 of a core reset, input beat taken
  MON posedge at 8524505 rst_n=0 in_ready=0

rst_n fell in the same time step as a clk edge. The testbench's checks, in an always block on that edge, saw it low and counted the edge as the reset's first, while the synchronizer's flip-flop took the old value, so in_ready fell one edge after the checks allowed. The grade's testbench patch now changes rst_n in the nonblocking region, so that a change on an edge is seen after it by the decoder and by the checks alike. reset_both then passes on the assembled netlists at +period_ns=0.833.

Partition buses in flat timing
------------------------------

Flat timing found 20 buses outside their shares at SS and 22 at FF, all of them outputs: the frame unit's late by up to 21.6 ps at SS, the lanes' early by up to 7.4 ps at FF.

Attempt 1, both partitions' layouts repairing every output 25 ps beyond sign-off for setup and for hold, took the lanes' flag_data and xb_out_index 37 ps past their late limit at SS (25 buses outside), since the hold cells added at FF take about twice as long at SS, and the frame unit's outputs still stood up to 13 ps late.

Attempt 2 went to the cause. An output is launched late against its partition's early mean, or early against its late mean, and flat timing derated the whole clock path for both, the top's tree down to the partition's clock pin included. That part is common to the launch and the mean, and path timing takes it off as common path pessimism: at the partitions' clock pins it is about 25.7 ps at SS and 13.9 ps at FF. Flat timing now takes it off an output's limits as well (flow/flat_timing.tcl, specification, Partition ports). A bad input, the frame unit's out_data held to 200 ps inside, shows the check failing (flat-timing-case). The lanes went back to grade 1000's output margins, with which they come out as in grade_1200_signoff_1 (the same finished DEF), and the frame unit's layout repaired its outputs 25 ps beyond sign-off for setup. On that top no bus was outside (the narrowest, the frame unit's syn1_addr, +0.1 ps at SS), but on the next top layout, with the grid and hold changes above, syn3_data stood 0.7 ps over.

Attempt 3 raised the frame unit's output margin to 40 ps. Its layout did not reach it (-6.6 ps against it in the flow, on syn2_data[11]), and on the last tops syn2_data stands 2.6 to 2.7 ps over its late limit at SS:

::

  syn_data_q[67]$_SDFF_PP0_/CLK   clock network delay 407.4 (the frame unit's registers' mean about 357)
  syn_data_q[67]/QN               117.2 (3.9 fF, 66.3 ps slew)
  _35837_/Y (INVx1)                27.6
  output4163/Y (BUFx2, LVT)        48.1 (9.9 fF)
  clock reconvergence pessimism     9.1 (taken off in the frame unit's own timing)

The bus's worst bits leave registers at the late end of the frame unit's tree, and flat timing, which reads the partition's mean, takes off no common path inside the partition, 9.1 ps on this bit in the partition's own timing. The paths through the bus meet from register to register in flat timing. This item stays open, with its figure and cause, and grade 1200's own checks fail on it.

Flat timing of the last layouts:

::

  common path pessimism at the partitions' clock pins: u_frame 25.5, u_lane0 25.9, u_lane1 25.9, u_lane2 25.8, u_lane3 25.8
  u_frame    syn2_data                  output    28      235.3      232.6       65.7       27.4 over
  port budgets: 1 bus(es) outside
  reset path to in_ready: setup slack 25.4 ps at ss
  reset path to out_valid: setup slack 36.7 ps at ss
  flat timing at ss: setup 13.4 ps, hold 10.1 ps, 1 port bus(es) outside their budgets
  port budgets: 0 bus(es) outside
  flat timing at ff met: setup 141.2 ps, hold 5.7 ps

Grade 1000's flat timing with the same change reads as in release 1.1: +12.3 ps setup and +11.8 ps hold at SS, +6.2 ps hold at FF, no bus outside.

The reset paths' slack at SS fell from +41.8 and +139.5 ps to +25.4 and +36.7 ps; both end at ports that now keep extra hold in the top's repair.

The top's placed size
---------------------

scripts/top_repeaters.py on the last top gives 5,062 placed cells (604 repeaters at 37.2 um, 651 hold cells, 350 port buffers, 251 clock cells, 6 ties, 3,200 planned logic). The specification's section for the grade now has that figure, and the top's 5,476 cells stand at 1.08 times it.

Grade 1000
----------

After the changes of this round (commit 3b435dd), grade 1000's lane, frame unit, released top and reset_gate top were built again from synthesis in a build folder of their own, and their finished DEFs are byte for byte those of release 1.1. The commits after it change only grade 1200's settings, checks and documents.

Burn-down
---------

===========================================  ===========  ================  =====================  ===================================
run                                          flat setup   flat hold SS/FF   buses outside SS/FF    cause of the worst
===========================================  ===========  ================  =====================  ===================================
grade_1200_layout_1, last                    +5.5         +0.3 / -7.9       20 / 22                out_data hold at FF
both partitions' outputs 25 ps, both sides   +2.1         +13.8 / -         25 / -                 lanes' hold cells late at SS
common path off at the clock pins, frame     +11.9        +3.4 / +3.0       0 / 0                  top's grid moved M8
unit's outputs 25 ps, outputs' hold 15 ps
M8 wider in place                            +13.3        -6.1 / +3.1       1 / 0                  in_valid hold at SS; syn3_data
inputs' hold 10 ps, frame unit 40 ps         +13.4        +9.5 / -1.5       1 / 0                  in_ready hold at FF; syn2_data
in_ready's hold 15 ps                        +12.9        +7.6 / +5.7       1 / 0                  syn2_data, 2.6 ps late; M8 drop
M8 every 5.4 um again                        +13.4        +10.1 / +5.7      1 / 0                  syn2_data, 2.7 ps late (open)
===========================================  ===========  ================  =====================  ===================================

The pictures of the last top are in grade_1200_signoff_2.
