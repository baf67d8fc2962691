set corner $::env(CLOCK_CORNER)
set netlists $::env(CLOCK_NETLISTS)
set parasitics $::env(CLOCK_SPEF)
set limits_file $::env(CLOCK_LIMITS)
set top ecc_top

foreach file [concat $netlists [dict values $parasitics] [list $limits_file]] {
  if {![file exists $file]} {
    puts "FAIL clock $corner: $file does not exist"
    exit 2
  }
}

# limits: one name and value a line
set limits [dict create]
set channel [open $limits_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(\w+)\s+([0-9.]+)\s*$} $line -> name value]} {
    dict set limits $name $value
  }
}
close $channel
foreach name {tap_spread_ps insertion_ps skew_ps} {
  if {![dict exists $limits $name]} {
    puts "FAIL clock $corner: no $name in $limits_file"
    exit 2
  }
}

# libraries of the corner; the SRAMs have one view for every corner
array set corner_tag {ss SS ff FF tt TT}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib [glob $lib_dir/fakeram*.lib] {
  read_liberty $lib
}
suppress_message STA 1212

# the flat design: the top's netlist, each partition's below it
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
read_spef [dict get $parasitics $top]
set partitions {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[dict exists $parasitics $master] && $master ne $top} {
    read_spef -path [get_full_name $cell] [dict get $parasitics $master]
    lappend partitions [get_full_name $cell]
  }
}

# The clock port gets the same driver as in the constraints; the figures are
# nominal, without the derates that the timing checks add.
create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_propagated_clock [all_clocks]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# taps: where the tree reaches each partition's clock pin
set taps {}
foreach partition $partitions {
  set values {}
  foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
    set value [arrival $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    puts "FAIL clock $corner: no clock arrival behind $partition/clk"
    exit 1
  }
  dict set taps $partition [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# every register and SRAM clock pin of clk
set sinks 0
set srams 0
set unclocked 0
set latest -1e9
set earliest 1e9
foreach pin [all_registers -clock_pins -clock clk] {
  set value [arrival $pin]
  if {$value eq ""} {
    incr unclocked
    continue
  }
  incr sinks
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr srams
  }
  if {$value > $latest} {
    set latest $value
    set latest_pin [get_full_name $pin]
  }
  if {$value < $earliest} {
    set earliest $value
    set earliest_pin [get_full_name $pin]
  }
}

# figures against the limits
set failed 0
proc judge {passed text} {
  global corner failed
  puts "[expr {$passed ? "PASS" : "FAIL"}] clock $corner: $text"
  if {!$passed} {
    set failed 1
  }
}

set tap_values [dict values $taps]
set spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]
dict for {partition value} $taps {
  puts [format "clock %s: tap %s at %.1f ps" $corner $partition $value]
}
judge [expr {[llength $partitions] == 5}] "[llength $partitions] partitions found, 5 planned"
judge [expr {$spread <= [dict get $limits tap_spread_ps]}] \
  [format "tap spread %.1f ps, at most %s ps" $spread [dict get $limits tap_spread_ps]]
judge [expr {$unclocked == 0}] "$unclocked of [expr {$sinks + $unclocked}] clock pins without an arrival"
judge [expr {$latest <= [dict get $limits insertion_ps]}] \
  [format "insertion %.1f ps at %s, at most %s ps" $latest $latest_pin [dict get $limits insertion_ps]]
judge [expr {$latest - $earliest <= [dict get $limits skew_ps]}] \
  [format "skew %.1f ps over %d clock pins (%d of SRAMs), earliest %.1f ps at %s, at most %s ps" \
    [expr {$latest - $earliest}] $sinks $srams $earliest $earliest_pin [dict get $limits skew_ps]]
exit $failed
