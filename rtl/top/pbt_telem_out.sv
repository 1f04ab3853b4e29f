// Port depth to the west pins

module pbt_telem_out (
  input  logic        clk,
  input  logic [5:0]  port_clk,
  input  logic [5:0]  port_reset,
  input  logic        reset,
  input  logic [65:0] port_depth,
  output logic [65:0] tel_depth
);

  logic [65:0] boundary_depth;
  logic [65:0] east_depth;
  logic [65:0] west_depth;

  // boundary register on each partition clock
  for (genvar p = 0; p < 6; p++) begin : g_boundary
    pbt_pipe #(
      .WIDTH (11),
      .DEPTH (1)
    ) u_boundary (
      .clk      (port_clk[p]),
      .reset    (port_reset[p]),
      .data_in  (port_depth[11*p +: 11]),
      .data_out (boundary_depth[11*p +: 11])
    );
  end

  // Two strip stages, at about two thirds and one third of the way to the
  // west end. They have no reset, because the boundary registers flush them
  // while the core reset is held.
  always_ff @(posedge clk) begin
    east_depth <= boundary_depth;
    west_depth <= east_depth;
  end

  // pin registers at the west end
  always_ff @(posedge clk) begin
    if (reset) begin
      tel_depth <= '0;
    end else begin
      tel_depth <= west_depth;
    end
  end

endmodule
