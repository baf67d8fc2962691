source [file join [file dirname [info script]] common.tcl]

load_stage pdn ss
read_constraints flow
set_wire_estimates
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# first placement, timing-driven at the slow corner
global_placement -timing_driven -density $place_density -overflow 0.03

# scan chains by location, then port buffers for every port that switches
source $flow_dir/top_scan_stitch.tcl
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density -overflow 0.03

# electrical repair and legal places
estimate_parasitics -placement
repair_design
detailed_placement

# Cells that the placer leaves over a partition move far when legalized, so
# slews and the worst paths are mended again on the legal places.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# report in the functional mode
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
