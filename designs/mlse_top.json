{
  "top": "mlse_top",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_clock_mux.sv",
    "rtl/mlse_sync.sv",
    "rtl/mlse_reset_sync.sv",
    "rtl/mlse_pll_ctrl.sv",
    "rtl/mlse_clkgen.sv",
    "rtl/mlse_table_ram.sv",
    "rtl/mlse_bank.sv",
    "rtl/mlse_dim_input.sv",
    "rtl/mlse_pattern_index.sv",
    "rtl/mlse_bank_alloc.sv",
    "rtl/mlse_crossbar.sv",
    "rtl/mlse_init_sweep.sv",
    "rtl/mlse_dim_stats.sv",
    "rtl/mlse_record_out.sv",
    "rtl/mlse_dim.sv",
    "rtl/mlse_south_pins.sv",
    "rtl/mlse_spine_stage.sv",
    "rtl/mlse_axi_slave.sv",
    "rtl/mlse_table_port.sv",
    "rtl/mlse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 4.70589,
      "target_ns": 4.70589
    },
    {
      "port": "scan_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_tb",
    "files": [
      "tb/mlse_tb_axi.sv",
      "tb/mlse_tb_score.sv",
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=saturate",
      "+test=collide +seed=2",
      "+test=freeze +seed=3",
      "+test=pllcfg +then=reset_pair +seed=4",
      "+test=core_reset +seed=5",
      "+test=axi_reset +seed=6",
      "+test=reset_min +reset=core +seed=7",
      "+test=reset_min +reset=axi +seed=8",
      "+test=reset_min +reset=both +seed=9 +then=reset_overlap",
      "+test=testmode +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "mlse_dim",
    "mlse_pll",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/mlse_top.tcl",
    "sdc": [
      "constraints/mlse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
