# outline: drawn as the north-west copy, ports on the east edge
# The column of flag memories (93.6 um) sets the side of the square, since
# the cells of the first synthesis would fill only about 90 um at 52%.
set die_width 93.96
set die_height 93.96
set outline_aspect 1.0
set utilization_target 52
# placed, before the clock tree and hold buffers, up to 10 points lower
set utilization_tolerance 10
set macro_masters {fakeram7_64x256 fakeram7_64x28}

# keep-outs: no rows within this distance of a macro, and no row piece
# under 14 um, which would get no tap
set macro_halo 1.0
set row_min_width 14.0

# macros: flag memories in a column on the west edge and syndrome memories
# beside the escape channel at mid-height, all mirrored so that their pins
# face east into the channel and the decoder
# The channel is 16 um, not 10, so that its rows beside the syndrome
# memories are wide enough for taps and take the hold buffers.
set flag_width 33.25
set flag_height 46.8
set syndrome_width 14.63
set syndrome_height 6.0
set escape_channel 16.2
set flag_bottom [snap [expr {($die_height - 2 * $flag_height) / 2}] 0.048]
set syndrome_left [snap [expr {$flag_width + $escape_channel}] $site_width]
set syndrome_bottom [snap [expr {($die_height - 4 * $syndrome_height) / 2}] 0.048]

# each entry: instance name pattern, orientation, lower-left corner of the
# placed outline, edge that the pins face (slot 0 north)
set macro_places [list \
  u_flag0.* MY 0 [expr {$flag_bottom + $flag_height}] east \
  u_flag1.* MY 0 $flag_bottom east \
  u_row_syn0.* MY $syndrome_left [expr {$syndrome_bottom + 3 * $syndrome_height}] east \
  u_col_syn0.* MY $syndrome_left [expr {$syndrome_bottom + 2 * $syndrome_height}] east \
  u_row_syn1.* MY $syndrome_left [expr {$syndrome_bottom + $syndrome_height}] east \
  u_col_syn1.* MY $syndrome_left $syndrome_bottom east]

# pins: crossbar and pass control at the south end of the east edge, toward
# the die's centre line; syndrome load and flag read above them
set pin_groups [list \
  right 2 40 {xb_* pass_* fill_*} \
  right 40 [expr {$die_height - 2}] {syn_* flag_*} \
  right 2 [expr {$die_height - 2}] {rst_n lane_id* scan_* test_mode}]
set clock_port clk

# scan
set scan_chains 2

# placement
set place_density 0.62
