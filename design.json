{
  "top": "fmp",
  "files": [
    "rtl/fmp_pkg.sv",
    "rtl/fmp_sram_256x256.sv",
    "rtl/fmp_sram_256x128.sv",
    "rtl/fmp_sram_256x64.sv",
    "rtl/fmp_sram_256x32.sv",
    "rtl/fmp_sram_64x256.sv",
    "rtl/fmp_clock_gate.sv",
    "rtl/fmp_sync.sv",
    "rtl/fmp_reset_sync.sv",
    "rtl/fmp_bank_port.sv",
    "rtl/fmp_miss_rx.sv",
    "rtl/fmp_park_writer.sv",
    "rtl/fmp_cell_alloc.sv",
    "rtl/fmp_ovf_cam.sv",
    "rtl/fmp_aging.sv",
    "rtl/fmp_lookup.sv",
    "rtl/fmp_replay.sv",
    "rtl/fmp_upcall.sv",
    "rtl/fmp_regs.sv",
    "rtl/fmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fmp_tb",
    "files": [
      "tb/fmp_tb_pkg.sv",
      "tb/fmp_model.sv",
      "tb/fmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=workload +seed=3",
      "+test=workload +seed=4",
      "+test=workload +seed=5",
      "+test=core_reset +seed=1",
      "+test=apb_reset,scan_order +seed=1",
      "+test=multicell,install_timing,upcall_reuse +seed=1",
      "+test=one_way,cam,write_buffer +seed=1",
      "+test=round_end,restart,drained_hold +seed=1",
      "+test=fill,rule_removed,aging,stress +seed=1",
      "+test=drop_once,scan_progress,held_beat,one_bank_cells,kept_cells +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fmp_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_park_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
