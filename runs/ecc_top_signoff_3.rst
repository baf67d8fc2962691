Sign-off of the top with the partitions' power
==============================================

The build machine was replaced, and every level was made again from the committed files with 4 threads: synthesis, the layout stages, the partitions' views and the top. The lane and the frame unit were given whole sign-offs on their rebuilt layouts, both SIGNOFF PASS with the figures of their earlier runs (records ecc_lane_signoff_1 and ecc_frame_signoff_1). The top was then built on their views with the three changes below and given a whole sign-off (signoff/ecc_top.toml, with --record). It ended SIGNOFF PASS with 29 checks passed, drc and levels among them, after the project's pending rows for the top's drc, levels and drop were taken out: a first whole run on the same layout had passed every check and failed drc and levels only because those rows still stood.

.. image:: ecc_top_signoff_3.png
   :width: 600

The picture shows M4 to M7 of the finished top with the partitions as abstracts, drawn by flow/top_picture.tcl. The second shows the grid above them, M8 (across) and M9 (upright):

.. image:: ecc_top_signoff_3_grid.png
   :width: 600

Cause and fix
-------------

The two V4 spacing markers of the last run (record ecc_top_signoff_2) lay where the top's router dropped a via onto a frame unit pin 24 nm from the partition's own V4 under that pin, which the abstract could not show. The partitions' abstracts now carry their own V4 and V5 cuts within 0.15 um of each signal pin as obstructions, cut by cut (157 and 12 in the frame unit, 49 and 17 in the lane), written by the views stage from the routed partitions. The top's detailed route ends with no violation on them: the via at out_data[22] now stands 0.12 um south of the partition's. On one pin, drain_slot, the router came onto the pin's joined part on M5 from an M6 stripe, 0.46 um inside the frame unit's outline; the project's top floorplan check counted that as routing over the partition and now accepts a wire that lies on a partition's pin shape.

The top's feed points stood 40 um apart, which by the specification holds the top's 1.4% share up to about 95 mW, and the workload draws 134.2 mW; they now stand at most 30 um apart (70 a rail). With the lane's and the frame unit's passing runs on the current GDS, the sign-off's power check counts each partition with the power of its own run, which the earlier top runs had not done. A first whole run on the 30 um feeds was stopped after its ir check failed with 2.44% on VDD and 2.45% on VSS, 17 mV at the lanes (u_lane0 and u_lane3); its other 24 checks up to then had passed. The drop came from the top's straps carrying about 34 mA a lane: M8 now stands twice as dense (10.8 um a rail), which halves the thin M7 runs between crossings, and M9 twice as wide (3.2 um). Wider M7 straps (0.576 um) were tried first at the top's layout stage and left 2,664 V6 cut spacing faults in the grid's own via arrays, which then take two columns of cuts; M7 stayed at 0.288 um. The sign-off's ir check alone on the rebuilt top then gave 1.36% on VDD and 1.25% on VSS.

=====================================  ==================  ==================
figure                                 signoff_2           this run
=====================================  ==================  ==================
verdict                                FAIL, 27 passed     PASS, 29 checks
setup WNS at SS, ps                    +26.6               +25.4
hold WNS, ps                           +7.6 (FF)           +7.9
router's rule check                    pass, 0 markers     pass, 0 markers
drc markers beyond stock blocks        2 (V4.S.1-2-3)      0
power counted, mW                      2.2 (top only)      134.2 (partitions by their runs)
static drop VDD / VSS                  0.52% / 0.42%       1.36% / 1.25%
feed points a rail                     48, 40 um apart     70, 30 um apart
port skew clk / hclk at SS, ps         -                   34.9 / 15.5
mutants caught, all / control          29 of 30 / 19 of 20 29 of 30 / 19 of 20
coverage, lines / branches             99.8% / 98.9%       99.8% / 98.9%
=====================================  ==================  ==================

Flat timing with the extracted wires of every level, on the same layouts (make flat-timing): setup +12.35 ps and hold +9.45 ps at SS, hold +5.75 ps at FF, no partition port bus outside its budget, insertion 552.7 ps and skew 63.6 ps at SS over all 18,787 registers, partition taps within 15.2 ps at SS and 8.1 ps at FF.

Result
------

::

  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed, 334 s
          note: each ecc_lane counts with the 23.98 mW of its own run
          note: each ecc_frame counts with the 36.05 mW of its own run
  PASS  ir           2 of 2 items passed, 472 s
          drop/VDD: 1.3614 % (at most 1.4), 9.53 mV at u_lane2 (235.146, 123.458)
          drop/VSS: 1.2539 % (at most 1.4), 8.78 mV at u_lane2 (234.935, 123.312)
  PASS  routing      5 of 5 items passed, 765 s
  PASS  drc          3 of 3 items passed, 961 s
          note: the deck ran on 132 of the die's 660 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1006 s
          note: survivor 27 (all): rtl/common/ecc_sram_64x256.sv:10: u_lane2.u_flag0.enable stuck at 1 at pin ce_in of u_lane2.u_flag0.u_ram
          note: survivor 95 (control): rtl/lane/ecc_lane.sv:436: 'clear_hit[s] | first_hit[s]' stuck at 1, in the logic of u_lane3.flag_enable
  PASS  levels       2 of 2 items passed, 0 s
  figures: bench_frame_cycles=636.7 synth_cells=3190 die_area_um2=62433 core_area_um2=62273 cell_area_um2=876.2 wire_length_um=82791 power_mw=134.19 period_ns=1 setup_slack_ns=0.025387 hold_slack_ns=0.007897 timed_endpoints=7279 exceptions=11 excepted_endpoints=874 max_delays_ns=11
  SIGNOFF PASS ecc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The whole run took 17 minutes with 10 threads a tool, with nothing else running. The levels check read the lane's and the frame unit's passing reports of this build.

Not checked
-----------

The DRC deck ran on 132 of the die's 660 windows, as sign-off draws them; other windows were not checked. The memories have no layout in the kit, and the partitions stand in the top's LVS and routing checks as their abstracts. The drop of 1.36% leaves 0.04 points to the top's share, and 102.4 mW of the 134.2 mW counted are the memories' estimated power (their Liberty and the specification's macro power), so the power and drop figures are estimates. Two mutants survive at the top: a flag memory's chip enable stuck at 1, which changes only idle reads, and the lane's flag enable stuck at 1 in the control set, which no output showed in the twelve bench runs; the second wants a better test (a frame in which a flag write that the enable should block would change the data).
