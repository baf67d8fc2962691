# floorplan
# The pins stand exactly where grade 1000 placed them, since the pin placer
# would place them anew for this grade's netlist.
set pin_reference build/ecc_top/floorplan.def

# clock
# Each partition's own tree at this grade, from its clock pin to the mean of
# its registers, midway between early and late, as flat timing read it on
# this grade's layouts, the lanes padded to the frame unit.
set partition_insertion {
  ecc_lane {ss 359.3 ff 188.5}
  ecc_frame {ss 357.0 ff 194.6}
}

# flat timing
# Each partition bus's limits at this grade, as the partitions' constraints
# set them: the master, its buses, the share of the period inside the
# partition, and an input's least delay at SS and at FF (ps). Scan buses
# keep 65% of the period outside and no least delay.
set partition_port_limits {
  ecc_lane {syn_* flag_req* fill_start fill_slot} 280 55 10
  ecc_lane {rst_n lane_id pass_start pass_slot pass_column} 280 90 35
  ecc_lane {xb_in_valid xb_in_index xb_hold} 300 35 0
  ecc_lane {flag_valid flag_data pass_* xb_out_valid xb_out_index xb_busy} 280 0 0
  ecc_frame {flag?_valid flag?_data} 380 55 10
  ecc_frame {rst_n in_valid in_data in_last out_ready drain_start drain_slot drain_error} 400 30 0
  ecc_frame {syn?_* flag?_req* in_ready out_valid out_data out_last out_error fill_* drain_done} 280 0 0
}

# clock gates
# out_ready and the stream inputs reach the enables of the slices' gates and
# of the counters' gates in u_link with 353 ps and 303 ps inside, and a gate
# is clocked about 45 ps ahead of its registers. These gates take the SLVT
# flavour, whose enable setup is about 22 ps shorter, before their branches
# are balanced, since a gate swapped after the tree clocked its registers up
# to 20 ps early. The counters' enables come from the south edge through
# 100 ps of repeaters and missed by 7.7 ps even so, and by 0.6 ps in the
# sign-off with 20 ps, so their groups are clocked 28 ps later than the
# partitions' registers, which their counters' own loops do not feel.
set gate_fast {
  u_link*frames_gate* u_link*uncorrectable_gate*
  u_out_slice*gate* u_in_slice*main_gate*
}
set gate_skew {
  u_link*frames_gate* 28.0
  u_link*uncorrectable_gate* 28.0
}
