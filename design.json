{
  "top": "solent_pb",
  "files": [
    "rtl/lib/ram_256x128.sv",
    "rtl/lib/ram_256x64.sv",
    "rtl/lib/ram_256x32.sv",
    "rtl/port/pb_ffs.sv",
    "rtl/port/pb_link_enc.sv",
    "rtl/port/pb_link_dec.sv",
    "rtl/port/pb_parse.sv",
    "rtl/port/pb_freemap.sv",
    "rtl/port/pb_bankpick.sv",
    "rtl/port/pb_enq.sv",
    "rtl/port/pb_desc.sv",
    "rtl/port/pb_store.sv",
    "rtl/port/pb_deq.sv",
    "rtl/port/pb_depth.sv",
    "rtl/port/pb_regs.sv",
    "rtl/port/pb_sched.sv",
    "rtl/port/pb_lfsr.sv",
    "rtl/port/pb_mark.sv",
    "rtl/port/pb_rewrite.sv",
    "rtl/port/pb_telem.sv",
    "rtl/port/pb_out.sv",
    "rtl/port/pb_port.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/synchronizer.sv",
    "rtl/top/pbt_pipe.sv",
    "rtl/top/pbt_rst.sv",
    "rtl/top/pbt_fab_in.sv",
    "rtl/top/pbt_voq.sv",
    "rtl/top/pbt_wavefront.sv",
    "rtl/top/pbt_reserve.sv",
    "rtl/top/pbt_alloc.sv",
    "rtl/top/pbt_xbar_centre.sv",
    "rtl/top/pbt_xbar_out.sv",
    "rtl/top/pbt_tstamp.sv",
    "rtl/top/pbt_gate_ctrl.sv",
    "rtl/top/pbt_telem_out.sv",
    "rtl/top/pbt_rc_counter.sv",
    "rtl/top/pbt_rb_fanout.sv",
    "rtl/top/pbt_rb_merge.sv",
    "rtl/top/pbt_reg_front.sv",
    "rtl/top/pbt_reg_core.sv",
    "rtl/top/solent_pb.sv"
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
      "tb/pb_model_pkg.sv",
      "tb/pb_agents_pkg.sv",
      "tb/pb_reg_driver.sv",
      "tb/solent_pb_checks.sv",
      "tb/solent_pb_tb.sv"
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