// Nanosecond counter

module pbt_tstamp (
  input  logic        clk,
  input  logic        reset,
  output logic [31:0] time_now
);

  logic low_wraps;

  // Count in two halves. The carry into the upper half is decoded a cycle
  // early from the lower half, so no cycle holds a 32-bit carry chain.
  always_ff @(posedge clk) begin
    if (reset) begin
      time_now <= '0;
      low_wraps <= 1'b0;
    end else begin
      time_now[15:0] <= time_now[15:0] + 16'd1;
      low_wraps <= time_now[15:0] == 16'hFFFE;
      if (low_wraps) begin
        time_now[31:16] <= time_now[31:16] + 16'd1;
      end
    end
  end

endmodule
