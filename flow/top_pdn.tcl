source [file join [file dirname [info script]] common.tcl]

load_stage floorplan ss

# supplies
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# The M7 straps keep clear of each partition's clock pin, where the clock
# tree drops from M7: their offset is the one on the M7 track grid that
# leaves the most room around the pins.
set m7_track 0.064
set clock_xs {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    set box [[$inst findITerm $partition_clock] getBBox]
    lappend clock_xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set m7_step [expr {$m7_strap_pitch / 2}]
set m7_offset 0
set best_room -1
for {set offset 0.0} {$offset < $m7_step} {set offset [expr {$offset + $m7_track}]} {
  set room $m7_step
  foreach x $clock_xs {
    set gap [expr {fmod($x - $offset - $m7_strap_width / 2 + 10 * $m7_step, $m7_step)}]
    set room [expr {min($room, $gap, $m7_step - $gap)}]
  }
  if {$room > $best_room} {
    set best_room $room
    set m7_offset $offset
  }
}
puts [format "M7 straps at offset %.3f, %.3f um from the nearest partition clock pin" $m7_offset $best_room]

# core grid: rails, then M5 and M6 straps in the top's own rows, and M7 to
# M9 over the whole die; pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_period -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_step - $m7_strap_width}] \
  -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
  -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] \
  -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 take wider cut pitches than pdngen's own, which break the
# cut spacing rules of the sign-off deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# partitions: their M6 supply straps join the M7 straps that cross them
define_pdn_grid -name partitions -macro -cells $partition_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# IR feed points on the M9 straps, standing for the controller's grid
set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
foreach net [list $supply_net $ground_net] {
  set points {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set bottom [microns [$box yMin]]
      set top [microns [$box yMax]]
      set length [expr {$top - $bottom}]
      set count [expr {max(1, int(ceil($length / $feed_spacing)))}]
      for {set i 0} {$i < $count} {incr i} {
        set y [expr {$bottom + ($i + 0.5) * $length / $count}]
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "power: [llength $points] feed points on $net"
}
close $sources

save_stage pdn
