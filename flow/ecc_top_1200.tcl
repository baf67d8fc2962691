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

# hold at the stream ports
# Flat timing takes the top's port budgets from the mean clock arrival of
# every register of the decoder, which lies 8.7 ps after the mean of the
# top's own registers at FF, where the top's hold repair counts them from,
# and about 7 ps before it at SS. out_data missed hold at FF by 7.9 ps, from
# the output slice's registers on their SLVT gates' early branches, in_valid
# at SS by 6.1 ps, into the input slice, and in_ready at FF by 1.5 ps. The
# stream's outputs, whose setup has about 250 ps to spare at SS, keep 15 ps
# more hold in the top's own repair, and its inputs 10 ps.
set port_hold_margins {
  {out_valid out_data[*] out_last out_error in_ready} 15.0
  {in_valid in_data[*] in_last out_ready} 10.0
}

# reset paths to the stream's handshake outputs
# The core reset reaches in_ready and, by its south copy, out_valid within
# their budgets of 500 and 450 ps at SS (specification, Speed grade 1200),
# and flat timing, whose port reference lies about 10 ps before the top's,
# keeps them about 25 ps apart. A clean build's route stage put a delay cell
# of 32 ps at reset_n's own output for the hold of two u_link registers at
# FF, which left in_ready 11.7 ps short in flat timing and the frame unit's
# rst_n 1.6 ps past its limit. Hold repair now keeps off these paths' nets
# and mends hold at the loads that need it.
set hold_kept_off {
  reset_n$_DFF_P_ in_ready
  reset_south_n$_DFF_P_ out_valid
}

# power grid
# The sustained workload draws about 160 mW at this grade, 1.2 times grade
# 1000's, which would take the top's drop from 1.33% to about 1.59% on
# grade 1000's grid (specification, Speed grade 1200). Most of the top's
# drop runs along the M7 straps between M8 crossings and along M9 from the
# feed points. The M9 straps widen from 3.2 to 3.84 um, the widest below the
# deck's 4 um bound, about grade 1000's centre lines (pdngen's offset places
# a strap's centre line), and the M8 straps come every 5.4 um in place of
# 10.8 um, which halves the M7 runs between crossings. M8 straps 2.0 um wide
# at grade 1000's places left 1.48% on VDD, and pdngen takes one set of
# straps a layer, so grade 1000's M8 places now alternate with new ones and
# their nets follow the new pitch.
set m9_strap_width 3.84
set m8_strap_pitch 5.4

# At 1.2 GHz sizing leaves the gates' enables short at the clock stage, and
# its repair buffers them.
set cts_repair_options {}

# partition outputs buffered at their pins
# In flat timing at SS the frame unit's syn2_data[11] leaves its register
# 117 ps after a clock edge at the late end of the frame unit's tree. Its
# port buffer inside drives 5.9 fF of the frame unit's own wire, and with
# the top's 1.7 fF of wire to lane 2 and the lane's 0.7 fF on it as well the
# bit would reach its pin 2.9 ps past its late limit (specification,
# Partition ports). A buffer beside the pin takes the top's part off that
# output, and the bit reaches its pin 1.1 ps within its limit.
set partition_pin_buffers {u_frame/syn2_data[11]}
set pin_buffer_cell BUFx2_ASAP7_75t_R
