# ------------------------------------------------------------------------
# swt_lane.toml  Sign-off configuration of the lane partition
# ------------------------------------------------------------------------

include = "signoff/swt_lane.limits.toml"
design  = "designs/swt_lane.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
