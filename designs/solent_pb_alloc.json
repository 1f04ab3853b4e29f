{
  "top": "solent_pb",
  "files": [
    "build/alloc/src/rtl/lib/ram_256x128.sv",
    "build/alloc/src/rtl/lib/ram_256x64.sv",
    "build/alloc/src/rtl/lib/ram_256x32.sv",
    "build/alloc/src/rtl/port/pb_ffs.sv",
    "build/alloc/src/rtl/port/pb_link_enc.sv",
    "build/alloc/src/rtl/port/pb_link_dec.sv",
    "build/alloc/src/rtl/port/pb_parse.sv",
    "build/alloc/src/rtl/port/pb_freemap.sv",
    "build/alloc/src/rtl/port/pb_bankpick.sv",
    "build/alloc/src/rtl/port/pb_enq.sv",
    "build/alloc/src/rtl/port/pb_desc.sv",
    "build/alloc/src/rtl/port/pb_store.sv",
    "build/alloc/src/rtl/port/pb_deq.sv",
    "build/alloc/src/rtl/port/pb_depth.sv",
    "build/alloc/src/rtl/port/pb_regs.sv",
    "build/alloc/src/rtl/port/pb_sched.sv",
    "build/alloc/src/rtl/port/pb_lfsr.sv",
    "build/alloc/src/rtl/port/pb_mark.sv",
    "build/alloc/src/rtl/port/pb_rewrite.sv",
    "build/alloc/src/rtl/port/pb_telem.sv",
    "build/alloc/src/rtl/port/pb_out.sv",
    "build/alloc/src/rtl/port/pb_port.sv",
    "build/alloc/src/rtl/lib/clock_gate.sv",
    "build/alloc/src/rtl/lib/synchronizer.sv",
    "build/alloc/src/rtl/top/pbt_pipe.sv",
    "build/alloc/src/rtl/top/pbt_rst.sv",
    "build/alloc/src/rtl/top/pbt_fab_in.sv",
    "build/alloc/src/rtl/top/pbt_voq.sv",
    "build/alloc/src/rtl/top/pbt_wavefront.sv",
    "build/alloc/src/rtl/top/pbt_reserve.sv",
    "build/alloc/src/rtl/top/pbt_alloc.sv",
    "build/alloc/src/rtl/top/pbt_xbar_centre.sv",
    "build/alloc/src/rtl/top/pbt_xbar_out.sv",
    "build/alloc/src/rtl/top/pbt_tstamp.sv",
    "build/alloc/src/rtl/top/pbt_gate_ctrl.sv",
    "build/alloc/src/rtl/top/pbt_telem_out.sv",
    "build/alloc/src/rtl/top/pbt_rc_counter.sv",
    "build/alloc/src/rtl/top/pbt_rb_fanout.sv",
    "build/alloc/src/rtl/top/pbt_rb_merge.sv",
    "build/alloc/src/rtl/top/pbt_reg_front.sv",
    "build/alloc/src/rtl/top/pbt_reg_core.sv",
    "build/alloc/src/rtl/top/solent_pb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "solent_pb_tb",
    "files": [
      "build/alloc/src/tb/pb_model_pkg.sv",
      "build/alloc/src/tb/pb_agents_pkg.sv",
      "build/alloc/src/tb/pb_reg_driver.sv",
      "build/alloc/src/tb/solent_pb_checks.sv",
      "build/alloc/src/tb/solent_pb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=voq_tokens",
      "+test=framing",
      "+test=link_errors",
      "+test=gating",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=admission",
      "+test=mac_throttle",
      "+test=marking",
      "+test=registers",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "pb_port",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/solent_pb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}