# floorplan
# The pins stand exactly where grade 1000 placed them, since the pin placer
# would place them anew for this grade's netlist.
set pin_reference build/ecc_top/floorplan.def

# clock
# Each partition's own tree at this grade, from its clock pin to the mean of
# its registers, midway between early and late: the partitions' own reports
# with the offsets that flat timing found against them in grade 1000 (lane
# +2.8 ps at SS and +1.8 ps at FF, frame unit -21.6 ps and -7.3 ps).
set partition_insertion {
  ecc_lane {ss 285.3 ff 150.5}
  ecc_frame {ss 289.9 ff 159.3}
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

# eco
# out_ready reaches the counters' clock gates in u_link with 353 ps inside,
# and the gates, clocked about 110 ps ahead of the registers' mean, missed by
# 13.5 ps in the sign-off's timing. Such gates take the SLVT flavour of their
# size. The stage's own extraction read the same path 20 ps better (+8.2 ps),
# so every gate within 25 ps of a miss there takes it.
set gate_fast_flavour SL
set gate_fast_margin 25.0

# clock
# The counters' gates in u_link take their enables from out_ready at the
# south edge, 100 ps of repeaters away, and missed by 7.7 ps even in the SLVT
# flavour. Their groups are clocked 20 ps later than the partitions'
# registers, which their counters' own loops do not feel.
set gate_skew {
  u_link*frames_gate* 20.0
  u_link*uncorrectable_gate* 20.0
}
