{
  "top": "mauchline_rx",
  "files": [
    "rtl/rx_pkg.sv",
    "rtl/capture_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/code_store.sv",
    "rtl/control_unit.sv",
    "rtl/core_registers.sv",
    "rtl/correlator.sv",
    "rtl/correlator_lane.sv",
    "rtl/despreader.sv",
    "rtl/discriminator.sv",
    "rtl/farrow_resampler.sv",
    "rtl/loop_filter.sv",
    "rtl/magnitude_estimate.sv",
    "rtl/mauchline_rx.sv",
    "rtl/mbist_controller.sv",
    "rtl/pad_in.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/peak_detector.sv",
    "rtl/raw_buffer.sv",
    "rtl/refinement_unit.sv",
    "rtl/register_bridge.sv",
    "rtl/replica_bank.sv",
    "rtl/report_fifo.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_receiver.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_transmitter.sv",
    "rtl/rx_core.sv",
    "rtl/sample_fetch.sv",
    "rtl/sample_window.sv",
    "rtl/scan_tail.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_sample",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mauchline_rx_tb",
    "files": [
      "tb/memory_fault_pkg.sv",
      "tb/rx_model_pkg.sv",
      "tb/scene_pkg.sv",
      "tb/ring_host.sv",
      "tb/sample_source.sv",
      "tb/mauchline_rx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=doppler",
      "+test=errors",
      "+test=reset_pin",
      "+test=reset_soft",
      "+test=reset_sweep",
      "+test=shift",
      "+test=mbist",
      "+test=silence"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rx_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypothesis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
