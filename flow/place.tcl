source [file join [file dirname [info script]] common.tcl]

load_stage pdn ss
read_constraints func
set_wire_estimates
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# first placement, timing-driven at the slow corner in functional mode
global_placement -timing_driven -density $place_density

# scan chains by location, then port buffers for every port that switches
source $flow_dir/scan_stitch.tcl
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -incremental -timing_driven -density $place_density

# The first placement's repair may buffer a long input net, which
# buffer_ports then passes by, and the second may take that buffer out
# again. Such inputs get their port buffer now. Outputs are left alone,
# since a second call buffers every output once more.
buffer_ports -inputs -buffer_cell $port_buffer

# Electrical repair with the test ports free, so that scan_en gets a buffer
# tree; held at 0 they would keep all their loads.
unset_case_analysis [get_ports $test_ports]
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
check_placement -verbose

# report in functional mode
read_constraints func
estimate_parasitics -placement
report_design_area
set report $build/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

save_stage place
