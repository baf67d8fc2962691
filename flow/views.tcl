source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output. The clock port has no driving cell here, since the
# model would count its delay into every arc.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
set suffix [expr {$corner eq "ss" ? "" : "_$corner"}]

load_stage $stage $corner
set ::env(SDC_IDEAL_DRIVERS) 1
read_constraints func
set_wire_estimates
estimate_parasitics -placement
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
  write_abstract_lef $build/$level.lef
}
