# ------------------------------------------------------------------------
# swt_lane_macro.toml  Lane layout as the top's macro
# ------------------------------------------------------------------------

# The lane's own drc and lvs on its filled GDS, without the kit's density
# rules. Those are chip-level rules: the lane leaves TopMetal2 to the top,
# so they are judged on the top's GDS, where the lane's fill counts. The
# top names this run's report as the proof that the lane's layout is clean.
include = "signoff/swt_lane.limits.toml"
design  = "designs/swt_lane.json"

[files]
synth = "build/flow/results/ihp-sg13g2/swt_lane/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/swt_lane/eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/swt_lane/eco/6_filled.gds"

[[mode]]
name = "func"
sdc  = ["constraints/swt_lane.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
