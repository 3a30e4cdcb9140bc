# =============================================================================
# cobar_mob.toml : sign-off configuration of the flat block
# =============================================================================

include = "signoff/cobar_mob.limits.toml"
design  = "design.json"

# axi_clk is clk divided by two from one source, so the two keep a fixed phase
# and every path between them is timed (specification, section 6).
related_clocks = [["axi_clk", "clk"]]

# About 120,000 instances after routing: every tool gets twice its time-out.
patience = 2

# make signoff builds the flow variant "signoff"; another routed variant is
# judged with -D variant=NAME.
[vars]
variant = "signoff"

[files]
synth = "build/flow/results/asap7/cobar_mob/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/cobar_mob/$variant/6_final.odb"
gds   = "build/flow/results/asap7/cobar_mob/$variant/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cobar_mob_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/cobar_mob_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cobar_mob_shift.sdc"]

# -----------------------------------------------------------------------------
# Ports that the specification gives no budget
# -----------------------------------------------------------------------------
# These follow the values that the constraints set. In scan shift the
# interface ports keep their functional budgets against the 10 ns clock.

[[timing.port]]
name     = "*clk"
modes    = ["func", "bist", "shift"]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "*rst_n"
modes    = ["func", "bist", "shift"]
input_ns = [0.0, 0.15]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "irq"
modes     = ["func", "bist", "shift"]
output_ns = [0.0, 1.1]
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist", "shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "mbist_mode"
modes     = ["func", "bist", "shift"]
input_ns  = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "cl*_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "dc*"
modes     = ["shift"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "sq_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# -----------------------------------------------------------------------------
# Register-file macros
# -----------------------------------------------------------------------------
# The kit's own models of these macros have the wrong ports.

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["dc0_addr[0]", "dc0_addr[1]", "dc1_addr[0]", "dc1_addr[1]",
          "dc2_addr[0]", "dc2_addr[1]", "dc3_addr[0]", "dc3_addr[1]"]
reason = "address bits [5:4] of a cache bank's port always equal the bank's number (interface specification, section 2.3)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), as AXI4-Lite allows (interface specification, section 2.5)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
          "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
          "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
          "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable register field lies in these bits; writes to them are ignored (interface specification, section 6)"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# make views writes them for the variant, and views/ keeps the copies that
# integration takes.

[[rebuilt]]
committed = "views/cobar_mob.lef"
built     = "build/views/$variant/cobar_mob.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/$variant/*.lib"

[[rebuilt]]
committed = "views/cobar_mob_pins.csv"
built     = "build/views/$variant/cobar_mob_pins.csv"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The workload run ends with the rate phases, so the activity for power is
# taken over its shaped traffic alone.

[power]
workload = "test=workload"
from_ns  = "shaped_start_ns"
to_ns    = "shaped_end_ns"
