# the port or pin at the root of a clock net, through gates and buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return unclocked
    }
    set inst [$driver getInst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input $iterm
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
}

# scan flops, of any size that placement chose, by clock domain
set domains [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
set flop_count 0
dict for {root flops} $domains {
  incr flop_count [llength $flops]
  puts "scan: domain $root has [llength $flops] flops"
}

# chains shared out over the domains by size, one at least each
set shares [dict create]
set left $scan_chains
set remaining $flop_count
dict for {root flops} $domains {
  set share [expr {max(1, round(double($left) * [llength $flops] / $remaining))}]
  set share [expr {min($share, $left - ([dict size $domains] - [dict size $shares] - 1))}]
  dict set shares $root $share
  incr left -$share
  incr remaining -[llength $flops]
}

# the edge that a port stands on, and a point's distance along it and from it
proc port_edge {name} {
  set box [[[block] findBTerm $name] getBBox]
  set die [[block] getDieArea]
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}

proc along_edge {edge x y} {
  return [expr {$edge in {north south} ? $x : $y}]
}

proc from_edge {edge x y} {
  set die [[block] getDieArea]
  switch $edge {
    north { return [expr {[$die yMax] - $y}] }
    south { return [expr {$y - [$die yMin]}] }
    east { return [expr {[$die xMax] - $x}] }
    west { return [expr {$x - [$die xMin]}] }
  }
}

# a half strip walked in bands 5 um deep, alternately one way and the other
proc walk_bands {flops edge descending} {
  set band [dbu 5.0]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set depth [expr {[from_edge $edge $x $y] / $band}]
    set along [along_edge $edge $x $y]
    lappend keyed [list $depth [expr {$depth % 2 ? -$along : $along}] $inst]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set walk {}
  foreach item [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]] {
    lappend walk [lindex $item 2]
  }
  return $walk
}

# Each domain is cut into strips across the edge of its scan ports, one strip
# a chain with equal counts of flops. A chain runs away from the edge in one
# half of its strip and back in the other, so that both of its ends lie near
# its ports; strips go to the ports in their order along the edge.
set chains [dict create]
set first_port 0
dict for {root flops} $domains {
  set count [dict get $shares $root]
  set edge [port_edge "scan_in\[$first_port\]"]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list [along_edge $edge $x $y] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set ports {}
  for {set i $first_port} {$i < $first_port + $count} {incr i} {
    set box [[[block] findBTerm "scan_in\[$i\]"] getBBox]
    lappend ports [list [along_edge $edge [$box xCenter] [$box yCenter]] $i]
  }
  set ports [lsort -integer -index 0 $ports]
  set size [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $sorted [expr {$i * $size / $count}] [expr {($i + 1) * $size / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set chain [concat [walk_bands [lrange $strip 0 [expr {$half - 1}]] $edge 0] \
      [walk_bands [lrange $strip $half end] $edge 1]]
    dict set chains [lindex $ports $i 1] $chain
  }
  incr first_port $count
}

# A synchronizer's first stage never ends a chain: it takes the place of the
# nearest other flop before it.
proc move_synchronizer_from_end {chain} {
  set pattern $::synchronizer_first_stage
  set end [expr {[llength $chain] - 1}]
  if {![string match $pattern [[lindex $chain $end] getName]]} {
    return $chain
  }
  for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
    if {![string match $pattern [[lindex $chain $i] getName]]} {
      set other [lindex $chain $i]
      lset chain $i [lindex $chain $end]
      lset chain $end $other
      return $chain
    }
  }
  error "scan chain holds only synchronizer first stages"
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[[$iterm getInst] getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_constant_driver $input
        odb::dbNet_destroy $input
      }
    } else {
      error "[$net getName] is driven by [$inst getName], not by a constant"
    }
  }
}

# stitch: scan_in[i], each flop's SI from the QN before it, scan_out[i]
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  set chain [move_synchronizer_from_end $chain]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  # the tie and buffers that held the output low in the netlist go
  set out [port_net "scan_out\[$index\]"]
  remove_constant_driver $out
  set bterm [[block] findBTerm "scan_out\[$index\]"]
  $bterm disconnect
  odb::dbNet_destroy $out
  $bterm connect $previous
  puts "scan: chain $index has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
if {[dict size $chains] != $scan_chains} {
  error "scan: [dict size $chains] chains stitched, $scan_chains planned"
}
