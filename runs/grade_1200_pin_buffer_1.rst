Grade 1200: the frame unit's syn2_data within its share
=======================================================

The listed miss flat-timing-buses_1200 had grown on grade 1200's top of event_htree_1: flat timing read the frame unit's syn2_data 2.9 ps past its late limit at SS, where release 1.2's top had read 2.7 ps. This run finds which term moved, mends it on the top's layout, and signs the grade's top off again with the grade's own checks. The lanes and the frame unit keep their layouts (GDS digests b52e36e9 and 276afa8a, as in release 1.2), and the top keeps the event register and every wire of the H-tree on M6 or M7. Every figure was made with 4 threads a tool in the development build, not a clean checkout.

The figure and its terms
------------------------

Flat timing holds each partition output to leave its pins at most 280 ps less the 30 ps of setup uncertainty after its partition's early mean, with the common clock path at the partition's clock pin taken off that limit (specification, Partition ports). For the worst bit the miss is therefore

::

  miss = launch + clock-to-pin - early mean - 250 ps - common
       = (launch - tap late) - (early mean - tap early) + clock-to-pin - 250 ps

since the common path is the late less the early arrival at the tap. The top's tree down to the frame unit's clock pin drops out, and only the frame unit's own tree below the tap, the launch's clock-to-output and the path to the pin in the assembled decoder's load remain.

To compare with the released layout, release 1.2's grade 1200 top was rebuilt from commit 9891a6c in a build folder of its own, on this build's grade 1200 partitions; its GDS, with its dates set to zero (scripts/gds_digest.py), is release 1.2's (edd45ae2). The project's flat-timing check and a probe of the worst bit, syn2_data[11], on the same netlists and wires at SS gave (ps, fF):

==========================================  ================  ================  ================
term                                        release 1.2       event_htree_1     this run
==========================================  ================  ================  ================
flat-timing check, syn2_data latest         235.8             235.6             231.6
flat-timing check, syn2_data late limit     233.1             232.7             232.7
worst bit's miss, unrounded                 2.767             2.880             -1.083
tap at the frame unit, late / early         188.4 / 161.9     180.8 / 155.1     180.8 / 155.1
common path at the frame unit's clock pin   26.5              25.7              25.7
frame unit's tree below the tap: launch     389.559           389.605           389.605
frame unit's tree below the tap: early mean 325.991           326.030           326.030
launch register                             syn_data_q[67]    syn_data_q[67]    syn_data_q[67]
clock-to-output, into                       117.2, 3.86       117.2, 3.86       117.2, 3.86
clock-to-pin (register to the pin)          189.199           189.305           185.342
port buffer output4163 (BUFx2), into        44.33, 8.26       44.44, 8.31       40.48, 6.57
top wire of the bit's net                   1.672             1.719             0.18 stub, then
                                                                                the pin buffer
==========================================  ================  ================  ================

Against release 1.2 the new tree moved the frame unit's tap 7.2 ps earlier, from 175.2 ps to 168.0 ps midway (htree_frame_1 is a BUFx6f, where release 1.2's was a BUFx8), and the common path by 0.8 ps, but the frame unit's tree below the tap moved its launch by +0.046 ps and its early mean by +0.039 ps: the tree's share of the change is +0.007 ps. The other +0.106 ps came on the path to the pin. The bit's port buffer inside the frame unit drives 5.88 fF of the frame unit's own wire, the top's wire to lane 2 (1.672 fF in release 1.2, 1.719 fF now; the pins stand 12.1 um apart, and the new net's wire is 12.8 um long) and the lane's 0.2 fF of wire and 0.51 fF of input pin. The top's router had given the net 0.047 fF more, and the port buffer took 0.11 ps longer.

The mend
--------

The term that moved is the top's load on the frame unit's output, and the top now takes nearly all of its share of that load off the output. The eco stage of the top (flow/top_eco.tcl) puts a buffer beside each partition output that the grade lists (partition_pin_buffers, flow/ecc_top_1200.tcl), after its repairs and before it saves the stage, and routes again only the nets that the buffer touches. Grade 1200 lists u_frame/syn2_data[11], the one partition output outside its share; grade 1000 lists none. The buffer, pin_buffer3114, a BUFx2, stands in the channel's first row, 1.3 um from where it was asked for at the pin. The frame unit's port buffer now sees 6.57 fF and takes 40.48 ps, and the bit reaches its pin 3.96 ps sooner. The next bit of the bus, syn2_data[10], stands 4.4 ps within its limit; out_data[45] and out_data[33] are the closest of the other buses, at 8.4 and 8.7 ps within.

