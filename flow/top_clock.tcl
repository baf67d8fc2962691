# Routing layers of single nets come from a hook, since the clock range of
# set_routing_layers also covers the top's own trees.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# the H-tree's nets, and those of buffers added on them, keep to its layers
# in every stage that routes or repairs them
proc hold_htree_layers {} {
  if {[info commands hold_net_layers] eq ""} {
    error "no hook that holds single nets to routing layers"
  }
  set nets [get_nets -quiet htree_*]
  if {[llength $nets] == 0} {
    error "no H-tree nets to hold to $::htree_layers"
  }
  hold_net_layers $nets $::htree_layers
}

# rising arrival of a clock at a pin in ps, midway between early and late
proc arrival_at {pin scene {clock clk}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins scene {clock clk}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival_at $pin $scene $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc partition_taps {} {
  set taps {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $::partition_masters} {
      lappend taps [$inst getName]/$::partition_clock
    }
  }
  return $taps
}

proc tap_spread {scene} {
  set arrivals [lmap pin [partition_taps] {arrival_at $pin $scene}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# A partition's own tree, from its clock pin to its registers, midway
# between early and late.
proc partition_insertion {tap scene} {
  set inst [[block] findInst [lindex [split $tap /] 0]]
  return [dict get $::partition_insertion [[$inst getMaster] getName] $scene]
}

# the partitions' registers, each partition's tap and tree, on average
proc partition_registers {scene} {
  set sum 0.0
  set taps [partition_taps]
  foreach tap $taps {
    set sum [expr {$sum + [arrival_at $tap $scene] + [partition_insertion $tap $scene]}]
  }
  return [expr {$sum / [llength $taps]}]
}

# the spread of the partitions' registers, each partition's tap and own tree
proc register_spread {scene} {
  set arrivals [lmap pin [partition_taps] {expr {[arrival_at $pin $scene] + [partition_insertion $pin $scene]}}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# The partitions' own trees differ by more than the taps may, so the taps
# are set apart to even out the partitions' registers, as far as the taps'
# own limit lets them.
proc clock_cost {} {
  set cost [expr {max([register_spread ss], [register_spread ff])}]
  if {max([tap_spread ss], [tap_spread ff]) > $::tap_limit} {
    set cost [expr {$cost + 1000.0}]
  }
  return $cost
}

# The taps are set by the sizes of the H's buffers, a group of them at a
# time: each group takes the size that leaves the least cost, over two
# rounds. The estimate is placement's or global routing's.
proc balance_taps {estimate} {
  set cost [clock_cost]
  for {set round 0} {$round < 2} {incr round} {
    foreach {group sizes} $::htree_size_groups {
      set keep [[[[block] findInst [lindex $group 0]] getMaster] getName]
      foreach size $sizes {
        foreach cell $group {
          replace_cell $cell $size
        }
        estimate_parasitics $estimate
        set trial [clock_cost]
        if {$trial < $cost} {
          set cost $trial
          set keep $size
        }
      }
      foreach cell $group {
        replace_cell $cell $keep
      }
    }
  }
  estimate_parasitics $estimate
  return $cost
}

proc report_taps {heading} {
  foreach scene {ss ff} {
    set line [format "%s %s:" $heading $scene]
    foreach tap [partition_taps] {
      append line [format " %s %.1f" $tap [arrival_at $tap $scene]]
    }
    puts [format "%s, spread %.1f ps; partitions' registers at %.1f ps, spread %.1f ps" $line [tap_spread $scene] \
      [partition_registers $scene] [register_spread $scene]]
  }
}

# the top's own registers on a clock, midway arrivals at a corner
proc top_registers {scene clock} {
  set arrivals {}
  foreach inst [[block] getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [$inst getName]/CLK
    if {$clock in [get_name [get_property [get_pins $pin] clocks]]} {
      lappend arrivals [arrival_at $pin $scene $clock]
    }
  }
  return $arrivals
}

# hold cells, repair's own or this flow's, against the standard cell area
proc hold_share {} {
  set hold_area 0.0
  set cell_area 0.0
  set hold_cells 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  return [list $hold_cells $hold_area $cell_area]
}

# A grade may keep more hold at some ports in the top's own repair
# (port_hold_margins: ports and ps), by an earlier least delay at an input or
# output on the reference that the constraints give it. The constraints read
# next set the ports' budgets again.
proc apply_port_hold_margins {} {
  if {![info exists ::port_hold_margins]} {
    return
  }
  foreach {ports margin} $::port_hold_margins {
    foreach port [get_ports $ports] {
      if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$::core -min [expr {-$margin}] $port
      } else {
        set_output_delay {*}$::core -min [expr {-$margin}] $port
      }
    }
    puts "hold: [llength [get_ports $ports]] ports keep $margin ps more"
  }
}

# A grade may keep hold repair off the nets of some setup paths
# (hold_kept_off: launching registers and endpoints), so that no delay cell
# lands on them; hold is then repaired nearer the loads that need it.
# Returns the nets, set dont-touch, for release_hold_kept_off.
proc hold_kept_off_nets {} {
  if {![info exists ::hold_kept_off]} {
    return {}
  }
  set nets {}
  foreach {from to} $::hold_kept_off {
    set starts [get_cells -quiet $from]
    set ends [get_ports -quiet $to]
    if {![llength $starts] || ![llength $ends]} {
      error "hold_kept_off: no match for $from or $to"
    }
    foreach path [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 100 -endpoint_path_count 10] {
      foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} {
          dict set nets [get_full_name $net] 1
        }
      }
    }
  }
  set nets [get_nets [dict keys $nets]]
  set_dont_touch $nets
  puts "hold: [llength $nets] nets of the kept paths take no delay cell"
  return $nets
}

# Hold repair at both corners with the kit's delay cells, first with the
# test ports free, so that shift paths are repaired too, then in the shift
# mode itself. A mode read after another keeps what it does not set itself,
# so the test ports' values and rst_n's shift budget are taken off between
# them. Port buffers keep their size.
proc repair_top_hold {estimate} {
  set port_buffers [get_cells -quiet {input* output*}]
  set_dont_touch $port_buffers
  unset_dont_use $::hold_delay_cells
  foreach mode {flow shift} {
    unset_case_analysis [get_ports $::test_ports]
    read_constraints $mode
    set_propagated_clock [all_clocks]
    estimate_parasitics $estimate
    if {$mode eq "flow"} {
      apply_port_hold_margins
    }
    set kept [hold_kept_off_nets]
    repair_timing -hold -hold_margin $::hold_margin
    if {[llength $kept]} {
      unset_dont_touch $kept
    }
  }
  unset_input_delay -clock [get_clocks clk] [get_ports rst_n]
  set_dont_use $::hold_delay_cells
  unset_dont_touch $port_buffers
  lassign [hold_share] cells hold_area cell_area
  puts [format "hold: %d cells of %.1f um2, %.1f%% of %.1f um2 of cells" \
    $cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
}

# timing in the loaded mode at both corners, with the clock arrivals
proc top_timing_report {file} {
  with_output_to_variable summary {
    lassign [hold_share] cells hold_area cell_area
    puts [format "hold cells %d, %.1f um2, %.1f%% of %.1f um2 of cells" \
      $cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
    report_taps taps
    foreach scene {ss ff} {
      foreach clock {clk hclk} {
        set arrivals [top_registers $scene $clock]
        set least [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        puts [format "%s %s: %d top registers at %.1f ps on average, %.1f to %.1f, spread %.1f" $scene $clock \
          [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $least $latest \
          [expr {$latest - $least}]]
      }
      report_checks -path_delay max -scene $scene -format slack_only
      report_checks -path_delay min -scene $scene -format slack_only
    }
    report_tns
    report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set handle [open $file w]
  puts $handle $summary
  close $handle
  puts $summary
}

# Over a partition the top routes only on M7 and in the M6 stripes that the
# partition keeps free. Its abstract shows only its own shapes, so the rest
# of M1 to M6 is closed here. The lower layers stay open along the edges,
# where the partition's pins are reached.
proc partition_keepouts {} {
  set tech [[ord::get_db] getTech]
  set m6 [$tech findLayer M6]
  set inset [dbu $::partition_pin_reach]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4 M5} {
      odb::dbObstruction_create [block] [$tech findLayer $layer] [expr {[$box xMin] + $inset}] \
        [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
    set middle_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    set stripe [expr {$middle_y - ceil(($middle_y - $bottom) / $::m6_period) * $::m6_period}]
    for {} {$stripe < $top + $::m6_period} {set stripe [expr {$stripe + $::m6_period}]} {
      set low [expr {max($bottom, $stripe + $::m6_reserved_width / 2)}]
      set high [expr {min($top, $stripe + $::m6_period - $::m6_reserved_width / 2)}]
      if {$high > $low} {
        odb::dbObstruction_create [block] $m6 [$box xMin] [dbu $low] [$box xMax] [dbu $high]
      }
    }
  }
}
