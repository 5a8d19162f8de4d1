{
  "top": "vre_top",
  "files": [
    "build/g1200/source/rtl/vre_clock_gate.sv",
    "build/g1200/source/rtl/vre_booth_recode.sv",
    "build/g1200/source/rtl/vre_carry_save_row.sv",
    "build/g1200/source/rtl/vre_partial_products.sv",
    "build/g1200/source/rtl/vre_prefix_adder.sv",
    "build/g1200/source/rtl/vre_displacement.sv",
    "build/g1200/source/rtl/vre_accumulator_bank.sv",
    "build/g1200/source/rtl/vre_tile_control.sv",
    "build/g1200/source/rtl/vre_tile.sv",
    "build/g1200/source/rtl/vre_sync.sv",
    "build/g1200/source/rtl/vre_reset_sync.sv",
    "build/g1200/source/rtl/vre_port_registers.sv",
    "build/g1200/source/rtl/vre_tree_adder.sv",
    "build/g1200/source/rtl/vre_adder_tree.sv",
    "build/g1200/source/rtl/vre_result_buffer.sv",
    "build/g1200/source/rtl/vre_busy.sv",
    "build/g1200/source/rtl/vre_status.sv",
    "build/g1200/source/rtl/vre_apb_slave.sv",
    "build/g1200/source/rtl/vre_apb_core_port.sv",
    "build/g1200/source/rtl/vre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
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
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vre_tb",
    "files": [
      "build/g1200/source/tb/vre_tb_pkg.sv",
      "build/g1200/source/tb/vre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=stall_latency",
      "+test=range",
      "+test=products",
      "+test=overflow",
      "+test=groups",
      "+test=backpressure",
      "+test=end_of_step",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=model"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vre_model.py",
  "macros": [
    "vre_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vre_top_g1200/config.mk",
    "sdc": [
      "constraints/vre_top_g1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gpairs_per_s",
    "claimed": 19.2
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
