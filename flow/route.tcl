source [file join [file dirname [info script]] common.tcl]
source $flow_dir/hold.tcl

# cells that drive pins over the slew limit, on the parasitics loaded
proc slew_drivers {} {
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $slew_report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [dict keys $drivers]
}
set slew_buffer BUFx12f_ASAP7_75t_R

load_stage cts {ss ff}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Global routing stops the stage on any overflow. The M6 stripes kept for the
# top are obstructions since the power grid.
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -scene ss -format slack_only
report_checks -path_delay min -scene ff -format slack_only

# Setup repair on the global routes, then the routes of what it changed.
# Hold stays as the clock stage left it: the global routes read the clock
# tree about 20 ps slower than both the placement estimate and the routed
# layout, and hold cells added against that cost setup at the input ports.
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_buffer_removal
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_report $build/global_route_timing.rpt

# detailed routing
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
check_antennas -report_file $build/route_antennas.rpt

# Hold on the extracted routes, where the routed clock tree and wires leave
# a few paths short, and only the nets that the new cells touch are routed
# again.
extract_parasitics -ext_model_file $extraction_rules -for_timing
global_route -start_incremental
lassign [repair_hold "" 0] hold_cells hold_area cell_area

# Drivers of nets over the slew limit on the extracted routes take the
# smallest size of their kind with at least twice their drive, or the
# largest there is; buffers added here would get routes of their own far
# longer than estimated.
foreach cell [slew_drivers] {
  set master [get_property [get_cells $cell] ref_name]
  if {![regexp {^(.+x)([0-9]+)(p[0-9]+)?(f?_ASAP7_75t_.+)$} $master -> base drive fraction suffix] || $fraction ne ""} {
    continue
  }
  set choice ""
  foreach size {2 3 4 5 6 8 10 12 16} {
    if {$size > $drive && [[ord::get_db] findMaster $base$size$suffix] ne "NULL"} {
      set choice $base$size$suffix
      if {$size >= 2 * $drive} {
        break
      }
    }
  }
  if {$choice ne ""} {
    replace_cell $cell $choice
    puts "limits: $cell from $master to $choice"
  }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

# A driver that is already the largest of its kind and still leaves pins over
# the limit gets a strong buffer behind it, beside it, which takes the long
# wire; only the nets that it splits are routed again.
extract_parasitics -ext_model_file $extraction_rules -for_timing
set drivers [slew_drivers]
if {[llength $drivers]} {
  global_route -start_incremental
  foreach cell $drivers {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
      set net [get_nets -of_objects $pin]
      if {[[[block] findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
        continue
      }
      set buffer [insert_buffer -net $net -buffer_cell $slew_buffer -buffer_name slew_buffer -net_name slew_net]
      puts "limits: [get_full_name $net] of $cell behind [get_full_name $buffer]"
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
}
check_placement -verbose
save_stage route

# timing on extracted parasitics, one set for both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route.spef
read_spef $build/route.spef
timing_report $build/route_timing.rpt [format "hold cells added after routing %d, %.1f um2, %.1f%% of %.1f um2 of cells" \
  $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
