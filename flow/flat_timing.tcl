source [file join [file dirname [info script]] common.tcl]

# One corner a session, as sign-off times them. The partitions come in as
# their final netlists with their own extracted wires, in place of their
# timing views.
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "ss"}]
set parasitics_stage [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "eco"}]
set report $build/flat_$corner.rpt
# A bad input for the check: FLAT_CASE_LIMITS replaces the partition buses'
# limits (as partition_port_limits gives them), and the report takes its own
# name.
if {[info exists ::env(FLAT_CASE_LIMITS)]} {
  set partition_port_limits $::env(FLAT_CASE_LIMITS)
  set report $build/flat_case_$corner.rpt
}

# Each partition is read from its own finished layout, never from a view that
# another stage may have written.
proc partition_result {master kind} {
  return [level_build $master]/[dict get [list netlist final.v parasitics $::parasitics_stage.spef] $kind]
}
foreach file [concat $build/final.v $build/$parasitics_stage.spef \
    [lmap master $partition_masters {partition_result $master netlist}] \
    [lmap master $partition_masters {partition_result $master parasitics}]] {
  puts "flat timing reads $file"
}

foreach lib [stdcell_libs $corner] {
  read_liberty $lib
}
foreach master $partition_memories {
  read_liberty $platform/lib/NLDM/$master.lib
}
suppress_message STA 1212
read_verilog $build/final.v
foreach master $partition_masters {
  read_verilog [partition_result $master netlist]
}
link_design $level

# wires of every level, each partition's at its instances
proc read_parasitics {} {
  read_spef $::build/$::parasitics_stage.spef
  foreach inst [get_cells -filter "is_hierarchical == 1" *] {
    set master [get_property $inst ref_name]
    if {$master in $::partition_masters} {
      read_spef -path [get_full_name $inst] [partition_result $master parasitics]
    }
  }
}
read_parasitics

# The top's constraints in the functional mode, with the port budgets now
# counted from every register of the decoder. The memories inside the
# partitions keep the derate that their levels give them, since they have a
# typical view only. The wires are read again after the constraints' loads.
set ::clock_tree_built 1
read_constraints func
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet [lmap master $partition_memories {string cat */ $master}]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet [lmap master $partition_memories {string cat */ $master}]]
set_propagated_clock [all_clocks]
read_parasitics

# clock arrival at a register pin in ps, midway between early and late
proc clock_at {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# core registers by level: the top's own and each partition's
set levels {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set name [get_full_name $cell]
  set owner [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : $level}]
  dict lappend levels $owner [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# mean midway, early and late arrival, least and latest midway, and the
# latest late arrival, which is the insertion
proc summary {values} {
  set count [llength $values]
  set early [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / $count}]
  set late [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / $count}]
  set midway [lmap value $values {expr {([lindex $value 0] + [lindex $value 1]) / 2}}]
  set insertion [tcl::mathfunc::max {*}[lmap value $values {lindex $value 1}]]
  return [list [expr {($early + $late) / 2}] $early $late \
    [tcl::mathfunc::min {*}$midway] [tcl::mathfunc::max {*}$midway] $insertion]
}

# A partition's clock pin is no timing node of its own, and its arrival is
# its driver's. The tap is therefore taken at the first cell inside.
proc tap_arrival {tap} {
  set loads [lsearch -all -inline -not -exact [lmap pin [get_fanout -from [get_pins $tap] -levels 1] {
    expr {[get_property $pin direction] eq "input" ? $pin : ""}
  }] ""]
  set arrivals [lmap pin $loads {expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}}]
  return [tcl::mathfunc::min {*}$arrivals]
}

# The variation of the clock path down to a partition's clock pin, late less
# early arrival at the tap, is common to an output's launch and to the
# partition's mean, and path timing takes it off as common path pessimism.
proc tap_pessimism {tap} {
  set loads [lsearch -all -inline -not -exact [lmap pin [get_fanout -from [get_pins $tap] -levels 1] {
    expr {[get_property $pin direction] eq "input" ? $pin : ""}
  }] ""]
  set spreads [lmap pin $loads {expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}}]
  return [tcl::mathfunc::min {*}$spreads]
}

