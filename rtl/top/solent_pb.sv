// Egress packet buffer, six ports

module solent_pb (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         fab0_valid,
  input  logic [255:0] fab0_data,
  input  logic [23:0]  fab0_side,
  input  logic [5:0]   fab0_req,
  input  logic [5:0]   fab0_req_eop,
  output logic [5:0]   fab0_gnt,
  output logic         fab0_ready,

  input  logic         fab1_valid,
  input  logic [255:0] fab1_data,
  input  logic [23:0]  fab1_side,
  input  logic [5:0]   fab1_req,
  input  logic [5:0]   fab1_req_eop,
  output logic [5:0]   fab1_gnt,
  output logic         fab1_ready,

  input  logic         fab2_valid,
  input  logic [255:0] fab2_data,
  input  logic [23:0]  fab2_side,
  input  logic [5:0]   fab2_req,
  input  logic [5:0]   fab2_req_eop,
  output logic [5:0]   fab2_gnt,
  output logic         fab2_ready,

  input  logic         fab3_valid,
  input  logic [255:0] fab3_data,
  input  logic [23:0]  fab3_side,
  input  logic [5:0]   fab3_req,
  input  logic [5:0]   fab3_req_eop,
  output logic [5:0]   fab3_gnt,
  output logic         fab3_ready,

  input  logic         fab4_valid,
  input  logic [255:0] fab4_data,
  input  logic [23:0]  fab4_side,
  input  logic [5:0]   fab4_req,
  input  logic [5:0]   fab4_req_eop,
  output logic [5:0]   fab4_gnt,
  output logic         fab4_ready,

  input  logic         fab5_valid,
  input  logic [255:0] fab5_data,
  input  logic [23:0]  fab5_side,
  input  logic [5:0]   fab5_req,
  input  logic [5:0]   fab5_req_eop,
  output logic [5:0]   fab5_gnt,
  output logic         fab5_ready,

  output logic         mac0_valid,
  output logic [255:0] mac0_data,
  output logic [23:0]  mac0_side,
  input  logic         mac0_ready,
  input  logic [7:0]   mac0_pause,

  output logic         mac1_valid,
  output logic [255:0] mac1_data,
  output logic [23:0]  mac1_side,
  input  logic         mac1_ready,
  input  logic [7:0]   mac1_pause,

  output logic         mac2_valid,
  output logic [255:0] mac2_data,
  output logic [23:0]  mac2_side,
  input  logic         mac2_ready,
  input  logic [7:0]   mac2_pause,

  output logic         mac3_valid,
  output logic [255:0] mac3_data,
  output logic [23:0]  mac3_side,
  input  logic         mac3_ready,
  input  logic [7:0]   mac3_pause,

  output logic         mac4_valid,
  output logic [255:0] mac4_data,
  output logic [23:0]  mac4_side,
  input  logic         mac4_ready,
  input  logic [7:0]   mac4_pause,

  output logic         mac5_valid,
  output logic [255:0] mac5_data,
  output logic [23:0]  mac5_side,
  input  logic         mac5_ready,
  input  logic [7:0]   mac5_pause,

  output logic [10:0]  tel_depth0,
  output logic [10:0]  tel_depth1,
  output logic [10:0]  tel_depth2,
  output logic [10:0]  tel_depth3,
  output logic [10:0]  tel_depth4,
  output logic [10:0]  tel_depth5,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
