source [file join [file dirname [info script]] common.tcl]

set stage $::env(HANDOFF_STAGE)
set view $::env(HANDOFF_VIEW)
set folder $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
file mkdir $folder

# wires, supply netlist and the top's abstract
if {$view eq "layout"} {
  load_stage $stage [lindex $corners 0]

  # The kit has one extraction rule set for every corner, so each corner's
  # file holds the same extraction under its own name.
  extract_parasitics -ext_model_file $extraction_rules
  foreach corner $corners {
    write_spef $folder/${level}_$corner.spef
  }

  # fill and tap cells are left out, as in the final netlist
  set left_out [list $tap_cell]
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] && $master ni $left_out} {
      lappend left_out $master
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $left_out $folder/${level}_pg.v

  # the top's abstract, since a partition's is copied
  if {[info exists partition_masters]} {
    write_abstract_lef -bloat_occupied_layers $folder/$level.lef

    # Above the top's routing layer there are only the grid's straps, which
    # the supply pins carry. Those layers lose their whole-die obstruction, so
    # that chip wires can cross between the straps.
    set tech [[ord::get_db] getTech]
    set top_routing_level [[$tech findLayer $max_layer] getRoutingLevel]
    set channel [open $folder/$level.lef]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set in_obstruction 0
    set skipping 0
    foreach line $lines {
      set words [string trim $line]
      if {$words eq "OBS"} {
        set in_obstruction 1
      } elseif {$in_obstruction && $words eq "END"} {
        set in_obstruction 0
        set skipping 0
      } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;} $words -> name]} {
        set layer [$tech findLayer $name]
        set skipping [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing_level}]
      }
      if {!$skipping} {
        lappend kept $line
      }
    }
    set channel [open $folder/$level.lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
  }
}

# timing model at one corner, as the partitions' views are written
if {$view eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  load_stage $stage $corner
  set ::env(SDC_IDEAL_DRIVERS) 1
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  read_spef $folder/${level}_$corner.spef
  set library [expr {$corner eq "ss" ? $level : "${level}_$corner"}]
  write_timing_model -library_name $library -cell_name $level $folder/${level}_$corner.lib
}

# Constraints of one mode with every corner loaded, so that each port's
# reference register is the one nearest the mean arrival at all of them. The
# timer writes them out with the reference pins resolved.
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  load_stage $stage $corners
  set ::clock_tree_built 1
  foreach corner $corners {
    read_spef -corner $corner $folder/${level}_$corner.spef
  }
  read_constraints $mode
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $folder/${level}_$mode.sdc
}
