source /opt/signoff/sdc.tcl

# mode: func, shift, or flow (func clocks with the test inputs left free, so that layout repairs hold on the scan paths)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# speed grade: 1000 as released, or 1200
set speed_grade 1000
if {[info exists ::env(GRADE)]} {
  set speed_grade $::env(GRADE)
}
if {$speed_grade ni {1000 1200}} {
  error "GRADE must be 1000 or 1200, not $speed_grade"
}

# core clock
if {$mode eq "shift"} {
  set period 10000
} elseif {$speed_grade == 1200} {
  set period 833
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
# Every port is registered inside the partition. At grade 1000 a port keeps
# 35% of the period inside in every mode, and an input may change right at
# the mean clock arrival.
set outside [at_mean_arrival clk]
# Layout repairs output hold to 10 ps beyond what sign-off asks, because flat
# timing across the levels reads an output against the late clock mean of the
# receiving level and found the frame unit's out_data 0.6 ps short at FF.
if {$mode eq "flow"} {
  set output_hold_margin 10
} else {
  set output_hold_margin 0
}

# At grade 1200 each class of port keeps its own share of the period inside,
# and an input's least delay is the clock-to-output and port buffer of the
# register that drives it, less 20 ps of tap spread and the variation of both
# clock subtrees. Sign-off reads one corner a session. The flow loads both
# corners at once and takes the fast corner's, smaller, value. Shift mode
# keeps 35% inside, but the same registers drive the ports, so the least
# delays stand there too. Scan ports come straight from the top's pins and
# keep grade 1000's budget.
# class: inside share of inputs and of outputs, least input delay at SS and
# at FF (ps)
set port_classes {
  frame {280 280 55 10}
  top {280 280 90 35}
  crossbar {300 280 35 0}
  scan {}
}
set port_corner FF
if {[info exists ::env(SIGNOFF_CORNER)] && [string toupper $::env(SIGNOFF_CORNER)] eq "SS"} {
  set port_corner SS
}
proc port_budget {direction class ports} {
  upvar 1 outside outside period period mode mode speed_grade speed_grade port_classes port_classes \
    port_corner port_corner output_hold_margin output_hold_margin
  set delay [expr {0.65 * $period}]
  set least 0
  set share [dict get $port_classes $class]
  if {$speed_grade == 1200 && $share ne {}} {
    lassign $share input_inside output_inside least_slow least_fast
    if {$mode ne "shift"} {
      set delay [expr {$period - [set ${direction}_inside]}]
    }
    set least [expr {$port_corner eq "SS" ? $least_slow : $least_fast}]
  }
  set_${direction}_delay {*}$outside -max $delay $ports
  if {$direction eq "output"} {
    set_output_delay {*}$outside -min [expr {-$output_hold_margin}] $ports
  } else {
    set_input_delay {*}$outside -min $least $ports
  }
}

# reset and identity
port_budget input top [get_ports {rst_n lane_id[*]}]

# syndrome load
port_budget input frame [get_ports {syn_valid syn_slot syn_column syn_addr[*] syn_data[*]}]

# flag read
port_budget input frame [get_ports {flag_req flag_req_slot flag_req_addr[*]}]
port_budget output frame [get_ports {flag_valid flag_data[*]}]

# pass control
port_budget input frame [get_ports {fill_start fill_slot}]
port_budget input top [get_ports {pass_start pass_slot pass_column}]
port_budget output top [get_ports {pass_done pass_nonzero pass_failed pass_corrections[*]}]

# crossbar
port_budget input crossbar [get_ports {xb_in_valid[*] xb_in_index[*] xb_hold}]
port_budget output crossbar [get_ports {xb_out_valid xb_out_index[*] xb_busy}]

# scan
port_budget input scan [get_ports {scan_in[*]}]
port_budget output scan [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
  port_budget input scan [get_ports {scan_en test_mode}]
}
