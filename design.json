{
  "top": "pascoite_ntb",
  "files": [
    "rtl/ntb_pkg.sv",
    "rtl/ntb_sync_bit.sv",
    "rtl/ntb_sync_bus.sv",
    "rtl/ntb_reset_sync.sv",
    "rtl/ntb_clock_gate.sv",
    "rtl/ntb_sram_store.sv",
    "rtl/ntb_sram_reorder.sv",
    "rtl/ntb_sram_window.sv",
    "rtl/ntb_sram_fifo.sv",
    "rtl/ntb_ingress.sv",
    "rtl/ntb_window.sv",
    "rtl/ntb_splitter.sv",
    "rtl/ntb_store.sv",
    "rtl/ntb_flush.sv",
    "rtl/ntb_scoreboard.sv",
    "rtl/ntb_epoch.sv",
    "rtl/ntb_reorder.sv",
    "rtl/ntb_crossing_reset.sv",
    "rtl/ntb_outbound.sv",
    "rtl/ntb_cpl_fifo.sv",
    "rtl/ntb_link_tx.sv",
    "rtl/ntb_link_rx.sv",
    "rtl/ntb_apb.sv",
    "rtl/ntb_counter.sv",
    "rtl/ntb_regs.sv",
    "rtl/pascoite_ntb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pascoite_ntb_tb",
    "files": [
      "tb/ntb_ref_model.sv",
      "tb/pascoite_ntb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=11",
      "+test=reorder +seed=12",
      "+test=core_reset +seed=13",
      "+test=link_reset +seed=14",
      "+test=apb_reset +seed=15",
      "+test=link_drop +seed=16",
      "+test=window_errors +seed=17",
      "+test=timeout +seed=18",
      "+test=mixed +seed=19",
      "+test=mixed +seed=20",
      "+test=tags +seed=21"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ntb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
