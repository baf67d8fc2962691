source [file join [file dirname [info script]] common.tcl]

load_stage cts {ss ff}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Global routing stops the stage on any overflow. The M6 stripes kept for the
# top are obstructions since the power grid.
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
set clock_track [close_clock_track]
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -scene ss -format slack_only
report_checks -path_delay min -scene ff -format slack_only

# Setup repair on the global routes, then the routes of what it changed.
# Hold stays as the clock stage left it: the global routes read the clock
# tree about 20 ps slower than both the placement estimate and the routed
# layout, and hold cells added against that cost setup at the input ports.
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_buffer_removal
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_report $build/global_route_timing.rpt

# detailed routing
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
check_antennas -report_file $build/route_antennas.rpt
check_placement -verbose
open_clock_track $clock_track
save_stage route

# timing on extracted parasitics, one set for both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route.spef
read_spef $build/route.spef
timing_report $build/route_timing.rpt
