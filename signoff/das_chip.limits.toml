# ------------------------------------------------------------------
# das_chip.limits.toml : specification limits for das_chip
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned 32,000 instances, because synthesis settings alone
# move the count by half.
cells = 64000

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ------------------------------------------------------------------
# Power integrity
# ------------------------------------------------------------------

# Static drop under 2% per rail at 1.25 times peak power is 1.6% at
# the workload's own power. Targets are judged at the slow corner.
[limits]
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

# ------------------------------------------------------------------
# Layers and decks
# ------------------------------------------------------------------

# Signals stay on Metal1 to Metal5. The core clock trunks use TopMetal1,
# so it is the highest layer that any net may reach.
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_out*"
modes          = ["func", "capture"]
period_ns      = 17.0212
uncertainty_ns = [0.05, 0.511]

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "capture"]
period_ns      = 8.5106
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name           = "clk_adc"
modes          = ["func", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "clk_spi"
modes          = ["func", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# Pulse-gate clock on pulse_clk, clk_adc divided by two
[[timing.clock]]
name           = "clk_pulse"
modes          = ["func", "capture"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name    = ["out*", "pulse_gate*", "pulse_clk"]
load_ff = 10000

[[timing.port]]
name     = ["adc0_d*", "adc1_d*"]
modes    = ["func", "capture"]
input_ns = [1.0, 4.5]
against  = "pin"

[[timing.port]]
name      = ["out0_d*", "out0_valid", "out1_d*", "out1_valid"]
modes     = ["func", "capture"]
output_ns = [-1.0, 7.0]
against   = "pin"

[[timing.port]]
name      = "pulse_gate*"
modes     = ["func", "capture"]
output_ns = [-1.0, 8.0]
against   = "pin"

[[timing.port]]
name     = ["spi_mosi", "spi_cs_n"]
modes    = ["func", "capture"]
input_ns = [0.0, 18.0]
against  = "pin"

[[timing.port]]
name      = "spi_miso"
modes     = ["func", "capture"]
output_ns = [0.0, 16.0]
against   = "pin"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# 100 million bin updates a second, from the sustained workload run
[[goal]]
figure = "bench_bin_updates_per_us"
min    = 100.0

# Square die at 53% core utilization, within one point, of the frozen
# design's 2,830,000 um2 of routed cells and SRAMs; die = core + 710 um
[[goal]]
figure = "die_area_um2"
min    = 8996000
max    = 9261000
