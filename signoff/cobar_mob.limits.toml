# Cobar-MOB sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# planned size corrected to about 99,000 cells at BANK_DEPTH 24; a ceiling at
# twice that
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_64x64 = 2.5

# core clock and AXI4-Lite clock in the functional and BIST modes
[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func", "bist"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# clusters 0 to 3
[[timing.port]]
name      = "cl*_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# data-cache banks 0 to 3
[[timing.port]]
name      = "dc*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# sequencer
[[timing.port]]
name      = "sq_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# AXI4-Lite on axi_clk
[[timing.port]]
name      = "s_axi_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# sustained rate without bank conflicts, for any mix of loads and stores
[[goal]]
figure = "bench_ops_per_cycle"
min    = 4.0

# one BIST pass over all 18 macros
[[goal]]
figure = "bench_bist_cycles"
max    = 20000

# outline of the frozen netlist at 52% starting utilization and 1.6:1
# (505 rows, die about 222.5 x 139.1 um), rounded up
[[goal]]
figure = "die_area_um2"
max    = 31000
