# ==============================================================================
# partition_hold.tcl
# Hold at the partitions' input pins, read and repaired in every post-route
# repair round
# ==============================================================================

# The top times each partition through its Liberty view, whose hold arcs
# OpenROAD's write_timing_model computes without the constraints' 5% early
# and late derates and as single values, whatever the slew at the
# partition's clock pin. Sign-off and the flat timing check time the
# partition's own cells with both. On the partition's final database of
# build r11 at ff (scripts/view_derate_gap.tcl), the derated hold arc of each
# of the 56 inputs exceeds the view's by 55 to 76 ps (col_data[11]: 0.586 ns
# against the view's 0.514), and a slew of 70 ps at the clock pin, as the top
# gives it, adds 21 ps. The view therefore reads hold at a partition input up
# to 97 ps better than flat timing does, which is how run pp-r11 passed its
# own hold repair and missed flat timing by 5 ps at u_group7/col_data[11]
# (view 0.052 ns).
#
# A partition input pin under 130 ps of hold on the view (97 ps of gap and
# 33 ps of margin) counts as a miss of the round (flow/lib/repair_round.tcl),
# so that rounds go on while one is left, and gets a delay cell just outside
# the partition's edge nearest to the pin, where its setup slack leaves at
# least 1 ns for the cell. It runs in every round, after the round's hold
# repair; in run pp-r11 it ran only in the first.
#
# The round has read the constraints after its extraction (read_extraction),
# so the column inputs' delays count from sign-off's reference pin.

set partition_hold_margin 0.13
set partition_setup_room  1.0
set partition_hold_cell   sky130_fd_sc_hd__dlygate4sd1_1

# Partition input pins under the margin, as pairs of pin and hold slack. Pins
# whose setup slack leaves no room are printed and left out.
proc partition_hold_misses {label} {
  global design partition_hold_margin partition_setup_room
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $partition_hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] ne $design(group_master)} {
      continue
    }
    lappend found [list [get_full_name $pin] [get_property $path slack]]
  }
  # A pin's setup slack is read only after every path end has been read,
  # since the search behind it frees them.
  set misses {}
  foreach entry $found {
    lassign $entry name hold
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < $partition_setup_room} {
      puts [format "%s: partition input %s hold %.3f ns left, setup %.3f ns leaves no room" \
        $label $name $hold $setup]
      continue
    }
    lappend misses [list $name $hold]
  }
  return $misses
}

# A delay cell in front of each pin, just outside the partition's edge
# nearest to it. Returns the number of cells added.
proc repair_partition_hold {label misses} {
  global partition_hold_cell
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set gap  [expr {2 * $unit}]
  set added 0
  foreach entry $misses {
    lassign $entry name hold
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getNet] isDoNotTouch]} {
      puts [format "%s: partition input %s hold %.3f ns left, its net is held" $label $name $hold]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set sides [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    if {[catch {insert_buffer -buffer_cell $partition_hold_cell -net [get_full_name [get_nets -of_objects $pin]] \
          -load_pins [list $name] -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
          -buffer_name partition_hold -net_name partition_hold_net} message]} {
      puts "$label: partition input $name not delayed: $message"
      continue
    }
    puts [format "%s: partition input %s hold %.3f ns, %s added" $label $name $hold $partition_hold_cell]
    incr added
  }
  return $added
}
