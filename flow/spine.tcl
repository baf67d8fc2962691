proc lef_size {file master} {
  set text [read [set channel [open $file]]]
  close $channel
  set start [string first "MACRO $master\n" $text]
  if {$start < 0 || ![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "no SIZE for $master in $file"
  }
  return [list $width $height]
}

# centre of the first shape of every pin of a macro
proc lef_pins {file master} {
  set pins [dict create]
  set inside 0
  set pin ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set inside [expr {[lindex $words 1] eq $master}]
      }
      PIN {
        set pin [lindex $words 1]
      }
      OBS {
        set pin ""
      }
      RECT {
        if {$inside && $pin ne "" && ![dict exists $pins $pin]} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          dict set pins $pin [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        }
      }
    }
  }
  close $channel
  if {[dict size $pins] == 0} {
    error "no pins of $master in $file"
  }
  return $pins
}

# The top's floorplan, as the top and the frame unit read it. Lanes stand two
# to a side of a north-south spine: the frame unit, with a strip for the
# output slice below it and the top logic above it. Channels are the widest
# that the specification allows, on the site and row grid. The core stands a
# row inside the die's north and south edges, so that the rails along them
# stay inside the die. Lane 1 and lane 3 stand on the south edge of the core
# and lanes 0 and 2 a channel above them.
proc spine_plan {lane_size frame_size} {
  lassign $lane_size lane_width lane_height
  lassign $frame_size frame_width frame_height
  set row_height $::row_height
  set channel_limit 12.0
  set channel_width [expr {floor($channel_limit / $::site_width) * $::site_width}]
  set channel_height [expr {floor($channel_limit / $row_height) * $row_height}]
  set macro_halo 1.0

  # The output slice's strip has room for 200 flops (SDFHx1) with a BUFx4
  # each at a quarter of its rows, beside the halo: its 131 registers, and the
  # wires of the skid registers that spill into the west channel, which
  # overflowed global routing at the channel's mouth in a strip for 150. The
  # top logic's planned 3,200 cells of about 0.12 um2 stand at half density
  # across the spine; the channels and the strips north of the lanes take what
  # the trees and repairs add.
  set spine_width [expr {max($frame_width, 95.0)}]
  set out_slice_rows [expr {int(ceil(200 * (0.3645 + 0.102) / 0.25 / $spine_width / $row_height))}]
  set out_slice_height [expr {$out_slice_rows * $row_height + ceil($macro_halo / $row_height) * $row_height}]
  set top_logic_height [expr {ceil(3200 * 0.12 / 0.5 / $spine_width / $row_height) * $row_height}]

  set spine_height [expr {$out_slice_height + $frame_height + $top_logic_height}]
  set side_height [expr {2 * $lane_height + $channel_height}]
  set die_width [expr {2 * $lane_width + 2 * $channel_width + $spine_width}]
  set core_margin $row_height
  set die_height [expr {max($spine_height, $side_height) + 2 * $core_margin}]
  set frame_y [expr {$core_margin + $out_slice_height}]
  set lane_south_y $core_margin
  set lane_north_y [expr {$core_margin + $lane_height + $channel_height}]

  set plan [dict create]
  foreach name {lane_width lane_height frame_width frame_height channel_limit channel_width channel_height
      macro_halo spine_width out_slice_height top_logic_height die_width core_margin die_height
      frame_y lane_south_y lane_north_y} {
    dict set plan $name [set $name]
  }
  return $plan
}
