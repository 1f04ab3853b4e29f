// Saturating event counter, cleared by read

module pbt_rc_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        event_in,
  input  logic        clear,
  output logic [31:0] count
);

  logic low_full;
  logic high_full;
  logic step;

  // Count in two halves, with each half's all-ones state kept in a flag, so
  // that neither the carry nor the saturation needs a 32-bit chain.
  assign step = event_in & ~(low_full & high_full);

  // a read keeps the event of its own cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      low_full <= 1'b0;
      high_full <= 1'b0;
    end else if (clear) begin
      count <= {31'd0, event_in};
      low_full <= 1'b0;
      high_full <= 1'b0;
    end else if (step) begin
      count[15:0] <= count[15:0] + 16'd1;
      low_full <= count[15:0] == 16'hFFFE;
      if (low_full) begin
        count[31:16] <= count[31:16] + 16'd1;
        high_full <= count[31:16] == 16'hFFFE;
      end
    end
  end

endmodule
