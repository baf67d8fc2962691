source [file join [file dirname [info script]] common.tcl]

load_stage place ss
set failures {}

# constraints, with every object query held to match something
# The timer only warns where a query matches nothing, so the queries are wrapped for this read.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checks_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checks_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
foreach mode {func shift} {
  read_constraints $mode
  foreach query $unmatched {
    lappend failures "constraint in $mode mode matches nothing: $query"
  }
  set unmatched {}
}
read_constraints func
set_wire_estimates
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, loops
with_output_to_variable setup_report {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
  lappend failures "constraint gaps:\n$setup_report"
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# macros: placed and fixed, inside the core, on the grid, apart from each other
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# supplies: every supply pin on a net of its kind, every supply net in one piece
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [list $supply_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file $build/checks_$net.rpt} message]} {
    lappend failures "supply net $net: $message"
  }
}

# SLVT share of the standard cells, which the specification holds to 28%
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
}
set standard_cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt_share [expr {100.0 * [dict get $flavours SL] / max(1, $standard_cells)}]
if {$slvt_share > 28.0} {
  lappend failures [format "SLVT is %.1f%% of %d cells, over 28%%" $slvt_share $standard_cells]
}

# netlist for the equivalence check, without physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/place.v

# result
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] check(s) of the placed $level failed"
}
set report [open $build/checks.rpt w]
puts $report "placed $level: constraints, placement, [llength $macros] macros and supplies checked"
puts $report [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $standard_cells \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $slvt_share]
close $report
puts "placed $level: every check passed"
