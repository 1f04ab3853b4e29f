// Leap-forward LFSR

module pb_lfsr (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        advance,
  output logic [31:0] value
);

  // Galois form of x^32 + x^22 + x^2 + x + 1 (maximal length), shifting
  // right with the mask 0x80200003, from the seed 1
  localparam logic [31:0] TAPS = 32'h8020_0003;
  localparam logic [31:0] SEED = 32'h0000_0001;

  // Advance 32 single steps
  function automatic logic [31:0] leap(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    for (int step = 0; step < 32; step++) begin
      next = (next >> 1) ^ (next[0] ? TAPS : 32'h0);
    end
    return next;
  endfunction

  // Hold the value of the next decision so the compare starts from a register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      value <= leap(SEED);
    end else if (advance) begin
      value <= leap(value);
    end
  end

endmodule