The floorplan to route stages of grade 1200's top came out byte for byte as those of event_htree_1. The finished top's GDS, with its dates set to zero (scripts/gds_digest.py), has the digest 85dc39b14bc69a44dc7d25896dbc0d840497c322a7ec6e2e22359d78496e1e71. The eco stage's log differs from before only in the pin buffer's lines: the same repairs, hold cells (706) and swaps, one more net, and its detailed route left no violation. Grade 1000's eco stage, run again on the changed script, wrote the same database (eco.odb, eco.def, eco.spef and, unchanged, finish.def), so grade 1000's sign-off of event_htree_1 stands for it.

Flat timing of grade 1200's finished top:

::

  common path pessimism at the partitions' clock pins: u_frame 25.7, u_lane0 26.0, u_lane1 26.0, u_lane2 25.4, u_lane3 25.4
  u_frame    syn2_data                  output    28      231.6      232.7       65.8       27.3
  port budgets: 0 bus(es) outside
  flat timing at ss met: setup 7.1 ps, hold 6.0 ps
  port budgets: 0 bus(es) outside
  flat timing at ff met: setup 138.7 ps, hold 3.0 ps

Before the mend, on event_htree_1's top, the same check failed at this bus (``u_frame syn2_data output 28 235.6 232.7 65.8 27.3 over``, ``Error: ... flat timing at ss: setup 7.1 ps, hold 6.0 ps, 1 port bus(es) outside their budgets``).

The path from the bit through the pin buffer to lane 2's register meets with 366.9 ps at SS (391.6 ps before).

Sign-off
--------

``signoff run signoff/ecc_top_1200.toml -j 4 --record`` on the new top, with the partitions' sign-offs of event_htree_1:

::

  PASS  crossings    8 of 8 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 27 (all): u_lane2.u_flag0.enable stuck at 1 at pin ce_in of u_lane2.u_flag0.u_ram
        note: survivor 95 (control): 'clear_hit[s] | first_hit[s]' stuck at 1, in the logic of u_lane3.flag_enable
  PASS  drc          3 of 3 items passed, 2066 s
  SIGNOFF PASS ecc_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================  ==================
grade 1200 top                  event_htree_1       this run
==============================  ==================  ==================
setup WNS at SS, ps             +2.3                +2.3
hold WNS at FF, ps              +4.6                +4.6
power on the workload, mW       160.04              160.04
drop VDD / VSS                  1.11% / 1.05%       1.11% / 1.05%
cell area, um2                  865.5               865.5
placed cells (bar)              5,601 (5,710)       5,602 (5,710)
==============================  ==================  ==================

With no bus outside, the row flat-timing-buses_1200 left signoff/pending, which now lists nothing, and the grade's own checks ran without it:

::

  PASS flat-timing: ss setup 7.1 ps, hold 6.0 ps; ff setup 138.7 ps, hold 3.0 ps; port budgets 0 bus(es) outside; ...
  PASS clock: ss tap spread 3.8 ps; ff tap spread 3.0 ps; tt tap spread 3.7 ps; ss insertion 582.6 ps; ff insertion 310.5 ps; ...
       ss skew 59.0 ps over 18788 clock pins (28 of SRAMs); ff skew 36.3 ps
  PASS cells: ecc_lane SLVT share 5.5%; ecc_frame SLVT share 0.7%; ecc_top SLVT share 10.9%; ... ecc_top hold buffers 5.9%
       (cell count 5,602 against 5,191 placed cells planned, at most 5,710)
  PASS drop: ... ecc_top_1200 VDD 1.1077 %; ecc_top_1200 VSS 1.0533 %
  PASS power: decoder TT 160.14 mW, leakage 3.678 mW; SS 152.66 mW, leakage 4.162 mW
  PASS floorplan: ecc_lane 7 of 7; ecc_frame 7 of 7; ecc_top 9 of 9
  PASS xprop, scan (18 chains, 18950 flops), workload (636.7 cycles a frame)
  PASS reset-paths: in_ready 89.5 ps of slack at ss; out_valid 160.7 ps of slack at ss
  every part passed: 10 of 10, so the project's checks sign off

The floorplan part's H-tree item passed on the new top: ``pass H-tree on M6-M7 (314 wires), below only at its pins``.

Thin
----

- The bus stands 1.1 ps within its limit at SS, and its next bit 4.4 ps.
- The top's setup slack at sign-off is +2.3 ps and its hold +4.6 ps, flat hold at FF +3.0 ps, and 10.9% of its cells are SLVT, as in event_htree_1.
- The grade's list of pin buffers names one bit by hand, from flat timing of this layout; a new top layout that moves the frame unit's outputs within a few ps of their limits would need its list looked at again, and flat timing fails if it is not.

.. image:: grade_1200_pin_buffer_1.png
   :width: 600

The picture shows M4 to M7 of grade 1200's finished top with the partitions merged, drawn from its GDS by scripts/gds_picture.py.
