source [file join [file dirname [info script]] common.tcl]
source $flow_dir/top_clock.tcl

load_stage cts {ss ff}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
hold_htree_layers

# Global routing stops the stage on any overflow.
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
set_global_routing_layer_adjustment $long_layers $long_layer_adjustment
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_taps "global route: taps"
report_checks -path_delay max -scene ss -format slack_only
report_checks -path_delay min -scene ff -format slack_only

# The taps are evened out again on this routing, then repair runs on the
# global routes and the routes of what it changed.
global_route -start_incremental
unset_dont_touch [get_cells htree_*]
balance_taps -global_routing
set htree_cells [lmap cell [get_cells htree_*] {[block] findInst [get_full_name $cell]}]
foreach inst $htree_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $htree_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells htree_*]
estimate_parasitics -global_routing
report_taps "global route: taps evened"

read_constraints func
set_propagated_clock [all_clocks]
repair_timing -setup -skip_pin_swap

# a delay cell ahead of each register that rst_n reaches: the reset
# synchronizer's first stage, and the reset register through its test-mode
# bypass, which the functional constraints switch off
foreach pin [get_fanout -from [get_ports rst_n] -endpoints_only -trace_arcs all] {
  set_dont_touch [insert_buffer -load_pins $pin -buffer_cell $reset_delay_cell \
    -buffer_name reset_delay -net_name reset_delay]
}
repair_top_hold -global_routing
detailed_placement
global_route -end_incremental
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
top_timing_report $build/global_route_timing.rpt

# detailed routing
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
check_antennas -report_file $build/route_antennas.rpt
save_stage route

# timing on extracted parasitics, one set for both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route.spef
read_constraints func
set_propagated_clock [all_clocks]
read_spef $build/route.spef
top_timing_report $build/route_timing.rpt
