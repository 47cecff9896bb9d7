{
  "top": "saltation",
  "files": [
    "rtl/ahb_access.v",
    "rtl/ahb_slave.v",
    "rtl/aligned_output.v",
    "rtl/bank_stream.v",
    "rtl/clock_gate.v",
    "rtl/core_access.v",
    "rtl/corr_lane.v",
    "rtl/correlator.v",
    "rtl/fit_divider.v",
    "rtl/fraction_divider.v",
    "rtl/ingest.v",
    "rtl/map_fitter.v",
    "rtl/map_output.v",
    "rtl/meas_reader.v",
    "rtl/peak_finder.v",
    "rtl/raw_read_mux.v",
    "rtl/ref_reader.v",
    "rtl/resampler.v",
    "rtl/reset_sync.v",
    "rtl/reset_sync_both.v",
    "rtl/saltation.v",
    "rtl/sequencer.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x64.v",
    "rtl/sync_bit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saltation_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/saltation_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=framing",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_reset +seed=3",
      "+test=fullscale",
      "+test=snapshot",
      "+test=ref_write_reset",
      "+test=crossing_sweep",
      "+test=lag_sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/saltation_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}