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
if {$stage in {route eco finish}} {
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  read_spef $build/[expr {$stage eq "route" ? "route" : "eco"}].spef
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
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set whole [format "RECT 0.000 0.000 %.3f %.3f ;" $width $height]
  set channel [open $build/$level.lef]
  set lines [split [read $channel] \n]
  close $channel

  # The abstract repeats each pin as an obstruction, and the top's wire that
  # ends on the pin then meets an end-of-line keep-out against its own net
  # (1,400 markers in the top's routing rule check). Obstructions that touch
  # a pin are its own net's metal, so they go into the pin.
  set pin ""
  set layer ""
  set in_obstruction 0
  set pin_rects {}
  set edge_rects {}
  set insert_after {}
  set index 0
  foreach line $lines {
    set words [string trim $line]
    if {[regexp {^PIN (\S+)$} $words -> name]} {
      set pin [expr {$name in {VDD VSS} ? "" : $name}]
    } elseif {$words eq "OBS"} {
      set in_obstruction 1
      set pin ""
    } elseif {[regexp {^LAYER (\S+) ;} $words -> layer]} {
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $words -> x1 y1 x2 y2] && $layer in {M4 M5}} {
      if {$pin ne ""} {
        dict lappend pin_rects $layer [list $pin $x1 $y1 $x2 $y2]
        dict set insert_after $pin,$layer $index
      } elseif {$in_obstruction && ($x1 < 1 || $y1 < 1 || $x2 > $width - 1 || $y2 > $height - 1)} {
        dict lappend edge_rects $layer [list $index $x1 $y1 $x2 $y2]
      }
    }
    incr index
  }
  set moved {}
  set added {}
  set joined {}
  dict for {layer rects} $edge_rects {
    if {![dict exists $pin_rects $layer]} {
      continue
    }
    set owned [dict get $pin_rects $layer]
    set changed 1
    while {$changed} {
      set changed 0
      foreach rect $rects {
        lassign $rect line x1 y1 x2 y2
        if {[dict exists $moved $line]} {
          continue
        }
        foreach own $owned {
          lassign $own owner a1 b1 a2 b2
          if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
            dict set moved $line 1
            if {[list $x1 $y1 $x2 $y2] ne [list $a1 $b1 $a2 $b2]} {
              dict lappend added [dict get $insert_after $owner,$layer] [lindex $lines $line]
            }
            lappend owned [list $owner $x1 $y1 $x2 $y2]
            dict lappend joined $owner [list $x1 $y1 $x2 $y2]
            set changed 1
            break
          }
        }
      }
    }
  }
  puts "abstract: [dict size $moved] shapes joined to the pins they touch"

  # The abstract has no cut layers, so the top's router may drop its own via
  # onto a pin beside the partition's via under that pin, closer than the
  # cut spacing (two V4 spacing markers at the frame unit's south pins). The
  # partition's own V4 and V5 cuts near its signal pins go into the abstract
  # as obstructions, cut by cut, so that the top keeps its distance from them
  # and still reaches the rest of the pin. The pin counts as the abstract
  # draws it, with the shapes joined to it above: a V4 cut under a joined
  # wire 0.17 um from the pin itself, which a reach from the pin alone did
  # not find, gave the top's router a spacing marker at a lane's east edge.
  set reach [expr {int(0.15 * [[block] getDbUnitsPerMicron])}]
  set cut_rects {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
    if {[dict exists $joined [$bterm getName]]} {
      foreach shape [dict get $joined [$bterm getName]] {
        lassign $shape x1 y1 x2 y2
        lappend boxes [list [expr {[dbu $x1] - $reach}] [expr {[dbu $y1] - $reach}] \
          [expr {[dbu $x2] + $reach}] [expr {[dbu $y2] + $reach}]]
      }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set shapes [[$decoder getTechVia] getBoxes]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set shapes [[$decoder getVia] getBoxes]
      } else {
        continue
      }
      lassign [$decoder getPoint] x y
      foreach shape $shapes {
        set cut [[$shape getTechLayer] getName]
        if {$cut ni {V4 V5}} {
          continue
        }
        set x1 [expr {$x + [$shape xMin]}]
        set y1 [expr {$y + [$shape yMin]}]
        set x2 [expr {$x + [$shape xMax]}]
        set y2 [expr {$y + [$shape yMax]}]
        foreach area $boxes {
          lassign $area a1 b1 a2 b2
          if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
            dict set cut_rects $cut [format "RECT %.3f %.3f %.3f %.3f ;" \
              [microns $x1] [microns $y1] [microns $x2] [microns $y2]] 1
            break
          }
        }
      }
    }
  }
  set cut_lines {}
  dict for {cut rects} $cut_rects {
    lappend cut_lines "    LAYER $cut ;"
    foreach rect [dict keys $rects] {
      lappend cut_lines "      $rect"
    }
    puts "abstract: [dict size $rects] $cut cuts near the signal pins"
  }

  set kept {}
  set in_obstruction 0
  set skipping 0
  set index 0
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
      incr index
      continue
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
      set skipping 0
      lappend kept {*}$cut_lines
    }
    if {!($skipping && [string match "RECT*" $words]) && ![dict exists $moved $index]} {
      lappend kept $line
    }
    if {[dict exists $added $index]} {
      lappend kept {*}[dict get $added $index]
    }
    incr index
  }
  set channel [open $build/$level.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
