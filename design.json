{
  "top": "pcc",
  "files": [
    "rtl/pcc_pkg.sv",
    "rtl/pcc_reset_sync.sv",
    "rtl/pcc_sync.sv",
    "rtl/pcc_clk_mux.sv",
    "rtl/pcc_clk_buf.sv",
    "rtl/pcc_clk_gate.sv",
    "rtl/pcc_clk_rst.sv",
    "rtl/pcc_sram.sv",
    "rtl/pcc_hbuf_wr.sv",
    "rtl/pcc_hbuf_rd.sv",
    "rtl/pcc_symwin.sv",
    "rtl/pcc_rrc_rom.sv",
    "rtl/pcc_interp.sv",
    "rtl/pcc_sin_rom.sv",
    "rtl/pcc_rot.sv",
    "rtl/pcc_eq.sv",
    "rtl/pcc_det.sv",
    "rtl/pcc_loop.sv",
    "rtl/pcc_apb.sv",
    "rtl/pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 11.904,
      "target_ns": 11.904
    },
    {
      "port": "clk_tx",
      "period_ns": 33.333,
      "target_ns": 33.333
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_tb",
    "files": [
      "tb/pcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=frozen",
      "+test=acquire",
      "+test=drift",
      "+test=gaps",
      "+test=apb",
      "+test=uplink",
      "+test=buffer",
      "+test=resets",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
