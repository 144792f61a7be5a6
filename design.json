{
  "top": "picrite",
  "files": [
    "rtl/picrite_pkg.sv",
    "rtl/picrite.sv",
    "rtl/picrite_apb.sv",
    "rtl/picrite_apb_core.sv",
    "rtl/picrite_bit_sync.sv",
    "rtl/picrite_clock_gate.sv",
    "rtl/picrite_cluster.sv",
    "rtl/picrite_cluster_adder.sv",
    "rtl/picrite_cluster_alu.sv",
    "rtl/picrite_cluster_bypass.sv",
    "rtl/picrite_cluster_decode.sv",
    "rtl/picrite_cluster_dma.sv",
    "rtl/picrite_cluster_lsu.sv",
    "rtl/picrite_cluster_mac.sv",
    "rtl/picrite_cluster_operand.sv",
    "rtl/picrite_cluster_regfile.sv",
    "rtl/picrite_cluster_return_buffer.sv",
    "rtl/picrite_coef_memory.sv",
    "rtl/picrite_dma.sv",
    "rtl/picrite_flags.sv",
    "rtl/picrite_hub_stage.sv",
    "rtl/picrite_input_buffer.sv",
    "rtl/picrite_read_network.sv",
    "rtl/picrite_reset_sync.sv",
    "rtl/picrite_sram_256x128.sv",
    "rtl/picrite_sram_256x32.sv",
    "rtl/picrite_step_control.sv",
    "rtl/picrite_write_network.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1625,
      "target_ns": 1.1625
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "picrite_tb",
    "files": [
      "model/picrite_model_pkg.sv",
      "tb/picrite_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bypass",
      "+test=conflicts",
      "+test=rget",
      "+test=dma",
      "+test=core_reset",
      "+test=dma_reset",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/picrite_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "picrite_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_picrite.tcl",
    "sdc": [
      "constraints/picrite.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
