source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries ss
read_verilog $build/synth.v
link_design $level
read_constraints flow
set_wire_estimates

# die, core and rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# partitions
proc instances_of {master} {
  set names {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# signal pins whose layer runs in this direction, off the top's tracks; the
# clock pin is left out, since the clock tree drops onto it from above
proc pins_off_track {inst direction} {
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set mpins [$mterm getMPins]
    if {[llength $mpins] == 0} {
      continue
    }
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne $direction} {
      continue
    }
    set tracks [[block] findTrackGrid $layer]
    set box [$iterm getBBox]
    if {$direction eq "HORIZONTAL"} {
      set grid [lrange [$tracks getGridY] 0 1]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set grid [lrange [$tracks getGridX] 0 1]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lassign $grid origin next
    if {($centre - $origin) % ($next - $origin) != 0} {
      incr count
    }
  }
  return $count
}

# Each partition goes on the row and site grid, at the first of the given
# steps from its planned corner at which its pins stand on the top's tracks.
# Steps only ever narrow a channel.
proc place_partition {name x y orientation x_steps y_steps} {
  set inst [[block] findInst $name]
  set best {}
  foreach step $y_steps {
    set y_try [expr {$y + $step * $::row_height}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y_try] -orientation $orientation -exact
    if {[pins_off_track $inst HORIZONTAL] == 0} {
      set best $y_try
      break
    }
  }
  if {$best eq ""} {
    error "no place on the row grid puts the horizontal pins of $name on track"
  }
  foreach step $x_steps {
    set x_try [expr {$x + $step * $::site_width}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x_try $best] -orientation $orientation -exact
    if {[pins_off_track $inst VERTICAL] == 0} {
      $inst setPlacementStatus FIRM
      return [$inst getBBox]
    }
  }
  error "no place on the site grid puts the vertical pins of $name on track"
}

set lanes [instances_of ecc_lane]
set frames [instances_of ecc_frame]
if {[llength $lanes] != 4 || [llength $frames] != 1} {
  error "expected four lanes and one frame unit, found $lanes and $frames"
}
lassign $lanes lane_nw lane_sw lane_ne lane_se
set frame [lindex $frames 0]
set up {0 1 2 3 4 5 6 7 8}
set down {0 -1 -2 -3 -4 -5 -6 -7 -8}
set either {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8}

# west column from the south edge, then the spine, then the east column
set box [place_partition $lane_sw 0 $core_margin MX $up $up]
set box [place_partition $lane_nw 0 [expr {[microns [$box yMax]] + $channel_height}] R0 $up $down]
set west_edge [microns [$box xMax]]
set box [place_partition $frame [expr {$west_edge + $channel_width}] $frame_y R0 $down $either]
set east_edge [microns [$box xMax]]
set box [place_partition $lane_se [expr {$east_edge + $channel_width}] $core_margin R180 $down $up]
place_partition $lane_ne [expr {$east_edge + $channel_width}] [expr {[microns [$box yMax]] + $channel_height}] MY $down $down

foreach name [concat $lanes $frames] {
  set box [[[block] findInst $name] getBBox]
  puts [format "partition %-8s %-4s at (%.3f, %.3f) to (%.3f, %.3f)" $name [[[block] findInst $name] getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# taps and rows around the partitions
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins
set frame_box [[[block] findInst $frame] getBBox]
set spine_west [microns [$frame_box xMin]]
set spine_east [microns [$frame_box xMax]]
set centre [expr {($spine_west + $spine_east) / 2}]
place_pin -pin_name clk -layer $pin_layer -location [list $centre $die_height] -force_to_die_boundary
set stretches [list spine [expr {$spine_west + 1}]-[expr {$spine_east - 1}] \
  west 10-[expr {$spine_west - 2}] edge *]
if {[info exists pin_reference]} {
  place_pins_as $pin_reference
} else {
  foreach {edge stretch patterns} $pin_groups {
    set names [lsearch -all -inline -not -exact [ports_matching $patterns] clk]
    if {[llength $names] == 0} {
      error "no port matches $patterns"
    }
    set_io_pin_constraint -region $edge:[dict get $stretches $stretch] -pin_names $names
  }
  place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 4 -min_distance_in_tracks
}

# scan flops
source $flow_dir/scan_swap.tcl

# The output slice's registers, found as those that take the frame unit's out
# pins and drive the out ports, are guided into the strip below the frame.
set scan_masters [dict values [dict create {*}$scan_flops]]
proc registers {cells} {
  set names {}
  foreach cell $cells {
    set inst [[block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $::scan_masters} {
      lappend names [$inst getName]
    }
  }
  return [lsort -unique $names]
}
set driving [registers [get_fanin -to [get_ports out_*] -startpoints_only -only_cells]]
set taking [registers [get_fanout -from [get_pins $frame/out_*] -endpoints_only -only_cells]]
set slice {}
foreach name $taking {
  if {$name in $driving} {
    lappend slice [[block] findInst $name]
  }
}
if {[llength $slice] == 0} {
  error "no output slice registers found"
}

# The region spans the frame unit's out pins and the out ports with a margin
# each side, widened where needed to hold its registers at 30% of its rows,
# which legalizes. Spread across the spine, the slice needed repeaters.
set out_boxes {}
foreach iterm [[[block] findInst $frame] getITerms] {
  if {[string match out_* [[$iterm getMTerm] getName]]} {
    lappend out_boxes [$iterm getBBox]
  }
}
foreach name [ports_matching out_*] {
  lappend out_boxes [[[block] findBTerm $name] getBBox]
}
set out_west $die_width
set out_east 0.0
foreach box $out_boxes {
  set out_west [expr {min($out_west, [microns [$box xMin]])}]
  set out_east [expr {max($out_east, [microns [$box xMax]])}]
}
set slice_area 0.0
foreach inst $slice {
  set master [$inst getMaster]
  set slice_area [expr {$slice_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set slice_margin 4.0
set slice_density 0.3
set slice_top [expr {$frame_y - $macro_halo}]
set slice_width [expr {max($out_east - $out_west + 2 * $slice_margin, $slice_area / $slice_density / ($slice_top - $core_margin))}]
set slice_centre [expr {($out_west + $out_east) / 2}]
set slice_west [expr {max($spine_west, $slice_centre - $slice_width / 2)}]
set slice_east [expr {min($spine_east, $slice_west + $slice_width)}]
set region [odb::dbRegion_create [block] out_slice]
odb::dbBox_create $region [dbu $slice_west] [dbu $core_margin] [dbu $slice_east] [dbu $slice_top]
set group [odb::dbGroup_create $region out_slice]
foreach inst $slice {
  $group addInst $inst
}
puts [format "output slice: %d registers, %.1f um2, guided into x %.2f to %.2f below the frame unit, out pins over %.2f to %.2f" \
  [llength $slice] $slice_area $slice_west $slice_east $out_west $out_east]

save_stage floorplan
