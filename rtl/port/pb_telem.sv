// Port telemetry counters

module pb_telem #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  input  logic [NUM_CLASSES-1:0]       count_marked,
  input  logic [NUM_CLASSES-1:0]       count_dropped,
  input  logic [NUM_CLASSES-1:0][10:0] depth,

  input  logic                         count_corrected,
  input  logic                         count_fatal,
  input  logic [9:0]                   count_orphaned,
  input  logic                         count_discarded,
  input  logic                         count_egress,
  input  logic                         count_aborted,
  input  logic                         hist_valid,
  input  logic [3:0]                   hist_bin,

  input  logic                         read_valid,
  input  logic [9:0]                   read_addr,
  output logic [31:0]                  read_data
);

  localparam int PORT_COUNTERS = 22;

  // Register index of each port counter
  function automatic logic [9:0] port_address(input int index);
    case (index)
      0: return 10'd9;
      1: return 10'd10;
      2: return 10'd11;
      3: return 10'd12;
      4: return 10'd15;
      5: return 10'd16;
      default: return 10'(32 + index - 6);
    endcase
  endfunction

  function automatic logic [9:0] class_address(input int class_index, input int field);
    return 10'(64 + 16 * class_index + field);
  endfunction

  // Add with saturation, or restart from this cycle's amount on a read
  function automatic logic [31:0] count_next(input logic [31:0] value, input logic [9:0] amount, input logic clear);
    logic [32:0] sum;
    sum = {1'b0, value} + {23'b0, amount};
    if (clear) begin
      return {22'b0, amount};
    end else if (sum[32]) begin
      return '1;
    end else begin
      return sum[31:0];
    end
  endfunction

  // Port events
  logic [PORT_COUNTERS-1:0][9:0] port_amount;

  always_comb begin
    port_amount[0] = {9'b0, count_corrected};
    port_amount[1] = {9'b0, count_fatal};
    port_amount[2] = count_orphaned;
    port_amount[3] = {9'b0, count_discarded};
    port_amount[4] = {9'b0, count_egress};
    port_amount[5] = {9'b0, count_aborted};
    for (int b = 0; b < 16; b++) begin
      port_amount[6 + b] = {9'b0, hist_valid && hist_bin == 4'(b)};
    end
  end

  logic [PORT_COUNTERS-1:0][31:0] port_count;
  logic [PORT_COUNTERS-1:0]       port_hit;

  for (genvar i = 0; i < PORT_COUNTERS; i++) begin : g_port
    assign port_hit[i] = read_valid && read_addr == port_address(i);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        port_count[i] <= '0;
      end else begin
        port_count[i] <= count_next(port_count[i], port_amount[i], port_hit[i]);
      end
    end
  end

  // Class counters and watermarks
  logic [NUM_CLASSES-1:0][31:0] marked;
  logic [NUM_CLASSES-1:0][31:0] dropped;
  logic [NUM_CLASSES-1:0][10:0] watermark;
  logic [NUM_CLASSES-1:0]       watermark_hit;
  logic [NUM_CLASSES-1:0]       marked_hit;
  logic [NUM_CLASSES-1:0]       dropped_hit;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    assign watermark_hit[c] = read_valid && read_addr == class_address(c, 6);
    assign marked_hit[c] = read_valid && read_addr == class_address(c, 7);
    assign dropped_hit[c] = read_valid && read_addr == class_address(c, 8);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        marked[c] <= '0;
        dropped[c] <= '0;
      end else begin
        marked[c] <= count_next(marked[c], {9'b0, count_marked[c]}, marked_hit[c]);
        dropped[c] <= count_next(dropped[c], {9'b0, count_dropped[c]}, dropped_hit[c]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        watermark[c] <= '0;
      end else if (watermark_hit[c] || depth[c] > watermark[c]) begin
        watermark[c] <= depth[c];
      end
    end
  end

  // Select the counter being read
  logic [31:0] read_next;

  always_comb begin
    read_next = '0;
    for (int i = 0; i < PORT_COUNTERS; i++) begin
      read_next = read_next | (port_hit[i] ? port_count[i] : '0);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      read_next = read_next | (watermark_hit[c] ? {21'b0, watermark[c]} : '0);
      read_next = read_next | (marked_hit[c] ? marked[c] : '0);
      read_next = read_next | (dropped_hit[c] ? dropped[c] : '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_next;
    end
  end

endmodule
