# ------------------------------------------------------------------------
# swt_top.limits.toml  Sign-off limits of the top level
# ------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 22000                       # twice the top's own estimate of 11,000

[limits]
ir_drop_pct = 2.0                   # top share of the 3% per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.225]

# ------------------------------------------------------------------------
# Ports in functional mode
# ------------------------------------------------------------------------

[[timing.port]]
name      = "iq*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
against   = "mean"

[[timing.port]]
name      = "axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_4"
load_ff   = 20
against   = "mean"

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 18.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
against   = "mean"

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 18.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_4"
load_ff   = 20
against   = "mean"

# ------------------------------------------------------------------------
# Ports in scan shift
# ------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
against   = "mean"

# ------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------

[[goal]]
figure = "bench_pixels_per_cycle"   # FIGURE pixels_per_cycle of the workload run
min    = 4.0

# ------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------
# Bounding box of the L, 4,600.64 x 2,263.74 um; the memory controller's
# keep-out takes x 1,586.88 to 4,600.64 and y 1,225.82 to 2,263.74

[[goal]]
figure = "die_area_um2"
max    = 10414653
