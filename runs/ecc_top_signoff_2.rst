Sign-off of the top on the final partitions
===========================================

The top was built again on the partitions' final layouts and views and given a whole sign-off (signoff/ecc_top.toml) with its figures recorded. It ended SIGNOFF FAIL with 27 checks passed: two DRC markers at the frame unit's south pins and the levels check remain, both listed in signoff/pending. Flat timing across both levels was made on the same layouts.

.. image:: ecc_top_signoff_2.png
   :width: 600

The picture shows M4 to M7 of the finished top with the partitions as abstracts, drawn by flow/top_picture.tcl.

Cause and fix
-------------

The partitions' timing views now read the routed SPEF after the constraints, so their arcs carry the wires. The top had been built on such views by hand before (record ecc_top_route_1), and its hold misses of the last sign-off (-37 ps into the output slice) came from the flow's own views without wires. The slack check now passes on the flow's views.

The router's rule check had not finished in 90 minutes. The partition abstracts held every shape of the partitions' own wiring, over a million on M1 alone in the frame unit. M1 to M3, where the top neither routes nor meets a pin, are now one obstruction each (frame unit LEF 63 to 4 MB). The check then finished and found 1,403 markers, 1,402 of them end-of-line keep-outs of the top's wires against the partitions' pins, because the abstract repeats each pin as an obstruction. Obstructions that repeat or touch a pin now go into the pin, and the check passes in 22 minutes.

The 29 AHB-Lite inputs that no register reads (htrans[0], hwdata[31:4]) are listed under [[allow]] with their reason. The rtl check could not read the crossbar, whose index registers were one unpacked array written under four gated clocks; its reader took the array for a memory with four write ports. Each register now stands in its own generate block, and the top synthesizes to the same 3,190 cells. This is the one RTL change since the freeze, and its commit gives the reason. The feed points of the top's grid, written by its power grid stage, are committed in signoff/ecc_top.power.toml, and the router's rule check has a patience of 3.

=====================================  ==================  ==================
figure                                 signoff_1           this run
=====================================  ==================  ==================
verdict                                FAIL, 23 passed     FAIL, 27 passed
setup WNS at SS, ns                    +0.002              +0.027
hold WNS, ns                           -0.037 (SS)         +0.0076 (FF)
router's rule check                    time-out            pass, 0 markers
drc markers beyond stock blocks        636 (M4.W.3)        2 (V4.S.1-2-3)
clock latency / skew, ps               492 / 46            490 / 60
static drop VDD / VSS                  0.45% / -           0.52% / 0.42%
mutants caught, all / control          -                   29 of 30 / 19 of 20
coverage, lines / branches             -                   99.8% / 98.9%
=====================================  ==================  ==================

Flat timing with the extracted wires of every level, on the same layouts, met at both corners: setup +12.3 ps and hold +8.1 ps at SS, hold +5.0 ps at FF, no partition port bus outside its budget, insertion 552.3 ps and skew 66.7 ps at SS over all 18,787 registers, partition taps within 16.9 ps at SS and 9.1 ps at FF.

Result
------

::

  PASS  routing      5 of 5 items passed, 1615 s
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed, 2222 s
  PASS  mutants      2 of 2 items passed, 4034 s
  FAIL  drc          3 of 4 items passed, 4183 s
          fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (127.36, 6.52) in ecc_top, (140.89, 6.52) in ecc_top; stock blocks have none
          note: the deck ran on 132 of the die's 660 windows; --seed draws others
  FAIL  levels       0 of 2 items passed, 0 s
          fail ecc_lane: no run of its own has judged this GDS; see 'signoff help levels'
          fail ecc_frame: no run of its own has judged this GDS; see 'signoff help levels'
  figures: bench_frame_cycles=636.7 synth_cells=3190 die_area_um2=62433 core_area_um2=62273 cell_area_um2=876.2 wire_length_um=82785 power_mw=2.1928 period_ns=1 setup_slack_ns=0.026555 hold_slack_ns=0.007559 timed_endpoints=7279 exceptions=11 excepted_endpoints=874 max_delays_ns=11
  SIGNOFF FAIL ecc_top (not signed off): 27 passed; failed: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

The two V4 markers lie at the frame unit's south edge, on its output pins out_data[22] and out_data[49]. The top's router drops a VIA45 onto each pin, 24 nm from the partition's own V4 under the same pin, which the abstract cannot show because it carries no cut layers. Landing the top's wires on those pins without a via, or obstructing the partitions' V4 cuts near their pins in the abstract, is the next fix. Obstructing V3 to V5 over the whole of every partition pin was tried after this run: the top's detailed route then ended with 1,997 violations, since its wires could no longer come down onto the pins, and the change was taken back. The partitions' own cuts near their pins, taken from their routed layouts, are the narrower obstruction to try.

The levels check failed because the partitions' finish stages were run again after their passing whole runs (records ecc_lane_signoff_1 and ecc_frame_signoff_1), when a make goal was given another thread count. Their DEF came out the same, byte for byte, but the GDS stream carries its date, and the crossbar RTL, one of their testbench files, changed after them. Their whole runs have to be made again on the current files.

Not checked
-----------

The top's power and drop count no current of the partitions, whose views state no power; by the partitions' own runs the decoder draws 134.2 mW on the workload, above the 95 mW at which the top's share of the drop holds, and most of it (102.4 mW) is the memories' estimated power (signoff/pending, power_total). The DRC deck ran on 132 of the die's 660 windows. The top's layout was streamed again with two threads while this run was in its first minutes, from the same inputs; its DEF, GDS and netlist hash to the files that the run records.
