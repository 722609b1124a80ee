{
  "top": "ec_thp",
  "files": [
    "rtl/ec_thp_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/id_tie.sv",
    "rtl/csa_3to2.sv",
    "rtl/prefix_adder.sv",
    "rtl/booth_product.sv",
    "rtl/csa_tree.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/thp_step.sv",
    "rtl/thp_precoder.sv",
    "rtl/head_line.sv",
    "rtl/window_aligner.sv",
    "rtl/echo_history.sv",
    "rtl/echo_mac.sv",
    "rtl/tap_lms.sv",
    "rtl/sign_delay.sv",
    "rtl/bw_integrator.sv",
    "rtl/cancel_out.sv",
    "rtl/cfg_cdc.sv",
    "rtl/ahb_regs.sv",
    "rtl/ec_thp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "ec_thp_tb",
    "files": ["model/ec_thp_model.sv", "tb/fakeregfile_64x64.sv", "tb/ahb_checker.sv", "tb/ec_thp_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=gaps", "+test=adapt0", "+test=adapt16", "+test=ahb",
                 "+test=resets", "+test=precoder", "+test=extremes", "+test=resets +seed=2",
                 "+test=ahb +seed=3", "+test=ahb +seed=4 +hclk_ns=5.012",
                 "+test=resets +seed=4 +hclk_ns=4.988"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ec_thp_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ec_thp.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
