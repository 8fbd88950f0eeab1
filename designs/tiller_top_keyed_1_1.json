{
  "top": "tiller_top",
  "files": [
    "build/keyed11/src/rtl/tiller_pkg.sv",
    "build/keyed11/src/rtl/common/tiller_clock_gate.sv",
    "build/keyed11/src/rtl/common/tiller_regfile_64x64.sv",
    "build/keyed11/src/rtl/common/tiller_reset_sync.sv",
    "build/keyed11/src/rtl/common/tiller_sram_256x256.sv",
    "build/keyed11/src/rtl/common/tiller_sram_256x64.sv",
    "build/keyed11/src/rtl/common/tiller_sync.sv",
    "build/keyed11/src/rtl/lane/tiller_compressor.sv",
    "build/keyed11/src/rtl/lane/tiller_round.sv",
    "build/keyed11/src/rtl/lane/tiller_schedule.sv",
    "build/keyed11/src/rtl/lane/tiller_engine.sv",
    "build/keyed11/src/rtl/lane/tiller_staging.sv",
    "build/keyed11/src/rtl/lane/tiller_result_port.sv",
    "build/keyed11/src/rtl/lane/tiller_key_slots.sv",
    "build/keyed11/src/rtl/lane/tiller_lane.sv",
    "build/keyed11/src/rtl/top/tiller_dispatch.sv",
    "build/keyed11/src/rtl/top/tiller_dispatch_lane.sv",
    "build/keyed11/src/rtl/top/tiller_dispatch_slot.sv",
    "build/keyed11/src/rtl/top/tiller_egress.sv",
    "build/keyed11/src/rtl/top/tiller_fifo_read.sv",
    "build/keyed11/src/rtl/top/tiller_fifo_write.sv",
    "build/keyed11/src/rtl/top/tiller_gray_publish.sv",
    "build/keyed11/src/rtl/top/tiller_inflight.sv",
    "build/keyed11/src/rtl/top/tiller_ingress.sv",
    "build/keyed11/src/rtl/top/tiller_node_cache.sv",
    "build/keyed11/src/rtl/top/tiller_order.sv",
    "build/keyed11/src/rtl/top/tiller_order_close.sv",
    "build/keyed11/src/rtl/top/tiller_order_command.sv",
    "build/keyed11/src/rtl/top/tiller_order_issue.sv",
    "build/keyed11/src/rtl/top/tiller_order_result.sv",
    "build/keyed11/src/rtl/top/tiller_top.sv"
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
      "build/keyed11/src/tb/model/tiller_sha_pkg.sv",
      "build/keyed11/src/tb/model/tiller_model_pkg.sv",
      "build/keyed11/src/tb/top/tiller_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload,spoil_chunk,second_key +seed=1 +keyed",
      "+test=mixed,spoil_fetch +seed=2 +keyed",
      "+test=reset_core,reset_key,reset_adjacent +seed=3 +sweep=8 +keyed",
      "+test=reset_cache,spoil_digest,third_job,reset_adjacent +seed=4 +sweep=8 +cclk_ns=0.993 +keyed",
      "+test=reset_both,third_command +seed=5 +sweep=5 +verilator+rand+reset+2 +verilator+seed+5 +keyed",
      "+test=backpressure,spoil_chain +seed=6 +keyed",
      "+test=forged,epoch_flip +seed=7 +keyed",
      "+test=pinfill,epoch_mix,failed_fill +seed=8 +keyed",
      "+test=race,key_order +seed=9 +keyed",
      "+test=flush_root,second_root,sibling_order +seed=10 +keyed",
      "+test=random,slot_retire +seed=11 +verilator+rand+reset+2 +verilator+seed+11 +keyed",
      "+test=config_pair,refused_depth +seed=12 +keyed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/keyed11/src/tb/model/tiller_model_pkg.sv",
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
      "Proposta de implementação do algoritmo SHA-256 em Hardware (iterative SHA-256 hardware implementation)"
    ]
  }
}
