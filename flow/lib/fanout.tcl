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
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] <= $limit} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq "" || [llength [get_pins -quiet -of_objects $sta_net -filter "is_clock==1"]]} {
      continue
    }
    set count [split_net [$net getName] $square $buffer_cell 0]
    puts "split_fanout: [$net getName] split into $count clusters"

    # A net that still reaches many clusters across the die, such as scan
    # enable from its port, gets a second level four times coarser, so that
    # no single wire runs the length of the block.
    if {$count > 16} {
      set upper [split_net [$net getName] [expr {4 * $square}] $buffer_cell 1]
      puts "split_fanout: [$net getName] above them split into $upper clusters"
    }
  }
}

# One buffer for every square of the net's loads, placed at their centre
proc split_net {name square buffer_cell level} {
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set step  [expr {round($square * $unit)}]
  array unset clusters
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend clusters([expr {$x / $step}],[expr {$y / $step}]) [list $pin $x $y]
  }
  set count 0
  foreach key [lsort [array names clusters]] {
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
    set cluster [regsub -all {[^A-Za-z0-9_]} $name _]_split${level}_$count
    insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $pins \
      -buffer_name $cluster -net_name $cluster -location [list [expr {$sum_x / $size / double($unit)}] [expr {$sum_y / $size / double($unit)}]]
    incr count
  }
  return $count
}
