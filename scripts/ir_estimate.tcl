# ==============================================================================
# ir_estimate.tcl
# Static drop estimate on a placed top
# ==============================================================================

# Sizes the top's grid before routing. The top's standard cells share
# STD_MW evenly by area, each partition draws GROUP_MW, the output buffer
# SRAM 4 mW, and the net is fed at the points of the level's [power] table,
# as sign-off feeds it. Like sign-off's analysis, it joins each partition to
# the grid at one node, so the north band is left to band_drop.py.
source flow/lib/common.tcl
read_physical
read_db $::env(ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $::env(NET)]
foreach {layer ohms} {li1 12.2 mcon 9.3 met1 0.125 via 4.5 met2 0.125 via2 3.41 met3 0.047 via3 3.41 met4 0.047 via4 0.38 met5 0.0285} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net vccd1 -voltage 1.8
set_pdnsim_net_voltage -net vssd1 -voltage 0

# Power by instance
proc logic_cell {master} {
  expr {![$master isBlock] && ![string match *fill* [$master getName]] && ![string match *tap* [$master getName]]}
}
set area 0.0
foreach inst [$block getInsts] {
  if {[logic_cell [$inst getMaster]]} {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set watts 0.0
  if {[$master getName] eq $design(group_master)} {
    set watts [expr {$::env(GROUP_MW) / 1000.0}]
  } elseif {[$master getName] eq $design(buffer_master)} {
    set watts 0.004
  } elseif {[logic_cell $master]} {
    set watts [expr {$::env(STD_MW) / 1000.0 * [$master getWidth] * [$master getHeight] / $area}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}

# The pins become plain wires and the feed points the pins
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set sources [exec $::env(PYTHON) -c "import tomllib, sys; table = tomllib.load(open(sys.argv\[1\], 'rb')); print(' '.join('{%s %s}' % (point\[1\], point\[2\]) for point in table\['power'\]\['sources'\]\[sys.argv\[2\]\]))" signoff/${level}_power.toml $::env(NET)]
foreach point $sources {
  lassign $point x y
  odb::dbBox_create $pin [$tech findLayer met5] [expr {round(($x - 0.8) * 1000)}] [expr {round(($y - 0.8) * 1000)}] \
    [expr {round(($x + 0.8) * 1000)}] [expr {round(($y + 0.8) * 1000)}]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT)