set means {}
with_output_to_variable text {
  puts "flat timing at $corner, functional mode, extracted wires of every level"
  puts ""
  puts [format "%-10s %9s %9s %9s %9s %9s %10s" level registers mean least latest spread insertion]
  set all {}
  dict for {owner values} $levels {
    lassign [summary $values] mean early late least latest insertion
    dict set means $owner [list $mean $early $late]
    lappend all {*}$values
    puts [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %10.1f" $owner [llength $values] $mean $least $latest \
      [expr {$latest - $least}] $insertion]
  }
  lassign [summary $all] mean early late least latest insertion
  puts [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %10.1f" decoder [llength $all] $mean $least $latest \
    [expr {$latest - $least}] $insertion]
  set taps {}
  foreach inst [dict keys $means] {
    if {$inst ne $level} {
      lappend taps $inst/$partition_clock
    }
  }
  set tap_arrivals [lmap tap $taps {tap_arrival $tap}]
  puts [format "partition taps: %s, spread %.1f ps" [join [lmap tap $taps arrival $tap_arrivals {format "%s %.1f" $tap $arrival}] ", "] \
    [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]]
  foreach tap $taps arrival $tap_arrivals {
    set inst [lindex [split $tap /] 0]
    puts [format "%s: own tree %.1f ps from its first clock cell to its registers" $inst [expr {[lindex [dict get $means $inst] 0] - $arrival}]]
  }
  set common {}
  foreach tap $taps {
    dict set common [lindex [split $tap /] 0] [tap_pessimism $tap]
  }
  puts [format "common path pessimism at the partitions' clock pins: %s" \
    [join [lmap {inst value} $common {format "%s %.1f" $inst $value}] ", "]]
  puts ""
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts ""
}
set handle [open $report w]
puts $handle $text
close $handle
puts $text

# Partition port budgets: a partition takes its input at most 65% of the
# period after the mean arrival of clk at its own registers and gives its
# output at most 35% less the setup uncertainty after it. The least
# arrivals may not come before that mean, nor an output's before the hold
# uncertainty. As in the partition's own timing, a late limit counts from
# the late mean at an input and the early mean at an output, and an early
# limit the other way round. Each bus is judged at its worst bit, and the
# figures are given from the midway mean. An output's launch and its
# partition's mean share the clock path down to the partition's clock pin,
# whose variation, late less early, is taken off its limits as path timing
# takes it off as common; an input is launched in another level, and its
# limits stay as they are.
# A grade may give each bus its own inside share and least input delay
# (partition_port_limits in its settings).
set setup_uncertainty 30.0
set hold_uncertainty 10.0
set period [get_property [get_clocks clk] period]
proc port_limits {master bus} {
  if {[info exists ::partition_port_limits]} {
    foreach {limit_master patterns inside least_ss least_ff} $::partition_port_limits {
      if {$limit_master ne $master} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $bus]} {
          return [list $inside [expr {$::corner eq "ss" ? $least_ss : $least_ff}]]
        }
      }
    }
  }
  return [list [expr {0.35 * $::period}] 0.0]
}
set failures 0
with_output_to_variable text {
  puts [format "%-10s %-26s %-6s %5s %10s %10s %10s %10s" partition port dir bits latest limit least limit]
  foreach inst [dict keys $means] {
    if {$inst eq $level} {
      continue
    }
    lassign [dict get $means $inst] mean early late
    set buses {}
    foreach pin [get_pins $inst/*] {
      set port [lindex [split [get_full_name $pin] /] end]
      if {[regexp {^(clk|scan_en|test_mode|VDD|VSS)$} $port]} {
        continue
      }
      set direction [get_property $pin direction]
      set latest [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set least [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
      if {$latest < -1e20 || $least > 1e20} {
        continue
      }
      set bus [regsub {\[[0-9]+\]$} $port ""]
      if {[dict exists $buses $bus]} {
        lassign [dict get $buses $bus] bits worst best
        dict set buses $bus [list [incr bits] [expr {max($worst, $latest)}] [expr {min($best, $least)}] $direction]
      } else {
        dict set buses $bus [list 1 $latest $least $direction]
      }
    }
    set master [get_property [get_cells $inst] ref_name]
    dict for {bus values} $buses {
      lassign $values bits latest least direction
      lassign [port_limits $master $bus] inside least_delay
      if {$direction eq "input"} {
        set late_limit [expr {$late + $period - $inside}]
        set early_limit [expr {$early + $least_delay}]
      } else {
        set late_limit [expr {$early + $inside - $setup_uncertainty + [dict get $common $inst]}]
        set early_limit [expr {$late + $hold_uncertainty - [dict get $common $inst]}]
      }
      set verdict ""
      if {$latest > $late_limit || $least < $early_limit} {
        set verdict " over"
        incr failures
      }
      puts [format "%-10s %-26s %-6s %5d %10.1f %10.1f %10.1f %10.1f%s" $inst $bus $direction $bits \
        [expr {$latest - $mean}] [expr {$late_limit - $mean}] [expr {$least - $mean}] [expr {$early_limit - $mean}] $verdict]
    }
  }
  puts "port budgets: $failures bus(es) outside"
  puts ""
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
set handle [open $report a]
puts $handle $text
close $handle
puts $text

# Where the stream handshakes are gated with the core reset, the reset
# register, or the south slice's copy of it, starts a path to each of those
# ports.
set reset_clocks [get_pins -quiet {reset_n$_DFF_P_/CLK reset_south_n$_DFF_P_/CLK}]
with_output_to_variable text {
  foreach port {in_ready out_valid} {
    set path [lindex [find_timing_paths -from $reset_clocks -to [get_ports $port] -path_delay max] 0]
    if {$path eq ""} {
      puts "reset path to $port: none"
      continue
    }
    puts [format "reset path to %s: setup slack %.1f ps at %s" $port [get_property $path slack] $corner]
    report_checks -from $reset_clocks -to [get_ports $port] -path_delay max -fields {capacitance slew} -digits 1
  }
}
set handle [open $report a]
puts $handle $text
close $handle
puts $text

# the run fails on any miss
with_output_to_variable text {
  report_worst_slack -max
  report_worst_slack -min
}
regexp {worst slack max (-?[0-9.]+)} $text -> setup
regexp {worst slack min (-?[0-9.]+)} $text -> hold
if {$setup < 0 || $hold < 0 || $failures > 0} {
  error [format "flat timing at %s: setup %.1f ps, hold %.1f ps, %d port bus(es) outside their budgets" \
    $corner $setup $hold $failures]
}
puts [format "flat timing at %s met: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
