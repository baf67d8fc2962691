source [file join [file dirname [info script]] common.tcl]
source $flow_dir/top_clock.tcl
source $flow_dir/eco_repair.tcl

load_stage route {ss ff}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
hold_htree_layers
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
set_global_routing_layer_adjustment $long_layers $long_layer_adjustment

# timing on the extracted routes
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_taps "extracted routes: taps"
report_checks -path_delay max -scene ss -format slack_only
report_checks -path_delay min -scene ff -format slack_only

# Every repair edits the routed design within an incremental global route.
# Only the cells that it adds or resizes are placed, and only the nets that
# they touch lose their wires and are routed again.
set before [layout_snapshot]
global_route -start_incremental

# Setup repair runs only where the extracted routes miss, since it also
# moves cells on paths that meet.
if {[worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap
}

# Hold in both modes as after global routing, with the test ports free and
# in the shift mode, with rst_n's shift budget taken off after it. The
# margin just under 0 repairs only the ends that miss.
set port_buffers [get_cells -quiet {input* output*}]
set_dont_touch $port_buffers
unset_dont_use $hold_delay_cells
foreach mode {flow shift} {
  unset_case_analysis [get_ports $test_ports]
  read_constraints $mode
  set_propagated_clock [all_clocks]
  if {$mode eq "flow"} {
    apply_port_hold_margins
  }
  set kept [hold_kept_off_nets]
  repair_timing -hold -hold_margin $hold_margin
  if {[llength $kept]} {
    unset_dont_touch $kept
  }
}
unset_input_delay -clock [get_clocks clk] [get_ports rst_n]
set_dont_use $hold_delay_cells
unset_dont_touch $port_buffers

# slew and load, with the test ports free
read_constraints flow
set_propagated_clock [all_clocks]
upsize_drivers [limit_drivers]
lassign [route_changes $before $build/eco_drc.rpt] changed_cells rerouted_nets

# drivers that are the largest of their kind and still over a limit
extract_parasitics -ext_model_file $extraction_rules -for_timing
set drivers [limit_drivers]
if {[llength $drivers]} {
  set before [layout_snapshot]
  global_route -start_incremental
  buffer_drivers $drivers
  lassign [route_changes $before $build/eco_drc.rpt] cells nets
  incr changed_cells $cells
  incr rerouted_nets $nets
}
# Partition outputs that the grade lists (partition_pin_buffers) drive the
# top's wire through a buffer beside their pin, so that the partition's own
# port buffer sees only that buffer's input.
if {![info exists partition_pin_buffers]} {
  set partition_pin_buffers {}
}
proc pin_centre {pin} {
  lassign [split $pin /] inst_name term_name
  set box [[[[block] findInst $inst_name] findITerm $term_name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {[llength $partition_pin_buffers]} {
  set before [layout_snapshot]
  global_route -start_incremental
  foreach pin $partition_pin_buffers {
    set net [get_nets -of_objects [get_pins $pin]]
    lassign [pin_centre $pin] x y
    set buffer [insert_buffer -net $net -buffer_cell $pin_buffer_cell -location [list $x $y] \
      -buffer_name pin_buffer -net_name pin_net]
    puts "pin buffers: $pin drives [get_full_name $net] through [get_full_name $buffer]"
  }
  lassign [route_changes $before $build/eco_drc.rpt] cells nets
  incr changed_cells $cells
  incr rerouted_nets $nets
}
check_antennas -report_file $build/eco_antennas.rpt
check_placement -verbose
save_stage eco

# timing on extracted parasitics, one set for both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco.spef
read_constraints func
set_propagated_clock [all_clocks]
read_spef $build/eco.spef

# Setup that the hold repair's delay left short on the extracted routes, at
# a register's data input: the gate that drives it alone takes a faster
# flavour, which keeps every wire, and the stage is saved again. The
# register keeps 10 ps of hold at each corner beyond the uncertainty, since
# flat timing reads hold inside a level a few ps worse than its own timing.
set flavour_hold_guard 10.0
set swapped [swap_flavour_at_misses $flavour_hold_guard 2]
if {[llength $swapped]} {
  incr changed_cells [llength $swapped]
  save_stage eco
}
top_timing_report $build/eco_timing.rpt
set report [open $build/eco_timing.rpt a]
puts $report "eco: $changed_cells cells added, resized or moved, $rerouted_nets nets routed again"
close $report
