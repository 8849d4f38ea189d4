{
  "top": "granadilla_rab",
  "files": [
    "build/eco/src/rtl/rab_pkg.sv",
    "build/eco/src/rtl/granadilla_rab.sv",
    "build/eco/src/rtl/rab_bank_array.sv",
    "build/eco/src/rtl/rab_bank_sram.sv",
    "build/eco/src/rtl/rab_bypass.sv",
    "build/eco/src/rtl/rab_clock_gate.sv",
    "build/eco/src/rtl/rab_config.sv",
    "build/eco/src/rtl/rab_context_table.sv",
    "build/eco/src/rtl/rab_drain_buffer.sv",
    "build/eco/src/rtl/rab_drain_gather.sv",
    "build/eco/src/rtl/rab_drain_port.sv",
    "build/eco/src/rtl/rab_drain_sched.sv",
    "build/eco/src/rtl/rab_ingress_port.sv",
    "build/eco/src/rtl/rab_iso_clamp.sv",
    "build/eco/src/rtl/rab_pdu_tracker.sv",
    "build/eco/src/rtl/rab_pm_if.sv",
    "build/eco/src/rtl/rab_power_ctrl.sv",
    "build/eco/src/rtl/rab_reset_sync.sv",
    "build/eco/src/rtl/rab_scanner.sv",
    "build/eco/src/rtl/rab_switched.sv",
    "build/eco/src/rtl/rab_sync.sv",
    "build/eco/src/rtl/rab_valid_sram.sv",
    "build/eco/src/rtl/rab_valid_store.sv",
    "build/eco/src/rtl/rab_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_pm",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pm_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "granadilla_rab_tb",
    "files": [
      "build/eco/src/tb/rab_tb_pkg.sv",
      "build/eco/src/tb/granadilla_rab_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=power",
      "+test=reset_core",
      "+test=reset_pm",
      "+test=reset_both",
      "+test=config",
      "+test=limits",
      "+test=directed",
      "+test=stream",
      "+test=id,restored,late_answer,malformed_power,off_reads,same_cycle,head_positions,end_restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/rab_tb_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "build/eco/src/rtl/macros/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "build/eco/src/rtl/macros/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/granadilla_rab.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
