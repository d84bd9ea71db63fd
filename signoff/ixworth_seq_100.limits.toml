# ============================================================================
# ixworth_seq_100.limits.toml    specification limits of the 100 MHz die
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                       # twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 1.6                   # 2% at 1.25 times full-load power

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true                      # the die is filled

[timing]
max_delay_ns = 10.0                 # crossings and asynchronous pins

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["spi_sck"]
modes          = ["func", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = ["*"]
modes          = ["func", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.35]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["drive_g*"]
modes     = ["func", "bist"]
output_ns = [0.0, 4.6]              # against the forwarded clock
against   = "pin"

[[timing.port]]
name     = ["sample_g*"]
modes    = ["func", "bist"]
input_ns = [0.0, 5.1]               # against the returned clock
against  = "pin"

[[timing.port]]
name      = ["spi_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
against   = "pin"

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 18.0]             # tester strobes in scan shift
output_ns = [0.0, 18.0]
against   = "pin"

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 5000.0                    # board load at every output

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_vectors_per_group_cycle"
min    = 1.0

[[goal]]
figure = "bench_max_match_wait_cycles"
max    = 7

# Outline fixed at RTL freeze: a 3016 um square die around a square core of
# 2286.24 x 2286.90 um, which the 53 % starting utilization gave.
[[goal]]
figure = "die_area_um2"
max    = 9096256.0
