# ==============================================================================
# eco.tcl
# Engineering changes on the routed pixel_periphery top
# ==============================================================================

# The partitions' column pins sit on met4 at their north edges, and the core
# grid's met4 straps run on through the strip above them. Where a strap
# covers a pin, the pin's wire can only leave through the strap, which left
# 96 router markers on 12 column nets in run pp-r4. The strap pieces within
# 2 um of a column pin are removed with their vias, and those pins' nets are
# routed again. The strip rails stay fed by the other straps.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set clear [expr {round(2.0 * $unit)}]
set met4  [[ord::get_db_tech] findLayer met4]

set keepouts {}
set eco_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $design(group_master)} {
    continue
  }
  set top [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    if {![string match col_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {$layer ne $met4} {
        continue
      }
      lappend keepouts [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}] $top [$iterm getNet]]
    }
  }
}

set removed 0
foreach net_name {vccd1 vssd1} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $met4} {
        continue
      }
      foreach keepout $keepouts {
        lassign $keepout x1 x2 y1 pin_net
        if {[$sbox yMin] >= $y1 && [$sbox xMin] < $x2 && [$sbox xMax] > $x1} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          if {[lsearch -exact $eco_nets $pin_net] < 0} {
            lappend eco_nets $pin_net
          }
        }
      }
    }
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}

foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $removed strap and via shapes removed over column pins, [llength $eco_nets] nets to route again"

# ------------------------------------------------------------------------------
# Port register clocks
# ------------------------------------------------------------------------------

# Sign-off holds every clk_core register on a port path to within 0.5 ns of
# the mean clock arrival over all clk_core registers. On the extracted wires
# of run pp-r4 six were outside it at ss, the output buffer's request counters
# 0.6 ns early and some merge registers 0.57 ns late. An early register gets
# a delay cell in front of its clock pin. A late one moves to the nearby leaf
# net whose registers see the clock earliest, but not early by more than the
# limit. Both aim at 0.4 ns to leave room for the rounds that follow.
set port_skew_limit 0.40
set search_radius   [expr {300 * $unit}]
set clock           [get_clocks $design(clock_port)]
set mean            [mean_clock_arrival $design(clock_port) ss_100C_1v60]

# Arrival at ss as sign-off's port budgets measure it, halfway between the
# early and the late rising edge
proc clock_arrival {pin} {
  global design
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times $design(clock_port) ss_100C_1v60]]
}

# Port paths as in the functional mode, where the resets are bounded by
# set_max_delay and scan_en and test_mode are held
set held_inputs [list rst_* test_mode $design(scan_enable)]
set inputs {}
foreach port [all_inputs -no_clocks] {
  set held 0
  foreach pattern $held_inputs {
    if {[string match $pattern [get_name $port]]} {
      set held 1
    }
  }
  if {!$held} {
    lappend inputs $port
  }
}
set starts {}
foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set cell [get_cells -quiet -of_objects [$end pin]]
  if {$cell ne ""} {
    lappend starts {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
  }
}
lappend starts {*}[get_fanin -to [all_outputs] -flat -startpoints_only]

set port_pins {}
foreach pin $starts {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock] || ![get_property $pin is_register_clock]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $design(clock_port) && [lsearch -exact $port_pins $pin] < 0} {
    lappend port_pins $pin
  }
}

# Leaf nets of clk_core with the mean arrival of their registers
set sums [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [get_name [lindex $clocks 0]] ne $design(clock_port)} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict lappend sums $net [clock_arrival $pin]
}

# First driver above a net that is not a buffer (the port or a clock gate).
# A register moves only between leaves below the same one.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {![string match *buf* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [$inst getName]
    }
    set net $input
  }
  return ""
}

set leaves {}
dict for {net arrivals} $sums {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [list $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      {*}[[$driver getInst] getLocation] [clock_source $net]]
  }
}

set early 0
set late 0
foreach pin $port_pins {
  set arrival [clock_arrival $pin]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {$mean - $arrival > $port_skew_limit} {
    set cell [expr {$mean - $arrival > 0.45 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [get_full_name $pin] \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
      -buffer_name clk_port_delay -net_name clk_port_delay
    puts [format "eco: %s %.3f ns before the mean %.3f ns, %s added" [get_full_name $pin] [expr {$mean - $arrival}] $mean $cell]
    incr early
  } elseif {$arrival - $mean > $port_skew_limit} {
    set best ""
    set best_arrival $arrival
    set source [clock_source [$iterm getNet]]
    foreach leaf $leaves {
      lassign $leaf net leaf_arrival leaf_x leaf_y leaf_source
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $search_radius || $leaf_arrival < $mean - $port_skew_limit
          || $leaf_source ne $source || $source eq ""} {
        continue
      }
      if {$leaf_arrival < $best_arrival} {
        set best $net
        set best_arrival $leaf_arrival
      }
    }
    if {$best eq "" || $arrival - $best_arrival < 0.1} {
      # Without an earlier leaf the register moves one level up, onto the
      # input net of its own leaf buffer (run pp-r6c: a merge stage register
      # 0.629 ns late under its stage's clock gate).
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
        puts [format "eco: %s %.3f ns after the mean %.3f ns, no earlier leaf nearby" [get_full_name $pin] [expr {$arrival - $mean}] $mean]
        continue
      }
      set old [$iterm getNet]
      set up [[[$driver getInst] findITerm A] getNet]
      $iterm disconnect
      $iterm connect $up
      foreach net [list $old $up] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend eco_nets $net
      }
      puts [format "eco: %s %.3f ns after the mean %.3f ns, moved above its leaf buffer to %s" [get_full_name $pin] \
        [expr {$arrival - $mean}] $mean [$up getName]]
      incr late
      continue
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $best
    foreach net [list $old $best] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend eco_nets $net
    }
    puts [format "eco: %s %.3f ns after the mean %.3f ns, moved to %s (%.3f ns)" [get_full_name $pin] \
      [expr {$arrival - $mean}] $mean [$best getName] $best_arrival]
    incr late
  }
}
puts "eco: [llength $port_pins] port registers, $early delayed, $late moved to earlier leaves"

