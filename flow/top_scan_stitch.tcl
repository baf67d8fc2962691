# the port at the root of a clock net, through clock gates and buffers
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
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input $iterm
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [[$driver getInst] getName]
    }
    set net [$input getNet]
  }
}

# The top's flops by clock, one chain for each clock. Timing-driven
# placement may have sized a flop to a drive that has no plain twin, so every
# flop with a scan input counts.
set domains [dict create]
foreach inst [[block] getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
dict for {root flops} $domains {
  if {![dict exists $scan_bits $root]} {
    error "scan: [llength $flops] flops on $root, which has no chain"
  }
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

# Each chain takes the flops of one clock gate after another, so that a
# shift path seldom joins two branches of the tree, whose late and early
# variation would need hold buffers. Within a gate's group the walk goes in
# bands 5 um high, alternately west and east, as in the partitions.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
set band 5.0
dict for {root bit} $scan_bits {
  if {![dict exists $domains $root]} {
    error "scan: no flops on $root for chain $bit"
  }
  set groups {}
  foreach inst [dict get $domains $root] {
    dict lappend groups [clock_gate $inst] $inst
  }
  set ordered {}
  dict for {gate flops} $groups {
    set sum 0
    foreach inst $flops {
      incr sum [lindex [$inst getLocation] 1]
    }
    lappend ordered [list [expr {-$sum / [llength $flops]}] $gate]
  }
  set chain {}
  foreach item [lsort -integer -index 0 $ordered] {
    set keyed {}
    foreach inst [dict get $groups [lindex $item 1]] {
      lassign [$inst getLocation] x y
      set row [expr {int([microns $y] / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend chain [lindex $entry 2]
    }
  }
  for {set i [expr {[llength $chain] - 1}]} {$i > 0} {incr i -1} {
    if {![string match $synchronizer_first_stage [[lindex $chain end] getName]]} {
      break
    }
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }

  set previous [port_net "scan_in\[$bit\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set q [$inst findITerm QN]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create [block] "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # the tie that held the output low in the netlist goes, with its port buffer
  set bterm [[block] findBTerm "scan_out\[$bit\]"]
  set out [port_net "scan_out\[$bit\]"]
  $bterm disconnect
  while {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
    set inst [[lindex [$out getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    set next NULL
    if {[string match BUF* $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      error "scan_out\[$bit\] is driven by [$inst getName] ($master)"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    set out $next
  }
  $bterm connect $previous
  puts "scan: chain $bit on $root has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
