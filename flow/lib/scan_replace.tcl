# ==============================================================================
# scan_replace.tcl
# Swaps every flop for its scan twin
# ==============================================================================

# dbInst swapMaster refuses masters with extra pins, so each flop is rebuilt
# under its own name with the same connections, and SCE goes to scan enable.
# SCD stays open until the chains are stitched after global placement.

set db     [ord::get_db]
set block  [ord::get_db_block]
set scan_map [dict create]
foreach pair $kit(scan_map) {
  dict set scan_map {*}$pair
}

set enable_net [[$block findBTerm $design(scan_enable)] getNet]
if {$enable_net eq "NULL"} {
  error "scan enable port $design(scan_enable) has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_map $plain]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_map $plain]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  incr swapped
}

# Every flop must now be a scan flop
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *__df* $master] || [string match *__edf* $master]} {
    error "flop [$inst getName] ($master) has no scan twin"
  }
}
puts "scan_replace: $swapped flops swapped for scan flops"
