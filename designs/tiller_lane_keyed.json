{
  "top": "tiller_lane",
  "files": [
    "build/keyed/src/rtl/tiller_pkg.sv",
    "build/keyed/src/rtl/common/tiller_clock_gate.sv",
    "build/keyed/src/rtl/common/tiller_regfile_64x64.sv",
    "build/keyed/src/rtl/lane/tiller_compressor.sv",
    "build/keyed/src/rtl/lane/tiller_round.sv",
    "build/keyed/src/rtl/lane/tiller_schedule.sv",
    "build/keyed/src/rtl/lane/tiller_engine.sv",
    "build/keyed/src/rtl/lane/tiller_staging.sv",
    "build/keyed/src/rtl/lane/tiller_result_port.sv",
    "build/keyed/src/rtl/lane/tiller_key_slots.sv",
    "build/keyed/src/rtl/lane/tiller_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tiller_lane_tb",
    "files": [
      "build/keyed/src/tb/model/tiller_sha_pkg.sv",
      "build/keyed/src/tb/lane/tiller_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=leaf +keyed",
      "+test=node +keyed",
      "+test=pass +keyed",
      "+test=corners +keyed",
      "+test=key +keyed",
      "+test=random +seed=1 +keyed",
      "+test=random +seed=2 +keyed",
      "+test=random +seed=3 +keyed",
      "+test=random +seed=4 +keyed",
      "+test=reset +seed=1 +keyed",
      "+test=reset +seed=2 +keyed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/keyed/src/tb/model/tiller_sha_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/constraints/tiller_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_node_latency_cycles",
    "claimed": 134
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FIPS 180-4, Secure Hash Standard",
      "Proposta de implementação do algoritmo SHA-256 em Hardware (iterative SHA-256 hardware implementation)"
    ]
  }
}
