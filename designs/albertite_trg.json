{
  "top": "albertite_trg",
  "files": [
    "rtl/trg_clock_gate.sv",
    "rtl/trg_hilbert_window.sv",
    "rtl/trg_hilbert_mac.sv",
    "rtl/trg_envelope.sv",
    "rtl/trg_peak_follower.sv",
    "rtl/trg_hysteresis.sv",
    "rtl/trg_fraction_divider.sv",
    "rtl/trg_channel.sv",
    "rtl/trg_axi_slave.sv",
    "rtl/trg_clock_div.sv",
    "rtl/trg_commit_pipe.sv",
    "rtl/trg_deskew.sv",
    "rtl/trg_input_stage.sv",
    "rtl/trg_mbist.sv",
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
    "rtl/albertite_trg.sv"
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
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "albertite_trg_tb",
    "files": [
      "tb/albertite_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=traffic +mode=workload +revision=3",
      "+case=traffic +rate=3 +revision=3",
      "+case=gaps +rate=burst +revision=3",
      "+case=thresholds +revision=3 +then=deskew",
      "+case=core_reset +revision=3",
      "+case=core_reset +rate=burst +revision=3 +then=triggered",
      "+case=axi_reset +rate=burst +revision=3 +then=deskew",
      "+case=coef +revision=3 +then=triggered",
      "+case=coef +rate=3 +revision=3 +then=triggered",
      "+case=tracker +rate=3 +revision=3 +then=deskew",
      "+case=mbist_faults +mbist_fault0=sa0 +mbist_addr0=141 +mbist_bit0=44 +mbist_fault1=sa1 +mbist_addr1=18 +mbist_bit1=30 +mbist_width1=4 +mbist_fault2=tf_fall +mbist_addr2=92 +mbist_bit2=61 +mbist_fault3=adf +mbist_addr3=63 +mbist_word3=190 +revision=3",
      "+case=mbist_coupling +mbist_fault1=cfw +mbist_addr1=117 +mbist_bit1=22 +mbist_edge1=rise +mbist_effect1=1 +revision=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "trg_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/albertite_trg.func.sdc",
      "constraints/albertite_trg.shift.sdc"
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
