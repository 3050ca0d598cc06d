# ------------------------------------------------------------------------
# swt_lane.limits.toml  Sign-off limits of the lane partition
# ------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 36000                       # twice the lane estimate of 18,000

[limits]
ir_drop_pct = 1.0                   # lane share of the 3% per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.225]

# ------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------
# 1,466.88 x 997.92 um, 52 % utilization at the floorplan

[[goal]]
figure = "die_area_um2"
max    = 1463829
