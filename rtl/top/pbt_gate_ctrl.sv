// Root clock gate of one partition

module pbt_gate_ctrl #(
  parameter int HOLD_MINIMUM = 12
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       reset_pending,
  input  logic       grant_pending,
  input  logic       access_pending,
  input  logic       busy,
  input  logic       force_open,
  input  logic [7:0] tail,

  output logic       gated_clk,
  output logic       open,
  output logic       access_ready
);

  logic       grant_seen;
  logic       access_seen;
  logic       force_seen;
  logic [7:0] tail_seen;
  logic       reload;
  logic [8:0] hold_count;
  logic [8:0] next_count;
  logic       open_before;

  // take the pending grant from the port's band in a register of its own
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_seen <= 1'b0;
    end else begin
      grant_seen <= grant_pending;
    end
  end

  // Register the access, force and tail from the centre next to the counter,
  // because the centre stage lies up to 520 um away.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_seen <= 1'b0;
      force_seen <= 1'b0;
      tail_seen <= 8'd16;
    end else begin
      access_seen <= access_pending;
      force_seen <= force_open;
      tail_seen <= tail;
    end
  end

  // hold the gate open past the last reason to run
  assign reload = reset_pending | grant_seen | access_seen | busy | force_seen;

  always_comb begin
    if (reload) begin
      next_count = 9'(HOLD_MINIMUM) + {1'b0, tail_seen};
    end else if (hold_count != 9'd0) begin
      next_count = hold_count - 9'd1;
    end else begin
      next_count = 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= 9'(HOLD_MINIMUM);
      open <= 1'b1;
      open_before <= 1'b1;
      access_ready <= 1'b0;
    end else begin
      hold_count <= next_count;
      open <= next_count != 9'd0;
      open_before <= open;
      access_ready <= access_seen & open & open_before;
    end
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
