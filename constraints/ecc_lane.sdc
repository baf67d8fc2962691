source /opt/signoff/sdc.tcl

# mode: func, shift, or flow (func clocks with the test inputs left free, so that layout repairs hold on the scan paths)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256}]

# test inputs
if {$mode eq "func"} {
  # scan chains idle in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # no test bypass in functional mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # scan shift holds every flip-flop on its scan input
  set_case_analysis 1 [get_ports scan_en]
  # scan shift runs in test mode
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
if {![info exists ::env(SDC_IDEAL_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# Every port is registered inside the partition, which keeps 35% of the period in both modes.
set outside [at_mean_arrival clk]
set budget [expr {0.65 * $period}]
proc port_budget {direction ports} {
  upvar 1 outside outside budget budget
  set_${direction}_delay {*}$outside -max $budget $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

# reset and identity
port_budget input [get_ports {rst_n lane_id[*]}]

# syndrome load
port_budget input [get_ports {syn_valid syn_slot syn_column syn_addr[*] syn_data[*]}]

# flag read
port_budget input [get_ports {flag_req flag_req_slot flag_req_addr[*]}]
port_budget output [get_ports {flag_valid flag_data[*]}]

# pass control
port_budget input [get_ports {fill_start fill_slot pass_start pass_slot pass_column}]
port_budget output [get_ports {pass_done pass_nonzero pass_failed pass_corrections[*]}]

# crossbar
port_budget input [get_ports {xb_in_valid[*] xb_in_index[*] xb_hold}]
port_budget output [get_ports {xb_out_valid xb_out_index[*] xb_busy}]

# scan
port_budget input [get_ports {scan_in[*]}]
port_budget output [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
  port_budget input [get_ports {scan_en test_mode}]
}
