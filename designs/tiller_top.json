{
  "top": "tiller_top",
  "files": [
    "rtl/tiller_pkg.sv",
    "rtl/common/tiller_clock_gate.sv",
    "rtl/common/tiller_regfile_64x64.sv",
    "rtl/common/tiller_reset_sync.sv",
    "rtl/common/tiller_sram_256x256.sv",
    "rtl/common/tiller_sram_256x64.sv",
    "rtl/common/tiller_sync.sv",
    "rtl/lane/tiller_compressor.sv",
    "rtl/lane/tiller_round.sv",
    "rtl/lane/tiller_schedule.sv",
    "rtl/lane/tiller_engine.sv",
    "rtl/lane/tiller_staging.sv",
    "rtl/lane/tiller_result_port.sv",
    "rtl/lane/tiller_lane.sv",
    "rtl/top/tiller_dispatch.sv",
    "rtl/top/tiller_dispatch_lane.sv",
    "rtl/top/tiller_dispatch_slot.sv",
    "rtl/top/tiller_egress.sv",
    "rtl/top/tiller_fifo_read.sv",
    "rtl/top/tiller_fifo_write.sv",
    "rtl/top/tiller_gray_publish.sv",
    "rtl/top/tiller_inflight.sv",
    "rtl/top/tiller_ingress.sv",
    "rtl/top/tiller_node_cache.sv",
    "rtl/top/tiller_order.sv",
    "rtl/top/tiller_order_close.sv",
    "rtl/top/tiller_order_command.sv",
    "rtl/top/tiller_order_issue.sv",
    "rtl/top/tiller_order_result.sv",
    "rtl/top/tiller_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "crst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tiller_top_tb",
    "files": [
      "tb/model/tiller_sha_pkg.sv",
      "tb/model/tiller_model_pkg.sv",
      "tb/top/tiller_top_tb.sv",
      "tb/top/tiller_fabric_rules.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=reset_core,reset_adjacent +seed=3 +sweep=8",
      "+test=reset_cache,reset_adjacent +seed=4 +sweep=8 +cclk_ns=0.993",
      "+test=reset_both +seed=5 +sweep=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=backpressure +seed=6",
      "+test=forged +seed=7",
      "+test=pinfill,failed_fill +seed=8",
      "+test=race +seed=9",
      "+test=flush_root,sibling_order +seed=10",
      "+test=random +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=config_pair +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/tiller_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "tiller_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/constraints/tiller_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "engine_occupancy",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FIPS 180-4, Secure Hash Standard",
      "Proposta de implementa\u00e7\u00e3o do algoritmo SHA-256 em Hardware (iterative SHA-256 hardware implementation)"
    ]
  }
}
