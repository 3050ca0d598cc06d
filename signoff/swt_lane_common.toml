# ------------------------------------------------------------------------
# swt_lane_common.toml  Lane settings shared by its two configurations
# ------------------------------------------------------------------------

design = "designs/swt_lane.json"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/swt_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/swt_lane.sdc"]

# ------------------------------------------------------------------------
# Port budgets, shared with the top's transport registers
# ------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
against   = "mean"

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

# ------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 1466.88
max    = 1466.88

[[goal]]
figure = "die_height_um"
min    = 997.92
max    = 997.92
