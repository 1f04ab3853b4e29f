// Register bus to the partitions

module pbt_rb_fanout (
  input  logic         clk,
  input  logic [5:0]   port_clk,
  input  logic [5:0]   port_reset,

  input  logic [5:0]   select,
  input  logic         write,
  input  logic [9:0]   addr,
  input  logic [31:0]  wdata,

  output logic [5:0]   rb_valid,
  output logic [5:0]   rb_write,
  output logic [59:0]  rb_addr,
  output logic [191:0] rb_wdata
);

  logic [5:0]  master_select;
  logic        master_write;
  logic [9:0]  master_addr;
  logic [31:0] master_wdata;
  logic [5:0]  quarter_select;
  logic        quarter_write;
  logic [9:0]  quarter_addr;
  logic [31:0] quarter_wdata;
  logic [2:0]  west_select;
  logic        west_write;
  logic [9:0]  west_addr;
  logic [31:0] west_wdata;
  logic [2:0]  east_select;
  logic        east_write;
  logic [9:0]  east_addr;
  logic [31:0] east_wdata;
  logic [5:0]  branch_select;
  logic [5:0]  branch_write;
  logic [59:0] branch_addr;
  logic [191:0] branch_wdata;
  logic [5:0]  lane_select;
  logic [5:0]  lane_write;
  logic [59:0] lane_addr;
  logic [191:0] lane_wdata;

  // The strip stages have no reset. They carry only registers of the master,
  // which is reset, and are flushed while the core reset is held.

  // stage next to the master at the west end
  always_ff @(posedge clk) begin
    master_select <= select;
    master_write <= write;
    master_addr <= addr;
    master_wdata <= wdata;
  end

  // quarter stage, above port 1
  always_ff @(posedge clk) begin
    quarter_select <= master_select;
    quarter_write <= master_write;
    quarter_addr <= master_addr;
    quarter_wdata <= master_wdata;
  end

  // branch stages, above port 1 for ports 0 to 2 and at the centre for ports 3 to 5
  always_ff @(posedge clk) begin
    west_select <= quarter_select[2:0];
    west_write <= quarter_write;
    west_addr <= quarter_addr;
    west_wdata <= quarter_wdata;
    east_select <= quarter_select[5:3];
    east_write <= quarter_write;
    east_addr <= quarter_addr;
    east_wdata <= quarter_wdata;
  end

  // gather the branches by port
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      branch_select[p] = west_select[p];
      branch_write[p] = west_write;
      branch_addr[10*p +: 10] = west_addr;
      branch_wdata[32*p +: 32] = west_wdata;
      branch_select[p+3] = east_select[p];
      branch_write[p+3] = east_write;
      branch_addr[10*(p+3) +: 10] = east_addr;
      branch_wdata[32*(p+3) +: 32] = east_wdata;
    end
  end

  // lane stage of each port, between its branch and its partition
  always_ff @(posedge clk) begin
    lane_select <= branch_select;
    lane_write <= branch_write;
    lane_addr <= branch_addr;
    lane_wdata <= branch_wdata;
  end

  // boundary register on each partition clock
  for (genvar p = 0; p < 6; p++) begin : g_boundary
    pbt_pipe #(
      .WIDTH (44),
      .DEPTH (1)
    ) u_boundary (
      .clk      (port_clk[p]),
      .reset    (port_reset[p]),
      .data_in  ({lane_select[p], lane_write[p], lane_addr[10*p +: 10], lane_wdata[32*p +: 32]}),
      .data_out ({rb_valid[p], rb_write[p], rb_addr[10*p +: 10], rb_wdata[32*p +: 32]})
    );
  end

endmodule