# ------------------------------------------------------------------------------
# SRAM outputs over their capacitance limit
# ------------------------------------------------------------------------------

# The SRAM's typical view limits each output to 27.6 fF. A read data net that
# runs to a distant load (57.8 fF on dout1[10] in run pp-r6c) gets a buffer
# beside the macro, just outside its top or bottom edge.
set sram_buffers 0
set report [open $dir/electrical_$round.rpt]
set text [read $report]
close $report
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set macro [$iterm getInst]
  if {[[$macro getMaster] getName] ni $kit(macros)} {
    continue
  }
  set net [$iterm getNet]
  if {[lsearch -exact $eco_nets $net] >= 0} {
    continue
  }
  $net setDoNotTouch 0
  foreach other [$net getITerms] {
    [$other getInst] setDoNotTouch 0
  }
  $macro setDoNotTouch 1
  set loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    lappend loads [get_full_name $load]
  }
  lassign [$iterm getAvgXY] found x y
  set box [$macro getBBox]
  set y [expr {abs($y - [$box yMax]) < abs($y - [$box yMin]) ? [$box yMax] + 2 * $unit : [$box yMin] - 2 * $unit}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $loads \
    -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
    -buffer_name sram_out_buffer -net_name sram_out_net
  puts "eco: $name over its capacitance limit, sky130_fd_sc_hd__buf_4 beside the macro"
  incr sram_buffers
}
puts "eco: $sram_buffers SRAM outputs buffered"

# ------------------------------------------------------------------------------
# Partition outputs over the slew limit
# ------------------------------------------------------------------------------

# The repair sizes no driver inside a hardened block and buffers none of its
# nets, so a partition output whose net runs far stays over the slew limit
# through every round (run pp-r9: cfg_rdata[16] of u_group5, 1,357 um to
# two loads, 0.6305 ns at ss, the top's one sign-off miss). Such a net gets a
# buffer just outside the partition's edge nearest to the pin, and the
# buffer's net is repaired as any other in the rounds that follow.
set partition_buffers 0
set partition_nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [lsearch -exact $partition_nets $net] >= 0 \
      || [lsearch -exact $eco_nets $net] >= 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $design(group_master)} {
    continue
  }
  lappend partition_nets $net
  set partition [$driver getInst]
  $net setDoNotTouch 0
  foreach other [$net getITerms] {
    [$other getInst] setDoNotTouch 0
  }
  $partition setDoNotTouch 1
  set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction==input"] {
    lappend loads [get_full_name $load]
  }
  lassign [$driver getAvgXY] found x y
  set box [$partition getBBox]
  set gap [expr {2 * $unit}]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_full_name [get_nets -of_objects $driver_pin]] -load_pins $loads \
    -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
    -buffer_name partition_out_buffer -net_name partition_out_net
  puts "eco: [get_full_name $driver_pin] drives $name over the slew limit, sky130_fd_sc_hd__buf_8 beside the partition"
  incr partition_buffers
}
puts "eco: $partition_buffers partition outputs buffered"

# ------------------------------------------------------------------------------
# Clock nets over the slew limit
# ------------------------------------------------------------------------------

# A clock net whose largest buffer cannot hold the 0.5 ns slew at ss (run
# pp-r6c: 26 leaf buffers over 268 x 129 um, 0.532 ns) is split between its
# buffer and a copy of it on the same input net, so that both halves keep
# the same depth in the tree. The copy drives the half of the loads away from
# the buffer, from their centre.
set clock_copies 0
set split_nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [lsearch -exact $split_nets $net] >= 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]} {
    continue
  }
  # copy_clock_driver (flow/pixel_periphery/clock_slew.tcl)
  set nets [copy_clock_driver $net]
  lappend eco_nets {*}$nets
  lappend split_nets {*}$nets
  incr clock_copies
}
puts "eco: $clock_copies clock buffers copied"

# ------------------------------------------------------------------------------
# Register clock slew at tt
# ------------------------------------------------------------------------------

# Read and repaired in every round, after these changes
# (flow/pixel_periphery/clock_slew.tcl); the nets split above are left to the
# next round.

# ------------------------------------------------------------------------------
# Partition inputs on hold
# ------------------------------------------------------------------------------

# Read and repaired in every round, after the round's hold repair
# (flow/pixel_periphery/partition_hold.tcl). Here, in the first round only,
# it had missed the later rounds' clock changes (run pp-r11).
