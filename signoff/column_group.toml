# ============================================================================
# column_group.toml
# Sign-off configuration of the column_group partition
# ============================================================================

# The [power] table, with the feed points at the straps' ends, is generated
# from the floorplan (make column_group-power-sources).
include = ["signoff/column_group.limits.toml", "signoff/column_group_power.toml"]
design  = "designs/column_group.json"

# A run may judge a saved copy of the build: -D build=build/runs/NAME
[vars]
build = "build/column_group"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/column_group/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/column_group/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The LEF is the flow's run-time copy, which adds antenna gate area to the
# input pins. Timing reads the kit's own Liberty.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The partition is tested where it stands, by the top's bench, which also holds
# the output buffer's SRAM.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Derived from the top's budgets in constraints/column_group, as delays
# outside this block against its mean clock arrival.
[[timing.port]]
name      = "col_*"
input_ns  = [0.0, 5.4]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "time_*"
input_ns  = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "hit*"
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "rst_core_n"
input_ns  = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# The SRAM's 0.04 ns limit on these pins is the last point of its tables, which
# no driver in the kit meets. They are held to the SDC's 0.5 ns instead.
[[timing.macro_pin]]
name   = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the view's 0.04 ns limit is only its last characterised slew"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The partition holds no reset synchronizer or clock mux, so nothing inside it
# is bypassed in test mode. The port keeps the partition's test interface equal
# to the top's, as the specification's partition ports list it.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "no logic in the partition is bypassed in test mode; the port is part of the partition's test interface"
