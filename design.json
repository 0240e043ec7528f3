{
  "top": "pcc",
  "files": [
    "rtl/pcc.v",
    "rtl/pcc_axi_regs.v",
    "rtl/pcc_canceller.v",
    "rtl/pcc_cdc_handshake.v",
    "rtl/pcc_centroid.v",
    "rtl/pcc_clock_gate.v",
    "rtl/pcc_clock_mux.v",
    "rtl/pcc_clock_mux2.v",
    "rtl/pcc_clock_or.v",
    "rtl/pcc_composite_in.v",
    "rtl/pcc_core_regs.v",
    "rtl/pcc_delay_buffer.v",
    "rtl/pcc_filter.v",
    "rtl/pcc_filter_lane.v",
    "rtl/pcc_lms.v",
    "rtl/pcc_lms_mac.v",
    "rtl/pcc_mult.v",
    "rtl/pcc_phase_acc.v",
    "rtl/pcc_ref_ingest.v",
    "rtl/pcc_resampler.v",
    "rtl/pcc_reset_sync.v",
    "rtl/pcc_revision.v",
    "rtl/pcc_sram_512x32.v",
    "rtl/pcc_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_b",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "aclk",
      "period_ns": 26.667,
      "target_ns": 26.667
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_tb",
    "files": [
      "tb/pcc_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=mode_b +case=mode_b +seed=2",
      "+test=cases +cases=resampler_r2,resampler_r5,bank_swap_r1,starved_queue,lms_r3,saturation,centroid_zero,centroid_small,drift_r7,recentre",
      "+test=overrun +case=resampler_r2",
      "+test=resets +case=resampler_r2 +seed=3",
      "+test=axi,flags",
      "+test=commits",
      "+test=recentre",
      "+test=switch +case=resampler_r5 +seed=4",
      "+test=settings_latency,revoke_order,close_samples,starved_burst,gap_setting_burst",
      "+test=axi_reset_crossing,core_reset_crossing,idle_recompute,delay_block_start,clock_b_stopped,late_pass_burst,commit_gap_burst",
      "+test=abandon_gap_burst,group_gap_burst"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pcc_func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
