Runs
====

Each row is a run that decided something, and its record is the file of the same name. The top's H-tree row rests on modelled partition trees, and the flat row times the assembled decoder across both levels. Slack is in ps at the SS corner with 5% OCV in the functional mode, hold at the FF corner, on extracted parasitics once routed. Overflow is in tracks over the global router's derated capacity. Cell area counts standard cells and taps, not SRAMs. A run of every level gives its worst slack over the levels and the top's cell area.

==========================  =======  ========  ========  =====  ========  ===  =============
record                      stage    WNS (ps)  TNS (ps)  hold   overflow  DRC  cell area um2
==========================  =======  ========  ========  =====  ========  ===  =============
synthesis_1                 synth
ecc_lane_place_1            place    +125.9    0                               2,024
ecc_frame_place_1           place    +67.2     0                               6,726
ecc_lane_place_2            place    +101.9    0                13             1,996
ecc_lane_route_1            route    +19.7     0         +6.7   10        0    2,046
ecc_frame_route_1           route    +11.8     0         +6.6   117       0    7,312
ecc_frame_route_2           route    +12.0     0         +7.9   145       0    7,258
ecc_top_place_1             place    +78.1     0                               732.9
ecc_top_grid_1              grid
ecc_top_htree_1             cts      +23.8     0         +8.9
ecc_top_route_1             route    +35.5     0         +7.6   0         0    882.6
ecc_top_flat_1              flat     +32.3     0         +6.6
ecc_top_signoff_1           signoff  +2.2      0         -34.5  0         636  894.5
bench_1                     bench
ecc_lane_signoff_1          signoff  +19.7     0         +6.7   10        0    2,021.8
ecc_frame_signoff_1         signoff  +12.0     0         +7.9   145       0    7,155.7
ecc_top_signoff_2           signoff  +26.6     0         +7.6   0         2    876.2
ecc_top_signoff_3           signoff  +25.4     0         +7.9   0         0    876.2
ecc_top_netlist_workload_1  netlist
bench_2                     bench
make_signoff_1              signoff  +6.3      0         +5.5   0         0    804.4
drc_draws_1                 drc                                           0
release_1_0                 signoff  +6.3      0         +5.5   0         0    804.4
eco_reset_gate_1            eco      +23.9     0         +5.5             0    804.7
release_1_1                 signoff  +6.3      0         +5.5   0         0    804.7
grade_1200_bench_1          bench
drc_draws_2                 drc                                           0
grade_1200_layout_1         flat     +5.5      0         -7.9
grade_1200_signoff_1        signoff  +5.9      0         +5.4             1    843.6
grade_1200_layout_2         flat     +13.4     0         +5.7
grade_1200_signoff_2        signoff  +3.7      0         +5.3             0    836.3
grade_1200_layout_3         flat     +9.5      0         +5.7                  835.2
release_1_2_attempt_3       signoff  +3.2      0         +5.7             0    835.2
release_1_2_attempt_4       signoff  +6.3      0         +5.5   0         0    804.7
release_1_2                 signoff  +3.2      0         +5.5   0         0    835.2
event_htree_1               signoff  +2.3      0         +4.6   0         0    865.5
grade_1200_pin_buffer_1     signoff  +2.3      0         +4.6   0         0    865.5
==========================  =======  ========  ========  =====  ========  ===  =============
