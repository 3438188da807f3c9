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
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 60 \
  -balance_levels \
  -repair_clock_nets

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
      if {[[$inst getMaster] getName] in $design(clock_buffers) || [[$inst getMaster] getName] eq $design(clock_root_buffer)} {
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
# Register clock balance
# ------------------------------------------------------------------------------

# The bridge crosses from clk_reg to clk_core as a synchronous path, so the
# smaller clk_reg tree is delayed at its root until its registers see the
# edge with the clk_core registers that take their data.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 > /dev/null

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
set root_pin     [location_of [lindex [[[$block findBTerm clk_reg] getNet] getITerms] 0]]
set added 0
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
      -location [lmap value $root_pin {expr {$value / 1000.0}}]
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 1 > /dev/null
    set before $reg_latency
    set reg_latency [mean_latency clk_reg $reg_pins]
    set step [expr {$reg_latency - $before}]
  }
}
puts [format "clock: latency clk_core %.3f ns at %d crossing registers, clk_reg %.3f ns after %d delay cells" \
  $core_latency [llength $core_pins] $reg_latency $added]
