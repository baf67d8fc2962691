source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries ss
read_verilog $build/synth.v
link_design $level

# outline, core and die alike
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# macros
foreach {pattern orient x y facing} $macro_places {
  set names {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != 1} {
    error "macro pattern $pattern matches [llength $names] instances"
  }
  place_macro -macro_name [lindex $names 0] -location [list $x $y] -orientation $orient -exact
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "macro [$inst getName] has no place"
    }
    $inst setPlacementStatus FIRM
  }
}

# keep-outs and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# clock pin in the middle, on an M6 track, where the top's tree ends; one
# track wide, since M6 takes no width between 0.032 and 0.16 um
place_pin -pin_name $clock_port -layer M6 -location [middle] -pin_size {0.192 0.032}

# other pins by group, or where the grade's reference layout has them
if {[info exists pin_reference]} {
  place_pins_as $pin_reference
} else {
  foreach {side begin end patterns} $pin_groups {
    set names [ports_matching $patterns]
    set names [lsearch -all -inline -not -exact $names $clock_port]
    if {[llength $names] == 0} {
      error "no port matches $patterns"
    }
    set_io_pin_constraint -pin_names $names -region $side:$begin-$end
  }

  # Pins on the north and south edges, on M5, keep clear of the M5 strap pairs
  # that the power grid puts there later, with room for a via beside them.
  set strap_pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
  set excluded {}
  for {set x [m5_offset]} {$x < $die_width} {set x [expr {$x + $m5_strap_pitch}]} {
    foreach edge {top bottom} {
      lappend excluded -exclude $edge:[expr {max(0.0, $x - 0.3)}]-[expr {min($die_width, $x + $strap_pair + 0.3)}]
    }
  }
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excluded
}

# scan flops
source $flow_dir/scan_swap.tcl

save_stage floorplan
