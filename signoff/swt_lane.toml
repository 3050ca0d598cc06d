# ------------------------------------------------------------------------
# swt_lane.toml  Sign-off configuration of the lane partition
# ------------------------------------------------------------------------

include = ["signoff/swt_lane.limits.toml", "signoff/swt_lane_common.toml"]

# The routed database after the timing ECO; variant = "base" names the one
# before it, whose parasitics the ECO reads.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/swt_lane/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/swt_lane/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/swt_lane/$variant/6_filled.gds"

# The GDS carries metal and active fill (flow/lib/fill.py), so the kit's
# density rules run too.
[decks]
density = true

