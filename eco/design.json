{
  "top": "fsc_top",
  "files": [
    "build/eco/src/rtl/fsc_sync.v",
    "build/eco/src/rtl/fsc_reset_sync.v",
    "build/eco/src/rtl/fsc_clock_gate.v",
    "build/eco/src/rtl/fsc_hist_ram.v",
    "build/eco/src/rtl/slice/fsc_lag_max.v",
    "build/eco/src/rtl/slice/fsc_popcount.v",
    "build/eco/src/rtl/slice/fsc_sign_corr.v",
    "build/eco/src/rtl/slice/fsc_slice.v",
    "build/eco/src/rtl/slice/fsc_slice_history.v",
    "build/eco/src/rtl/slice/fsc_slice_lag.v",
    "build/eco/src/rtl/slice/fsc_square.v",
    "build/eco/src/rtl/peak/fsc_cordic.v",
    "build/eco/src/rtl/peak/fsc_divider.v",
    "build/eco/src/rtl/peak/fsc_frame_tracker.v",
    "build/eco/src/rtl/peak/fsc_interp.v",
    "build/eco/src/rtl/peak/fsc_measure.v",
    "build/eco/src/rtl/peak/fsc_peak.v",
    "build/eco/src/rtl/peak/fsc_power.v",
    "build/eco/src/rtl/peak/fsc_recorr.v",
    "build/eco/src/rtl/peak/fsc_result_slots.v",
    "build/eco/src/rtl/peak/fsc_seed_format.v",
    "build/eco/src/rtl/peak/fsc_valid_map.v",
    "build/eco/src/rtl/peak/fsc_window.v",
    "build/eco/src/rtl/top/fsc_config_regs.v",
    "build/eco/src/rtl/top/fsc_frame_counter.v",
    "build/eco/src/rtl/top/fsc_peak_side.v",
    "build/eco/src/rtl/top/fsc_revision.v",
    "build/eco/src/rtl/top/fsc_ring_node.v",
    "build/eco/src/rtl/top/fsc_ring_port.v",
    "build/eco/src/rtl/top/fsc_seed_out.v",
    "build/eco/src/rtl/top/fsc_slice_side.v",
    "build/eco/src/rtl/top/fsc_stream_stage.v",
    "build/eco/src/rtl/fsc_top.v"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsc_tb",
    "files": [
      "build/eco/src/tb/fsc_tb.sv"
    ],
    "inc": [
      "build/eco/src/rtl"
    ],
    "data": [
      "build/eco/src/tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=boundaries +cases=build/eco/src/tests/cases/",
      "+test=gaps +cases=build/eco/src/tests/cases/",
      "+test=frame_edge +cases=build/eco/src/tests/cases/",
      "+test=disable +cases=build/eco/src/tests/cases/",
      "+test=resets +cases=build/eco/src/tests/cases/",
      "+test=frame300 +cases=build/eco/src/tests/cases/",
      "+test=after_reset +cases=build/eco/src/tests/cases/",
      "+test=skew +cases=build/eco/src/tests/cases/",
      "+test=ring +cases=build/eco/src/tests/cases/",
      "+test=false_peak +cases=build/eco/src/tests/cases/",
      "+test=mixed +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/fsc_model.py",
  "macros": [
    "fakeram_256x128",
    "fsc_slice",
    "fsc_peak"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fsc_top_func.sdc"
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
