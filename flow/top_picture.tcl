source [file join [file dirname [info script]] common.tcl]

read_physical
read_def $build/$::env(STAGE).def

# Only the layers named in LAYERS are drawn, all of them without it; taps
# and fill stay out of the picture.
set options {}
if {[info exists ::env(LAYERS)]} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend options -display_option [list Layers/$name [expr {$name in $::env(LAYERS)}]]
  }
}
lappend options -display_option {Instances/Physical/Fill\ cell false}
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image {*}$options -resolution $resolution [file normalize $::env(PICTURE)]
