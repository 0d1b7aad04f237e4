{
  "top": "barataria_dmc",
  "files": [
    "rtl/dmc_pkg.sv",
    "rtl/barataria_dmc.sv",
    "rtl/dmc_apb.sv",
    "rtl/dmc_bank_heads.sv",
    "rtl/dmc_bank_machine.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_clock_mux.sv",
    "rtl/dmc_clocks.sv",
    "rtl/dmc_config.sv",
    "rtl/dmc_enqueue.sv",
    "rtl/dmc_init.sv",
    "rtl/dmc_port.sv",
    "rtl/dmc_read_buffer.sv",
    "rtl/dmc_read_path.sv",
    "rtl/dmc_reset_hold.sv",
    "rtl/dmc_reset_sync.sv",
    "rtl/dmc_scheduler.sv",
    "rtl/dmc_sram.sv",
    "rtl/dmc_sync.sv",
    "rtl/dmc_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ck",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barataria_dmc_tb",
    "files": [
      "tb/dmc_tb_pkg.sv",
      "tb/dmc_tb_apb.sv",
      "tb/dmc_tb_core.sv",
      "tb/dmc_tb_ddr2.sv",
      "tb/dmc_tb_fabric.sv",
      "tb/dmc_tb_phy.sv",
      "tb/dmc_tb_reference.sv",
      "tb/barataria_dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=rotation",
      "+test=ordering",
      "+test=bank_starve",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=apb_reset",
      "+test=limits",
      "+test=spacing",
      "+test=address_error"
    ],
    "defines": {
      "BENCH_QUEUE_DEPTH": "32"
    }
  },
  "spec": "doc/specification.rst",
  "model": "tb/dmc_tb_reference.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bursts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
