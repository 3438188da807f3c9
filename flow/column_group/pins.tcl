# ==============================================================================
# pins.tcl
# Pin sides of column_group
# ==============================================================================

# Records come from the matrix on the north edge, in bit order. All other
# ports face the top's channel on the south edge.
set north {}
set south {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match col_* $name]} {
    lappend north $name
  } else {
    lappend south $name
  }
}
# The database keeps the ordered group but not the sides, so a later stage
# sets only the sides again.
set north [lsort -dictionary $north]
set_io_pin_constraint -region top:*    -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names [lsort -dictionary $south]
if {![llength [[ord::get_db_block] getBTermGroups]]} {
  set_io_pin_constraint -pin_names $north -group -order
}

place_pins -hor_layers $design(pin_layer_horizontal) -ver_layers $design(pin_layer_vertical) \
  -corner_avoidance 10 -min_distance 2.5
