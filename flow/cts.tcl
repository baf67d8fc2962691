source [file join [file dirname [info script]] common.tcl]

load_stage place {ss ff}
read_constraints flow
set_wire_estimates
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# The memories' clock pins leave the clock net while the tree is built, since
# the tree builder would give them a tree of their own that clocks them well
# ahead of the registers. They join the register tree afterwards.
set memory_clocks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $memory_clock_pin]
    $pin disconnect
    lappend memory_clocks $pin
  }
}

# The upper half of the tree's levels route with the wider spacing of a
# non-default rule: without it the frame unit's routed insertion came out
# anywhere from 325 to 350 ps as its clock nets took detours round the
# crowded columns.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr half \
  -distance_between_buffers $clock_buffer_distance
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a net's driving instance, or NULL for a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# whether a clock gate stands between the clock port and a net
proc behind_gate {net} {
  while {[set inst [driver_of $net]] ne "NULL"} {
    if {[$inst findITerm GCLK] ne "NULL"} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# The size, of the given ones, that brings a measure nearest its target;
# returns how far off it lands.
proc nearest_size {cell sizes measure target} {
  set best [[[[block] findInst $cell] getMaster] getName]
  set gap [expr {abs([{*}$measure] - $target)}]
  foreach size $sizes {
    replace_cell $cell $size
    estimate_parasitics -placement
    set here [expr {abs([{*}$measure] - $target)}]
    if {$here < $gap} {
      set best $size
      set gap $here
    }
  }
  replace_cell $cell $best
  estimate_parasitics -placement
  return $gap
}

# Each memory gets a buffer of its own, beside its clock pin, on the net that
# feeds the nearest ungated leaf buffer, so that it is clocked as a sibling of
# that leaf's registers. A memory clock pin loads 25 fF, which would slow a
# leaf net that it shared. The buffer takes the size whose arrival at SS
# comes nearest the leaf's registers.
set leaves {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} {
    dict lappend leaves [$net getName] "[$inst getName]/CLK"
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [$driver findITerm A] ne "NULL" && ![behind_gate $net]} {
    dict set leaves [$net getName] [list "[$inst getName]/CLK"]
  }
}
set count 0
foreach pin $memory_clocks {
  set box [[$pin getInst] getBBox]
  set x [[$pin getBBox] xCenter]
  set y [[$pin getBBox] yCenter]
  set best ""
  dict for {name sinks} $leaves {
    lassign [[driver_of [[block] findNet $name]] getLocation] leaf_x leaf_y
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $here < $distance} {
      set best $name
      set distance $here
    }
  }
  set leaf_driver [driver_of [[block] findNet $best]]
  $pin connect [[$leaf_driver findITerm A] getNet]
  set outward [expr {abs($x - [$box xMax]) < abs($x - [$box xMin]) ? 1.5 : -1.5}]
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  incr count
  set buffer [get_full_name [insert_buffer -load_pins [get_pins $name] \
    -buffer_cell [[$leaf_driver getMaster] getName] \
    -location [list [expr {[microns $x] + $outward}] [microns $y]] \
    -buffer_name clock_memory_$count -net_name clock_memory_$count]]
  estimate_parasitics -placement
  set sinks [dict get $leaves $best]
  set target [expr {[tcl::mathop::+ {*}[lmap sink $sinks {clock_arrival $sink ss}]] / [llength $sinks]}]
  nearest_size $buffer $clock_buffers [list clock_arrival $name ss] $target
  puts [format "clock: %s from the feed of %s by %s, %.1f ps from its registers at ss" \
    $name $best [[[[block] findInst $buffer] getMaster] getName] [expr {[clock_arrival $name ss] - $target}]]
}

# Port budgets now count from the registers' mean clock arrival. The tree is
# padded at its root toward the common insertion, one stage at a time. The
# last stage takes the size that lands nearest, and goes again if even that
# lands further off than the tree without it.
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
lassign [middle] pad_x pad_y
set natural [mean_clock_arrival clk ss]
set pads 0
set pad_target [expr {[info exists clock_pad_target] ? $clock_pad_target : 0.0}]
while {[set mean [mean_clock_arrival clk ss]] < $pad_target && $pads < 40} {
  incr pads
  set pad [get_full_name [insert_buffer -net [get_nets -of_objects [get_ports clk]] \
    -buffer_cell [lindex $clock_pad_cells 0] -location [list $pad_x $pad_y] \
    -buffer_name clock_pad_$pads -net_name clock_pad_$pads]]
  estimate_parasitics -placement
  if {[mean_clock_arrival clk ss] > $pad_target} {
    if {[nearest_size $pad $clock_pad_cells {mean_clock_arrival clk ss} $pad_target] >= $pad_target - $mean} {
      remove_buffers [get_cells $pad]
      incr pads -1
      estimate_parasitics -placement
    }
    break
  }
}

# each stage in turn takes the size that brings the mean nearest the target
foreach pad [lmap cell [get_cells -quiet clock_pad_*] {get_full_name $cell}] {
  nearest_size $pad $clock_pad_cells {mean_clock_arrival clk ss} $pad_target
}
puts [format "clock: mean insertion %.1f ps at ss as built, %.1f ps with %d pad stages" \
  $natural [mean_clock_arrival clk ss] $pads]
set_dont_touch [get_cells -quiet clock_pad_*]

# constraints with the padded tree
read_constraints flow
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# The tree's cells stay where they were legalized, so that the cells added
# by repair later push no leaf buffer off its registers.
foreach inst [[block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# setup in the functional mode, where the test ports are held
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal

# hold at both corners
source $flow_dir/hold.tcl
lassign [repair_hold -placement] hold_cells hold_area cell_area

check_placement -verbose

# report in the functional mode at both corners
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_report $build/cts_timing.rpt [format "hold cells added %d, %.1f um2, %.1f%% of %.1f um2 of cells" \
  $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

save_stage cts
