Layouts of grade 1200, third round: the clean build's top
=========================================================

The first release run of both grades (commit c500e27, a clean checkout with build/ empty, ``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--release``) built grade 1200's top differently from the development build that grade_1200_signoff_2 had signed off, and that top missed setup at its sign-off and, once repaired, flat timing. This round found the cause in make's rules, and fixed the top twice by scripted steps of its layout flow. Slack is the sign-off's, the flow's or flat timing's as named, at SS for setup and at FF for hold in the functional mode.

The release run at c500e27
--------------------------

Grade 1000 signed off as in release 1.1, each configuration under the release bars:

::

  SIGNOFF PASS ecc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_frame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ecc_top_reset_gate: 31 passed; not applicable: antenna, rebuilt, faults
  grade 1000: PASS, SIGNOFF PASS for ecc_lane ecc_frame ecc_top ecc_top_reset_gate; every part passed: 10 of 10, so the project's checks sign off

Its four finished DEFs, and its GDS files digested without their dates (scripts/gds_digest.py), are those of release 1.1. Grade 1200's lane and frame unit followed, each SIGNOFF PASS with 29 checks (lane +24.3 / +5.9 ps, 28.68 mW; frame unit +27.4 / +5.7 ps, 42.62 mW), their finished DEFs the same as the development build's.

Grade 1200's top was not: its DEF differed from the development build's from the clock tree stage on, with the stage's inputs, as make lists them, the same. The tree stage's log showed the fast corner's figures 0.1 ps apart (the frame unit's tap at FF 104.7 against 104.8 ps). The top's stages read each partition's timing views at SS, TT and FF, but their inputs listed only the SS view. In the development build the frame unit's SS view had been written again for its new layout, while its TT and FF views, which no stage of the top asked for, stayed those of its earlier layout until the hand-off asked for them, after the top was built. The development top, and the sign-off of grade_1200_signoff_2, had timed the frame unit at FF on that earlier view. The top's stages now list the TT and FF views too (Makefile, commit b72da7d); the development build then rebuilt the top, the same byte for byte as the release run's, and grade 1000's top, built again under the new inputs, is release 1.1's.

``signoff run signoff/ecc_top_1200.toml --only slack`` on that top:

::

  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.000803 ns (at least 0), in_data[121] to u_in_slice.down_data[121]$_DFF_P_/D; 1 of 3456 endpoints miss, by 0.000803 ns in all

The release run was stopped as its top's sign-off began.

The input slice's setup
-----------------------

in_data[121] enters at 500 ps after the port reference (577.9 ps at SS) and feeds two registers of the input slice: down_data[121], on the main gate's branch, clocked at 507.2 ps, and skid_data[121], on the skid gate's branch, about 70 ps later. The later one needs hold delay on the shared input, which the top's repair put there (hold2378, HB3xp67, 80.9 ps, and hold2379, 36.7 ps), with +40.9 ps of hold left at SS and +18.6 ps at FF; the earlier one then needs the data 211 ps after the pin:

::

  in_data[121] (in)                       4.2   1082.1
  hold2378/Y (HB3xp67_ASAP7_75t_R)       80.9   1163.1
  hold2379/Y (BUFx2_ASAP7_75t_R)         36.7   1199.7
  input847/Y (BUFx4_ASAP7_75t_R)         40.9   1240.7
  _5606_/Y (AO32x1_ASAP7_75t_R)          48.8   1289.4
  data arrival at down_data[121]/D              1289.5
  data required time                            1288.7   slack -0.8

The top's eco stage now ends with a flavour step (flow/eco_repair.tcl, swap_flavour_at_misses; commit f0dddd8): on the extracted routes, a register whose data input still misses setup gets the next faster flavour of the gate that drives that input alone, which keeps the footprint and every wire, and the swap is taken back if that register's hold falls under 10 ps at a corner. Four AO32x1 gates of the input slice took LVT (_5606_, _5560_, _5608_, _5562_, for bits 121, 98, 122 and 99), each register keeping 22 to 24 ps of hold, and the sign-off's slack check then passed at +1.8 ps. Grade 1000's tops have no setup miss there and do not change.

The reset path to in_ready
--------------------------

Flat timing on that top then failed (``make GRADE=1200 signoff-part-flat-timing``):

::

  FAIL flat-timing: ff setup 136.0 ps, hold 5.7 ps; ss setup -11.7 ps, hold 12.4 ps, 2 port bus(es) outside their budgets;
       in_ready setup slack -11.7 ps at ss; out_valid setup slack 9.9 ps at ss
  u_frame    rst_n                      input      1      478.0      476.4      326.6      -13.4 over

The route stage's hold repair had put a delay cell at reset_n's own output (hold2667, HB1xp67, 31.9 ps), ahead of the buffers that carry the core reset to in_ready, to the frame unit's rst_n and to the u_link registers, for the hold of u_link.corrected[4] and [5] at FF, which kept +21.2 ps with it. Every reset path paid for it:

::

  reset_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)  47.1    625.1
  hold2667/Y (HB1xp67_ASAP7_75t_R)          31.9    657.0
  rebuffer159, rebuffer172, rebuffer1228    95.6    752.7
  _4179_/Y (NOR2x1_ASAP7_75t_SL)            23.4    776.1
  output999/Y (BUFx2_ASAP7_75t_L)           35.9    812.0
  in_ready (out)                                    812.4   required 800.7, slack -11.7

The top's hold repair now keeps off the nets of the reset paths from reset_n to in_ready and from its south copy to out_valid (hold_kept_off in flow/ecc_top_1200.tcl, 11 nets set dont-touch while hold repair runs in the route and eco stages; commit c9b9c86), so that hold is mended at the loads that need it. Grade 1000 sets no such paths and its tops do not change.

=============================================  ===============  ===============
figure                                         c500e27's top    c9b9c86's top
=============================================  ===============  ===============
flow, setup at SS / hold at FF (eco stage)     -2.7 / +6.2 ps   +2.5 / +6.3 ps
flat setup at SS                               -11.7 ps         +9.5 ps
flat hold at SS / FF                           +12.4 / +5.7 ps  +15.5 / +5.7 ps
reset path to in_ready, flat at SS             -11.7 ps         +33.3 ps
reset path to out_valid, flat at SS            +9.9 ps          +87.3 ps
partition buses outside, flat                  2 (rst_n and     1 (syn2_data,
                                               syn2_data)       2.7 ps, listed)
the top's hold cells, share of cell area       661, 5.6%        770, 6.4%
the top's cells against its bar                5,459 of 5,568   5,568 of 5,568
=============================================  ===============  ===============

The top's cell count now stands at its bar exactly: the hold repair mends hold at 109 more loads instead of one shared driver. The sign-off of this top is in release_1_2_attempt_3.
