# ----------------------------------------------------------------------------
# peqt.limits.toml    Pre-equalizer trainer: specification limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Planned size is 31,000 cells (the estimate, met at one lane); the ceiling is
# twice that.
cells = 62000

# ============================================================================
# Limits
# ============================================================================

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ============================================================================
# Timing
# ============================================================================

[timing]
max_delay_ns = 8.474

# Clocks: core 118 MHz, fabric 100 MHz, scan shift 25 MHz on both ports.
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.474
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# Demodulator burst input, 65% of the core period.
[[timing.port]]
name      = ["burst_*"]
modes     = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Result port to the MAC.
[[timing.port]]
name      = ["result_*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

# AHB-Lite slave and interrupt, fabric clock.
[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The reset inputs assert asynchronously and are released through the
# block's synchronizers, so their budget counts from the clock pin: the
# one-period bound of an asynchronous input ignores both clock trees.
[[timing.port]]
name     = ["core_rst_n", "hresetn"]
modes    = ["func"]
input_ns = [0.0, 5.5]
against  = "pin"

# Any other timed port in functional mode gets the tightest core budget.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Scan shift: tester budgets of 40% of the shift period.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drive and load of every port, clocks included.
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ============================================================================
# Goals
# ============================================================================

# Throughput at one lane, set at trial synthesis: about 350 core cycles a
# preamble symbol (176 at two lanes).
[[goal]]
figure = "bench_symbol_cycles"
max    = 350

# The 10 SRAM macros of one lane at full size: two burst buffers, four
# predictor banks and four tap banks.
[[goal]]
figure = "macro_area_um2"
min    = 1103000

# Outline fixed at RTL freeze: die 2183.04 x 1455.30 um, 3:2 at 53% starting
# utilization of the one-lane trial synthesis.
[[goal]]
figure = "die_area_um2"
min    = 3176900
max    = 3177100
