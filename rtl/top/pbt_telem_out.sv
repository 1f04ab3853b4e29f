// Port depth to the west pins

module pbt_telem_out (
  input  logic        clk,
  input  logic [5:0]  port_clk,
  input  logic        reset,
  input  logic [65:0] port_depth,
  output logic [65:0] tel_depth
);

  logic [65:0] boundary_depth;
  logic [65:0] centre_depth;

  // boundary register on each partition clock
  for (genvar p = 0; p < 6; p++) begin : g_boundary
    pbt_pipe #(
      .WIDTH (11),
      .DEPTH (1)
    ) u_boundary (
      .clk      (port_clk[p]),
      .reset    (reset),
      .data_in  (port_depth[11*p +: 11]),
      .data_out (boundary_depth[11*p +: 11])
    );
  end

  // two stages along the strip
  always_ff @(posedge clk) begin
    if (reset) begin
      centre_depth <= '0;
      tel_depth <= '0;
    end else begin
      centre_depth <= boundary_depth;
      tel_depth <= centre_depth;
    end
  end

endmodule
