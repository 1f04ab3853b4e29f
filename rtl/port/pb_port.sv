// Egress port partition

module pb_port #(
  parameter int NUM_CLASSES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         enq_valid,
  input  logic         enq_error,
  input  logic [255:0] enq_data,
  input  logic [23:0]  enq_side,

  output logic         mac_valid,
  output logic [255:0] mac_data,
  output logic [23:0]  mac_side,
  input  logic         mac_ready,
  input  logic [7:0]   mac_pause,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [9:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_rvalid,
  output logic [31:0]  rb_rdata,

  input  logic [23:0]  ts_now,
  output logic [10:0]  tel_depth,
  output logic         tel_busy,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
