# ============================================================================
# pixel_periphery_common.toml
# Sign-off settings shared by the top and its ECO
# ============================================================================

# clk_reg is clk_core divided by two at the source, with rising edges aligned.
related_clocks = [["clk_core", "clk_reg"]]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pixel_periphery/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pixel_periphery/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "column_group"
lef  = "build/column_group/views/column_group.lef"
gds  = "build/column_group/6_final.gds"

[macro.lib]
slow    = "build/column_group/views/column_group_ss_100C_1v60.lib"
typical = "build/column_group/views/column_group_tt_025C_1v80.lib"
fast    = "build/column_group/views/column_group_ff_n40C_1v95.lib"

# The SRAM LEFs are the flow's run-time copies, which add antenna gate area to
# the input pins. Timing reads the kit's own Liberty.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# In func the scan ports keep the shift budget's share of the cycle
# (10 ns of 50 is 2.5 ns of 12.5).
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# Shift keeps the functional budgets on the functional ports, which still
# drive and take data while the chains shift.
[[timing.port]]
name      = "col*"
modes     = ["shift"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "hit_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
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
# Register port bits without logic
# ----------------------------------------------------------------------------

# Addresses are word aligned, the only writable registers are the 8-bit
# time-walk entries, and only wstrb[0] is honoured (interface description,
# sections 4.1 and 4.3).
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
          "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]",
          "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "word-aligned addresses, 8-bit writable registers and a byte-0 strobe, as the interface description's register port states"

# Responses are OKAY (00) or SLVERR (10), so bit 0 is always 0
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low bit is 0"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "each reset pin is released through a two-flop synchronizer in its own clock domain"

# In shift the synchronizers are bypassed and the pins reach the clear pins
# directly. The tester holds them steady while the chains shift.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only with the clocks stopped"
