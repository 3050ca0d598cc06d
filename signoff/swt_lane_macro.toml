# ------------------------------------------------------------------------
# swt_lane_macro.toml  Lane sign-off as the top's macro
# ------------------------------------------------------------------------

# Every check of the lane's own configuration on the same filled GDS, but
# the kit's density rules. Those are chip-level rules: the lane leaves
# TopMetal2 to the top, so they are judged on the top's GDS, where the
# lane's fill counts. The top names this run's report for its lane macro.
include = ["signoff/swt_lane.limits.toml", "signoff/swt_lane_common.toml"]

[files]
synth = "build/flow/results/ihp-sg13g2/swt_lane/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/swt_lane/eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/swt_lane/eco/6_filled.gds"
