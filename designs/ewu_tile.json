{
  "top": "ewu_tile",
  "files": [
    "rtl/lib/ewu_sync.v",
    "rtl/lib/ewu_reset_sync.v",
    "rtl/lib/ewu_clock_gate.v",
    "rtl/tile/ewu_decode.v",
    "rtl/tile/ewu_fma_booth_row.v",
    "rtl/tile/ewu_fma_csa.v",
    "rtl/tile/ewu_fma_multiplier.v",
    "rtl/tile/ewu_fma_align.v",
    "rtl/tile/ewu_fma_adder.v",
    "rtl/tile/ewu_fma_lza.v",
    "rtl/tile/ewu_fma_lzc.v",
    "rtl/tile/ewu_fma_normalize.v",
    "rtl/tile/ewu_fma_increment.v",
    "rtl/tile/ewu_fma.v",
    "rtl/tile/ewu_lane.v",
    "rtl/tile/ewu_result_buffer.v",
    "rtl/tile/ewu_max_chain.v",
    "rtl/tile/ewu_requant.v",
    "rtl/tile/ewu_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": null,
  "bench": {
    "top": "ewu_tile_tb",
    "files": [
      "tb/ewu_tile_tb_arith.sv",
      "tb/ewu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=special",
      "+test=special +row=3",
      "+test=cases +row=5",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2 +row=2",
      "+test=special_traffic +seed=3",
      "+test=special_traffic +seed=4 +row=6",
      "+test=reset_sweep",
      "+test=reset_sweep +row=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ewu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/ewu_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
