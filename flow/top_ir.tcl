source [file join [file dirname [info script]] common.tcl]

# Static drop of the top's grid at the typical corner, fed at the points of
# power_sources.toml. Until the partitions have power figures of their own,
# each draws the planned density over its outline.
load_stage place tt
read_constraints func
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set density [expr {[info exists ::env(POWER_DENSITY)] ? $::env(POWER_DENSITY) : $planned_power_density}]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$density * 1e-6 * $area}]
  }
}
set_power_activity -global -activity 0.2
report_power

set sources [read [set channel [open $build/power_sources.toml]]]
close $channel
foreach {net volts} [list $supply_net 0.7 $ground_net 0.0] {
  regexp "sources.$net = \\\[(\[^\n\]*)\\\]" $sources -> points
  set file $build/ir_$net.vsrc
  set vsrc [open $file w]
  foreach point [regexp -all -inline {[0-9.]+, [0-9.]+} $points] {
    puts $vsrc "$point, 1, $volts"
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $file -voltage_file $build/ir_$net.csv
}
