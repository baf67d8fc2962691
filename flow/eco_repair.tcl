# master, place and orientation of a cell
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# pins of a signal net, in order
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# every cell and signal net as they stand before an edit
proc layout_snapshot {} {
  set cells {}
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [dict create cells $cells nets $nets]
}

proc cell_changed {before inst} {
  set name [$inst getName]
  return [expr {![dict exists $before cells $name] || [dict get $before cells $name] ne [cell_state $inst]}]
}

# signal nets whose pins changed, or that reach a cell that was added,
# resized or moved since the snapshot
proc changed_nets {before} {
  set changed_cells {}
  foreach inst [[block] getInsts] {
    if {[cell_changed $before $inst]} {
      dict set changed_cells [$inst getName] 1
    }
  }
  set nets {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before nets $name] || [dict get $before nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set changed [dict exists $changed_cells [[$iterm getInst] getName]]
    }
    if {$changed} {
      lappend nets $net
    }
  }
  return [list [dict size $changed_cells] $nets]
}

# Legalizes the cells that an edit added or resized, and routes again the
# nets that it touched; global_route -start_incremental must precede the
# edit. Unchanged cells are locked meanwhile, so that legalization moves no
# routed neighbour. The detailed route runs even after no change, so that
# its report holds the stage's violations. Returns the cells changed and
# the nets routed again.
proc route_changes {before drc_report} {
  set held {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![cell_changed $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  lassign [changed_nets $before] cells nets
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
  puts "eco: $cells cells changed, [llength $nets] nets routed again"
  return [list $cells [llength $nets]]
}

# cells that drive pins over the slew or load limit, on the parasitics loaded
proc limit_drivers {} {
  with_output_to_variable limit_report {report_check_types -max_slew -max_capacitance -violators}
  set drivers {}
  foreach line [split $limit_report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [dict keys $drivers]
}

# Each driver takes the smallest size of its kind with at least twice its
# drive, or the largest there is. Buffers added here would get routes of
# their own far longer than estimated.
proc upsize_drivers {drivers} {
  foreach cell $drivers {
    set master [get_property [get_cells $cell] ref_name]
    if {[[[block] findInst $cell] isDoNotTouch]} {
      continue
    }
    if {![regexp {^(.+x)([0-9]+)(p[0-9]+)?(f?_ASAP7_75t_.+)$} $master -> base drive fraction suffix] || $fraction ne ""} {
      continue
    }
    set choice ""
    foreach size {2 3 4 5 6 8 10 12 16} {
      if {$size > $drive && [[ord::get_db] findMaster $base$size$suffix] ne "NULL"} {
        set choice $base$size$suffix
        if {$size >= 2 * $drive} {
          break
        }
      }
    }
    if {$choice ne ""} {
      replace_cell $cell $choice
      puts "limits: $cell from $master to $choice"
    }
  }
}

# A strong buffer behind each output of a driver, beside it, takes the long
# wire; clock nets keep their tree.
set slew_buffer BUFx12f_ASAP7_75t_R
proc buffer_drivers {drivers} {
  foreach cell $drivers {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
      set net [get_nets -of_objects $pin]
      if {[[[block] findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
        continue
      }
      set buffer [insert_buffer -net $net -buffer_cell $::slew_buffer -buffer_name slew_buffer -net_name slew_net]
      puts "limits: [get_full_name $net] of $cell behind [get_full_name $buffer]"
    }
  }
}

# The next faster threshold flavour of the same cell: RVT to LVT, LVT to
# SLVT, or nothing. ASAP7's flavours share one footprint and pin geometry.
proc faster_flavour {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set faster [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $faster] ne "NULL"} {
        return $faster
      }
      return ""
    }
  }
  return ""
}

# Setup that still misses on the extracted routes after every repair: a
# register whose data input misses takes the next faster flavour of the gate
# that drives that input alone, round by round. The swap keeps footprint and
# wires, and touches no other path's delay but through that gate's input
# load. A swap that leaves the register's hold under hold_guard ps at any
# corner is taken back. Hold cells and port buffers stay. Returns the cells
# swapped.
proc swap_flavour_at_misses {hold_guard rounds} {
  set swapped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      set end [get_property $path endpoint]
      set end_name [get_full_name $end]
      if {[string first / $end_name] < 0} {
        continue
      }
      set net [get_nets -quiet -of_objects $end]
      if {$net eq ""} {
        continue
      }
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $drivers] != 1 || [llength $loads] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
        continue
      }
      set cell [get_cells -of_objects $drivers]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set inst [[block] findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || $master in $::hold_delay_cells} {
        continue
      }
      set faster [faster_flavour $master]
      if {$faster eq ""} {
        continue
      }
      set slack [get_property $path slack]
      replace_cell $name $faster
      set hold [get_property $end slack_min]
      if {$hold < $hold_guard} {
        replace_cell $name $master
        puts [format "flavour: %s kept as %s, since %s would hold %.1f ps" $name $master $end_name $hold]
        continue
      }
      puts [format "flavour: %s from %s to %s for %s (setup %.1f ps, hold now %.1f ps)" \
        $name $master $faster $end_name $slack $hold]
      lappend swapped $name
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  return $swapped
}
