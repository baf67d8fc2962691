source [file join [file dirname [info script]] common.tcl]
source $flow_dir/hold.tcl
source $flow_dir/eco_repair.tcl

load_stage route {ss ff}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment

# timing on the extracted routes
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_checks -path_delay max -scene ss -format slack_only
report_checks -path_delay min -scene ff -format slack_only

# Every repair edits the routed design within an incremental global route.
# Only the cells that it adds or resizes are placed, and only the nets that
# they touch lose their wires and are routed again.
set before [layout_snapshot]
set clock_track [close_clock_track]
global_route -start_incremental

# Setup repair runs only where the extracted routes miss, since it also
# moves cells on paths that meet.
# A grade may let it take out buffers, hold cells among them, which the hold
# repair below puts back where they are still needed.
if {[worst_slack -max] < 0} {
  if {[info exists eco_buffer_removal]} {
    repair_timing -setup -skip_pin_swap
  } else {
    repair_timing -setup -skip_pin_swap -skip_buffer_removal
  }
}

# hold, where the routed clock tree and wires leave a few paths short
lassign [repair_hold "" 0] hold_cells hold_area cell_area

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
check_antennas -report_file $build/eco_antennas.rpt
check_placement -verbose
open_clock_track $clock_track
save_stage eco

# timing on extracted parasitics, one set for both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco.spef
read_spef $build/eco.spef
set heading [format "hold cells added after routing %d, %.1f um2, %.1f%% of %.1f um2 of cells" \
  $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
append heading [format "\neco: %d cells added, resized or moved, %d nets routed again" $changed_cells $rerouted_nets]
timing_report $build/eco_timing.rpt $heading
