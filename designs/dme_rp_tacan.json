{
  "top": "dme_rp",
  "files": [
    "rtl/dme_rev_tacan_pkg.sv",
    "rtl/dme_pkg.sv",
    "rtl/dme_sync.sv",
    "rtl/dme_reset_sync.sv",
    "rtl/dme_clock_gate.sv",
    "rtl/dme_sram_256x32.sv",
    "rtl/dme_timebase.sv",
    "rtl/dme_ingress.sv",
    "rtl/dme_sample_window.sv",
    "rtl/dme_matched_filter.sv",
    "rtl/dme_envelope.sv",
    "rtl/dme_edge_timer.sv",
    "rtl/dme_burst_detect.sv",
    "rtl/dme_pair_decoder.sv",
    "rtl/dme_tracker.sv",
    "rtl/dme_tile_regs.sv",
    "rtl/dme_tile.sv",
    "rtl/dme_hist_bank.sv",
    "rtl/dme_assoc.sv",
    "rtl/dme_log.sv",
    "rtl/dme_bearing_phase.sv",
    "rtl/dme_bearing_cordic.sv",
    "rtl/dme_bearing_sums.sv",
    "rtl/dme_event_stage.sv",
    "rtl/dme_bearing.sv",
    "rtl/dme_report_arb.sv",
    "rtl/dme_reg_port.sv",
    "rtl/dme_regs.sv",
    "rtl/dme_rp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dme_rp_tb",
    "files": [
      "tb/dme_rp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=tacan",
      "+test=ready +revision=tacan",
      "+test=reset_core +revision=tacan",
      "+test=reset_reg,channel_move +revision=tacan",
      "+test=range +revision=tacan",
      "+test=gating,sync_straddle,sync_repeat +revision=tacan",
      "+test=histogram +revision=tacan",
      "+test=log_pages +revision=tacan",
      "+test=tracker,report_stall,bearing_stall +revision=tacan",
      "+test=bearing_x +revision=tacan",
      "+test=bearing_y +revision=tacan",
      "+test=bearing_reset +revision=tacan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dme_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_assoc_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
