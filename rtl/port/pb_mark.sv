// ECN mark decision and sojourn bin

module pb_mark #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  input  logic [23:0]                  ts_now,
  input  logic                         mark_enable,
  input  logic [NUM_CLASSES-1:0][23:0] mark_min,
  input  logic [NUM_CLASSES-1:0][23:0] mark_max,
  input  logic [NUM_CLASSES-1:0][31:0] mark_slope,

  input  logic                         desc_valid,
  input  logic [2:0]                   desc_queue,
  input  logic [23:0]                  desc_timestamp,
  input  logic                         desc_ecn_capable,
  input  logic                         desc_discard,

  output logic                         decision_valid,
  output logic                         decision_mark,

  output logic                         hist_valid,
  output logic [3:0]                   hist_bin
);

  // Sojourn and class thresholds
  logic [23:0] class_min;
  logic [23:0] class_max;
  logic [31:0] class_slope;

  always_comb begin
    class_min = '0;
    class_max = '0;
    class_slope = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (desc_queue == 3'(c)) begin
        class_min = mark_min[c];
        class_max = mark_max[c];
        class_slope = mark_slope[c];
      end
    end
  end

  logic        sojourn_valid;
  logic        sojourn_eligible;
  logic [23:0] sojourn;
  logic [23:0] sojourn_min;
  logic [23:0] sojourn_max;
  logic [31:0] sojourn_slope;
  logic        sojourn_counted;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sojourn_valid <= 1'b0;
      sojourn_counted <= 1'b0;
    end else begin
      sojourn_valid <= desc_valid;
      sojourn_counted <= desc_valid && !desc_discard;
    end
  end

  always_ff @(posedge core_clk) begin
    sojourn_eligible <= desc_ecn_capable && mark_enable;
    sojourn <= ts_now - desc_timestamp;
    sojourn_min <= class_min;
    sojourn_max <= class_max;
    sojourn_slope <= class_slope;
  end

  // Threshold compare and excess over the lower threshold
  logic [23:0] excess;
  logic        at_or_below;
  logic        above;

  assign excess = sojourn - sojourn_min;
  assign at_or_below = sojourn <= sojourn_min;
  assign above = sojourn > sojourn_max;

  logic        excess_valid;
  logic        excess_never;
  logic        excess_always;
  logic [23:0] excess_cells;
  logic [31:0] excess_slope;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      excess_valid <= 1'b0;
    end else begin
      excess_valid <= sojourn_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    excess_never <= !sojourn_eligible || at_or_below;
    excess_always <= sojourn_eligible && above;
    excess_cells <= excess;
    excess_slope <= sojourn_slope;
  end

  // Sojourn bin
  logic [3:0] bin;

  always_comb begin
    bin = 4'd15;
    if (sojourn < 24'd16384) begin
      bin = 4'd0;
      for (int b = 0; b < 14; b++) begin
        if (sojourn[b]) begin
          bin = 4'(b + 1);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hist_valid <= 1'b0;
      hist_bin <= 4'd0;
    end else begin
      hist_valid <= sojourn_counted;
      hist_bin <= bin;
    end
  end

  // Partial products, one per byte of the excess
  logic        product_valid;
  logic        product_never;
  logic        product_always;
  logic [39:0] product_low;
  logic [39:0] product_middle;
  logic [39:0] product_high;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= excess_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    product_never <= excess_never;
    product_always <= excess_always;
    product_low <= excess_slope * excess_cells[7:0];
    product_middle <= excess_slope * excess_cells[15:8];
    product_high <= excess_slope * excess_cells[23:16];
  end

  // Compare with the random value
  // The product is compared before saturation, so the all-ones LFSR value
  // is excluded by hand, because even a saturated probability never exceeds it.
  logic [31:0] random;
  logic [55:0] product_sum;
  logic        mark;

  pb_lfsr u_lfsr (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .advance    (product_valid),
    .value      (random)
  );

  assign product_sum = {16'b0, product_low} + {8'b0, product_middle, 8'b0} + {product_high, 16'b0};
  assign mark = product_always || (!product_never && product_sum > {24'b0, random} && random != '1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      decision_valid <= 1'b0;
      decision_mark <= 1'b0;
    end else begin
      decision_valid <= product_valid;
      decision_mark <= product_valid && mark;
    end
  end

endmodule
