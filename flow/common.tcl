set level $::env(LEVEL)
set build $::env(BUILD)

# speed grade: 1000 as released, 1200 for 1.2 GHz in build/LEVEL_1200
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1000}]
set grade_suffix [expr {$grade == 1000 ? "" : "_$grade"}]
proc level_build {name} {
  return build/$name$::grade_suffix
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# technology
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
# Electrical repair keeps a quarter of the slew and load limits in hand: the
# scan enable's tree, repaired to the limits on placement estimates, came
# out 65% over the slew limit once routed.
set repair_margin 25
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* SDFL*}

# corners: the slow one times placement, the fast one joins for hold later
# One release of each group, as sign-off reads: the fast RVT simple cells
# come in two, whose later one lacks some arcs.
array set corner_tag {ss SS ff FF tt TT}
proc stdcell_libs {corner} {
  global platform corner_tag
  set tag $corner_tag($corner)
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  return $libs
}

# the fakeram views have no corners; sign-off derates them as typical-only
proc macro_libs {} {
  global platform macro_masters
  set libs {}
  foreach master $macro_masters {
    lappend libs $platform/lib/NLDM/$master.lib
  }
  return $libs
}

proc read_physical {} {
  global tech_lef cell_lefs platform macro_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [stdcell_libs $corner] [macro_libs]] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [stdcell_libs $corners] [macro_libs]] {
      read_liberty $lib
    }
  }
  suppress_message STA 1212
  set_dont_use $::dont_use
}

proc load_stage {stage corners} {
  read_libraries $corners
  read_db $::build/$stage.odb
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# constraints by mode: flow leaves scan_en and test_mode free for repair,
# func holds them at 0 as sign-off does; a later read adds to an earlier
# one, so flow first frees what func held
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$level.sdc"}]
proc read_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  if {$mode eq "flow"} {
    unset_case_analysis [get_ports $::test_ports]
  }
  read_sdc $::sdc_file
}

# wire estimates: signal nets as on M3, clock nets as on M5
proc set_wire_estimates {} {
  source $::platform/setRC.tcl
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer M5
}

# routing: signals from M2 to M6, clocks from M4
set min_layer M2
set max_layer M6
set min_clock_layer M4
# global routing keeps a quarter of every layer's tracks for the detailed
# router's pin access and vias
set routing_adjustment 0.25
set extraction_rules $platform/rcx_patterns.rules

