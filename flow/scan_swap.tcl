set scan_twin [dict create {*}$scan_flops]
set enable_net [[block] findNet $scan_enable]
if {$enable_net eq "NULL"} {
  error "no net $scan_enable"
}

set flops {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} {
    lappend flops $inst
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    error "flop [$inst getName] ($master) has no scan twin"
  }
}

# the twin keeps the name and nets, and SE joins the scan enable at once
foreach inst $flops {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
}
puts "scan: [llength $flops] flops swapped for their scan twins"
