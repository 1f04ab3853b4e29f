// Egress read multiplexer and output register

module pb_out #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic [3:0][255:0]      cell_data,
  input  logic                   cell_valid,
  input  logic [1:0]             cell_bank,
  input  logic                   cell_start,
  input  logic                   cell_end,
  input  logic                   cell_abort,
  input  logic [4:0]             cell_bytes,
  input  logic [8:0]             cell_length,
  input  logic [2:0]             cell_queue,
  input  logic                   cell_mark,
  input  logic                   cell_tagged,
  input  logic [2:0]             port,

  output logic                   mac_valid,
  output logic [255:0]           mac_data,
  output logic [23:0]            mac_side,

  output logic [NUM_CLASSES-1:0] count_marked,
  output logic                   count_egress,
  output logic                   count_aborted,
  output logic                   busy
);

  // Read multiplexer
  logic         mux_valid;
  logic [255:0] mux_data;
  logic [23:0]  mux_side;
  logic         mux_mark;
  logic         mux_tagged;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mux_valid <= 1'b0;
      mux_side <= '0;
    end else begin
      mux_valid <= cell_valid;
      if (cell_valid) begin
        mux_side <= {cell_abort, 1'b0, cell_length, cell_bytes, cell_end || cell_abort, cell_start, cell_queue, port};
      end else begin
        mux_side <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    mux_data <= cell_data[cell_bank];
    mux_mark <= cell_mark;
    mux_tagged <= cell_tagged;
  end

  // CE and checksum rewrite
  logic         rewrite_valid;
  logic [255:0] rewrite_data;
  logic [23:0]  rewrite_side;
  logic         marked_valid;
  logic [2:0]   marked_queue;
  logic         rewrite_busy;

  pb_rewrite u_rewrite (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in_valid     (mux_valid),
    .in_data      (mux_data),
    .in_side      (mux_side),
    .in_mark      (mux_mark),
    .in_tagged    (mux_tagged),
    .out_valid    (rewrite_valid),
    .out_data     (rewrite_data),
    .out_side     (rewrite_side),
    .marked_valid (marked_valid),
    .marked_queue (marked_queue),
    .busy         (rewrite_busy)
  );

  always_comb begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      count_marked[q] = marked_valid && (marked_queue == 3'(q));
    end
  end

  // Output register. A core reset that finds a frame open sends one end cell
  // with abort set, then holds the egress idle.
  logic frame_open;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mac_valid <= frame_open;
      mac_data <= '0;
      mac_side <= frame_open ? {1'b1, 15'd0, 1'b1, 4'd0, port} : 24'd0;
      frame_open <= 1'b0;
    end else begin
      mac_valid <= rewrite_valid;
      mac_data <= rewrite_data;
      mac_side <= rewrite_side;
      if (rewrite_valid) begin
        frame_open <= !rewrite_side[7];
      end
    end
  end

  assign count_egress = mac_valid && mac_side[6];
  assign count_aborted = mac_valid && mac_side[7] && mac_side[23];
  assign busy = mux_valid || rewrite_busy || mac_valid;

endmodule
