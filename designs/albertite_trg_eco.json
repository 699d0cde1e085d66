{
  "top": "albertite_trg",
  "files": [
    "build/albertite_trg_eco/rtl/trg_clock_gate.sv",
    "build/albertite_trg_eco/rtl/trg_hilbert_window.sv",
    "build/albertite_trg_eco/rtl/trg_hilbert_mac.sv",
    "build/albertite_trg_eco/rtl/trg_envelope.sv",
    "build/albertite_trg_eco/rtl/trg_peak_follower.sv",
    "build/albertite_trg_eco/rtl/trg_hysteresis.sv",
    "build/albertite_trg_eco/rtl/trg_fraction_divider.sv",
    "build/albertite_trg_eco/rtl/trg_channel.sv",
    "build/albertite_trg_eco/rtl/trg_axi_slave.sv",
    "build/albertite_trg_eco/rtl/trg_clock_div.sv",
    "build/albertite_trg_eco/rtl/trg_commit_pipe.sv",
    "build/albertite_trg_eco/rtl/trg_deskew.sv",
    "build/albertite_trg_eco/rtl/trg_input_stage.sv",
    "build/albertite_trg_eco/rtl/trg_mbist.sv",
    "build/albertite_trg_eco/rtl/trg_qualifier.sv",
    "build/albertite_trg_eco/rtl/trg_record_ram.sv",
    "build/albertite_trg_eco/rtl/trg_record_writer.sv",
    "build/albertite_trg_eco/rtl/trg_register_file.sv",
    "build/albertite_trg_eco/rtl/trg_reset_release.sv",
    "build/albertite_trg_eco/rtl/trg_reset_sync.sv",
    "build/albertite_trg_eco/rtl/trg_sample_counter.sv",
    "build/albertite_trg_eco/rtl/trg_spine_channel.sv",
    "build/albertite_trg_eco/rtl/trg_tracker.sv",
    "build/albertite_trg_eco/rtl/trg_trigger.sv",
    "build/albertite_trg_eco/rtl/albertite_trg.sv"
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
      "+case=traffic +mode=workload +revision=1",
      "+case=traffic +rate=3 +revision=1",
      "+case=gaps +rate=burst +revision=1",
      "+case=thresholds +revision=1 +then=deskew",
      "+case=core_reset +revision=1",
      "+case=core_reset +rate=burst +revision=1 +then=triggered",
      "+case=axi_reset +rate=burst +revision=1 +then=deskew",
      "+case=coef +revision=1 +then=triggered",
      "+case=coef +rate=3 +revision=1 +then=triggered",
      "+case=tracker +rate=3 +revision=1 +then=deskew",
      "+case=mbist_faults +mbist_fault0=sa0 +mbist_addr0=141 +mbist_bit0=44 +mbist_fault1=sa1 +mbist_addr1=18 +mbist_bit1=30 +mbist_width1=4 +mbist_fault2=tf_fall +mbist_addr2=92 +mbist_bit2=61 +mbist_fault3=adf +mbist_addr3=63 +mbist_word3=190 +revision=1",
      "+case=mbist_coupling +mbist_fault1=cfw +mbist_addr1=117 +mbist_bit1=22 +mbist_edge1=rise +mbist_effect1=1 +revision=1"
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
