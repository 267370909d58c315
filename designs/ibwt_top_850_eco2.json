{
  "top": "ibwt_top",
  "files": [
    "rtl/common/ibwt_clock_gate.v",
    "rtl/common/ibwt_ram_256x128.v",
    "rtl/common/ibwt_ram_256x32.v",
    "rtl/common/ibwt_regfile_128x64.v",
    "rtl/common/ibwt_sync.v",
    "rtl/lane/ibwt_bank_queue.v",
    "rtl/lane/ibwt_chaser.v",
    "rtl/lane/ibwt_count_pipe.v",
    "rtl/lane/ibwt_counter.v",
    "rtl/lane/ibwt_lane.v",
    "rtl/lane/ibwt_lane_front.v",
    "rtl/lane/ibwt_loader.v",
    "rtl/lane/ibwt_packer.v",
    "rtl/lane/ibwt_prefix.v",
    "rtl/lane/ibwt_scatter.v",
    "rtl/lane/ibwt_symbol_feed.v",
    "build/eco2/src/rtl/top/ibwt_distributor.v",
    "rtl/top/ibwt_event_counter.v",
    "rtl/top/ibwt_order_fifo.v",
    "rtl/top/ibwt_reg_if.v",
    "build/eco2/src/rtl/top/ibwt_regs.v",
    "rtl/top/ibwt_reorder.v",
    "rtl/top/ibwt_reset_ctrl.v",
    "rtl/top/ibwt_streamer.v",
    "build/eco2/src/rtl/top/ibwt_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibwt_tb",
    "files": [
      "build/eco2/src/tb/ibwt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=patterns",
      "+test=framing",
      "+test=enables",
      "+test=one_lane",
      "+test=stall",
      "+test=core_reset",
      "+test=register_reset",
      "+test=registers",
      "+test=shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ibwt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "ibwt_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ibwt_top.func.sdc",
      "constraints/clk_core_850.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
