source [file join [file dirname [info script]] common.tcl]

read_physical
read_def $build/$::env(STAGE).def

# Only the metal and cut layers named in LAYERS are drawn, all of them
# without it. The partitions' abstracts carry implant obstructions, which
# would cover them in a pattern of cells, and fill stays out too.
set options {}
if {[info exists ::env(LAYERS)]} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set name [$layer getName]
    set type [$layer getType]
    if {$type in {ROUTING CUT}} {
      lappend options -display_option [list Layers/$name [expr {$name in $::env(LAYERS)}]]
    } elseif {$type eq "IMPLANT"} {
      lappend options -display_option [list Layers/Implant/$name false]
    }
  }
}
lappend options -display_option {Instances/Physical/Fill\ cell false}

# cells and nets to pick out, such as an ECO's
if {[info exists ::env(HIGHLIGHT_CELLS)]} {
  foreach pattern $::env(HIGHLIGHT_CELLS) {
    select -type Inst -name $pattern -highlight 0
  }
}
if {[info exists ::env(HIGHLIGHT_NETS)]} {
  foreach pattern $::env(HIGHLIGHT_NETS) {
    select -type Net -name $pattern -highlight 1
  }
}
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image {*}$options -resolution $resolution [file normalize $::env(PICTURE)]
