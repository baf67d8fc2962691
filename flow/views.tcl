source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. The clock port has no driving cell here, since the
# model would count its delay into every arc.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
set suffix [expr {$corner eq "ss" ? "" : "_$corner"}]

load_stage $stage $corner

# A routed partition is timed on its extracted wires and built tree, so that
# the port budgets count from its registers' mean clock arrival. The wires
# are read after the constraints: an extraction in this session does not
# reach the timer that writes the model, whose arcs then carry no wire.
set ::env(SDC_IDEAL_DRIVERS) 1
if {$stage in {route finish}} {
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  read_spef $build/route.spef
} else {
  set_wire_estimates
  estimate_parasitics -placement
  read_constraints func
}
write_timing_model -library_name $level$suffix -cell_name $level $build/$level$suffix.lib

# The stripes kept for the top are blockages for this partition's own router
# only, so the abstract leaves them open.
if {$corner eq "ss"} {
  set m6 [[[ord::get_db] getTech] findLayer M6]
  foreach obstruction [[block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_factor 0 $build/$level.lef

  # The top routes over a partition only on M6 and M7 and meets its pins on
  # M4 and M5, so M1 to M3 are obstructed whole. Their shapes, over a million
  # in the frame unit, had held the top's routing rule check for hours.
  set blanket {M1 M2 M3}
  set die [[block] getDieArea]
  set whole [format "RECT %.3f %.3f %.3f %.3f ;" [microns [$die xMin]] [microns [$die yMin]] \
    [microns [$die xMax]] [microns [$die yMax]]]
  set channel [open $build/$level.lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obstruction 0
  set skipping 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;} $words -> layer]} {
      set skipping [expr {$layer in $blanket}]
      lappend kept $line
      if {$skipping} {
        lappend kept "      $whole"
      }
      continue
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
      set skipping 0
    }
    if {!($skipping && [string match "RECT*" $words])} {
      lappend kept $line
    }
  }
  set channel [open $build/$level.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