# clock tree
# Flops and clock buffers are RVT, so that the partitions' trees and the
# top's H-tree scale alike between corners.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
# A clock net longer than this gets a repeater: the frame unit's upper
# nets, left to run 190 um round its memories, came out 40 ps slower when
# routed than the placement estimate that balanced them.
set clock_buffer_distance 40
set clock_pad_cells {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set memory_clock_pin clk

# hold: delay cells, which the kit's list bars, serve hold repair only; the
# registers behind the input ports keep 30 ps more for the clocks' variation
# between partitions, and hold repair leaves every setup path 20 ps, which
# the input paths, padded for that margin at FF, need at SS once routed
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_uncertainty 10.0
set boundary_hold_margin 30.0
set hold_setup_margin 20.0

# power grid
set supply_net VDD
set ground_net VSS
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096

# offset of the first M5 strap pair, which stand symmetric about the
# vertical centre line
proc m5_offset {} {
  set pair [expr {2 * $::m5_strap_width + $::m5_strap_spacing}]
  return [expr {fmod($::die_width / 2 - $pair / 2 + $::m5_strap_pitch / 2, $::m5_strap_pitch)}]
}

# The top takes a third of the M6 tracks over a partition, in stripes of 28
# tracks every 5.4 um, symmetric about the centre line so that mirrored copies
# keep them. Signals may use the rest of M6, which the SRAM pin escape needs
# more than the top does. The stripes are routing blockages of the partition
# alone and are left out of its abstract. Supply pairs sit between them.
set m6_period 5.4
set m6_track_pitch 0.064
set m6_reserved_tracks 28
set m6_reserved_width [expr {$m6_reserved_tracks * $m6_track_pitch}]

# scan
set scan_flops {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_enable scan_en
set test_ports {scan_en test_mode}
set scan_fanout_limit 64
set synchronizer_first_stage {*_sync.stage?0?*}

# odb helpers
proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# The clock pin's stripe is open for this far either side of the pin, where
# the top's tree ends.
set clock_window 1.0

# A grade may keep the partition's own signals off the rest of that opening,
# beyond this distance from the pin's centre, while it routes. The
# obstructions are the router's alone and go again before the stage is saved.
proc close_clock_track {} {
  if {![info exists ::clock_track_clearance]} {
    return {}
  }
  set m6 [[[ord::get_db] getTech] findLayer M6]
  lassign [middle] x y
  set band [expr {1.5 * $::m6_track_pitch}]
  set made {}
  foreach {left right} [list [expr {$x - $::clock_window}] [expr {$x - $::clock_track_clearance}] \
      [expr {$x + $::clock_track_clearance}] [expr {$x + $::clock_window}]] {
    lappend made [odb::dbObstruction_create [block] $m6 [dbu $left] [dbu [expr {$y - $band}]] \
      [dbu $right] [dbu [expr {$y + $band}]]]
  }
  return $made
}

proc open_clock_track {made} {
  foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
  }
}

# Every pin placed where another layout's DEF has it, on its layer and with
# its shape. Pins there stand upright (N), as the pin placer leaves them.
proc place_pins_as {def} {
  set channel [open $def]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "no PINS section in $def"
  }
  set units [expr {double([[block] getDbUnitsPerMicron])}]
  set placed 0
  foreach statement [split $pins ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
        $statement -> layer x1 y1 x2 y2 x y]} {
      error "pin $name in $def has no upright placed shape"
    }
    if {[[block] findBTerm $name] eq "NULL"} {
      continue
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]] \
      -pin_size [list [expr {($x2 - $x1) / $units}] [expr {($y2 - $y1) / $units}]]
    incr placed
  }
  set unplaced {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "[llength $unplaced] pins have no place in $def, such as [lindex $unplaced 0]"
  }
  puts "pins: $placed placed as in $def"
}

# the partition's middle on the nearest M7 and M6 tracks
proc middle {} {
  set x [expr {0.016 + [snap [expr {$::die_width / 2 - 0.016}] 0.064]}]
  set y [expr {0.016 + [snap [expr {$::die_height / 2 - 0.016}] 0.064]}]
  return [list $x $y]
}

# rising clock arrival at a pin in ps, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($::clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $::clock_port arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# mean, least and latest clock arrival over the registers
proc register_arrivals {corner} {
  set arrivals {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
      lappend arrivals [clock_arrival "[$inst getName]/CLK" $corner]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# timing in the functional mode at both corners, with the clock arrivals,
# and the limits with the test ports free, into a file and the log
proc timing_report {file {heading ""}} {
  read_constraints func
  set_propagated_clock [all_clocks]
  with_output_to_variable summary {
    if {$heading ne ""} {
      puts $heading
    }
    foreach corner {ss ff} {
      lassign [register_arrivals $corner] mean least latest
      puts [format "corner %s: registers clocked %.1f ps after the clock pin on average, %.1f to %.1f, spread %.1f" \
        $corner $mean $least $latest [expr {$latest - $least}]]
      foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
          set pin "[$inst getName]/$::memory_clock_pin"
          puts [format "corner %s: memory %s clocked at %.1f ps" $corner $pin [clock_arrival $pin $corner]]
        }
      }
      report_checks -path_delay max -scene $corner -format slack_only
      report_checks -path_delay min -scene $corner -format slack_only
      report_clock_skew -scene $corner
    }
    report_tns
    report_design_area
    report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # limits with the test ports free, since a held scan enable shows no slew
    read_constraints flow
    set_propagated_clock [all_clocks]
    puts "limits with the test ports free:"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set handle [open $file w]
  puts $handle $summary
  close $handle
  puts $summary
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

source $flow_dir/$level.tcl

# A faster grade keeps the level's floorplan and changes only what its own
# settings name.
if {$grade != 1000} {
  source $flow_dir/${level}_$grade.tcl
}
