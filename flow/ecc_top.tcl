# partitions
# The top holds no SRAM of its own. Each partition is read from the views
# that its flow writes, or from a planning abstract in the scratch folder
# until they exist.
set macro_masters {}
set partition_masters {ecc_lane ecc_frame}
set partition_memories {fakeram7_64x28 fakeram7_64x256 fakeram_256x128}

proc partition_file {master ext} {
  foreach folder [list [level_build $master] build/ecc_top/scratch] {
    if {[file exists $folder/$master.lef]} {
      return $folder/$master.$ext
    }
  }
  error "no views of $master"
}

rename read_physical read_kit_physical
proc read_physical {} {
  read_kit_physical
  foreach master $::partition_masters {
    read_lef [partition_file $master lef]
  }
}

# The partition flow writes one view for each corner, the slow one without a
# suffix. The corner is the one that read_libraries is reading.
proc macro_libs {} {
  set corner [uplevel 1 {expr {[info exists corner] ? $corner : $corners}}]
  set libs {}
  foreach master $::partition_masters {
    set view [partition_file $master lib]
    set corner_view [file rootname $view]_$corner.lib
    if {$corner ne "ss" && [file exists $corner_view]} {
      set view $corner_view
    }
    lappend libs $view
  }
  return $libs
}

# routing: the top reaches M7, and M6 only in the stripes that partitions leave free
set max_layer M7
# M1 to M5 stay open this far inside a partition's edge, where its pins lie
set partition_pin_reach 0.5
# Over the partitions M6 and M7 carry long runs with vias only at their ends,
# so global routing keeps a tenth of their tracks, not the quarter of below.
set long_layers M6-M7
set long_layer_adjustment 0.1

# floorplan: channels, strips and die as the plan gives them
source [file join $flow_dir spine.tcl]
set spine [spine_plan [lef_size [partition_file ecc_lane lef] ecc_lane] [lef_size [partition_file ecc_frame lef] ecc_frame]]
dict with spine {}
set row_min_width 4.0

# Pins: stream, fabric, clocks, resets and test north; corrected data south.
# Each group keeps to a stretch of its edge: above the spine, above the west
# lanes, or anywhere along the edge. clk stands over the spine's middle.
set pin_layer M5
set pin_groups {
  top spine {clk rst_n in_*}
  top west {h* irq}
  top edge {scan_* test_mode}
  bottom spine {out_*}
}
# The released pins, which the controller's floorplan uses, are kept: a new
# netlist would move most of them within their groups.
set pin_reference flow/ecc_top_pins.def

# power grid
# M5 and M6 straps as in the partitions, over the top's own rows only. M7
# joins the partitions' M6 pairs and carries M8, M8 carries the M9 straps, on
# which the feed points stand at most 30 um apart on each rail: the sustained
# workload draws more than the 95 mW that a 40 um pitch holds within the
# top's share of the drop (specification, power). The M9 pitch
# divides the die's width, so that both rails get as many straps, and is
# kept to whole pairs of M9 tracks.
set partition_clock clk

# The channels hold rows about 10 um long between halos. M5 straps at half
# the partitions' pitch keep every rail within 1.4 um of one, where the M2
# rail's own resistance would otherwise give the channels' cells the worst drop.
set m5_strap_pitch 2.7

# With the partitions' own power counted (about 34 mA a lane on each rail),
# the first grid (M7 0.288 um, M8 every 21.6 um, M9 1.6 um) dropped 2.44%
# at the lanes, most of it along the thin M7 straps between M8 crossings and
# along M9 from the feed points. M8 is twice as dense, which halves the M7
# runs between crossings (the top routes no signal above M7), and M9 twice
# as wide. Wider M7 straps were tried and left 2,664 V6 cut spacing faults
# in the grid's own via arrays, which then take two columns of cuts.
set m7_strap_width 0.288
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_pitch 10.8
set m8_strap_offset 4.0
set m9_strap_width 3.2
set feed_spacing 30.0
set m9_strap_pitch [expr {floor($die_width / ceil($die_width / $feed_spacing) / 0.16) * 0.16}]
set m9_strap_offset [expr {$m9_strap_pitch / 4}]
set v6_cut_pitch 0.078
set v7_cut_pitch 0.078
set v8_cut_pitch 0.114

# drop check: the die's planned power density, in W/mm2, on each partition
set planned_power_density 1.3

# scan: the top's core chain on bit 16 and its fabric chain on bit 17
set scan_bits {clk 16 hclk 17}

# placement: the top's cells are few for the die, so density bounds only
# their clusters at the partition pins
set place_density 0.6
set place_overflow 0.03

# clock
set clock_port clk

# H-tree buffers as first built. The frame unit's branch has as many stages
# as a lane's.
set htree_buffer BUFx12f_ASAP7_75t_R
set htree_leg_buffer BUFx16f_ASAP7_75t_R
set htree_frame_buffers {BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# the H's wires, from its root to the partitions' clock pins
set htree_layers M6-M7

# sizes that the taps' balance may give each group of H-tree buffers
set htree_size_groups {
  {htree_west_3 htree_east_3} {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  htree_frame_3 {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  {htree_west_1 htree_east_1} {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  {htree_west_2 htree_east_2} {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
  htree_frame_1 {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  htree_frame_2 {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
}

# Each partition's own tree, from its clock pin to the mean of its
# registers, midway between early and late, as flat timing measured it on
# the routed partitions with the H driving their clock pins. The taps are
# set apart by what these differ, and the top's core registers are delayed
# to the partitions' registers. The timing views give up to 60 ps less and
# are not used for it.
set partition_insertion {
  ecc_lane {ss 324.8 ff 169.7}
  ecc_frame {ss 301.1 ff 165.1}
}
set tap_limit 18.0
set tap_buffer BUFx12f_ASAP7_75t_R
set htree_delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

# The clock stage's setup repair only sizes at 1.0 GHz. The tree leaves
# only the gates' test enables short, which sizing mends, and on the 1.1 RTL
# buffering added 803 buffers in its last round and lost 29 ps of setup.
set cts_repair_options {-skip_buffering}

# A clock gate drives up to this many registers itself, spread over at most
# this span (width and height) in um. It is copied for more.
set gate_fanout 24
set gate_leaf_span 30.0
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

# Hold repair may use the delay cells, which the kit's list bars. A margin
# just under 0 leaves out the repair's own padding of ends that meet hold
# narrowly, which more than doubled the hold cells (4.8% of the cell area
# against 10.2%); the extracted layout kept 5 ps at FF without it.
set hold_margin -0.5
# rst_n has a hold budget into the reset synchronizer in the shift mode
# only. There the clock gates' test enables are held at 1, and sign-off,
# which clocks the gated registers, takes its port reference among them,
# 60 ps earlier than the flow's. The synchronizer's input gets this cell,
# and so does the reset register's, which rst_n reaches in test mode.
set reset_delay_cell HB4xp67_ASAP7_75t_R
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
