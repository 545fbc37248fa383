{
  "top": "nlec_top",
  "files": [
    "rtl/nlec_pkg.sv",
    "rtl/nlec_clock_gate.sv",
    "rtl/nlec_sync.sv",
    "rtl/nlec_reset_sync.sv",
    "rtl/nlec_sync_bypass.sv",
    "rtl/nlec_sram_2p256x32.sv",
    "rtl/nlec_window.sv",
    "rtl/nlec_term_gen.sv",
    "rtl/nlec_active_list.sv",
    "rtl/nlec_mac_lane.sv",
    "rtl/nlec_lms.sv",
    "rtl/nlec_adder_tree.sv",
    "rtl/nlec_sequencer.sv",
    "rtl/nlec_cfg_slave.sv",
    "rtl/nlec_port.sv",
    "rtl/nlec_booth_multiplier.sv",
    "rtl/nlec_port_regs.sv",
    "rtl/nlec_scan_stage.sv",
    "rtl/nlec_ahb_slave.sv",
    "rtl/nlec_regs.sv",
    "rtl/nlec_term_enum.sv",
    "rtl/nlec_score_window.sv",
    "rtl/nlec_score_lane.sv",
    "rtl/nlec_sram_1p256x64.sv",
    "rtl/nlec_scorer.sv",
    "rtl/nlec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "fclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nlec_tb",
    "files": [
      "tb/nlec_tb_pkg.sv",
      "tb/nlec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +turn=26",
      "+test=lag3 +turn=18",
      "+test=lag8 +turn=90",
      "+test=newword +turn=34",
      "+test=retire +turn=22",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset,saturated",
      "+test=both_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=both_resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=corner",
      "+test=scorer"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nlec_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "nlec_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nlec_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
