{
  "top": "fsc_slice",
  "files": [
    "rtl/fsc_clock_gate.v",
    "rtl/fsc_hist_ram.v",
    "rtl/slice/fsc_lag_max.v",
    "rtl/slice/fsc_popcount.v",
    "rtl/slice/fsc_sign_corr.v",
    "rtl/slice/fsc_slice.v",
    "rtl/slice/fsc_slice_history.v",
    "rtl/slice/fsc_slice_lag.v",
    "rtl/slice/fsc_square.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fsc_tb",
    "files": [
      "rtl/fsc_sync.v",
      "rtl/fsc_reset_sync.v",
      "rtl/peak/fsc_cordic.v",
      "rtl/peak/fsc_divider.v",
      "rtl/peak/fsc_frame_tracker.v",
      "rtl/peak/fsc_interp.v",
      "rtl/peak/fsc_measure.v",
      "rtl/peak/fsc_peak.v",
      "rtl/peak/fsc_power.v",
      "rtl/peak/fsc_recorr.v",
      "rtl/peak/fsc_result_slots.v",
      "rtl/peak/fsc_seed_format.v",
      "rtl/peak/fsc_valid_map.v",
      "rtl/peak/fsc_window.v",
      "rtl/top/fsc_config_regs.v",
      "rtl/top/fsc_frame_counter.v",
      "rtl/top/fsc_peak_side.v",
      "rtl/top/fsc_revision.v",
      "rtl/top/fsc_ring_node.v",
      "rtl/top/fsc_ring_port.v",
      "rtl/top/fsc_seed_out.v",
      "rtl/top/fsc_slice_side.v",
      "rtl/top/fsc_stream_stage.v",
      "rtl/fsc_top.v",
      "tb/fsc_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=boundaries",
      "+test=gaps",
      "+test=frame_edge",
      "+test=disable",
      "+test=resets",
      "+test=frame300",
      "+test=after_reset",
      "+test=skew",
      "+test=ring",
      "+test=false_peak,history_steady,history_gap",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fsc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
