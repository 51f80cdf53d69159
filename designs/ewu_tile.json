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
    "top": "ewu_tb",
    "files": [
      "rtl/top/ewu_axil_regs.v",
      "rtl/top/ewu_fabric_ctrl.v",
      "rtl/top/ewu_job_ctrl.v",
      "rtl/top/ewu_skid.v",
      "rtl/top/ewu_launch.v",
      "rtl/top/ewu_xdispatch.v",
      "rtl/top/ewu_capture.v",
      "rtl/top/ewu_packer.v",
      "rtl/top/ewu_out_fifo.v",
      "rtl/top/ewu_top.v",
      "tb/ewu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_c0_r0",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=special",
      "+test=chain",
      "+test=backpressure",
      "+test=skew",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +seed=7",
      "+test=both_resets +seed=11",
      "+test=random +seed=3"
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
