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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128}]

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
# Layout repairs output hold to 10 ps beyond what sign-off asks, because flat
# timing across the levels reads an output against the late clock mean of the
# receiving level and found the frame unit's out_data 0.6 ps short at FF.
if {$mode eq "flow"} {
  set output_hold_margin 10
} else {
  set output_hold_margin 0
}
proc port_budget {direction ports} {
  upvar 1 outside outside budget budget output_hold_margin output_hold_margin
  set_${direction}_delay {*}$outside -max $budget $ports
  if {$direction eq "output"} {
    set_output_delay {*}$outside -min [expr {-$output_hold_margin}] $ports
  } else {
    set_input_delay {*}$outside -min 0 $ports
  }
}

# reset
port_budget input [get_ports rst_n]

# frame input
port_budget input [get_ports {in_valid in_data[*] in_last}]
port_budget output [get_ports in_ready]

# corrected output
port_budget output [get_ports {out_valid out_data[*] out_last out_error}]
port_budget input [get_ports out_ready]

# syndrome load, to every lane
port_budget output [get_ports {syn?_valid syn?_slot syn?_column syn?_addr[*] syn?_data[*]}]

# flag read, from every lane
port_budget output [get_ports {flag?_req flag?_req_slot flag?_req_addr[*]}]
port_budget input [get_ports {flag?_valid flag?_data[*]}]

# slot handshakes with the sequencer
port_budget output [get_ports {fill_start fill_slot fill_done fill_done_slot fill_error drain_done}]
port_budget input [get_ports {drain_start drain_slot drain_error}]

# scan
port_budget input [get_ports {scan_in[*]}]
port_budget output [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
  port_budget input [get_ports {scan_en test_mode}]
}
