# ==============================================================================
# aytos.limits.toml : specification limits for the Aytos-CSE chip
# ==============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling: twice the planned 31,000 cells
cells = 62000

[limits]
# 2% static drop at 1.25 times the verify workload's power. Static drop is
# linear in current, so the bar at the workload's own power is 2.0 / 1.25.
ir_drop_pct = 1.6

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
# Longest bound on a clock-domain crossing or asynchronous input
max_delay_ns = 8.5

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "rx_clk"
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "rx_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# Port clock forwarded on the egress port
[[timing.clock]]
name           = "tx_clk"
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "ring_clk"
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# Any other clock, such as a generated one
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.3]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Port-domain inputs, against rx_clk at its pin
[[timing.port]]
name     = ["rx_data*", "rx_valid", "rx_last", "tx_ready"]
modes    = ["func", "mbist"]
input_ns = [1.0, 4.5]
against  = "pin"

# Port-domain outputs, against the forwarded tx_clk at its pin
[[timing.port]]
name      = ["tx_data*", "tx_valid", "tx_last", "rx_ready"]
modes     = ["func", "mbist"]
output_ns = [0.0, 4.0]
load_ff   = 8000
against   = "pin"

# Register ring, against ring_clk at its pin
[[timing.port]]
name      = ["ring_sdi", "ring_upd", "ring_sdo"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 20.0]
load_ff   = 8000
against   = "pin"

# Board driver and load on every pin
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 8000

# ------------------------------------------------------------------------------
# Layout and decks
# ------------------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One 64-byte frame every 60 core cycles at 16 S-box columns, from the
# workload run's FIGURE frame_cycles line
[[goal]]
figure = "bench_frame_cycles"
max    = 60

# Die outline at 53% utilization, set at RTL freeze: standard cells and macros
# of the first full pass (991,923 + 798,416 um2) over 0.53 give a 3.378 mm2
# core, 1,838 um square; with the pad ring's margins of 760.8 um across and
# 787.8 um up the die is 2,599 x 2,626 um
[[goal]]
figure = "die_area_um2"
max    = 6830000
