source [file join [file dirname [info script]] common.tcl]

load_stage place {ss ff}
read_constraints flow
set_wire_estimates
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# H-tree to the partitions, with a tap for the top's own core registers
source $flow_dir/htree.tcl

# Under each root, the plain registers and the clock gates hang from a
# buffer each, so that the plain registers and every gated group can be
# delayed apart later: the tree builder balances no gated branch that it is
# given by name.
set roots [list clk htree_top_tap hclk [[[[block] findBTerm hclk] getNet] getName]]
set tree_nets {}
set tap_buffers {}
foreach {clock root} $roots {
  set kinds {flops {} gates {}}
  foreach iterm [[[block] findNet $root] getITerms] {
    if {[$iterm isInputSignal]} {
      set kind [expr {[[$iterm getInst] findITerm GCLK] ne "NULL" ? "gates" : "flops"}]
      dict lappend kinds $kind [pin_name $iterm]
    }
  }
  set driver [[block] findBTerm $clock]
  foreach iterm [[[block] findNet $root] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [centre [$driver getBBox]] x y
  dict for {kind pins} $kinds {
    if {[llength $pins] == 0} {
      continue
    }
    set buffer [get_full_name [insert_buffer -load_pins $pins -buffer_cell $tap_buffer \
      -location [list $x $y] -buffer_name ${clock}_$kind -net_name ${clock}_$kind]]
    dict set tap_buffers $clock $kind $buffer
    lappend tree_nets [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  }
}
foreach inst [[block] getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend tree_nets [[$gated getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# latest rising arrival of a clock at a pin, in ps
proc late_arrival {pin scene {clock clk}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "no $clock arrival at $pin"
  }
  return $late
}

proc mean_arrival {pins scene {clock clk}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin $scene $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set taps {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    lappend taps [$inst getName]/$partition_clock
  }
}

proc tap_spread {scene} {
  set arrivals [lmap pin $::taps {late_arrival $pin $scene}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# The taps are evened out by the sizes of the H's buffers, a group of them at
# a time: each group takes the size that leaves the least spread at the worse
# corner, over two rounds.
proc tap_cost {} {
  estimate_parasitics -placement
  return [expr {max([tap_spread ss], [tap_spread ff])}]
}
set cost [tap_cost]
for {set round 0} {$round < 2} {incr round} {
  foreach {group sizes} $htree_size_groups {
    set keep [[[[block] findInst [lindex $group 0]] getMaster] getName]
    foreach size $sizes {
      foreach cell $group {
        replace_cell $cell $size
      }
      set trial [tap_cost]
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
set cost [tap_cost]
puts [format "htree: taps spread %.1f ps at ss and %.1f ps at ff" [tap_spread ss] [tap_spread ff]]
foreach inst [[block] getInsts] {
  if {[string match htree_* [$inst getName]]} {
    puts "htree: [$inst getName] [[$inst getMaster] getName]"
  }
}

# registers in the tree below a net, through buffers but not through gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [[[block] findNet $net] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$inst findITerm SI] ne "NULL"} {
      lappend sinks [pin_name $iterm]
    } elseif {[$inst findITerm Y] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      lappend sinks {*}[tree_sinks [[[$inst findITerm Y] getNet] getName]]
    }
  }
  return $sinks
}

# how far the registers behind some pins are from a target at each corner,
# early being negative, and the worse miss of the two
proc branch_gaps {sinks targets clock} {
  return [lmap scene {ss ff} {expr {[mean_arrival $sinks $scene $clock] - [dict get $targets $scene]}}]
}
proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

# Buffers go ahead of the given pins one at a time, each of the size that
# brings the registers behind them nearest the targets at both corners, while
# one still comes nearer than the branch without it. The kit's delay cells
# would take fewer, but they slow down far more than the partitions' trees at
# the slow corner, and the branch would miss at the fast one.
proc delay_branch {name pins sinks targets clock} {
  set count 0
  lassign [centre [[[block] findInst [lindex [split [lindex $pins 0] /] 0]] getBBox]] x y
  set best [worst_gap [branch_gaps $sinks $targets $clock]]
  while {[tcl::mathfunc::min {*}[branch_gaps $sinks $targets $clock]] < -2.0 && $count < 60} {
    set feed [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    incr count
    set cell [get_full_name [insert_buffer -load_pins $pins -buffer_cell [lindex $::htree_delay_cells 0] \
      -location [list $x $y] -buffer_name ${name}_delay_$count -net_name ${name}_delay_$count]]
    set keep ""
    foreach size $::htree_delay_cells {
      replace_cell $cell $size
      estimate_parasitics -placement
      set miss [worst_gap [branch_gaps $sinks $targets $clock]]
      if {$miss < $best} {
        set best $miss
        set keep $size
      }
    }
    if {$keep eq ""} {
      set net [get_full_name [get_nets -of_objects $cell/Y]]
      foreach pin $pins {
        disconnect_pin $net $pin
        connect_pin $feed $pin
      }
      delete_instance $cell
      delete_net $net
      incr count -1
      estimate_parasitics -placement
      break
    }
    replace_cell $cell $keep
    estimate_parasitics -placement
    set pins [list $cell/A]
  }
  return $count
}

# A partition's own tree, from its clock pin to its registers, as its view
# gives it at a corner; the planned figure before the view has a tree.
proc partition_insertion {scene} {
  set worst 0.0
  foreach master $::partition_masters {
    set view [partition_file $master lib]
    if {$scene ne "ss" && [file exists [file rootname $view]_$scene.lib]} {
      set view [file rootname $view]_$scene.lib
    }
    set text [read [set channel [open $view]]]
    close $channel
    set at [string first "pin(\"$::partition_clock\")" $text]
    set at [string first "max_clock_tree_path" $text $at]
    if {$at >= 0 && [regexp -start $at {values\("([^"]*)"} $text -> values]} {
      set worst [expr {max($worst, [tcl::mathfunc::max {*}[split $values ,]])}]
    }
  }
  return [expr {$worst > 0 ? $worst : [dict get $::planned_insertion $scene]}]
}

# Each root's plain registers and gated groups are delayed to one target at
# each corner: for the core clock the partitions' registers, a partition tree
# behind the taps, and for the fabric clock its latest group.
foreach {clock root} $roots {
  set groups {}
  if {[dict exists $tap_buffers $clock flops]} {
    set buffer [dict get $tap_buffers $clock flops]
    lappend groups $root [list $buffer/A] [tree_sinks [[[[[block] findInst $buffer] findITerm Y] getNet] getName]]
  }
  foreach inst [[block] getInsts] {
    set gated [$inst findITerm GCLK]
    set clock_pin [$inst findITerm CLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
      continue
    }
    set sinks [tree_sinks [[$gated getNet] getName]]
    if {[llength $sinks] > 0 && $clock in [get_name [get_property [get_pins [pin_name $clock_pin]] clocks]]} {
      lappend groups [$inst getName] [list [pin_name $clock_pin]] $sinks
    }
  }
  set targets {}
  foreach scene {ss ff} {
    if {$clock eq "clk"} {
      dict set targets $scene [expr {[mean_arrival $taps $scene] + [partition_insertion $scene]}]
    } else {
      dict set targets $scene [tcl::mathfunc::max {*}[lmap {group pins sinks} $groups {mean_arrival $sinks $scene $clock}]]
    }
  }
  foreach {group pins sinks} $groups {
    set before [branch_gaps $sinks $targets $clock]
    set count [delay_branch [string map {. _ / _ \[ _ \] _} $group] $pins $sinks $targets $clock]
    set after [branch_gaps $sinks $targets $clock]
    puts [format "clock %s: %-40s %4d registers %3d delay cells, off by %.1f and %.1f ps at ss and ff, from %.1f and %.1f" \
      $clock $group [llength $sinks] $count {*}$after {*}$before]
  }
  puts "clock $clock: targets $targets"
}

# the H stays as built through repair
set_dont_touch [get_cells htree_*]
set_dont_touch [get_nets htree_*]

# port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]

# legal places for what the trees added, then timing with propagated clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Port paths take the clock's early and late variation over the whole
# insertion, so every input needs hold padding; delay cells do that with far
# fewer cells than buffers.
unset_dont_use $hold_delay_cells
repair_timing -hold
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

# report in the functional mode
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $build/cts_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_latency >> $report
report_clock_skew >> $report
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $report
puts [exec cat $report]

save_stage cts
