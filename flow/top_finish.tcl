source [file join [file dirname [info script]] common.tcl]

load_stage eco ss

# The keep-outs over the partitions served the router only.
foreach obstruction [[block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Every gap in the rows takes a filler of its neighbours' flavour, which
# carries the rails on; taps stay.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage finish
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v

# The layout: the DEF streamed with the kit's cell layouts and each
# partition's own layout.
proc partition_gds {master} {
  set view [file rootname [partition_file $master lef]].gds
  return [expr {[file exists $view] ? $view : "[level_build $master]/finish.gds"}]
}
# The LEF paths are absolute: relative ones would count from the DEF's folder.
set lefs [lmap lef [concat $tech_lef $cell_lefs [lmap master $partition_masters {partition_file $master lef}]] {
  file normalize $lef
}]
set layouts [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
set partitions [lmap master $partition_masters {string cat $master = [file normalize [partition_gds $master]]}]
exec klayout -zz -r $flow_dir/top_gds.py \
  -rd tech=$platform/KLayout/asap7.lyt -rd design=$build/finish.def -rd top=$level \
  -rd lefs=[join $lefs ,] -rd layouts=[join $layouts ,] -rd partitions=[join $partitions ,] \
  -rd output=$build/finish.gds >@ stdout 2>@ stderr
file copy -force $build/finish.gds $build/final.gds
