# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ==============================================================================

# Flops of a scan clock are ordered along a snake through horizontal bands
# and cut into one chain for each scan_in bit of their group. The RTL ties
# scan_out low, so each scan_out port is moved from the tie net to the last
# flop's Q.

set block [ord::get_db_block]
set scan_masters {}
foreach pair $kit(scan_map) {
  lappend scan_masters [lindex $pair 1]
}

# Each group of chains takes the flops of one clock. A level without
# design(scan_groups) has one group: every chain, on design(scan_clock).
proc scan_ports {name} {
  set bterms {}
  foreach port [get_ports -quiet $name*] {
    if {[regexp {\[(\d+)\]$} [get_full_name $port] -> index]} {
      lappend bterms [list $index [sta::sta_to_db_port $port]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $bterms] {lindex $entry 1}]
}
set inputs  [scan_ports $design(scan_in)]
set outputs [scan_ports $design(scan_out)]
if {[llength $inputs] == 0 || [llength $outputs] != [llength $inputs]} {
  error "found [llength $inputs] $design(scan_in) and [llength $outputs] $design(scan_out) bits"
}
if {[info exists design(scan_groups)]} {
  set groups $design(scan_groups)
} else {
  set groups [list [list $design(scan_clock) 0 [llength $inputs]]]
}

# A flop whose Q feeds nothing but the D pin of one other flop may be the
# first stage of a synchronizer. Scan would hang a port or a second load on
# that stage, so such flops are kept off chain ends.
proc feeds_one_flop {inst scan_masters} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
                && [[[[lindex $loads 0] getInst] getMaster] getName] in $scan_masters}]
}

foreach group $groups {
  lassign $group clock first chains
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set chained($inst) 1
  }

  # Snake order
  set band [expr {20 * [$block getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -command {apply {{a b} {
      set by_row [expr {[lindex $a 0] - [lindex $b 0]}]
      expr {$by_row ? $by_row : [lindex $a 1] - [lindex $b 1]}
    }}} $keyed] {
    lappend ordered [lindex $entry 2]
  }

  # Chains
  set length [expr {int(ceil([llength $ordered] / double($chains)))}]
  if {$length > $design(scan_chain_max)} {
    error "[llength $ordered] flops of $clock need chains of $length, over $design(scan_chain_max)"
  }
  for {set chain $first} {$chain < $first + $chains} {incr chain} {
    set previous [[lindex $inputs $chain] getNet]
    set offset [expr {($chain - $first) * $length}]
    set members [lrange $ordered $offset [expr {$offset + $length - 1}]]
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
      if {![feeds_one_flop [lindex $members $last] $scan_masters]} {
        break
      }
    }
    if {$last < 0} {
      error "scan chain $chain has no flop that can end it"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
        $q connect $previous
      }
    }
    set port [lindex $outputs $chain]
    set tie_net [$port getNet]
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    puts "scan chain $chain ($clock): [llength $members] flops"
  }
}

set untouched {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![info exists chained($inst)] && ![[$inst getMaster] isBlock]} {
    lappend untouched [get_full_name $cell]
  }
}
if {[llength $untouched]} {
  error "registers outside every chain: [lrange $untouched 0 9]"
}
