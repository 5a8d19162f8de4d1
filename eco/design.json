{
  "top": "vre_top",
  "files": [
    "build/eco/source/rtl/vre_clock_gate.sv",
    "build/eco/source/rtl/vre_booth_recode.sv",
    "build/eco/source/rtl/vre_carry_save_row.sv",
    "build/eco/source/rtl/vre_partial_products.sv",
    "build/eco/source/rtl/vre_prefix_adder.sv",
    "build/eco/source/rtl/vre_displacement.sv",
    "build/eco/source/rtl/vre_accumulator_bank.sv",
    "build/eco/source/rtl/vre_tile_control.sv",
    "build/eco/source/rtl/vre_tile.sv",
    "build/eco/source/rtl/vre_sync.sv",
    "build/eco/source/rtl/vre_reset_sync.sv",
    "build/eco/source/rtl/vre_port_registers.sv",
    "build/eco/source/rtl/vre_tree_adder.sv",
    "build/eco/source/rtl/vre_adder_tree.sv",
    "build/eco/source/rtl/vre_result_buffer.sv",
    "build/eco/source/rtl/vre_busy.sv",
    "build/eco/source/rtl/vre_status.sv",
    "build/eco/source/rtl/vre_apb_slave.sv",
    "build/eco/source/rtl/vre_apb_core_port.sv",
    "build/eco/source/rtl/vre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "build/eco/source/tb/vre_tb_pkg.sv",
      "build/eco/source/tb/vre_tb.sv"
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
    "config": "flow/vre_top/config.mk",
    "sdc": [
      "constraints/vre_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gpairs_per_s",
    "claimed": 18.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
