{
  "top": "gfpm",
  "files": [
    "build/eco1/src/rtl/gfpm.sv",
    "build/eco1/src/rtl/gfpm_cli_intake.sv",
    "build/eco1/src/rtl/gfpm_clk_buf.sv",
    "build/eco1/src/rtl/gfpm_clk_gate.sv",
    "build/eco1/src/rtl/gfpm_clk_mux.sv",
    "build/eco1/src/rtl/gfpm_clkgen.sv",
    "build/eco1/src/rtl/gfpm_formatter.sv",
    "build/eco1/src/rtl/gfpm_framer.sv",
    "build/eco1/src/rtl/gfpm_pkt_intake.sv",
    "build/eco1/src/rtl/gfpm_rabuf.sv",
    "build/eco1/src/rtl/gfpm_ram_128x64.sv",
    "build/eco1/src/rtl/gfpm_rd_ctrl.sv",
    "build/eco1/src/rtl/gfpm_regs.sv",
    "build/eco1/src/rtl/gfpm_rst_sync.sv",
    "build/eco1/src/rtl/gfpm_sb_builder.sv",
    "build/eco1/src/rtl/gfpm_scrambler.sv",
    "build/eco1/src/rtl/gfpm_transcoder.sv",
    "build/eco1/src/rtl/gfpm_wr_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_quarter_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gfpm_tb",
    "files": [
      "build/eco1/src/tb/gfpm_check_pkg.sv",
      "build/eco1/src/tb/gfpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=offsets",
      "+test=buffer",
      "+test=errors",
      "+test=disable",
      "+test=axi",
      "+test=resets",
      "+test=reset_minimum +verilator+rand+reset+2 +verilator+seed+11",
      "+test=align",
      "+test=burst",
      "+test=vectors"
    ]
  },
  "spec": "doc/gfpm.rst",
  "model": "build/eco1/src/model/gfpm_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gfpm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carried_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T G.7041"
    ]
  }
}
