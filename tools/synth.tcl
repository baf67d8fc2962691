set level $::env(LEVEL)
set build $::env(BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner libraries
# RVT comes first so that flip-flops and clock buffers are RVT, and the first file sets the units.
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# cells kept out
# DFFHQx4 has no scan twin and the layout swaps every flip-flop for SDFH, so only DFFHQNx1 to x3 may stay.
# Clock gates come only from the wrapper, and scan flops only from the scan swap.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN*
  DHL* DLL*
  SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# flip-flops in the first flavour only, which the scan swap and the clock tree follow
foreach vt [lrange $::env(SYNTH_VT) 1 end] {
  set_dont_use DFF*_ASAP7_75t_[dict get {RVT R LVT L SLVT SL} $vt]
}

# registers as written
# Registers keep their names and polarity, and constant or equal ones stay, so that the sign-off
# comparison against the RTL pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# sources
set_reset_inputs $::env(SYNTH_RESETS)
set blackboxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $level {*}$blackboxes {*}$::env(SYNTH_FILES)

# constraints, functional mode
# Port budgets count from the mean clock arrival at the registers, while this tool counts port delays
# from the clock source and adds its estimate of the tree to the registers. A zero latency puts both
# at the registers' clock.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_clock_latency 0 [all_clocks]

# build
file delete -force $build/stages
synthesize -stages $build/stages

# results
report_results
report_cell_usage > $build/synth_cells.txt
report_checks -path_count 5 > $build/synth_paths.txt
report_estimate -path_count 5 > $build/synth_estimate.txt
write_netlist $build/synth.v

# counts by kind and threshold voltage
set counts [dict create cells 0 registers 0 macros 0 buffers 0 RVT 0 LVT 0 SLVT 0]
set report [open $build/synth_cells.txt]
foreach line [split [read $report] \n] {
  if {![regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> number cell]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
    dict incr counts cells $number
    dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour] $number
    if {[regexp {^(DFF|SDF)} $cell]} {
      dict incr counts registers $number
    }
    if {[regexp {^(BUF|HB|TIE)} $cell]} {
      dict incr counts buffers $number
    }
  } elseif {$cell ne "cells"} {
    dict incr counts macros $number
  }
}
close $report
set out [open $build/synth_counts.txt w]
puts $out "level $level"
dict for {name number} $counts {
  puts $out "$name $number"
}
puts $out "logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers]}]"
puts $out "slvt_percent [format %.1f [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]"
puts $out "worst_slack_ps [format %.1f [worst_slack -max]]"
set estimate [open $build/synth_estimate.txt]
if {[regexp {is needed at [-\d.]+, slack ([-\d.]+)} [read $estimate] -> slack]} {
  puts $out "estimated_slack_ps [format %.1f $slack]"
}
close $estimate
close $out
