# ==============================================================================
# common.tcl
# Kit, corners and constraints for OpenROAD stages
# ==============================================================================

set level  $::env(LEVEL)
set build  $::env(BUILD)
source $::env(KIT)/setup.tcl
source flow/$level/config.tcl
set_thread_count $::env(NUM_THREADS)

# Corners for optimization: repair sees the slow corner for setup and the fast
# corner for hold in one session.
set optimize_corners {ss_100C_1v60 ff_n40C_1v95}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

proc read_physical {} {
  global kit
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach macro $kit(macros) {
    read_lef $kit(lef,$macro)
  }
  foreach lef [split [string trim $::env(EXTRA_LEFS)]] {
    read_lef $lef
  }
}

# Extra Liberty files may carry the word CORNER, replaced by each corner's name
proc read_timing {corners} {
  global kit
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit(lib,$corner)
    foreach macro $kit(macros) {
      read_liberty -corner $corner $kit(lib,$macro,$corner)
    }
    foreach lib [split [string trim $::env(EXTRA_LIBS)]] {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

# A level may scale the set-up's capacitance of a layer (design(rc_factors),
# pairs of layer and factor), for wires that the kit's factors misjudge there.
proc set_estimate_rc {corners} {
  global kit design
  set factors {}
  if {[info exists design(rc_factors)]} {
    set factors $design(rc_factors)
  }
  foreach corner $corners {
    foreach layer {li1 met1 met2 met3 met4 met5} {
      lassign $kit(rc,$corner,$layer) capacitance resistance
      if {[dict exists $factors $layer]} {
        set capacitance [expr {$capacitance * [dict get $factors $layer]}]
      }
      set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
    }
    foreach via {mcon via via2 via3 via4} {
      set_layer_rc -corner $corner -via $via -resistance $kit(via_res,$via)
    }
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
  }
}

# Setup margin that hold repair keeps on the paths it lengthens. A level that
# sets design(hold_keeps_stage_margin) keeps the stage's own margin, others
# none.
proc hold_setup_margin {stage} {
  global kit design
  if {[info exists design(hold_keeps_stage_margin)] && $design(hold_keeps_stage_margin)} {
    return $kit(margin,$stage)
  }
  return 0.0
}

# Cells open to each kind of repair. Data-path repair leaves out the delay
# cells and the clock-tree cells, which it would otherwise take as buffers on
# long wires. Hold repair takes only the hold-fix list.
set blocked_cells {}
proc use_cells {purpose} {
  global kit blocked_cells
  if {[llength $blocked_cells]} {
    unset_dont_use $blocked_cells
  }
  set blocked_cells {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    switch $purpose {
      data {
        set block [expr {[string match *__clkdlybuf4s* $name] || [string match *__dlygate4sd* $name]
                         || [string match *__dlymetal6s* $name] || [string match *__clkbuf_* $name]
                         || [string match *__clkinv* $name]}]
      }
      hold {
        set block [expr {[get_property $cell is_buffer] && $name ni $kit(hold_cells)}]
      }
      default {
        set block 0
      }
    }
    if {$block} {
      lappend blocked_cells $cell
    }
  }
  set_dont_use $kit(dont_use)
  if {[llength $blocked_cells]} {
    set_dont_use $blocked_cells
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Reads an SDC and stops on a name that matches nothing, which would otherwise
# drop the constraint with only a warning.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "reading $sdc: $message"
  }
  if {[regexp -line {^.*(not found|no valid objects).*$} $output line]} {
    error "reading $sdc: $line"
  }
}

# Reads the extraction of each corner (STEM_CORNER.spef), then the constraints
# again, then the extraction once more. The ports' delays count from the
# register clock pin nearest the mean clock arrival, which at_mean_arrival
# chooses on the wires that the session has when the constraints are read:
# read after the extraction, they count from the pin that sign-off counts
# from, and the second extraction read times any load that they set.
proc read_extraction {stem corners {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
  read_constraints $sdc
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# The SRAM views are typical only. Late by the kit's ss/tt ratio and early by
# its ff/tt ratio in optimization sessions, which covers every corner at once.
# A single-corner report session uses the ratio of its own corner and 10% for
# the other side. Called before the SDC, so that the SDC's own derates win.
proc derate_macros {{corner ""}} {
  global kit
  set late  $kit(sram_late)
  set early $kit(sram_early)
  if {$corner ne ""} {
    switch $kit(role,$corner) {
      slow    { set early 0.90 }
      typical { set late 1.10; set early 0.90 }
      fast    { set late 1.10 }
    }
  }
  foreach macro $kit(macros) {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
      set_timing_derate -late  -cell_delay $late  $cells
      set_timing_derate -early -cell_delay $early $cells
    }
  }
}

# Fails on endpoints without a constraint and on unclocked registers
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
  set output [string trim [sta::redirect_string_end]]
  if {$output ne ""} {
    puts $output
    error "check_setup is not clean"
  }
  puts "check_setup: clean"
}

# ------------------------------------------------------------------------------
# Stage start and end
# ------------------------------------------------------------------------------

# Stages after the tree read the SDC with propagated clocks
proc load_stage {odb {corners ""}} {
  global kit optimize_corners
  if {[file tail $odb] ni {2_floorplan.odb 3_place.odb}} {
    set ::clock_tree_built 1
  }
  if {$corners eq ""} {
    set corners $optimize_corners
  }
  read_physical
  read_timing $corners
  read_db $odb
  set_dont_use $kit(dont_use)
  set_estimate_rc $corners
  derate_macros
  read_constraints $::env(SDC)
}

proc stage_reports {stage} {
  global build
  set dir $build/reports/$stage
  file mkdir $dir
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin} -digits 3 > $dir/setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout input_pin} -digits 3 > $dir/hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
  set stream [open $dir/summary.txt w]
  puts $stream [format "%-24s %10.3f" "setup wns (ns)" [sta::worst_slack -max]]
  puts $stream [format "%-24s %10.3f" "setup tns (ns)" [sta::total_negative_slack -max]]
  puts $stream [format "%-24s %10.3f" "hold wns (ns)" [sta::worst_slack -min]]
  puts $stream [format "%-24s %10.3f" "hold tns (ns)" [sta::total_negative_slack -min]]
  puts $stream [format "%-24s %10d" "instances" [llength [[ord::get_db_block] getInsts]]]
  puts $stream [format "%-24s %10.1f" "utilization (%)" [expr {100.0 * [rsz::utilization]}]]
  close $stream
  puts [exec cat $dir/summary.txt]
}
