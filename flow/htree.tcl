# H-tree buffers stand only where the top has rows: north of the frame unit,
# in the channels beside it and in the channel between the lanes of a side.
# The runs over the partitions have none.

proc blocks_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A clock buffer takes the nearest free sites in the rows at its place. Cells
# that stand there now are moved off when the design is legalized.
proc clock_buffer {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  set width [$cell getWidth]
  set height [$cell getHeight]
  set x [dbu [snap $x $::site_width]]
  set step [dbu $::site_width]
  foreach row_step {0 1 -1 2 -2 3 -3 4 -4} {
    set bottom [dbu [expr {(floor($y / $::row_height) + $row_step) * $::row_height}]]
    for {set i 0} {$i < 200} {incr i} {
      set left [expr {$x + ($i % 2 ? 1 : -1) * (($i + 1) / 2) * $step}]
      set orientation [site_free $left $bottom $width $height]
      if {$orientation ne ""} {
        make_instance $name $master
        place_inst -name $name -location [list [microns $left] [microns $bottom]] \
          -orientation $orientation -status FIRM
        return $name
      }
    }
  }
  error "no free row for clock buffer $name near ([microns $x], $y)"
}

# the orientation of the row that holds these sites free, or nothing
proc site_free {left bottom width height} {
  set orientation ""
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $left + $width
        && [$box yMin] <= $bottom && [$box yMax] >= $bottom + $height} {
      set orientation [$row getOrient]
      break
    }
  }
  if {$orientation eq ""} {
    return ""
  }
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}
        && [$box xMax] > $left && [$box xMin] < $left + $width
        && [$box yMax] > $bottom && [$box yMin] < $bottom + $height} {
      return ""
    }
  }
  return $orientation
}

proc clock_net {name driver loads} {
  make_net $name
  connect_pin $name $driver
  foreach load $loads {
    connect_pin $name $load
  }
}

# the clock port's loads: partition pins for the H, the rest for the top's tap
set clock_bterm [[block] findBTerm $clock_port]
set clock_net [[$clock_bterm getNet] getName]
lassign [centre [$clock_bterm getBBox]] clock_x clock_y
set top_loads {}
foreach iterm [[$clock_bterm getNet] getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend top_loads [pin_name $iterm]
  }
  disconnect_pin $clock_net [pin_name $iterm]
}

set frame [lindex [blocks_of ecc_frame] 0]
set frame_box [$frame getBBox]
lassign [centre [[$frame findITerm $partition_clock] getBBox]] frame_pin_x frame_pin_y
set sides {}
foreach lane [blocks_of ecc_lane] {
  lassign [centre [$lane getBBox]] x y
  dict lappend sides [expr {$x < [microns [$frame_box xMin]] ? "west" : "east"}] $lane
}

# root and the top's own tap in the strip north of the frame unit
set frame_top [expr {[microns [$frame_box yMax]] + $macro_halo}]
set strip_y [expr {($frame_top + $die_height) / 2}]
clock_buffer htree_root $htree_buffer $clock_x $strip_y
connect_pin $clock_net htree_root/A
clock_buffer htree_top $htree_buffer [expr {$clock_x + 4}] [expr {$strip_y + $row_height}]
clock_net htree_top_tap htree_top/Y $top_loads
set root_loads [list htree_top/A htree_frame_1/A]

# The frame unit's branch runs out along the strip to the west channel and
# back before it drops onto the frame unit, so that it has about as much wire
# as a lane's branch, and their delays track over the corners.
set lane_box [[lindex [dict get $sides west] 0] getBBox]
set detour_x [expr {([microns [$lane_box xMax]] + [microns [$frame_box xMin]]) / 2}]
set places [list $detour_x [expr {$strip_y - $row_height}] \
  $frame_pin_x [expr {$strip_y - $row_height}] $frame_pin_x $frame_top]
set i 0
foreach master $htree_frame_buffers {x y} $places {
  incr i
  clock_buffer htree_frame_$i $master $x $y
  if {$i > 1} {
    clock_net htree_frame_link_[expr {$i - 1}] htree_frame_[expr {$i - 1}]/Y [list htree_frame_$i/A]
  }
}
set stages $i
clock_net htree_frame_tap htree_frame_$stages/Y [list [$frame getName]/$partition_clock]

# each side: the channel's top, the channel at the lanes' middle, the lanes'
# middle, and legs to the two clock pins
dict for {side lanes} $sides {
  set pins [lmap lane $lanes {centre [[$lane findITerm $partition_clock] getBBox]}]
  lassign $pins pin_a pin_b
  set legs_x [expr {([lindex $pin_a 0] + [lindex $pin_b 0]) / 2}]
  set legs_y [expr {([lindex $pin_a 1] + [lindex $pin_b 1]) / 2}]
  set lane_box [[lindex $lanes 0] getBBox]
  if {$side eq "west"} {
    set channel_x [expr {([microns [$lane_box xMax]] + [microns [$frame_box xMin]]) / 2}]
  } else {
    set channel_x [expr {([microns [$frame_box xMax]] + [microns [$lane_box xMin]]) / 2}]
  }
  clock_buffer htree_${side}_1 $htree_buffer $channel_x $strip_y
  clock_buffer htree_${side}_2 $htree_buffer $channel_x $legs_y
  clock_buffer htree_${side}_3 $htree_leg_buffer $legs_x $legs_y
  clock_net htree_${side}_trunk htree_${side}_1/Y [list htree_${side}_2/A]
  clock_net htree_${side}_arm htree_${side}_2/Y [list htree_${side}_3/A]
  clock_net htree_${side}_tap htree_${side}_3/Y [lmap lane $lanes {string cat [$lane getName] / $partition_clock}]
  lappend root_loads htree_${side}_1/A
}
clock_net htree_root_net htree_root/Y $root_loads
