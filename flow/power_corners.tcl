source [file join [file dirname [info script]] common.tcl]

# Power of one level on the sustained workload at one corner, for the
# figures at TT and SS that the sign-off, which reports TT alone, does not
# give. The level's finished layout is read with the wires that its sign-off
# extracted at that corner and the switching activity that its sign-off
# simulated on the workload. A partition of the top counts in its own run,
# so the top's figure is its own cells'. The memories count at their Liberty
# power, and the allowance a memory that the level's sign-off limits give
# (specification, Power) is added to the total as the sign-off adds it.
set corner [string tolower $::env(POWER_CORNER)]
set signoff $::env(POWER_SIGNOFF)
set report $::env(POWER_REPORT)
# memory allowances in mW by master, as the level's sign-off limits give them
set allowance_mw [expr {[info exists ::env(POWER_MACRO_MW)] ? $::env(POWER_MACRO_MW) : {}}]

foreach file [list $signoff/parasitics/[string toupper $corner].spef $signoff/activity/activity.tcl $build/finish.odb] {
  if {![file exists $file]} {
    error "power at $corner: $file does not exist"
  }
}
load_stage finish $corner
read_spef $signoff/parasitics/[string toupper $corner].spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
# The sign-off's activity file holds each pin's and port's toggle density
# and duty as Tcl settings, followed by the sign-off's own use of them, which
# is left out: they are applied here with this tool's command.
namespace eval ::so {}
set channel [open $signoff/activity/activity.tcl]
while {[gets $channel line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $channel
if {![array exists ::so::activity]} {
  error "power at $corner: no activity in $signoff/activity/activity.tcl"
}
# densities are in transitions a second there, and in transitions a
# nanosecond here
set density_scale 1e-12
proc activity_key {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}
foreach port [get_ports *] {
  set key [activity_key $port]
  if {[info exists ::so::activity($key)] && [get_property $port direction] eq "input"} {
    lassign $::so::activity($key) density duty
    set_power_activity -input_ports $port -density [expr {$density * $::density_scale}] -duty $duty
  }
}
foreach pin [get_pins -hierarchical *] {
  set key [activity_key $pin]
  if {[info exists ::so::activity($key)]} {
    lassign $::so::activity($key) density duty
    set_power_activity -pins $pin -density [expr {$density * $::density_scale}] -duty $duty
  }
}

# pins that the activity did not reach
set unannotated 0
set annotated 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    } else {
      incr unannotated
    }
  }
}

with_output_to_variable text {
  report_power -digits 6
}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "power at $corner: no total in the power report"
}
set memories 0
set allowance 0.0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $allowance_mw $master]} {
    incr memories
    set allowance [expr {$allowance + [dict get $allowance_mw $master]}]
  }
}
set handle [open $report w]
puts $handle $text
puts $handle [format "level %s corner %s: total %.2f mW, leakage %.3f mW, internal %.2f mW, switching %.2f mW, memory allowance %.2f mW for %d memories, with it %.2f mW; activity on %d pins, %d pins without" \
  $level [string toupper $corner] [expr {$total * 1e3}] [expr {$leakage * 1e3}] [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] $allowance $memories [expr {$total * 1e3 + $allowance}] $annotated $unannotated]
close $handle
puts [lindex [split [string trim [read [set channel [open $report]]]] \n] end]
close $channel
if {$annotated == 0 || $unannotated > 0.05 * ($annotated + $unannotated)} {
  error "power at $corner: activity reached $annotated pins and missed $unannotated"
}
