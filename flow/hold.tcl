# registers reached from the input ports through logic, the clock and test
# ports aside
proc boundary_registers {} {
  set found {}
  set seen {}
  set nets {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni [concat $::clock_port $::test_ports]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master findMTerm CLK] ne "NULL"} {
        if {[$master findMTerm SI] ne "NULL"} {
          dict set found "[$inst getName]/CLK" 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Hold repair at both corners with the test ports free, so that shift paths
# are repaired too, on parasitics estimated as given, or on those loaded if
# none is given, and with the electrical limits unless told otherwise.
# Returns the cells added, their area and the cell area after the repair.
proc repair_hold {{estimate ""} {limits 1}} {
  read_constraints flow
  set_propagated_clock [all_clocks]
  set boundary_pins [get_pins [boundary_registers]]

  set before {}
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] 1
  }
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }

  # The port buffers keep their size: made into delay cells they would drive
  # the port wires weakly and slow the port paths at SS.
  set port_buffers [get_cells -quiet {input* output*}]
  set_dont_touch $port_buffers

  # the input registers keep the partition's margin as hold uncertainty
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::boundary_hold_margin}] $boundary_pins
  puts "hold: [llength $boundary_pins] registers behind the input ports keep $::boundary_hold_margin ps more"
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -setup_margin $::hold_setup_margin

  # A delay cell left to drive a long wire breaks the slew limit: such nets
  # are repaired, hold again after them, and the limits once more.
  set_dont_use $::hold_delay_cells
  if {$limits} {
    repair_design -slew_margin $::repair_margin -cap_margin $::repair_margin
    unset_dont_use $::hold_delay_cells
    repair_timing -hold -setup_margin $::hold_setup_margin
    set_dont_use $::hold_delay_cells
    repair_design -slew_margin $::repair_margin -cap_margin $::repair_margin
  }
  unset_dont_touch $port_buffers
  detailed_placement
  unset_clock_uncertainty -hold $boundary_pins

  set hold_area 0.0
  set cell_area 0.0
  set hold_cells 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  puts [format "hold: %d cells of %.1f um2, %.1f%% of %.1f um2 of cells" \
    $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
  return [list $hold_cells $hold_area $cell_area]
}
