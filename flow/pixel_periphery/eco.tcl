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
# Clock port buffer
# ------------------------------------------------------------------------------

# clk_core enters on the west edge and the tree's root buffer stands near the
# middle of the south part, so the port drove about 2 mm of wire and the root
# buffer saw 1.58 ns of slew at the slow corner (run pp-r4). A clkbuf_16 just
# inside the pin drives that wire instead. Its delay comes on every clk_core
# sink alike, and the rounds that follow repair hold at the bridge.
set port    [$block findBTerm $design(clock_port)]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core    [$block getCoreArea]
set buffer_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 5 * $unit), [$core xMax]) / double($unit)}]
set buffer_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($unit)}]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $design(clock_port) \
  -location [list $buffer_x $buffer_y] -buffer_name clkbuf_port_$design(clock_port) \
  -net_name $design(clock_port)_port
puts "eco: clkbuf_16 on $design(clock_port) at ([format %.2f $buffer_x], [format %.2f $buffer_y])"
