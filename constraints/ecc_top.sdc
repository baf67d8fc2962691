source /opt/signoff/sdc.tcl

# mode: func, shift, or flow (func clocks with the test inputs left free, so that layout repairs hold on the scan paths)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# speed grade: 1000 as released, or 1200, which moves only the core clock
set speed_grade 1000
if {[info exists ::env(GRADE)]} {
  set speed_grade $::env(GRADE)
}
if {$speed_grade ni {1000 1200}} {
  error "GRADE must be 1000 or 1200, not $speed_grade"
}
if {$mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} elseif {$speed_grade == 1200} {
  set core_period 833
  set fabric_period 2000
} else {
  set core_period 1000
  set fabric_period 2000
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# between the clocks
# clk and hclk come from unrelated sources. The group marks them asynchronous and keeps their paths for
# the bounds below.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks hclk]
# Configuration and status cross only in the handshake loop, whose toggles pass two-stage synchronizers
# and whose data is held still until the far side has seen the toggle. Each path is bounded to the faster
# period for skew against its toggle, and has no hold check. The faster clock is clk at both grades, so
# the bound follows its period: the core acts on a synchronized toggle one core period after its first
# stage samples it, and the data must have settled by then.
set crossing_bound [expr {min($core_period, $fabric_period)}]
# the handshake loop's data and toggles from the core to the fabric
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound
# the handshake loop's data and toggles from the core to the fabric
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the handshake loop's data and toggles from the fabric to the core
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound
# the handshake loop's data and toggles from the fabric to the core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test inputs
if {$mode eq "func"} {
  # scan chains idle in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # no test bypass in functional mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # scan shift holds every flip-flop on its scan input
  set_case_analysis 1 [get_ports scan_en]
  # scan shift runs in test mode, where rst_n bypasses its synchronizer
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
if {![info exists ::env(SDC_IDEAL_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets against the mean clock arrival at the port registers
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
proc port_budget {clock direction delay ports} {
  set_${direction}_delay {*}$clock -max $delay $ports
  set_${direction}_delay {*}$clock -min 0 $ports
}

# core reset
if {$mode eq "shift"} {
  port_budget $core input 3000 [get_ports rst_n]
} else {
  # rst_n is asynchronous to clk and enters the two-stage reset synchronizer, so only its delay to the
  # first stage is bounded, to one core period at either grade, which keeps the reset's latency within
  # one cycle of what the reset lengths count
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
  # rst_n is asynchronous and its release is resynchronized, so it has no hold check
  set_false_path -hold -from [get_ports rst_n]
}

# frame input, north
if {$mode eq "shift"} {
  set delay 3000
} else {
  set delay 500
}
port_budget $core input $delay [get_ports {in_valid in_data[*] in_last}]
port_budget $core output $delay [get_ports in_ready]

# corrected output, south
if {$mode eq "shift"} {
  set delay 3000
} else {
  set delay 450
}
port_budget $core output $delay [get_ports {out_valid out_data[*] out_last out_error}]
port_budget $core input $delay [get_ports out_ready]

# AHB-Lite, fabric reset and interrupt
if {$mode eq "shift"} {
  set delay 3000
} else {
  set delay 800
}
port_budget $fabric input $delay [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
port_budget $fabric output $delay [get_ports {hreadyout hresp hrdata[*] irq}]

# scan chains: bits 16 and below on clk, bit 17 on hclk
# The scan ports carry nothing in func mode, and their budget there, half the
# core period at either grade, only keeps their wires repaired like the rest.
# At grade 1200 a full 500 ps left the lanes' scan inputs 5 ps short once the
# OCV of the two clock branches was taken.
if {$mode eq "shift"} {
  set delay 3000
} else {
  set delay [expr {$core_period / 2}]
}
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 17} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
port_budget $core input $delay [get_ports $core_scan_in]
port_budget $core output $delay [get_ports $core_scan_out]
port_budget $fabric input $delay [get_ports {scan_in[17]}]
port_budget $fabric output $delay [get_ports {scan_out[17]}]
# scan_en and test_mode change only between shift and capture, at the 10 ns
# test clock, and no sign-off mode times them. The flow gives them the whole
# clk period, still far stricter than shift mode's budget, since a 500 ps
# budget left their tree 200 ps short and repair put up to 400 repeaters on it.
if {$mode eq "flow"} {
  port_budget $core input 0 [get_ports {scan_en test_mode}]
}
