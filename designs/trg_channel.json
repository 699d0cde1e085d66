{
  "top": "trg_channel",
  "files": [
    "rtl/trg_clock_gate.sv",
    "rtl/trg_hilbert_window.sv",
    "rtl/trg_hilbert_mac.sv",
    "rtl/trg_envelope.sv",
    "rtl/trg_peak_follower.sv",
    "rtl/trg_hysteresis.sv",
    "rtl/trg_fraction_divider.sv",
    "rtl/trg_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.111,
      "target_ns": 7.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "albertite_trg_tb",
    "files": [
      "rtl/trg_axi_slave.sv",
      "rtl/trg_clock_div.sv",
      "rtl/trg_commit_pipe.sv",
      "rtl/trg_deskew.sv",
      "rtl/trg_input_stage.sv",
      "rtl/trg_qualifier.sv",
      "rtl/trg_record_ram.sv",
      "rtl/trg_record_writer.sv",
      "rtl/trg_register_file.sv",
      "rtl/trg_reset_release.sv",
      "rtl/trg_reset_sync.sv",
      "rtl/trg_sample_counter.sv",
      "rtl/trg_spine_channel.sv",
      "rtl/trg_tracker.sv",
      "rtl/trg_trigger.sv",
      "rtl/albertite_trg.sv",
      "tb/albertite_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_channel0",
    "plusargs": [
      "+case=traffic +mode=workload +revision=3",
      "+case=traffic +rate=3 +revision=3",
      "+case=gaps +rate=burst +revision=3",
      "+case=thresholds +revision=3",
      "+case=core_reset +revision=3",
      "+case=core_reset +rate=burst +revision=3",
      "+case=axi_reset +rate=burst +revision=3",
      "+case=coef +revision=3",
      "+case=coef +rate=3 +revision=3",
      "+case=tracker +rate=3 +revision=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trg_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trg_channel.func.sdc",
      "constraints/trg_channel.shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
