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
# Every port is registered inside the partition. At grade 1000 a port keeps
# 35% of the period inside in every mode, and an input may change right at
# the mean clock arrival.
set outside [at_mean_arrival clk]
# Layout repairs output hold to 10 ps beyond what sign-off asks, because flat
# timing across the levels reads an output against the late clock mean of the
# receiving level and found the frame unit's out_data 0.6 ps short at FF.
# At grade 1200 the frame unit's outputs came up to 21.6 ps late at SS in
# flat timing, which derated the top's clock tree to the partition's clock
# pin on the launch late and on the partition's mean early, about 26 ps that
# path timing takes off as common. With that taken off, and the outputs
# repaired 25 ps beyond sign-off, they still stood within 1 ps of their
# limit in the assembled decoder, where the top's wires load them. Layout
# repairs them 40 ps beyond sign-off for setup at this grade.
if {$mode eq "flow" && $speed_grade == 1200} {
  set output_hold_margin 10
  set output_setup_margin 40
} elseif {$mode eq "flow"} {
  set output_hold_margin 10
  set output_setup_margin 0
} else {
  set output_hold_margin 0
  set output_setup_margin 0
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
  lanes {380 280 55 10}
  top {400 280 30 0}
  scan {}
}
set port_corner FF
if {[info exists ::env(SIGNOFF_CORNER)] && [string toupper $::env(SIGNOFF_CORNER)] eq "SS"} {
  set port_corner SS
}
proc port_budget {direction class ports} {
  upvar 1 outside outside period period mode mode speed_grade speed_grade port_classes port_classes \
    port_corner port_corner output_hold_margin output_hold_margin output_setup_margin output_setup_margin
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
  if {$direction eq "output" && $output_setup_margin} {
    set delay [expr {$delay + $output_setup_margin}]
  }
  set_${direction}_delay {*}$outside -max $delay $ports
  if {$direction eq "output"} {
    set_output_delay {*}$outside -min [expr {-$output_hold_margin}] $ports
  } else {
    set_input_delay {*}$outside -min $least $ports
  }
}

# reset
port_budget input top [get_ports rst_n]

# frame input
port_budget input top [get_ports {in_valid in_data[*] in_last}]
port_budget output top [get_ports in_ready]

# corrected output
port_budget output top [get_ports {out_valid out_data[*] out_last out_error}]
port_budget input top [get_ports out_ready]

# syndrome load, to every lane
port_budget output lanes [get_ports {syn?_valid syn?_slot syn?_column syn?_addr[*] syn?_data[*]}]

# flag read, from every lane
port_budget output lanes [get_ports {flag?_req flag?_req_slot flag?_req_addr[*]}]
port_budget input lanes [get_ports {flag?_valid flag?_data[*]}]

# slot handshakes with the sequencer
port_budget output top [get_ports {fill_start fill_slot fill_done fill_done_slot fill_error drain_done}]
port_budget input top [get_ports {drain_start drain_slot drain_error}]

# scan
port_budget input scan [get_ports {scan_in[*]}]
port_budget output scan [get_ports {scan_out[*]}]
if {$mode eq "flow"} {
  port_budget input scan [get_ports {scan_en test_mode}]
}
