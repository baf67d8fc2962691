source [file join [file dirname [info script]] common.tcl]

load_stage floorplan ss

# supplies
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# Straps and stripes are placed symmetrically about the centre lines, so
# that the mirrored copies at the top have the same grid. Offsets count to a
# pair's first edge.
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set m6_pair [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set m5_offset [m5_offset]
set m6_offset [expr {fmod($centre_y - $m6_pair / 2 + $m6_period / 2, $m6_period)}]

# core grid, pins on the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_period -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories: their M4 supply pins join the M5 straps that cross them, and
# those listed get M5 straps of their own, of the width and pitch given,
# which carry their current to the M6 straps in parallel
set plain_memories $macro_masters
foreach {master width pitch} $memory_straps {
  set plain_memories [lsearch -all -inline -not -exact $plain_memories $master]
  define_pdn_grid -name memories_$master -macro -cells $master -voltage_domains CORE
  add_pdn_stripe -grid memories_$master -layer M5 -width $width -spacing $m5_strap_spacing \
    -pitch $pitch -offset [expr {$pitch / 2}]
  # Two cuts a crossing: from three on, the generated via takes the pin's
  # full 0.096 um height on M4, an even multiple of the minimum width, which
  # the rule deck forbids (M4.W.3); the memories' layouts are empty, so the
  # via's metal stands alone there.
  add_pdn_connect -grid memories_$master -layers {M4 M5} -max_columns 2
  add_pdn_connect -grid memories_$master -layers {M5 M6}
}
if {[llength $plain_memories]} {
  define_pdn_grid -name memories -macro -cells $plain_memories -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
}

pdngen

# M6 tracks kept for the top, open only on the clock pin's own track for a
# micron either side of the pin, where the top's tree ends. The obstruction
# counts as wide metal, so it stays a track and a half from the pin.
set m6 [[[ord::get_db] getTech] findLayer M6]
lassign [middle] middle_x middle_y
for {set y [expr {fmod($centre_y, $m6_period)}]} {$y < $die_height} {set y [expr {$y + $m6_period}]} {
  set bottom [expr {max(0.0, $y - $m6_reserved_width / 2)}]
  set top [expr {min($die_height, $y + $m6_reserved_width / 2)}]
  if {abs($y - $centre_y) < 0.001} {
    set left [expr {$middle_x - $clock_window}]
    set right [expr {$middle_x + $clock_window}]
    odb::dbObstruction_create [block] $m6 0 [dbu $bottom] [dbu $left] [dbu $top]
    odb::dbObstruction_create [block] $m6 [dbu $right] [dbu $bottom] [dbu $die_width] [dbu $top]
    odb::dbObstruction_create [block] $m6 [dbu $left] [dbu $bottom] [dbu $right] [dbu [expr {$middle_y - 1.5 * $m6_track_pitch}]]
    odb::dbObstruction_create [block] $m6 [dbu $left] [dbu [expr {$middle_y + 1.5 * $m6_track_pitch}]] [dbu $right] [dbu $top]
  } else {
    odb::dbObstruction_create [block] $m6 0 [dbu $bottom] [dbu $die_width] [dbu $top]
  }
}

save_stage pdn
