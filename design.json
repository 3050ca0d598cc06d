{
  "top": "swt_top",
  "files": [
    "rtl/swt_pkg.sv",
    "rtl/swt_clock_gate.sv",
    "rtl/swt_sync.sv",
    "rtl/swt_reset_sync.sv",
    "rtl/swt_delay.sv",
    "rtl/swt_bank.sv",
    "rtl/swt_state_path.sv",
    "rtl/swt_products.sv",
    "rtl/swt_kernel.sv",
    "rtl/swt_cordic.sv",
    "rtl/swt_correction.sv",
    "rtl/swt_integrator.sv",
    "rtl/swt_lane.sv",
    "rtl/swt_input_stage.sv",
    "rtl/swt_transport.sv",
    "rtl/swt_sequencer.sv",
    "rtl/swt_merge.sv",
    "rtl/swt_config.sv",
    "rtl/swt_ring_node.sv",
    "rtl/swt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "swt_top_tb",
    "files": ["model/swt_model_pkg.sv", "tb/swt_top_tb_pkg.sv", "tb/swt_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=stalls,fifo_mark +seed=2", "+test=region28 +seed=3", "+test=commit +seed=4",
                 "+test=resets +seed=5", "+test=sessions +seed=6", "+test=errors,frames +seed=7", "+test=fullscale +seed=8",
                 "+test=core_reset,core_reset_commit +seed=9", "+test=ring_reset,ring_reset_copy +seed=10", "+test=silent +seed=11",
                 "+test=packets,disable_cut,enable_gap +seed=12"]
  },
  "spec": "doc/specification.rst",
  "model": "model/swt_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "swt_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/swt_top/config.mk", "sdc": ["constraints/swt_top.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
