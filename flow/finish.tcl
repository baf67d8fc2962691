source [file join [file dirname [info script]] common.tcl]

load_stage eco ss

# Every gap in the rows takes a filler of its neighbours' flavour, which carries
# the rails on; taps stay.
# No decap goes in after routing, whose metal could crowd the wires.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage finish
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v

# The layout: the DEF streamed with the kit's cell layouts. The memories have
# no layout in the kit and stay empty cells, as black boxes.
set lefs [concat $tech_lef $cell_lefs [lmap master $macro_masters {expr {"$platform/lef/$master.lef"}}]]
set layouts [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
exec klayout -zz -r $flow_dir/stream_gds.py \
  -rd tech=$platform/KLayout/asap7.lyt -rd design=$build/final.def -rd top=$level \
  -rd lefs=[join $lefs ,] -rd layouts=[join $layouts ,] -rd black_boxes=[join $macro_masters ,] \
  -rd output=$build/final.gds >@ stdout 2>@ stderr
file copy -force $build/final.gds $build/finish.gds
