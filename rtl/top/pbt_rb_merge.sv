// Register read return from the partitions

module pbt_rb_merge (
  input  logic         clk,
  input  logic [5:0]   port_clk,
  input  logic         reset,
  input  logic [5:0]   port_rvalid,
  input  logic [191:0] port_rdata,
  output logic         rvalid,
  output logic [31:0]  rdata
);

  logic [5:0]   boundary_rvalid;
  logic [191:0] boundary_rdata;
  logic [31:0]  merged_rdata;

  // boundary register on each partition clock
  for (genvar p = 0; p < 6; p++) begin : g_boundary
    pbt_pipe #(
      .WIDTH (33),
      .DEPTH (1)
    ) u_boundary (
      .clk      (port_clk[p]),
      .reset    (reset),
      .data_in  ({port_rvalid[p], port_rdata[32*p +: 32]}),
      .data_out ({boundary_rvalid[p], boundary_rdata[32*p +: 32]})
    );
  end

  // one access at a time, so the returns can be ORed
  always_comb begin
    merged_rdata = '0;
    for (int p = 0; p < 6; p++) begin
      merged_rdata = merged_rdata | (boundary_rdata[32*p +: 32] & {32{boundary_rvalid[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rvalid <= 1'b0;
      rdata <= '0;
    end else begin
      rvalid <= |boundary_rvalid;
      rdata <= merged_rdata;
    end
  end

endmodule
