source [file join [file dirname [info script]] common.tcl]

load_stage pdn ss
read_constraints func
set_wire_estimates
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# First placement, timing-driven at the slow corner in functional mode. The
# placer runs on to a low overflow, since cells that it leaves over a
# partition move far when they are legalized.
global_placement -timing_driven -density $place_density -overflow $place_overflow

# scan chains by location, then port buffers for every port that switches
source $flow_dir/top_scan_stitch.tcl
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -incremental -timing_driven -density $place_density -overflow $place_overflow

# Electrical repair with the test ports free, so that scan_en gets a buffer
# tree; held at 0 they would keep all their loads.
unset_case_analysis [get_ports $test_ports]
estimate_parasitics -placement
repair_design
detailed_placement

# slews and the worst paths mended again on the legal places
estimate_parasitics -placement
repair_design
read_constraints func
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# report in the functional mode
estimate_parasitics -placement
report_design_area
set report $build/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

save_stage place
