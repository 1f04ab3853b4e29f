rtl/lib/ram_256x128.sv
rtl/lib/ram_256x64.sv
rtl/lib/ram_256x32.sv
rtl/port/pb_ffs.sv
rtl/port/pb_link_enc.sv
rtl/port/pb_link_dec.sv
rtl/port/pb_parse.sv
rtl/port/pb_freemap.sv
rtl/port/pb_bankpick.sv
rtl/port/pb_enq.sv
rtl/port/pb_desc.sv
rtl/port/pb_store.sv
rtl/port/pb_deq.sv
rtl/port/pb_depth.sv
rtl/port/pb_regs.sv
rtl/port/pb_sched.sv
rtl/port/pb_lfsr.sv
rtl/port/pb_mark.sv
rtl/port/pb_rewrite.sv
rtl/port/pb_telem.sv
rtl/port/pb_out.sv
rtl/port/pb_port.sv
