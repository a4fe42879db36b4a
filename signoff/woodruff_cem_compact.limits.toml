# Woodruff-CEM compact derivative sign-off limits: the block's own, on the compact outline, from the block specification

kind = "block"
kit  = "ihp-sg13g2"
cells = 66000                       # twice the 33,000-cell estimate

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer        = "Metal5"         # signal and clock routing on Metal2 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 is left to the chip

# Clocks by mode

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["clk_fabric"]
modes          = ["func"]
period_ns      = 20.0               # 50 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["clk_fabric"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["capture"]
period_ns      = 40.0               # scan capture at the shift clock
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["clk_fabric"]
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets by interface

[[timing.port]]
name     = ["drive_*"]              # west edge, from the ADC interface
modes    = ["func", "shift", "capture"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = ["emu*"]                # east edge, to the DAC interface
modes     = ["func", "shift", "capture"]
output_ns = [0.0, 3.9]
load_ff   = 20

[[timing.port]]
name      = ["ahb_*"]               # north edge, AHB-Lite and ahb_hresetn on clk_fabric
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name       = ["scan_*"]             # north edge, scan chains
modes      = ["func", "shift", "capture"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name   = ["clk_*"]
modes  = ["func", "shift", "capture"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift", "capture"]
driver  = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency from the sustained workload

[[goal]]
figure = "bench_sample_cycles"      # core cycles between station samples at the east outputs
max    = 16

[[goal]]
figure = "bench_latency_cycles"     # drive port to the last cavity's outputs, one-sample waveguide delay
max    = 56

# Compact outline: 60% utilization, 1.5:1, long side west to east

[[goal]]
figure = "die_area_um2"             # 1,800.48 x 1,209.60 um die
min    = 2175000
max    = 2180000

[[goal]]
figure = "core_aspect"              # core width over core height
value  = "core_width_um / core_height_um"
min    = 1.485
max    = 1.515
