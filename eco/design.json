{
  "top": "itd",
  "files": [
    "build/eco/src/rtl/itd_pkg.sv",
    "build/eco/src/rtl/acs_array.sv",
    "build/eco/src/rtl/adc_fifo.sv",
    "build/eco/src/rtl/beat_fifo.sv",
    "build/eco/src/rtl/beat_handover.sv",
    "build/eco/src/rtl/beat_port.sv",
    "build/eco/src/rtl/branch_metrics.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/command_parser.sv",
    "build/eco/src/rtl/det_reset_align.sv",
    "build/eco/src/rtl/detect_estimates.sv",
    "build/eco/src/rtl/detect_release.sv",
    "build/eco/src/rtl/detect_sequencer.sv",
    "build/eco/src/rtl/ingest.sv",
    "build/eco/src/rtl/ingest_framer.sv",
    "build/eco/src/rtl/itd.sv",
    "build/eco/src/rtl/llr_bank_arbiter.sv",
    "build/eco/src/rtl/llr_store.sv",
    "build/eco/src/rtl/llr_unit.sv",
    "build/eco/src/rtl/llr_writer_queue.sv",
    "build/eco/src/rtl/offset_smoother.sv",
    "build/eco/src/rtl/output_reader.sv",
    "build/eco/src/rtl/output_stage.sv",
    "build/eco/src/rtl/output_token_queue.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sample_arbiter.sv",
    "build/eco/src/rtl/sample_buffer.sv",
    "build/eco/src/rtl/sample_word_address.sv",
    "build/eco/src/rtl/sample_word_residue.sv",
    "build/eco/src/rtl/segment_statistic.sv",
    "build/eco/src/rtl/smoother_costs.sv",
    "build/eco/src/rtl/smoother_estimate.sv",
    "build/eco/src/rtl/smoother_step.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/target_levels.sv",
    "build/eco/src/rtl/trellis_engine.sv",
    "build/eco/src/rtl/wb_pipe.sv",
    "build/eco/src/rtl/wb_stage.sv",
    "build/eco/src/rtl/window_fetch.sv",
    "build/eco/src/rtl/window_store.sv",
    "build/eco/src/rtl/word_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "det_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "adc_clk",
      "period_ns": 2.2857,
      "target_ns": 2.2857
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "det_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "itd_tb",
    "files": [
      "build/eco/src/tests/tb/itd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=detector_period",
      "+test=backpressure",
      "+test=config_midstream",
      "+test=iteration_switch",
      "+test=one_iteration",
      "+test=reset_adc",
      "+test=reset_det",
      "+test=reset_fab",
      "+test=resync_limits",
      "+test=token_queue",
      "+test=reset_overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/itd_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
