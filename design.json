{
  "top": "lpm_engine",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_clock_mux.sv",
    "rtl/lpm_test_clock.sv",
    "rtl/lpm_secded_encode.sv",
    "rtl/lpm_secded_decode.sv",
    "rtl/lpm_sram_64x256.sv",
    "rtl/lpm_sram_256x32.sv",
    "rtl/lpm_sram_2048x39.sv",
    "rtl/lpm_key_pipe.sv",
    "rtl/lpm_direct_table.sv",
    "rtl/lpm_root_table.sv",
    "rtl/lpm_level_select.sv",
    "rtl/lpm_leaf_bank.sv",
    "rtl/lpm_leaf_read.sv",
    "rtl/lpm_bus_pipe.sv",
    "rtl/lpm_bist.sv",
    "rtl/lpm_update_engine.sv",
    "rtl/lpm_ring_node.sv",
    "rtl/lpm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_engine_tb",
    "files": [
      "model/lpm_model.sv",
      "tb/lpm_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=updates",
      "+test=ecc",
      "+test=ecc_sweep",
      "+test=core_reset",
      "+test=ring_reset +verilator+rand+reset+2",
      "+test=bist",
      "+test=bist_shift",
      "+test=shift",
      "+test=capture",
      "+test=stream +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mlps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scalable IP Routing Lookup in Next Generation Network, section 3.2"
    ]
  }
}
