{
  "top": "pag",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_sp_256x128.v",
    "rtl/sram_sp_128x64.v",
    "rtl/crc32_32.v",
    "rtl/crc32_128.v",
    "rtl/sbuf_bank.v",
    "rtl/desc_bank.v",
    "rtl/wr_xbar.v",
    "rtl/rd_xbar.v",
    "rtl/chan_port.v",
    "rtl/mbist_ctrl.v",
    "rtl/mbist_tdr.v",
    "rtl/wl_tracker.v",
    "rtl/intake.v",
    "rtl/slot_mgr.v",
    "rtl/desc_store.v",
    "rtl/prog_seq.v",
    "rtl/cfg_status.v",
    "rtl/pag.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pag_tb",
    "files": [
      "tb/pag_tb_pkg.sv",
      "tb/pag_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=virus",
      "+test=errors",
      "+test=protocol",
      "+test=config",
      "+test=backpressure",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault +ram_stuck_addr=77 +ram_stuck_bit=5",
      "+test=turn",
      "+test=fill +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "refmodel/pag_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pag_func.sdc"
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
