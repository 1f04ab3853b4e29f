// Register read return from the partitions

module pbt_rb_merge (
  input  logic         clk,
  input  logic [5:0]   port_clk,
  input  logic [5:0]   port_reset,
  input  logic [5:0]   port_rvalid,
  input  logic [191:0] port_rdata,
  output logic         rvalid,
  output logic [31:0]  rdata
);

  logic [5:0]   boundary_rvalid;
  logic [191:0] boundary_rdata;
  logic [2:0]   pair_rvalid;
  logic [95:0]  pair_rdata;
  logic [2:0]   half_rvalid;
  logic [95:0]  half_rdata;
  logic         centre_rvalid;
  logic [31:0]  centre_rdata;
  logic [31:0]  centre_merged;
  logic         quarter_rvalid;
  logic [31:0]  quarter_rdata;
  logic         west_rvalid;
  logic [31:0]  west_rdata;

  // boundary register on each partition clock
  for (genvar p = 0; p < 6; p++) begin : g_boundary
    pbt_pipe #(
      .WIDTH (33),
      .DEPTH (1)
    ) u_boundary (
      .clk      (port_clk[p]),
      .reset    (port_reset[p]),
      .data_in  ({port_rvalid[p], port_rdata[32*p +: 32]}),
      .data_out ({boundary_rvalid[p], boundary_rdata[32*p +: 32]})
    );
  end

  // One access is open at a time, so the returns can be ORed. The merge stages
  // have no reset, because they load the reset boundary registers every cycle
  // and are flushed while the core reset is held.

  // merge neighbours between their partitions
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      pair_rvalid[k] <= boundary_rvalid[2*k] | boundary_rvalid[2*k+1];
      pair_rdata[32*k +: 32] <= (boundary_rdata[64*k +: 32] & {32{boundary_rvalid[2*k]}})
                              | (boundary_rdata[64*k+32 +: 32] & {32{boundary_rvalid[2*k+1]}});
    end
  end

  // carry each pair halfway to the centre
  always_ff @(posedge clk) begin
    half_rvalid <= pair_rvalid;
    half_rdata <= pair_rdata;
  end

  // merge the pairs at the centre
  assign centre_merged = half_rdata[31:0] | half_rdata[63:32] | half_rdata[95:64];

  always_ff @(posedge clk) begin
    centre_rvalid <= |half_rvalid;
    centre_rdata <= centre_merged;
  end

  // quarter stage above port 1, on the way to the master
  always_ff @(posedge clk) begin
    quarter_rvalid <= centre_rvalid;
    quarter_rdata <= centre_rdata;
  end

  // stage next to the master at the west end
  always_ff @(posedge clk) begin
    west_rvalid <= quarter_rvalid;
    west_rdata <= quarter_rdata;
  end

  assign rvalid = west_rvalid;
  assign rdata = west_rdata;

endmodule
