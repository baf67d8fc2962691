source [file join [file dirname [info script]] common.tcl]

# drawn from the DEF, cells and macros over the lower metals only
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_physical
read_def $build/$stage.def
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M5 Layers/M6} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.25 {*}$hidden $::env(PICTURE)
