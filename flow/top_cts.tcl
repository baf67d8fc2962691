source [file join [file dirname [info script]] common.tcl]
source $flow_dir/top_clock.tcl

load_stage place {ss ff}
read_constraints flow
set_wire_estimates
# The H-tree's long runs lie on M6 and M7, which are faster than M5.
set_wire_rc -clock -layer M6
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# H-tree to the partitions, with a tap for the top's own core registers
source $flow_dir/htree.tcl
hold_htree_layers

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

proc safe_name {name} {
  return [string map {. _ / _ \\ {} \[ _ \] _} $name]
}

# Sinks in groups of at most the limit and the span, split across the wider
# spread.
proc clusters {pins limit} {
  set placed {}
  foreach pin $pins {
    lassign [split $pin /] name
    lassign [[[block] findInst $name] getLocation] x y
    lappend placed [list $x $y $pin]
  }
  set xs [lmap item $placed {lindex $item 0}]
  set ys [lmap item $placed {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {int(ceil(double([llength $pins]) / $limit))}]
  set wide [expr {[microns [expr {$width + $height}]] > $::gate_leaf_span}]
  if {$count < 2 && !$wide} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -index $axis $placed]
  set sorted [lmap item $ordered {lindex $item 2}]
  set cut [expr {[llength $pins] * ($count / 2) / max($count, 1)}]
  if {$wide} {
    set widest 0
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set gap [expr {[lindex $ordered $i $axis] - [lindex $ordered [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  }
  return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [clusters [lrange $sorted $cut end] $limit]]
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [split $pin /] name
    lassign [centre [[[block] findInst $name] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc nearest_source {x y} {
  set best ""
  foreach {net driver name} $::clock_sources {
    lassign [centre [[[block] findInst $driver] getBBox]] source_x source_y
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set clock_sources {
  htree_top_tap htree_top top_north
  htree_west_arm htree_west_2 top_west
  htree_east_arm htree_east_2 top_east
}
proc gate_clock {gate} {
  return [get_name [lindex [get_property [get_pins $gate/CLK] clocks] 0]]
}

# A clock gate's clock pin should see the clock when its registers do, since
# the registers that drive its enable sit at the common latency and a tree
# between the gate and its registers would clock the gate that much earlier.
# Each gate therefore drives its registers directly. Where they are more, or
# spread wider, than one gate can drive, the gate is copied for each group of
# them, and the copies hang from a buffer of their own, whose tree the tree
# builder makes. The delay that balances each gate's registers then goes
# ahead of that gate.
set tree_nets {}
set gate_entries {}
set gate_leaves {}
foreach inst [[block] getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set gate [$inst getName]
  set sinks [tree_sinks [[$gated getNet] getName]]
  set leaves [clusters $sinks $gate_fanout]
  lassign [centroid [lindex $leaves 0]] x y
  place_inst -name $gate -location [list $x $y] -status PLACED
  set group [[[block] findInst [lindex [split [lindex $sinks 0] /] 0]] getGroup]
  if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
  dict set gate_leaves $gate [lindex $leaves 0]
  set clock_pins [list $gate/CLK]
  set i 1
  foreach leaf [lrange $leaves 1 end] {
    incr i
    set copy [safe_name $gate]_copy_$i
    make_instance $copy [[$inst getMaster] getName]
    lassign [centroid $leaf] x y
    place_inst -name $copy -location [list $x $y] -status PLACED
    set group [[[block] findInst [lindex [split [lindex $leaf 0] /] 0]] getGroup]
    if {$group ne "NULL"} {
      $group addInst [[block] findInst $copy]
    }
    foreach pin {CLK ENA SE} {
      connect_pin [get_full_name [get_nets -of_objects [get_pins $gate/$pin]]] $copy/$pin
    }
    make_net ${copy}_gclk
    connect_pin ${copy}_gclk $copy/GCLK
    foreach sink $leaf {
      disconnect_pin [get_full_name [get_nets -of_objects [get_pins $sink]]] $sink
      connect_pin ${copy}_gclk $sink
    }
    dict set gate_leaves $copy $leaf
    lappend clock_pins $copy/CLK
  }
  if {[llength $clock_pins] == 1 || [gate_clock $gate] ne "clk"} {
    set by_source [dict create any $clock_pins]
  } else {
    set by_source {}
    foreach pin $clock_pins {
      lassign [centre [[[block] findInst [lindex [split $pin /] 0]] getBBox]] x y
      dict lappend by_source [nearest_source $x $y] $pin
    }
  }
  dict for {source pins} $by_source {
    set copies [lmap pin $pins {lindex [split $pin /] 0}]
    if {[llength $pins] == 1} {
      dict set gate_entries [lindex $copies 0] [list $gate $copies]
      continue
    }
    set name [safe_name $gate]_copies_[string map {htree_ "" _tap "" _arm ""} $source]
    set branch [get_full_name [insert_buffer -load_pins $pins -buffer_cell $tap_buffer \
      -location [centroid $pins] -buffer_name $name -net_name $name]]
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    dict set gate_entries $branch [list $gate $copies]
  }
  puts "clock: gate $gate drives [llength $sinks] registers in [llength $leaves] copies"
}

# The top's core registers stand in the north strip, in the channels beside
# the frame unit and in the output slice's strip in the south. Each hangs
# from the nearest of three points of the H: the top's tap in the north
# strip, and the arm of each side in the channel beside the frame unit. A
# point feeds a buffer of its own, ahead of which goes the delay that all its
# groups need, and that buffer feeds a branch for each group: one for its
# plain registers, whose tree the tree builder makes, and one for each clock
# gate. The fabric clock's tree starts at its port, with a buffer for its
# plain registers and one for its gates.
set branches {}
foreach iterm [[[block] findNet htree_top_tap] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [centre [$inst getBBox]] x y
  set source [nearest_source $x $y]
  set kind [expr {[dict exists $gate_entries [$inst getName]] ? [$inst getName] : "flops"}]
  if {![dict exists $branches $source $kind]} {
    dict set branches $source $kind {}
  }
  dict set branches $source $kind [concat [dict get $branches $source $kind] [list [pin_name $iterm]]]
}

set groups {clk {} hclk {}}
set source_buffers {}
dict for {source kinds} $branches {
  set pins {}
  dict for {kind loads} $kinds {
    lappend pins {*}$loads
  }
  foreach pin $pins {
    disconnect_pin htree_top_tap $pin
    connect_pin $source $pin
  }
  foreach {net driver name} $clock_sources {
    if {$net eq $source} {
      break
    }
  }
  lassign [centre [[[block] findInst $driver] getBBox]] x y
  set buffer [get_full_name [insert_buffer -load_pins $pins -buffer_cell $tap_buffer \
    -location [list $x $y] -buffer_name $name -net_name $name]]
  dict set source_buffers $source $buffer
  dict for {kind loads} $kinds {
    if {$kind eq "flops"} {
      set branch [get_full_name [insert_buffer -load_pins $loads -buffer_cell $tap_buffer \
        -location [list $x $y] -buffer_name ${name}_flops -net_name ${name}_flops]]
      lappend tree_nets [get_full_name [get_nets -of_objects [lindex $loads 0]]]
      dict lappend groups clk ${name}_flops [list $branch/A] $loads $source
    } else {
      foreach gate [lindex [dict get $gate_entries $kind] 1] {
        dict lappend groups clk $gate [list $gate/CLK] [dict get $gate_leaves $gate] $source
      }
    }
  }
}

set hclk_net [[[[block] findBTerm hclk] getNet] getName]
set kinds {flops {} gates {}}
foreach iterm [[[block] findNet $hclk_net] getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend kinds [expr {[dict exists $gate_entries [[$iterm getInst] getName]] ? "gates" : "flops"}] [pin_name $iterm]
  }
}
lassign [centre [[[block] findBTerm hclk] getBBox]] x y
dict for {kind pins} $kinds {
  set buffer [get_full_name [insert_buffer -load_pins $pins -buffer_cell $tap_buffer \
    -location [list $x [expr {$y - 2.0}]] -buffer_name hclk_$kind -net_name hclk_$kind]]
  lappend tree_nets [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  if {$kind eq "flops"} {
    dict lappend groups hclk hclk_flops [list $buffer/A] $pins $hclk_net
  } else {
    foreach pin $pins {
      foreach gate [lindex [dict get $gate_entries [lindex [split $pin /] 0]] 1] {
        dict lappend groups hclk $gate [list $gate/CLK] [dict get $gate_leaves $gate] $hclk_net
      }
    }
  }
}

clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A grade may give some gates the SLVT flavour (gate_fast: patterns), whose
# enable setup is about 22 ps shorter at SS, before their branches are
# balanced.
proc gate_choices {gate} {
  if {[info exists ::gate_fast]} {
    foreach pattern $::gate_fast {
      if {[string match $pattern $gate]} {
        return [lmap size $::gate_sizes {string map {_75t_R _75t_SL} $size}]
      }
    }
  }
  return $::gate_sizes
}

dict for {gate sinks} $gate_leaves {
  set clock [gate_clock $gate]
  set keep [[[[block] findInst $gate] getMaster] getName]
  set best ""
  foreach size [gate_choices $gate] {
    replace_cell $gate $size
    estimate_parasitics -placement
    set lag [expr {[mean_arrival $sinks ss $clock] - [arrival_at $gate/CLK ss $clock]}]
    if {$best eq "" || $lag < $best} {
      set best $lag
      set keep $size
    }
  }
  replace_cell $gate $keep
  puts [format "clock %s: gate %s %s, %d registers %.1f ps behind its clock pin at ss" \
    $clock $gate $keep [llength $sinks] $best]
}

# The H's runs are long, and their placement estimate is far from their
# routes: the lanes' taps came 46 ps earlier on global routes than
# estimated. The taps and the top's groups are therefore balanced on a
# global route of the whole design, with the partitions' keep-outs in place.
# The H's buffers take legal places after, since the chosen sizes may
# overlap their neighbours.
detailed_placement
partition_keepouts
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
set_global_routing_layer_adjustment $long_layers $long_layer_adjustment
global_route -allow_congestion
global_route -start_incremental
set clock_estimate -global_routing
estimate_parasitics $clock_estimate
balance_taps $clock_estimate
report_taps "htree: taps"
foreach inst [[block] getInsts] {
  if {[string match htree_* [$inst getName]]} {
    puts "htree: [$inst getName] [[$inst getMaster] getName]"
  }
}
set htree_cells [lmap cell [get_cells htree_*] {[block] findInst [get_full_name $cell]}]
foreach inst $htree_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $htree_cells {
  $inst setPlacementStatus FIRM
}
estimate_parasitics $clock_estimate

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
      estimate_parasitics $::clock_estimate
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
      estimate_parasitics $::clock_estimate
      break
    }
    replace_cell $cell $keep
    estimate_parasitics $::clock_estimate
    set pins [list $cell/A]
  }
  return $count
}

# A grade may clock some gates' groups later than the rest (gate_skew: gate
# patterns and ps at SS, scaled at FF as the targets are), to give their
# enables time.
proc group_targets {group targets} {
  if {[info exists ::gate_skew]} {
    foreach {pattern skew} $::gate_skew {
      if {[string match $pattern $group]} {
        set ratio [expr {[dict get $targets ff] / [dict get $targets ss]}]
        return [dict create ss [expr {[dict get $targets ss] + $skew}] ff [expr {[dict get $targets ff] + $skew * $ratio}]]
      }
    }
  }
  return $targets
}

# Each group is delayed to one target at each corner: for the core clock
# the partitions' registers, and for the fabric clock its latest group. The
# delay that all groups of an H point need goes first, ahead of the point's
# own buffer, and each group then takes what it lacks of the rest.
foreach clock {clk hclk} {
  set list [dict get $groups $clock]

  set targets {}
  foreach scene {ss ff} {
    if {$clock eq "clk"} {
      dict set targets $scene [partition_registers $scene]
    } else {
      dict set targets $scene [tcl::mathfunc::max {*}[lmap {group pins sinks source} $list {mean_arrival $sinks $scene $clock}]]
    }
  }

  dict for {source buffer} [expr {$clock eq "clk" ? $source_buffers : {}}] {
    set latest {}
    set latest_gap ""
    foreach {group pins sinks group_source} $list {
      set gap [lindex [branch_gaps $sinks $targets $clock] 0]
      if {$group_source eq $source && ($latest_gap eq "" || $gap > $latest_gap)} {
        set latest_gap $gap
        set latest $sinks
      }
    }
    set count [delay_branch $buffer [list $buffer/A] $latest $targets $clock]
    puts [format "clock %s: %d cells ahead of %s, its latest group off by %.1f and %.1f ps at ss and ff" \
      $clock $count $buffer {*}[branch_gaps $latest $targets $clock]]
  }

  foreach {group pins sinks source} $list {
    set group_targets [group_targets $group $targets]
    set before [branch_gaps $sinks $group_targets $clock]
    set count [delay_branch [safe_name $group] $pins $sinks $group_targets $clock]
    set after [branch_gaps $sinks $group_targets $clock]
    set gate_lag ""
    if {[dict exists $gate_leaves $group]} {
      set gate_lag [format ", its clock pin %.1f ps ahead" \
        [expr {[mean_arrival $sinks ss $clock] - [arrival_at $group/CLK ss $clock]}]]
    }
    puts [format "clock %s: %-40s %4d registers %3d cells, off by %.1f and %.1f ps at ss and ff, from %.1f and %.1f%s" \
      $clock $group [llength $sinks] $count {*}$after {*}$before $gate_lag]
  }
  puts "clock $clock: targets $targets"
}

# the H and the top's clock cells stay as built through repair
set_dont_touch [get_cells htree_*]
set_dont_touch [get_nets htree_*]

# port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]

# legal places for what the trees added, then repair on the global routes
# and the routes of what it changed
detailed_placement
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap {*}$cts_repair_options

# Hold repair waits for the routing stage, whose global routes take in the
# delay chains and gate copies added here.
detailed_placement
check_placement -verbose
global_route -end_incremental

read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
top_timing_report $build/cts_timing.rpt

save_stage cts
