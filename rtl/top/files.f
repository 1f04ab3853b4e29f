rtl/lib/clock_gate.sv
rtl/lib/synchronizer.sv
rtl/top/pbt_pipe.sv
rtl/top/pbt_rst.sv
rtl/top/pbt_fab_in.sv
rtl/top/pbt_voq.sv
rtl/top/pbt_wavefront.sv
rtl/top/pbt_reserve.sv
rtl/top/pbt_alloc.sv
rtl/top/pbt_xbar_centre.sv
rtl/top/pbt_xbar_out.sv
rtl/top/pbt_tstamp.sv
rtl/top/pbt_gate_ctrl.sv
rtl/top/pbt_telem_out.sv
rtl/top/pbt_rc_counter.sv
rtl/top/pbt_rb_fanout.sv
rtl/top/pbt_rb_merge.sv
rtl/top/pbt_reg_front.sv
rtl/top/pbt_reg_core.sv
rtl/top/solent_pb.sv
