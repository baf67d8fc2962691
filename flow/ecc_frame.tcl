# outline: the spine's frame unit, twice as tall as wide
set die_width 98.28
set die_height 196.56
set outline_aspect 2.0
set utilization_target 54
# placed, before the clock tree and hold buffers, up to 10 points lower
set utilization_tolerance 10
# routed, clock tree and hold buffers included, within this many points
set routed_tolerance 3
set macro_masters {fakeram_256x128}

# keep-outs
set macro_halo 1.0
set row_min_width 14.0

# macros: a 2 x 2 block in the middle, slot 0 north, left halves west, pins
# facing out toward the column accumulators
set buffer_width 16.72
set buffer_height 84.0
set block_left [snap [expr {$die_width / 2 - $buffer_width}] $site_width]
set block_middle [snap [expr {$die_height / 2}] 0.048]
# Slot 0 stands 0.48 um above slot 1: abutting, a wire to the lowest read pin
# of one comes too near the M4 obstruction of the other.
set slot_gap 0.48

# each entry: instance name pattern, orientation, lower-left corner of the
# placed outline, edge that the pins face
set macro_places [list \
  u_buffer.g_slot*0*.g_half*0* R0 $block_left [expr {$block_middle + $slot_gap / 2}] west \
  u_buffer.g_slot*0*.g_half*1* MY [expr {$block_left + $buffer_width}] [expr {$block_middle + $slot_gap / 2}] east \
  u_buffer.g_slot*1*.g_half*0* R0 $block_left [expr {$block_middle - $slot_gap / 2 - $buffer_height}] west \
  u_buffer.g_slot*1*.g_half*1* MY [expr {$block_left + $buffer_width}] [expr {$block_middle - $slot_gap / 2 - $buffer_height}] east]

# pins: frame input and sequencer handshakes north, corrected output south,
# lanes 0 and 1 west and lanes 2 and 3 east, the lower lane number upper
set half [expr {$die_height / 2}]
set pin_groups [list \
  top 2 [expr {$die_width - 2}] {in_* fill_* drain_* rst_n scan_* test_mode} \
  bottom 2 [expr {$die_width - 2}] {out_*} \
  left $half [expr {$die_height - 2}] {syn0_* flag0_*} \
  left 2 $half {syn1_* flag1_*} \
  right $half [expr {$die_height - 2}] {syn2_* flag2_*} \
  right 2 $half {syn3_* flag3_*}]
set clock_port clk

# power: the frame buffers' M4 supply pins join the core's M5 straps
set memory_straps {}

# clock: the frame unit's own tree, unpadded, sets the insertion that the
# lanes' trees are padded to

# scan
set scan_chains 8

# placement
set place_density 0.62
