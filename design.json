{
  "top": "granadilla_rab",
  "files": [
    "rtl/rab_pkg.sv",
    "rtl/granadilla_rab.sv",
    "rtl/rab_bank_array.sv",
    "rtl/rab_bank_sram.sv",
    "rtl/rab_bypass.sv",
    "rtl/rab_clock_gate.sv",
    "rtl/rab_config.sv",
    "rtl/rab_context_table.sv",
    "rtl/rab_drain_buffer.sv",
    "rtl/rab_drain_gather.sv",
    "rtl/rab_drain_port.sv",
    "rtl/rab_drain_sched.sv",
    "rtl/rab_ingress_port.sv",
    "rtl/rab_iso_clamp.sv",
    "rtl/rab_pdu_tracker.sv",
    "rtl/rab_pm_if.sv",
    "rtl/rab_power_ctrl.sv",
    "rtl/rab_reset_sync.sv",
    "rtl/rab_scanner.sv",
    "rtl/rab_switched.sv",
    "rtl/rab_sync.sv",
    "rtl/rab_valid_sram.sv",
    "rtl/rab_valid_store.sv",
    "rtl/rab_write_path.sv"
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
      "tb/rab_tb_pkg.sv",
      "tb/granadilla_rab_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "tb/rab_tb_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/macros/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/macros/fakeregfile_128x64.sv"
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
