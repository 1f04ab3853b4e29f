// Queue depth counters

module pb_depth #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  input  logic                         enq_valid,
  input  logic [2:0]                   enq_queue,
  input  logic [9:0]                   enq_amount,

  input  logic                         read_valid,
  input  logic [2:0]                   read_queue,
  input  logic [9:0]                   read_amount,

  input  logic                         orphan_valid,
  input  logic [2:0]                   orphan_queue,
  input  logic [9:0]                   orphan_amount,

  output logic [NUM_CLASSES-1:0][10:0] depth,
  output logic [10:0]                  total
);

  // Signed change of each queue and of the port
  logic [NUM_CLASSES-1:0][11:0] change;
  logic [11:0]                  total_change;

  always_comb begin
    total_change = '0;
    if (enq_valid) begin
      total_change = total_change + 12'(enq_amount);
    end
    if (read_valid) begin
      total_change = total_change - 12'(read_amount);
    end
    if (orphan_valid) begin
      total_change = total_change - 12'(orphan_amount);
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      change[q] = '0;
      if (enq_valid && enq_queue == 3'(q)) begin
        change[q] = change[q] + 12'(enq_amount);
      end
      if (read_valid && read_queue == 3'(q)) begin
        change[q] = change[q] - 12'(read_amount);
      end
      if (orphan_valid && orphan_queue == 3'(q)) begin
        change[q] = change[q] - 12'(orphan_amount);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      depth <= '0;
      total <= '0;
    end else begin
      for (int q = 0; q < NUM_CLASSES; q++) begin
        depth[q] <= 11'(12'(depth[q]) + change[q]);
      end
      total <= 11'(12'(total) + total_change);
    end
  end

  // Admission keeps the sum within 1024, so 11 bits never wrap
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (total <= 11'd1024);
    end
  end

endmodule
