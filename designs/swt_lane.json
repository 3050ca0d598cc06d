{
  "top": "swt_lane",
  "files": [
    "rtl/swt_pkg.sv",
    "rtl/swt_clock_gate.sv",
    "rtl/swt_delay.sv",
    "rtl/swt_bank.sv",
    "rtl/swt_state_path.sv",
    "rtl/swt_products.sv",
    "rtl/swt_kernel.sv",
    "rtl/swt_cordic.sv",
    "rtl/swt_correction.sv",
    "rtl/swt_integrator.sv",
    "rtl/swt_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "swt_lane_tb",
    "files": ["model/swt_model_pkg.sv", "tb/swt_lane_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=lines8", "+test=lines64", "+test=region28", "+test=fullscale",
                 "+test=sessions", "+test=config", "+test=saturate", "+test=reset", "+test=short +seed=3",
                 "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/swt_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/swt_lane/config.mk", "sdc": ["constraints/swt_lane.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
