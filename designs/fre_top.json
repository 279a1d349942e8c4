{
  "top": "fre_top",
  "files": [
    "rtl/fre_pkg.sv",
    "rtl/fre_lane_pkg.sv",
    "rtl/fre_sync.sv",
    "rtl/fre_reset_sync.sv",
    "rtl/fre_clock_gate.sv",
    "rtl/fre_cdc_sender.sv",
    "rtl/fre_cdc_receiver.sv",
    "rtl/fre_ahb_core.sv",
    "rtl/fre_ahb_regs.sv",
    "rtl/fre_ahb.sv",
    "rtl/fre_counters.sv",
    "rtl/fre_divider.sv",
    "rtl/fre_lane_stage.sv",
    "rtl/fre_lfsr.sv",
    "rtl/fre_drop_test.sv",
    "rtl/fre_epoch.sv",
    "rtl/fre_fifo.sv",
    "rtl/fre_hist_bin.sv",
    "rtl/fre_hist.sv",
    "rtl/fre_ager.sv",
    "rtl/fre_inflight.sv",
    "rtl/fre_lane_issue.sv",
    "rtl/fre_rate_update.sv",
    "rtl/fre_recip.sv",
    "rtl/fre_sram_256x64.sv",
    "rtl/fre_sram_channel.sv",
    "rtl/fre_lane.sv",
    "rtl/fre_params.sv",
    "rtl/fre_probe_route.sv",
    "rtl/fre_slice.sv",
    "rtl/fre_spine_skid.sv",
    "rtl/fre_spine.sv",
    "rtl/fre_timestamp.sv",
    "rtl/fre_top_slice_stage.sv",
    "rtl/fre_waterfill_merge.sv",
    "rtl/fre_waterfill.sv",
    "rtl/fre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "fre_tb",
    "files": [
      "model/fre_model_pkg.sv",
      "tb/models/fakeram_256x64.v",
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
      "tb/fre_tb_pkg.sv",
      "tb/fre_ahb_master.sv",
      "tb/fre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_flow",
      "+test=shared_index",
      "+test=waterfill",
      "+test=fair_switch",
      "+test=config",
      "+test=probe",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fre_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": {
    "figure": "bench_slice_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
