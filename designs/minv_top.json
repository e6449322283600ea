{
  "top": "minv_top",
  "files": [
    "rtl/minv_schedule_pkg.sv",
    "rtl/minv_icg.sv",
    "rtl/minv_keep_reg.sv",
    "rtl/minv_sram_256x128.sv",
    "rtl/minv_store.sv",
    "rtl/minv_regfile.sv",
    "rtl/minv_cmac.sv",
    "rtl/minv_recip.sv",
    "rtl/minv_seq.sv",
    "rtl/minv_lane.sv",
    "rtl/minv_reset_sync.sv",
    "rtl/minv_clkdiv.sv",
    "rtl/minv_ctrl_ring.sv",
    "rtl/minv_gram_dispatch.sv",
    "rtl/minv_wgt_read.sv",
    "rtl/minv_axil_regs.sv",
    "rtl/minv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83334,
      "target_ns": 0.83334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "minv_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/minv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=weights",
      "+test=stalls +seed=1,2",
      "+test=registers,degenerate,headroom",
      "+test=sof",
      "+test=resets",
      "+test=reset_min +seed=1,2",
      "+test=reset_cdc",
      "+test=write_reset",
      "+test=idle,excess",
      "+test=restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/minv_ops.py",
  "macros": [
    "fakeram_256x128",
    "minv_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/minv_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}