# =============================================================================
# cobar_mob.toml : sign-off configuration of the flat block
# =============================================================================

include = "signoff/cobar_mob.limits.toml"
design  = "design.json"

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
