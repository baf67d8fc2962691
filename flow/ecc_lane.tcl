# outline: drawn as the north-west copy, ports on the east edge
# The flag memories stand side by side along the north edge, so the cells
# set the side of the square rather than a column of flag memories.
set die_width 87.48
set die_height 87.48
set outline_aspect 1.0
set utilization_target 52
# placed, before the clock tree and hold buffers, up to 10 points lower
set utilization_tolerance 10
# routed, clock tree and hold buffers included, within this many points
set routed_tolerance 3
set macro_masters {fakeram7_64x256 fakeram7_64x28}

# keep-outs: no rows within this distance of a macro, and no row piece
# under 14 um, which would get no tap
set macro_halo 1.0
set row_min_width 14.0

# macros: flag memories in the north corners with their pins facing each
# other across one channel, where the slot muxes and the write data sit at
# the height of the pins; syndrome memories in a column under the west flag
# memory, pins east toward the decoder and the merger
set flag_width 33.25
set flag_height 46.8
set syndrome_width 14.63
set syndrome_height 6.0
# The stacked syndrome memories stand 0.48 um apart: abutting, a wire to the
# lowest read pin of one comes too near the M4 obstruction of the next.
set syndrome_pitch 6.48
set flag_bottom [format %.3f [expr {floor(($die_height - $flag_height) / 0.048) * 0.048}]]
set flag_east_left [format %.3f [expr {floor(($die_width - $flag_width) / $site_width) * $site_width}]]
set syndrome_bottom [snap [expr {$flag_bottom - 2 * $macro_halo - 3 * $syndrome_pitch - $syndrome_height}] 0.048]

# each entry: instance name pattern, orientation, lower-left corner of the
# placed outline, edge that the pins face
set macro_places [list \
  u_flag0.* MY 0 $flag_bottom east \
  u_flag1.* R0 $flag_east_left $flag_bottom west \
  u_row_syn0.* MY 0 [expr {$syndrome_bottom + 3 * $syndrome_pitch}] east \
  u_col_syn0.* MY 0 [expr {$syndrome_bottom + 2 * $syndrome_pitch}] east \
  u_row_syn1.* MY 0 [expr {$syndrome_bottom + $syndrome_pitch}] east \
  u_col_syn1.* MY 0 $syndrome_bottom east]

# pins: all below the flag memories, crossbar and pass control at the south
# end toward the die's centre line, syndrome load and flag read above them
set pin_top [expr {$flag_bottom - 2}]
set pin_groups [list \
  right 2 16 {xb_* pass_* fill_*} \
  right 16 $pin_top {syn_* flag_*} \
  right 2 $pin_top {rst_n lane_id* scan_* test_mode}]
set clock_port clk

# power: each syndrome memory draws about 3 mW in a 14.6 x 6 um outline, and
# its current reaches the M6 straps over M5 straps of its own, three times
# as dense and over twice as wide as the core's
set memory_straps {fakeram7_64x28 0.312 1.8}

# clock: the tree is padded at its root toward the frame unit's mean
# insertion at SS once routed, 316 to 331 ps over the last runs, which the
# top's taps are balanced on; whole buffer stages land it near 322 ps
set clock_pad_target 331.0

# scan
set scan_chains 2

# placement
set place_density 0.62
