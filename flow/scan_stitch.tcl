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

# Each domain is walked in bands 5 um high, alternately west and east, and
# the walk is cut into chains of equal length, so every chain keeps to a
# band of the partition.
set band 5.0
set chains {}
dict for {root flops} $domains {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set walk {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend walk [lindex $item 2]
  }
  set count [dict get $shares $root]
  set size [llength $walk]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $size / $count}]
    set last [expr {($i + 1) * $size / $count - 1}]
    lappend chains [lrange $walk $first $last]
  }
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
set index 0
foreach chain $chains {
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
  incr index
}
if {$index != $scan_chains} {
  error "scan: $index chains stitched, $scan_chains planned"
}
