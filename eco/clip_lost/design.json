{
  "top": "ec_thp",
  "files": [
    "build/eco_lost/src/rtl/ec_thp_pkg.sv",
    "build/eco_lost/src/rtl/sync_2ff.sv",
    "build/eco_lost/src/rtl/reset_sync.sv",
    "build/eco_lost/src/rtl/clock_gate.sv",
    "build/eco_lost/src/rtl/id_tie.sv",
    "build/eco_lost/src/rtl/csa_3to2.sv",
    "build/eco_lost/src/rtl/prefix_adder.sv",
    "build/eco_lost/src/rtl/booth_product.sv",
    "build/eco_lost/src/rtl/csa_tree.sv",
    "build/eco_lost/src/rtl/sram_2p_64x64.sv",
    "build/eco_lost/src/rtl/thp_step.sv",
    "build/eco_lost/src/rtl/thp_precoder.sv",
    "build/eco_lost/src/rtl/head_line.sv",
    "build/eco_lost/src/rtl/window_aligner.sv",
    "build/eco_lost/src/rtl/echo_history.sv",
    "build/eco_lost/src/rtl/echo_mac.sv",
    "build/eco_lost/src/rtl/tap_lms.sv",
    "build/eco_lost/src/rtl/sign_delay.sv",
    "build/eco_lost/src/rtl/bw_integrator.sv",
    "build/eco_lost/src/rtl/cancel_out.sv",
    "build/eco_lost/src/rtl/cfg_cdc.sv",
    "build/eco_lost/src/rtl/ahb_regs.sv",
    "build/eco_lost/src/rtl/ec_thp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ec_thp_tb",
    "files": [
      "build/eco_lost/src/model/ec_thp_model.sv",
      "build/eco_lost/src/tb/fakeregfile_64x64.sv",
      "build/eco_lost/src/tb/ahb_checker.sv",
      "build/eco_lost/src/tb/ec_thp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=adapt0",
      "+test=adapt16",
      "+test=ahb",
      "+test=resets",
      "+test=precoder",
      "+test=extremes",
      "+test=resets +seed=2",
      "+test=ahb +seed=3",
      "+test=ahb +seed=4 +hclk_ns=5.012",
      "+test=resets +seed=4 +hclk_ns=4.988"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_lost/src/model/ec_thp_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco_lost/src/flow/config.mk",
    "sdc": [
      "build/eco_lost/src/constraints/ec_thp.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
