# ==============================================================================
# synth.tcl
# Yosys synthesis of one level
# ==============================================================================

yosys -import

set level  $::env(LEVEL)
set build  $::env(BUILD)
source $::env(KIT)/synth.tcl
source flow/$level/config.tcl

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# SRAMs and kit cells stay black boxes, taken from their Liberty
foreach lib $kit(macro_libs) {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $kit(lib_map)
foreach lib [split [string trim $::env(EXTRA_LIBS)]] {
  read_liberty -lib -overwrite $lib
}

# Hardened partitions are black boxes, taken from their Liberty views
set black_boxes {}
if {[info exists design(black_boxes)]} {
  foreach module $design(black_boxes) {
    lappend black_boxes --blackboxed-module $module
  }
}
read_slang -D SYNTHESIS --ignore-assertions --top $design(top) {*}$black_boxes {*}$::env(RTL_FILES)
hierarchy -check -top $design(top)

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

synth -top $design(top) -flatten -run begin:fine
opt -purge
synth -top $design(top) -flatten -run fine:check

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

set dont_use {}
foreach cell $kit(dont_use) {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $kit(lib_map) {*}$dont_use
opt

# Flops take the name of the register they hold, so that scan, equivalence
# and ECO scripts can find them by their RTL name.
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__df*

set period_ps [expr {round($design(clock_period) * 1000)}]
set constraints $build/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $kit(buffer_cell)"
puts $stream "set_load $design(synth_load_pf)"
close $stream
abc -D $period_ps -constr $constraints -liberty $kit(lib_map) {*}$dont_use

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[split $kit(tie_cell)] HI -locell {*}[split $kit(tie_cell)] LO
insbuf -buf {*}[split $kit(buffer_cell)] A X
opt_clean -purge
check -assert

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set liberty [list -liberty $kit(lib_map)]
foreach lib $kit(macro_libs) {
  lappend liberty -liberty $lib
}
tee -o $build/reports/synth/stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
