// Crossbar centre register of one link

module pbt_xbar_centre (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         cell_granted,
  input  logic         cell_ok,
  input  logic [255:0] cell_data,
  input  logic [18:0]  cell_side,

  output logic         centre_ok,
  output logic [255:0] centre_data,
  output logic [18:0]  centre_side
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      centre_ok <= 1'b0;
    end else begin
      centre_ok <= cell_ok;
    end
  end

  // load data only behind a grant
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (cell_granted),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    centre_data <= cell_data;
    centre_side <= cell_side;
  end

endmodule
