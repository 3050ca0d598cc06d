# ------------------------------------------------------------------------
# swt_top.toml  Sign-off configuration of the top level
# ------------------------------------------------------------------------

include = "signoff/swt_top.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/swt_top/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/swt_top/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/swt_top/base/6_final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/swt_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swt_top.sdc"]

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "swt_lane"
lef  = "build/flow/swt_lane/views/swt_lane.lef"
gds  = "build/flow/results/ihp-sg13g2/swt_lane/base/6_final.gds"
lib  = { slow = "build/flow/swt_lane/views/swt_lane_slow.lib", typical = "build/flow/swt_lane/views/swt_lane_typ.lib", fast = "build/flow/swt_lane/views/swt_lane_fast.lib" }

# ------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside pins, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so both resets reach the flops directly"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_ring*commit_req*", "*u_ring*status_req*", "*u_config*commit_ack*", "*u_config*status_ack*"]
reason = "commit and status handshakes between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from   = ["*u_ring*shadow_*", "*u_config*hold_*"]
reason = "shadow set and status words, held stable until the synchronized request takes them"

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's four chains after global placement"
