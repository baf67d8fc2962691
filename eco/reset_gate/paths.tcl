source flow/common.tcl

# The gated handshakes' port paths from the core reset register, at SS, on
# the finished layout with the parasitics that its sign-off extracted.
read_libraries ss
read_db $build/finish.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# the core reset register, and its copy by the south slice where there is one
set reset_clocks [get_pins -quiet {reset_n$_DFF_P_/CLK reset_south_n$_DFF_P_/CLK}]
set slacks {}
set handle [open $::env(PATHS_REPORT) w]
puts $handle "parasitics $::env(PATHS_SPEF)"
foreach {port budget} {in_ready 0.5 out_valid 0.45} {
  set path [lindex [find_timing_paths -from $reset_clocks -to [get_ports $port] -path_delay max] 0]
  if {$path eq ""} {
    error "no path from the core reset to $port"
  }
  set slack [get_property $path slack]
  regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {} register
  lappend slacks $slack
  puts $handle [format "%s: %.1f ps of slack at ss from %s, output budget %s ns" $port $slack $register $budget]
  with_output_to_variable text {
    report_checks -from $reset_clocks -to [get_ports $port] -path_delay max -digits 1 -fields {capacitance slew}
  }
  puts $handle $text
}
close $handle
set margin [expr {[info exists ::env(PATHS_MARGIN)] ? $::env(PATHS_MARGIN) : 0.0}]
if {[tcl::mathfunc::min {*}$slacks] < $margin} {
  puts "FAIL reset paths: [format %.1f [tcl::mathfunc::min {*}$slacks]] ps of slack, under $margin ps"
  error "a gated handshake's reset path misses its port budget"
}
puts "PASS reset paths: [format %.1f [tcl::mathfunc::min {*}$slacks]] ps of slack at least"
