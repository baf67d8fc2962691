source flow/common.tcl
source $flow_dir/top_clock.tcl
source $flow_dir/eco_repair.tcl

# the released top, routed and filled
read_libraries {ss ff}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# Each stream handshake register gets a gate that holds its functional
# loads low while the core reset is asserted. The registers have only an
# inverted output, so the gate is an OR of that output with the inverted
# reset, which the reset register drives.
set gate_master OR2x2_ASAP7_75t_R
set handshakes {
  in_ready u_in_slice.up_ready$_SDFF_PP0_
  frame_in_valid u_in_slice.down_valid$_SDFF_PP0_
  frame_out_ready u_out_slice.up_ready$_SDFF_PP0_
  out_valid u_out_slice.down_valid$_SDFF_PP0_
}
set reset_register {reset_n$_DFF_P_}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# scan, functional or mixed: what a load serves, through buffers
proc load_kind {iterm} {
  set inst [$iterm getInst]
  if {[is_buffer $inst]} {
    return [net_kind [output_net $inst]]
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  return functional
}

proc net_kind {net} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set kinds [load_kind $iterm] 1
    }
  }
  foreach bterm [$net getBTerms] {
    dict set kinds [expr {[string match scan_out* [$bterm getName]] ? "scan" : "functional"}] 1
  }
  if {[dict size $kinds] == 1} {
    return [dict keys $kinds]
  }
  return mixed
}

# The loads that move to the gate: every functional load of the register,
# taken whole where a buffer serves only such loads, so that a scan-in pin
# or scan output stays on the register and its chain shifts as before.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    switch [load_kind $iterm] {
      functional {lappend loads $iterm}
      mixed {lappend loads {*}[functional_loads [output_net [$iterm getInst]]]}
    }
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      error "[$net getName] drives the port [$bterm getName] directly"
    }
  }
  return $loads
}

# nets that carry the inverted reset: the reset register's output and its
# buffered copies
proc inverted_reset_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend nets {*}[inverted_reset_nets [output_net $inst]]
    }
  }
  return $nets
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Fillers round a point give their sites to new cells; fill goes in again
# after routing.
proc free_sites {x y} {
  set removed 0
  set reach_x [dbu 1.5]
  set reach_y [dbu 0.6]
  foreach filler [[block] getInsts] {
    if {![string match FILLER* [[$filler getMaster] getName]]} {
      continue
    }
    set box [$filler getBBox]
    if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
      odb::dbInst_destroy $filler
      incr removed
    }
  }
  return $removed
}

proc place_cell {master name x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set reset_nets [inverted_reset_nets [[[[block] findInst $reset_register] findITerm QN] getNet]]
puts "reset_gate: [llength $reset_nets] nets carry the inverted reset"

# the edit, within an incremental global route of the released wires
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
set_global_routing_layer_adjustment $long_layers $long_layer_adjustment
partition_keepouts
set before [layout_snapshot]
global_route -start_incremental

set fillers_removed 0
set report {}
foreach {name register} $handshakes {
  set inst [[block] findInst $register]
  if {$inst eq "NULL"} {
    error "no register $register"
  }
  set held [[$inst findITerm QN] getNet]
  set loads [functional_loads $held]
  if {![llength $loads]} {
    error "$register has no functional load"
  }

  # beside the register and its loads
  set points [list [iterm_point [$inst findITerm QN]]]
  foreach iterm $loads {
    lappend points [iterm_point $iterm]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  # the inverted reset from the net that passes nearest
  set best ""
  foreach net $reset_nets {
    foreach iterm [$net getITerms] {
      set gap [distance [list $x $y] [iterm_point $iterm]]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set reset_net $net
      }
    }
  }

  # Sites come from the fillers round that point; fill goes in again later.
  incr fillers_removed [free_sites $x $y]

  set gate [place_cell $gate_master reset_gate_$name $x $y]
  set gated [odb::dbNet_create [block] reset_gate_${name}_n]
  [$gate findITerm A] connect $held
  [$gate findITerm B] connect $reset_net
  [$gate findITerm Y] connect $gated
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  global_connect
  lappend report [format "%s: %s, %d functional loads to %s, inverted reset from %s (%.1f um away), placed near (%.1f, %.1f)" \
    $name $register [llength $loads] reset_gate_${name}_n [$reset_net getName] [microns $best] [microns $x] [microns $y]]
}
puts "reset_gate: $fillers_removed fillers taken out"
lassign [route_changes $before $build/reset_gate_drc.rpt] changed_cells rerouted_nets

# A gate whose reset path misses the port budget, or keeps less than the
# margin, gets the fastest flavour on every cell of that path but the
# registers. A flavour has the same footprint and pins, so no wire moves.
set reset_path_margin 30.0
set fastest_flavour SL
extract_parasitics -ext_model_file $extraction_rules -for_timing
set swapped 0
foreach {name register} $handshakes {
  set path [lindex [find_timing_paths -from [get_pins $reset_register/CLK] -through [get_pins reset_gate_$name/Y] -path_delay max -scene ss] 0]
  set slack [get_property $path slack]
  lappend report [format "%s: reset path slack %.1f ps at ss on the placed flavours" $name $slack]
  if {$slack >= $reset_path_margin} {
    continue
  }
  foreach point [get_property $path points] {
    set inst [[block] findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst eq "NULL" || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base flavour] || $flavour eq $fastest_flavour} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $base$fastest_flavour]
    lappend report "$name: [$inst getName] from $master to $base$fastest_flavour"
    incr swapped
  }
}

check_antennas -report_file $build/reset_gate_antennas.rpt
check_placement -verbose
save_stage eco

# timing on extracted parasitics, one set for both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco.spef
read_constraints func
set_propagated_clock [all_clocks]
read_spef $build/eco.spef
top_timing_report $build/eco_timing.rpt

# the gates' port paths
set handle [open $build/reset_gate.rpt w]
foreach line $report {
  puts $handle $line
}
puts $handle "$changed_cells cells added or moved, $rerouted_nets nets routed again, $fillers_removed fillers taken out, $swapped cells to the fastest flavour"
foreach scene {ss ff} {
  set check [expr {$scene eq "ss" ? "max" : "min"}]
  foreach {name register} $handshakes {
    foreach from [list $reset_register/CLK $register/CLK] {
      with_output_to_variable path {
        report_checks -scene $scene -path_delay $check -from [get_pins $from] -through [get_pins reset_gate_$name/Y] \
          -digits 1 -fields {capacitance slew}
      }
      puts $handle $path
    }
  }
}
close $handle
