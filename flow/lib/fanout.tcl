# ==============================================================================
# fanout.tcl
# Splits very large signal nets into local clusters
# ==============================================================================

# The resizer re-estimates a net's parasitics at every buffer it adds, which
# on a net of thousands of sinks (scan enable, resets) takes hours. Each such
# net first gets one buffer for every square of sinks, placed at their centre,
# and repair_design then sizes the smaller nets that are left.
proc split_fanout {limit square buffer_cell} {
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set step  [expr {round($square * $unit)}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] <= $limit} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq "" || [llength [get_pins -quiet -of_objects $sta_net -filter "is_clock==1"]]} {
      continue
    }
    array unset clusters
    foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend clusters([expr {$x / $step}],[expr {$y / $step}]) [list $pin $x $y]
    }
    set count 0
    foreach key [array names clusters] {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach entry $clusters($key) {
        lassign $entry pin x y
        lappend pins $pin
        incr sum_x $x
        incr sum_y $y
      }
      set size [llength $pins]
      set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_split$count
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins $pins \
        -buffer_name $name -net_name $name -location [list [expr {$sum_x / $size / double($unit)}] [expr {$sum_y / $size / double($unit)}]]
      incr count
    }
    puts "split_fanout: [$net getName] split into $count clusters"
  }
}
