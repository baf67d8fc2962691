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

# pins: frame input and sequencer handshakes north, corrected output south
set pin_groups [list \
  top 2 [expr {$die_width - 2}] {in_* fill_* drain_* rst_n scan_* test_mode} \
  bottom 2 [expr {$die_width - 2}] {out_*}]

# Each syndrome and flag port of lane L stands opposite the lane's own port
# of that name, within a track either way, where the top's plan puts the
# lane. Every bit then crosses the channel straight and none cross another.
# Lanes 1 and 3, on the south edge of the core, are mirrored top to bottom.
# A bit's brackets become ? in its pattern, since both the pin placer and
# the floorplan check read brackets as a set of characters.
source [file join $flow_dir spine.tcl]
set lane_lef build/ecc_lane/ecc_lane.lef
set lane_size [lef_size $lane_lef ecc_lane]
set lane_height [lindex $lane_size 1]
set spine [spine_plan $lane_size [list $die_width $die_height]]
set north_offset [expr {[dict get $spine lane_north_y] - [dict get $spine frame_y]}]
set south_offset [expr {[dict get $spine lane_south_y] + $lane_height - [dict get $spine frame_y]}]
set pin_reach 0.048
dict for {name place} [lef_pins $lane_lef ecc_lane] {
  if {![regexp {^(syn|flag)_} $name]} {
    continue
  }
  set along [lindex $place 1]
  foreach {lane side y} [list \
      0 left [expr {$north_offset + $along}] 1 left [expr {$south_offset - $along}] \
      2 right [expr {$north_offset + $along}] 3 right [expr {$south_offset - $along}]] {
    set port [string map {[ ? ] ?} [regsub {_} $name ${lane}_]]
    lappend pin_groups $side [format %.3f [expr {$y - $pin_reach}]] [format %.3f [expr {$y + $pin_reach}]] [list $port]
  }
}
set clock_port clk

# power: the frame buffers' M4 supply pins join the core's M5 straps
set memory_straps {}

# clock: the frame unit's own tree, unpadded, sets the insertion that the
# lanes' trees are padded to

# scan
set scan_chains 8

# placement
set place_density 0.62
