# ==============================================================================
# clock.tcl
# Clock trees of the pixel_periphery top
# ==============================================================================

set block [ord::get_db_block]

proc location_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean clock arrival over register clock pins of one clock
proc mean_latency {clock pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "no $clock register clock pins to measure"
  }
  return [expr {$sum / $count}]
}

# ------------------------------------------------------------------------------
# Output buffer clock pins
# ------------------------------------------------------------------------------

# The tree builder puts SRAM clock pins on a macro tree of their own, which
# clocks them well ahead of the registers around them. They leave their net
# while the trees are built and join the nearest register leaf afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $kit(macros)} {
    continue
  }
  foreach lib_pin [get_lib_pins -filter "is_clock==1" */$master/*] {
    set iterm [$inst findITerm [get_name $lib_pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [lsearch -index 0 $sram_clock_pins $iterm] < 0} {
      lappend sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# One tree per clock. The partition clock pins are sinks that carry the
# insertion delay of their own view, so each is reached that much earlier
# than the top's registers.
clock_tree_synthesis \
  -root_buf   $design(clock_root_buffer) \
  -buf_list   $design(clock_buffers) \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# Port buffer
# ------------------------------------------------------------------------------

# clk_core enters on the west edge and the tree's root buffer stands near the
# middle of the south part, so the port drove about 2 mm of wire and the root
# buffer saw 1.58 ns of slew at the slow corner (run pp-r4). A clkbuf_16 just
# inside the pin drives that wire instead.
set unit     [$block getDbUnitsPerMicron]
set port     [$block findBTerm $design(clock_port)]
set pin_box  [[lindex [$port getBPins] 0] getBBox]
set core     [$block getCoreArea]
set buffer_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 5 * $unit), [$core xMax]) / double($unit)}]
set buffer_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($unit)}]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $design(clock_port) \
  -location [list $buffer_x $buffer_y] -buffer_name clkbuf_port_$design(clock_port) \
  -net_name $design(clock_port)_port


# ------------------------------------------------------------------------------
# Spread sinks
# ------------------------------------------------------------------------------

# The tree hangs some registers straight on a trunk net beside its leaf
# buffers, and the trees below the merge's clock gates end in leaves whose
# few registers lie up to 590 um apart. Both saw up to 282 ps of clock slew
# at the typical corner (runs pp-r4 and pp-r5). Their registers are gathered
# from west to east into boxes of 100 um. A spread leaf's buffer is copied
# into each further box, so those registers keep their depth in the tree.
# The registers of a trunk net, which sit one buffer early, and those of a
# clock gate without a tree get a leaf buffer for each box of half the size.
# Leaves of up to 200 um kept under 150 ps in run pp-r5.
set box_size     [expr {100 * $unit}]
set spread_limit [expr {200 * $unit}]
set moved_sinks  0
set leaf_copies  0
set leaf_buffers 0
array unset register_pins
array unset sta_nets
array unset db_pins
foreach pin [get_pins -hierarchical */CLK] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![string match *df* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set db_pins([get_full_name $pin]) [sta::sta_to_db_pin $pin]
  lassign [$db_pins([get_full_name $pin]) getAvgXY] found x y
  lappend register_pins([get_full_name $net]) [list [get_full_name $pin] $x $y]
  set sta_nets([get_full_name $net]) $net
}

