{
  "top": "itd",
  "files": [
    "rtl/itd_pkg.sv",
    "rtl/acs_array.sv",
    "rtl/adc_fifo.sv",
    "rtl/beat_fifo.sv",
    "rtl/beat_handover.sv",
    "rtl/beat_port.sv",
    "rtl/branch_metrics.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/command_parser.sv",
    "rtl/det_reset_align.sv",
    "rtl/detect_estimates.sv",
    "rtl/detect_release.sv",
    "rtl/detect_sequencer.sv",
    "rtl/ingest.sv",
    "rtl/ingest_framer.sv",
    "rtl/itd.sv",
    "rtl/llr_bank_arbiter.sv",
    "rtl/llr_store.sv",
    "rtl/llr_unit.sv",
    "rtl/llr_writer_queue.sv",
    "rtl/offset_smoother.sv",
    "rtl/output_reader.sv",
    "rtl/output_stage.sv",
    "rtl/output_token_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_arbiter.sv",
    "rtl/sample_buffer.sv",
    "rtl/sample_word_address.sv",
    "rtl/sample_word_residue.sv",
    "rtl/segment_statistic.sv",
    "rtl/smoother_costs.sv",
    "rtl/smoother_estimate.sv",
    "rtl/smoother_step.sv",
    "rtl/sync_cell.sv",
    "rtl/target_levels.sv",
    "rtl/trellis_engine.sv",
    "rtl/wb_pipe.sv",
    "rtl/wb_stage.sv",
    "rtl/window_fetch.sv",
    "rtl/window_store.sv",
    "rtl/word_stream.sv"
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
      "tests/tb/itd_tb.sv"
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