{
  "top": "woodruff_cem",
  "files": [
    "rtl/cem_sync.sv",
    "rtl/cem_reset_sync.sv",
    "rtl/cem_clock_gate.sv",
    "rtl/cem_ram_table.sv",
    "rtl/cem_ram_history.sv",
    "rtl/cem_ram_coefficient.sv",
    "rtl/cem_carry_save.sv",
    "rtl/cem_product_tree.sv",
    "rtl/cem_complex_multiplier.sv",
    "rtl/cem_combine.sv",
    "rtl/cem_pipeline.sv",
    "rtl/cem_sequencer.sv",
    "rtl/cem_klystron.sv",
    "rtl/cem_host_fabric.sv",
    "rtl/cem_host_core.sv",
    "rtl/woodruff_cem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "woodruff_cem_tb",
    "files": [
      "model/woodruff_cem_model.sv",
      "tb/woodruff_cem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=update +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=errors +seed=3",
      "+test=drops +seed=4",
      "+test=extremes +seed=5",
      "+test=clears +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_fabric +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_core +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_both +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_sweep +seed=10",
      "+test=index_edges +seed=11",
      "+test=drop_count +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/woodruff_cem_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/woodruff_cem_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 44
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