foreach net_name [lsort [array names register_pins]] {
  set net [sta::sta_to_db_net $sta_nets($net_name)]
  set trunk 0
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match *__clkbuf_* $master] || [string match *dlclkp* $master]} {
      set trunk 1
    }
  }
  set sinks [lsort -integer -index 1 $register_pins($net_name)]
  set xs [lmap entry $sinks {lindex $entry 1}]
  set ys [lmap entry $sinks {lindex $entry 2}]
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {!$trunk && $spread <= $spread_limit} {
    continue
  }
  set copy [expr {!$trunk && $driver ne "" && [string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]}]

  # The westmost register left opens a box reaching 100 um east of it and
  # 50 um above and below it, or half that for a new leaf buffer
  set size [expr {$copy ? $box_size : $box_size / 2}]
  set boxes {}
  while {[llength $sinks]} {
    lassign [lindex $sinks 0] name seed_x seed_y
    set pins {}
    set rest {}
    set sum_x 0
    set sum_y 0
    foreach entry $sinks {
      lassign $entry name x y
      if {$x - $seed_x <= $size && abs($y - $seed_y) <= $size / 2} {
        lappend pins $name
        incr sum_x $x
        incr sum_y $y
      } else {
        lappend rest $entry
      }
    }
    set sinks $rest
    set count [llength $pins]
    lappend boxes [list $pins [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  if {$copy} {
    # The leaf buffer keeps the box nearest to it
    set leaf   [$driver getInst]
    set parent [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] leaf_x leaf_y
    set nearest 0
    set best inf
    set index 0
    foreach box $boxes {
      lassign $box pins x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    set boxes [lreplace $boxes $nearest $nearest]
    foreach box $boxes {
      lassign $box pins x y
      incr leaf_copies
      set copy_inst [odb::dbInst_create $block [$leaf getMaster] clkbuf_copy_$leaf_copies]
      $copy_inst setLocation $x $y
      $copy_inst setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block clknet_copy_$leaf_copies]
      $copy_net setSigType CLOCK
      [$copy_inst findITerm A] connect $parent
      [$copy_inst findITerm X] connect $copy_net
      foreach pin $pins {
        set iterm $db_pins($pin)
        $iterm disconnect
        $iterm connect $copy_net
        incr moved_sinks
      }
    }
  } else {
    foreach box $boxes {
      lassign $box pins x y
      set cell [expr {[llength $pins] > 4 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
      insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins \
        -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
        -buffer_name clkbuf_sink -net_name clknet_sink
      incr moved_sinks [llength $pins]
      incr leaf_buffers
    }
  }
}
array unset register_pins
array unset sta_nets
array unset db_pins
puts "clock: $moved_sinks registers of trunk or spread nets moved, $leaf_copies leaf buffer copies, $leaf_buffers leaf buffers"

# ------------------------------------------------------------------------------
# Long tree nets
# ------------------------------------------------------------------------------

# The tree builder left trunk nets of 1.2 to 2.1 mm on one clkbuf_16, which
# reached 0.65 ns of slew at ss in run pp-r5, and the leaf copies above
# lengthen their parents' nets. Every tree net longer than 400 um is
# repeated.
repair_clock_nets -max_wire_length 400

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# Cells that pass the clock on, and the flip-flops below one of them
proc clock_cell {master} {
  return [expr {[string match *__clkbuf_* $master] || [string match *__buf_* $master]
                || [string match *__clkdlybuf* $master] || [string match *dlclkp* $master]}]
}

proc flops_below {inst} {
  set flops {}
  set queue [list $inst]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$cell getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[[$load getInst] getMaster] getName]
        if {[string match *df* $master]} {
          lappend flops $::flop_clock_pin([[$load getInst] getName])
        } elseif {[clock_cell $master]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $flops
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The tree builder balances the register tree against the tree of clock
# gates and partitions, but the repeaters above went mostly onto the gates'
# side, whose root stands far from the port. In run pp-r6 that put the gated
# registers 2.8 ns after the free ones at ss, which hold repair could not
# mend. The branches where the port's net first splits are measured again and
# the early ones get clkbuf_16 delay stages until they are within 0.1 ns.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 > /dev/null

array unset ::flop_clock_pin
foreach pin [get_pins -hierarchical */CLK] {
  set ::flop_clock_pin([[[sta::sta_to_db_pin $pin] getInst] getName]) $pin
}

# The input pin of a cell as the timer names it
proc input_pin {inst} {
  set input [$inst findITerm A]
  foreach pin [get_pins -of_objects [get_nets [[$input getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $input} {
      return $pin
    }
  }
  error "no timing pin for [$inst getName]/A"
}

set split_net [[$block findBTerm $design(clock_port)] getNet]
while {1} {
  set loads {}
  foreach iterm [$split_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![clock_cell [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set split_net [[[lindex $loads 0] getInst] findITerm X]
  set split_net [$split_net getNet]
}

set branches {}
foreach iterm $loads {
  set head [$iterm getInst]
  if {![clock_cell [[$head getMaster] getName]]} {
    continue
  }
  set flops [flops_below $head]
  if {[llength $flops]} {
    lappend branches [list $head $flops]
  }
}
set latest 0.0
foreach branch $branches {
  set latest [expr {max($latest, [mean_arrival [lindex $branch 1]])}]
}
set balance_stages 0
foreach branch $branches {
  lassign $branch head flops
  set head_name [$head getName]
  set before [mean_arrival $flops]
  set mean $before
  set step 0.0
  while {$latest - $mean > 0.1 && $latest - $mean > $step / 2 && $balance_stages < 40} {
    set input [$head findITerm A]
    lassign [location_of $input] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$input getNet] getName] \
      -load_pins [get_full_name [input_pin $head]] \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
      -buffer_name clk_balance -net_name clk_balance
    incr balance_stages
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 1 > /dev/null
    set previous $mean
    set mean [mean_arrival $flops]
    set step [expr {$mean - $previous}]
  }
  puts [format "clock: branch %s, %d flip-flops, mean %.3f ns, now %.3f ns against %.3f ns" \
    $head_name [llength $flops] $before $mean $latest]
}
puts "clock: $balance_stages balance stages"
array unset ::flop_clock_pin

# ------------------------------------------------------------------------------
# Output buffer clock pins on the register tree
# ------------------------------------------------------------------------------

# Nets of the tree below a net that clock flip-flops directly
proc leaf_nets {root} {
  global design
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      # Tree buffers, delay cells and the repeaters of long tree nets
      set master [[$inst getMaster] getName]
      if {[string match *__clkbuf_* $master] || [string match *__buf_* $master] || [string match *__clkdlybuf* $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend queue [$term getNet]
          }
        }
      } elseif {[string match *df* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [location_of $iterm] x y
  set best ""
  set best_distance inf
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [location_of $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "clock: %s/%s on %s, driver %.0f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers on port paths must see their clock within 0.5 ns of the mean of
# them all. The output buffer's request counters sit on a short branch and
# were 0.6 ns early in run pp-r4, so each clk_core port register that is
# more than 0.2 ns early gets a delay cell in front of its clock pin, a few
# rounds at most. Late ones are left to the tree.
set port_skew_target 0.20
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 > /dev/null

# Resets, scan and test ports are held or untimed in the functional mode, so
# their registers are left out.
set test_ports [list rst_* test_mode $design(scan_enable) $design(scan_in)* $design(scan_out)*]
set inputs  {}
set outputs {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_name $port]
  set test 0
  foreach pattern $test_ports {
    if {[string match $pattern $name]} {
      set test 1
    }
  }
  if {$test} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set starts {}
foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend starts [$end pin]
}
foreach end [find_timing_paths -path_delay max -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend starts [get_property $end startpoint]
}
set port_pins {}
foreach pin $starts {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $design(clock_port)
        && [lsearch -exact $port_pins $clock_pin] < 0} {
      lappend port_pins $clock_pin
    }
  }
}

set delayed 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set mean [mean_latency $design(clock_port) $port_pins]
  set early 0
  foreach pin $port_pins {
    set gap [expr {$mean - [get_property $pin arrival_max_rise]}]
    if {$gap <= $port_skew_target} {
      continue
    }
    set cell [expr {$gap > 0.35 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [get_full_name $pin] \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] -buffer_name clk_port_delay -net_name clk_port_delay
    puts [format "clock: %s %.3f ns before the port mean %.3f ns, %s added" [get_full_name $pin] $gap $mean $cell]
    incr early
    incr delayed
  }
  if {!$early} {
    break
  }
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 1 > /dev/null
}
puts [format "clock: %d clk_core port registers, mean %.3f ns, %d delay cells" [llength $port_pins] \
  [mean_latency $design(clock_port) $port_pins] $delayed]

# ------------------------------------------------------------------------------
# Register clock balance
# ------------------------------------------------------------------------------

# The bridge crosses from clk_reg to clk_core as a synchronous path, so the
# smaller clk_reg tree is delayed at its root until its registers see the
# edge with the clk_core registers that take their data.
# clk_core registers that take data from clk_reg registers
set reg_pins  [all_registers -clock clk_reg -clock_pins]
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -from [all_registers -clock clk_reg] \
    -to [all_registers -clock clk_core] -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [$path_end pin]
}
set core_pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects $endpoints] -filter "is_register_clock==1"]

set core_latency [mean_latency clk_core $core_pins]
set reg_latency  [mean_latency clk_reg $reg_pins]
set added 0

# The delay cells are weak, so a clkbuf_16 at the port drives the wire to the
# tree's root, and the delay cells go in between the port and it
set reg_port_box [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]
set root_pin [list [expr {min(max(([$reg_port_box xMin] + [$reg_port_box xMax]) / 2, [$core xMin] + 5 * $unit), [$core xMax])}] \
                   [expr {min(max(([$reg_port_box yMin] + [$reg_port_box yMax]) / 2, [$core yMin]), [$core yMax])}]]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk_reg \
  -location [lmap value $root_pin {expr {$value / double($unit)}}] \
  -buffer_name clkbuf_port_clk_reg -net_name clk_reg_port
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 > /dev/null
set reg_latency [mean_latency clk_reg $reg_pins]
puts [format "clock: latency clk_core %.3f ns at %d crossing registers, clk_reg %.3f ns before balance" \
  $core_latency [llength $core_pins] $reg_latency]

# Large delay cells first, then small ones, each stopping once a further cell
# would overshoot by more than it closes
foreach cell $design(clock_delay_cells) {
  set step 0.0
  while {$added < 24} {
    set gap [expr {$core_latency - $reg_latency}]
    if {$gap <= $design(clock_balance_tolerance) || $gap < 0.75 * $step} {
      break
    }
    incr added
    set root_net [[$block findBTerm clk_reg] getNet]
    insert_buffer -buffer_cell $cell -net [$root_net getName] \
      -buffer_name clk_reg_delay_$added -net_name clk_reg_delay_$added \
      -location [lmap value $root_pin {expr {$value / double($unit)}}]
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 1 > /dev/null
    set before $reg_latency
    set reg_latency [mean_latency clk_reg $reg_pins]
    set step [expr {$reg_latency - $before}]
  }
}
puts [format "clock: latency clk_core %.3f ns at %d crossing registers, clk_reg %.3f ns after %d delay cells" \
  $core_latency [llength $core_pins] $reg_latency $added]
