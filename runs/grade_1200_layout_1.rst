Layouts of grade 1200
=====================

Every level was laid out again at a 0.833 ns clk period in grade 1000's outlines, with the grade's constraints and settings (flow/LEVEL_1200.tcl on top of the level's own). Slack is the flow's, at SS for setup and at FF for hold in the functional mode, on the eco stage's extracted parasitics, unless the sign-off is named. The runs below are in the order they were made, and each names the cause that it showed and the fix that went into the next.

Lane
----

A first run with grade 1000's rules for the partition ports (65% of the period outside, no least input delay, 30 ps of extra hold margin at the input registers) ended at -3.0 ps. The worst paths were input ports, each with three hold cells behind its port buffer:

::

  syn_addr[3] (in)            input external delay 541.5
  input643/Y (BUFx4_ASAP7_75t_R)    54.0
  hold986/Y (HB3xp67_ASAP7_75t_R)   86.9
  hold1358/Y (HB1xp67_ASAP7_75t_R)  33.6
  hold1461/Y (HB1xp67_ASAP7_75t_R)  31.8
                                    -3.0   slack (VIOLATED)

This is the design review's finding on the partition budgets. With each port class's share and least input delay from the specification (Speed grade 1200, Partition ports), and without the extra 30 ps, which the least delays now count, the lane met by +10.7 ps with 0.8% of its cell area in hold cells. Its tree was then padded to 287 ps at SS in place of 331 ps, to meet the frame unit's tree, which comes out 11 ps faster at this grade.

The first whole sign-off of the lane (its own --out folder) passed every check but record and ir. The drop was 0.677% on VDD and 0.646% on VSS, at the syndrome memories u_col_syn1 and u_row_syn1, at 28.7 mW, while no standard cell passed 0.46%. The syndrome memories' own M5 straps went from a pitch of 1.8 um to 1.2 um, and the ir check then read 0.531% and 0.510%.

The pins were then placed as in grade 1000's floorplan (below), and a signal jog that the router ran along the clock pin's track in the reserved centre stripe, 0.6 um east of the pin, failed the floorplan check. The lane's own signals now keep out of that opening beyond 0.25 um of the pin while they are routed.

Frame unit
----------

With grade 1000's port rules the frame unit ended at -121.6 ps. A hold cell that the routed repair had put on the drain's flag_valid inputs drove eight registers (HB1xp67, 10.3 fF, 237 ps of slew, 143.9 ps), behind 4,231 hold cells from the clock stage. With the port classes and without the extra margin it met by +13.0 ps with 3.1% of its cell area in hold cells. On grade 1000's pins it first missed by 3.0 ps on syn0_addr[3], an output whose path held one hold cell from the clock stage (HB1xp67, 32.6 ps), and it ran a signal in the clock pin's opening as the lane had. The routed repair may now take such cells out, and the hold repair after it puts back those still needed.

Top
---

The first top missed by 5.4 ps on scan_in to the lanes in func mode, where the scan ports had the stream ports' 500 ps: the capturing registers lie in another clock branch, whose OCV is not given back. Their func budget is now half the period, 416 ps. The next run missed by 11.6 ps in the flow's report, and by 13.5 ps in the sign-off's slack check, from out_ready to the enables of the counters' clock gates in u_link:

::

  out_ready (in)                              input external delay 450.0
  input895 ... rebuffer1609                   190.7 ps of path, all SLVT
  u_link.u_uncorrectable_gate.u_icg/CLK       380.5 (against a mean of 489.3)
  library setup time (ICGx4_ASAP7_75t_R)       64.7
                                              -11.2   slack (VIOLATED)

A clock gate is clocked about 110 ps before its registers, and repair leaves it alone. The eco stage now gives the SLVT flavour of the same size to each gate whose enable comes within 25 ps of a miss, about 22 ps less setup. A first margin of 0 swapped nothing, since the stage's own extraction read the path as +8.2 ps. On grade 1000's pins the enable path grew to 100 ps of repeaters and missed by 7.7 ps with the SLVT gates, so the groups of the two counters' gates are now clocked 20 ps later than the partitions' registers, which their counters' loops do not feel.

Pins
----

scripts/grade_floorplan.py compares each finished level with grade 1000's. The first layouts kept the outline, rows, macros, partitions, taps, M6 reservation and M8 and M9 straps, but the pin placer had placed the pins anew for the grade's netlists: 188 of the lane's 272 pins, 687 of the frame unit's 990 and 342 of the top's 394 had moved along their edges, by up to 66.4 um. Each level's floorplan now places every pin where grade 1000's floorplan has it, and all three levels pass the comparison.

Scan
----

The frame unit's chain 3 failed the scan-shift and floorplan checks after 1,014 flip-flops: setup repair had split the net from u_fill.contribution_q[25]'s QN into a CKINVDCx20 and an INVx2, and the checks' tracers followed INV cells but not CKINV ones. The chain reaches u_fill.beat_q[6]'s scan input through two inverters, so it is whole. The tracers now follow both, and all 8 chains shift in the simulator.

Burn-down
---------

=====================================  ==========  ===========  ==========  ==========================================
run                                    lane        frame unit   top         cause of the worst path
=====================================  ==========  ===========  ==========  ==========================================
grade 1000 port rules                  -3.0        -121.6                   hold cells on input ports
port classes, no extra hold margin     +10.7       +13.0        -5.4        top: scan_in in func mode
scan ports at half the period                                   -11.6       top: out_ready to clock-gate enables
SLVT gates, margin 0                                            -11.6       nothing swapped
SLVT gates, margin 25 ps                                        +2.7
pins as grade 1000                     +34.6       -3.0         -8.7        frame unit: hold cell on an output; top: gate enables
repair may remove cells, gate skew     +34.6       +10.8        +6.9
lanes padded to the frame unit         +13.4       +10.8        +1.6        top: gates swapped after the tree, early at FF
SLVT gates at the tree, 20 ps skew                                  +2.5        sign-off: -0.6 ps at a counter's gate
28 ps skew                                                          +5.0
=====================================  ==========  ===========  ==========  ==========================================

Flat timing
-----------

The frame unit's tree came out at 374.5 ps at SS in its own report (357.0 ps flat) after the pins were fixed, 63 ps slower than in the first layout, while the lanes were padded to 287 ps. The lanes are now padded to the frame unit's tree (362 ps in the lane's own report, 359.3 ps flat), the frame unit reads grade 1000's lane abstract for its lane ports so that a lane rebuilt for its tree does not move it, and the top balances its taps on flat timing's figures of both trees. The taps then agree within 3.2 ps at SS.

A clock gate swapped to SLVT after the tree clocked its registers up to 20 ps early, so the slices' gates and the counters' gates now take SLVT when the tree is built. Flat timing of the last layouts, with the counters' gates 28 ps late:

::

  reset path to in_ready: setup slack 41.8 ps at ss
  reset path to out_valid: setup slack 139.5 ps at ss
  flat timing at ss: setup 5.5 ps, hold 0.3 ps, 20 port bus(es) outside their budgets
  flat timing at ff: setup 128.5 ps, hold -7.9 ps, 22 port bus(es) outside their budgets

With 20 ps of skew the same check read +3.2 ps setup, +13.1 ps hold at SS and +5.6 ps hold at FF, with 18 and 19 buses outside. The hold miss at FF is on out_data, from the output slice's registers, whose SLVT gates' branches scale unlike the RVT tree and come out about 30 ps early at FF, against the reference that flat timing takes for the top's ports, the mean of every register on a port path, which the scan ports extend into the partitions. The top's own sign-off, whose reference is the top's own port registers, passes hold there. The buses outside their shares are the frame unit's outputs (late by up to 21 ps, out_data) and the lanes' outputs and scan ports (early by up to 7 ps). Flat timing counts the OCV of the whole 580 ps insertion against a partition's share, while the shares were derived with each partition's own tree, and every one of those paths meets from register to register. Both stay open.

Own checks
----------

On the last layouts: clock figures at SS tap spread 3.2 ps, insertion 581.2 ps, skew 73.1 ps over 18,788 clock pins; at FF 3.5, 311.7 and 33.3 ps. Cells: SLVT 5.5%, 0.8% and 4.7% of the lane's, frame unit's and top's cells, hold cells 0.8%, 4.0% and 5.1% of their cell area. The top's cell count, 5,395, is over the 5,377 allowed against grade 1000's placed plan. Routed utilization 52.5% in the lane and 54.0% in the frame unit. Scan shift passes through all 18 chains, and the four-state reset check passes on every level's RTL and final netlist. The workload on the assembled netlists at +period_ns=0.833 gives 636.7 cycles a frame, and of the reset runs reset_both fails at edge 4 of a core reset (in_ready still high), which its RTL run does not. The same netlist run passes at +period_ns=0.832 and at 0.834, and fails only at 0.833, where the run's rst_n offsets (0.61 k + 0.113 ns after a fabric write) can fall on a clk edge. In a simulation without delays the synchronizer then takes rst_n one edge later than the testbench counts. No waveform has confirmed this, and the failure stays listed.
