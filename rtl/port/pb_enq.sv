// Enqueue and admission

module pb_enq #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  input  logic                         enq_valid,
  input  logic                         enq_error,
  input  logic [255:0]                 enq_data,
  input  logic [23:0]                  enq_side,
  input  logic [23:0]                  ts_now,

  input  logic [23:0]                  class_map,
  input  logic [8:0]                   max_length,
  input  logic [3:0][10:0]             reserve,
  input  logic [NUM_CLASSES-1:0][3:0]  admit_exponent,
  input  logic [NUM_CLASSES-1:0][10:0] admit_cap,

  input  logic [NUM_CLASSES-1:0][10:0] depth,
  input  logic [3:0][8:0]              bank_free,

  input  logic                         desc_ready,
  input  logic [8:0]                   desc_index,
  output logic                         desc_alloc,

  output logic                         write_valid,
  output logic [255:0]                 write_data,
  input  logic [9:0]                   write_addr,
  output logic                         link_valid,
  output logic [9:0]                   link_addr,

  output logic                         desc_write,
  output logic [2:0]                   desc_queue,
  output logic [8:0]                   desc_next,
  output logic [9:0]                   desc_head,
  output logic [8:0]                   desc_length,
  output logic [4:0]                   desc_bytes,
  output logic [23:0]                  desc_timestamp,
  output logic                         desc_ecn_capable,
  output logic                         desc_tagged,
  output logic [1:0]                   desc_precedence,
  output logic                         desc_discard,

  output logic                         depth_valid,
  output logic [2:0]                   depth_queue,
  output logic [9:0]                   depth_amount,

  output logic [10:0]                  free_cells,
  output logic [NUM_CLASSES-1:0]       dropped,
  output logic [2:0]                   port,
  output logic                         idle,
  output logic                         busy
);

  // Input register
  logic         in_valid;
  logic         in_error;
  logic [255:0] in_data;
  logic [23:0]  in_side;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= enq_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_error <= enq_error;
    in_data <= enq_data;
    in_side <= enq_side;
  end

  // Map the sideband class to a queue. An entry past the last queue selects the last one.
  logic [2:0] in_class;
  logic [2:0] in_mapped;
  logic [2:0] in_queue;

  assign in_class = in_side[5:3];
  assign in_mapped = class_map[3*in_class +: 3];
  assign in_queue = (32'(in_mapped) < NUM_CLASSES) ? in_mapped : 3'(NUM_CLASSES - 1);

  // Parse the head cell
  logic in_ecn_capable;
  logic in_tagged;

  pb_parse u_parse (
    .data        (in_data),
    .ecn_capable (in_ecn_capable),
    .vlan_tagged (in_tagged)
  );

  // Free slots seen by admission. The bank counts lag the writes of this and
  // the last cycle, and the cell in the next stage may be written too, so
  // those are taken off. A read only adds slots, so the result is a lower bound.
  logic [10:0] free_total;
  logic [10:0] free_outside;
  logic [8:0]  max_01;
  logic [8:0]  max_23;
  logic [8:0]  max_all;
  logic [10:0] total_now;
  logic [10:0] outside_now;

  assign max_01 = (bank_free[0] >= bank_free[1]) ? bank_free[0] : bank_free[1];
  assign max_23 = (bank_free[2] >= bank_free[3]) ? bank_free[2] : bank_free[3];
  assign max_all = (max_01 >= max_23) ? max_01 : max_23;
  assign total_now = 11'(bank_free[0]) + 11'(bank_free[1]) + 11'(bank_free[2]) + 11'(bank_free[3]);
  assign outside_now = total_now - 11'(max_all);

  always_ff @(posedge core_clk) begin
    free_total <= total_now;
    free_outside <= outside_now;
  end

  assign free_cells = free_total;

  // Room left by the depths, which count every cell admitted and not yet read,
  // written or not. Free is the lesser of the room and the free slots, so the
  // depths of the port never sum past 1024. The sum takes in the admission of
  // two cycles ago, which the depths do not show yet.
  logic        admit_pending;
  logic [9:0]  admit_pending_cells;
  logic [13:0] held_now;
  logic [10:0] room_total;

  always_comb begin
    held_now = admit_pending ? 14'(admit_pending_cells) : 14'd0;
    for (int q = 0; q < NUM_CLASSES; q++) begin
      held_now = held_now + 14'(depth[q]);
    end
  end

  always_ff @(posedge core_clk) begin
    room_total <= (held_now < 14'd1024) ? 11'(14'd1024 - held_now) : 11'd0;
  end

  logic        stage_valid;
  logic        stage_write;
  logic        write_last;
  logic [1:0]  in_flight;
  logic [10:0] bitmap_seen;
  logic [10:0] admit_bypass;
  logic [10:0] room_seen;
  logic [10:0] free_seen;
  logic [10:0] outside_seen;

  assign in_flight = 2'(write_last) + 2'(write_valid) + 2'(stage_write);
  assign bitmap_seen = (free_total > 11'(in_flight)) ? (free_total - 11'(in_flight)) : 11'd0;
  assign admit_bypass = admit_pending ? 11'(admit_pending_cells) : 11'd0;
  assign room_seen = (room_total > admit_bypass) ? (room_total - admit_bypass) : 11'd0;
  assign free_seen = (room_seen < bitmap_seen) ? room_seen : bitmap_seen;
  assign outside_seen = (free_outside > 11'(in_flight)) ? (free_outside - 11'(in_flight)) : 11'd0;

  // Operands of the admission compares
  logic [9:0]  in_cells;
  logic [10:0] in_depth;
  logic [11:0] in_depth_bypass;
  logic [12:0] in_depth_need;
  logic [25:0] in_scaled;
  logic [21:0] in_threshold;
  logic [11:0] in_reserve_need;
  logic        in_length_ok;
  logic [2:0]  admit_pending_queue;

  assign in_cells = 10'(in_side[21:13]) + 10'd1;
  assign in_depth = depth[in_queue];

  // A packet admitted in the previous cycle is not yet in the queue depth
  assign in_depth_bypass = (admit_pending && admit_pending_queue == in_queue) ? 12'(admit_pending_cells) : 12'd0;
  assign in_depth_need = 13'(in_depth) + 13'(in_cells) + 13'(in_depth_bypass);
  assign in_scaled = 26'(free_seen) << admit_exponent[in_queue];
  assign in_threshold = in_scaled[25:4];
  assign in_reserve_need = 12'(in_cells) + 12'(reserve[in_side[23:22]]);
  assign in_length_ok = (in_side[21:13] <= max_length);

  // Admission stage registers
  logic         stage_error;
  logic [255:0] stage_data;
  logic [23:0]  stage_side;
  logic [23:0]  stage_time;
  logic [2:0]   stage_queue;
  logic         stage_ecn_capable;
  logic         stage_tagged;
  logic [9:0]   stage_cells;
  logic [12:0]  stage_depth_need;
  logic [10:0]  stage_cap;
  logic [21:0]  stage_threshold;
  logic [11:0]  stage_reserve_need;
  logic [10:0]  stage_free;
  logic [10:0]  stage_outside;
  logic         stage_length_ok;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_error <= in_error;
    stage_data <= in_data;
    stage_side <= in_side;
    stage_time <= ts_now;
    stage_queue <= in_queue;
    stage_ecn_capable <= in_ecn_capable;
    stage_tagged <= in_tagged;
    stage_cells <= in_cells;
    stage_depth_need <= in_depth_need;
    stage_cap <= admit_cap[in_queue];
    stage_threshold <= in_threshold;
    stage_reserve_need <= in_reserve_need;
    stage_free <= free_seen;
    stage_outside <= outside_seen;
    stage_length_ok <= in_length_ok;
  end

  // Admission decision
  logic stage_start;
  logic stage_end;
  logic admit;

  assign stage_start = stage_valid && stage_side[6];
  assign stage_end = stage_valid && stage_side[7];

  // A start cell that is also an end cell is below the minimum packet, so it is refused
  assign admit = stage_start
              && !stage_side[7]
              && !stage_error
              && stage_length_ok
              && desc_ready
              && (11'(stage_cells) <= stage_outside)
              && (22'(stage_depth_need) <= stage_threshold)
              && (stage_depth_need <= 13'(stage_cap))
              && (stage_reserve_need <= 12'(stage_free));

  assign desc_alloc = admit;

  // Packet assembly
  logic        packet_open;
  logic        packet_dropping;
  logic [9:0]  packet_written;
  logic [9:0]  packet_cells;
  logic [2:0]  packet_queue;
  logic [8:0]  packet_next;
  logic [23:0] packet_time;
  logic        packet_ecn_capable;
  logic        packet_tagged;
  logic [1:0]  packet_precedence;
  logic        packet_discard;

  logic        cell_fits;
  logic        cell_write;
  logic        cell_close;
  logic [9:0]  written_next;
  logic        discard_next;

  // Count a stage cell in flight only when it is written. The admitted start
  // cell is left out, because a start cell behind it would make it a one-cell
  // packet, which is refused.
  assign cell_fits = (packet_written < packet_cells);
  assign stage_write = stage_valid && !stage_start && packet_open && cell_fits;
  assign cell_write = admit || stage_write;
  assign cell_close = stage_end && !stage_start && packet_open;
  assign written_next = packet_written + 10'(cell_write);
  assign discard_next = packet_discard || stage_error || !cell_fits || (stage_end && written_next != packet_cells);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      packet_open <= 1'b0;
      packet_dropping <= 1'b0;
    end else if (stage_start) begin
      packet_open <= admit;
      packet_dropping <= !admit && !stage_side[7];
    end else if (stage_end) begin
      packet_open <= 1'b0;
      packet_dropping <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (admit) begin
      packet_written <= 10'd1;
      packet_cells <= stage_cells;
      packet_queue <= stage_queue;
      packet_next <= desc_index;
      packet_time <= stage_time;
      packet_ecn_capable <= stage_ecn_capable;
      packet_tagged <= stage_tagged;
      packet_precedence <= stage_side[23:22];
      packet_discard <= 1'b0;
    end else if (stage_valid && packet_open) begin
      packet_written <= written_next;
      packet_discard <= discard_next;
    end
  end

  // Port number from start cells
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port <= '0;
    end else if (stage_start) begin
      port <= stage_side[2:0];
    end
  end

  // Refused packets
  always_ff @(posedge core_clk) begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      if (!core_rst_n) begin
        dropped[q] <= 1'b0;
      end else begin
        dropped[q] <= stage_start && !admit && (stage_queue == 3'(q));
      end
    end
  end

  // Write stage
  logic write_first;
  logic write_close;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
      write_close <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= cell_write;
      write_close <= cell_close;
      write_last <= write_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_data <= stage_data;
    write_first <= admit;
  end

  // Remember the head and the previous cell, whose link is written with this cell
  logic [9:0] head_addr;

  always_ff @(posedge core_clk) begin
    if (write_valid) begin
      link_addr <= write_addr;
    end
    if (write_valid && write_first) begin
      head_addr <= write_addr;
    end
  end

  assign link_valid = write_valid && !write_first;

  // Descriptor fields travel with the end cell
  logic [2:0]  close_queue;
  logic [8:0]  close_next;
  logic [9:0]  close_written;
  logic [4:0]  close_bytes;
  logic [23:0] close_time;
  logic        close_ecn_capable;
  logic        close_tagged;
  logic [1:0]  close_precedence;
  logic        close_discard;
  logic [9:0]  close_shortfall;

  always_ff @(posedge core_clk) begin
    if (cell_close) begin
      close_queue <= packet_queue;
      close_next <= packet_next;
      close_written <= written_next;
      close_bytes <= stage_side[12:8];
      close_time <= packet_time;
      close_ecn_capable <= packet_ecn_capable;
      close_tagged <= packet_tagged;
      close_precedence <= packet_precedence;
      close_discard <= discard_next;
      close_shortfall <= packet_cells - written_next;
    end
  end

  // Build the descriptor one cycle after the close, when the head address of
  // a two-cell packet has been captured.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_write <= 1'b0;
    end else begin
      desc_write <= write_close;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_close) begin
      desc_queue <= close_queue;
      desc_next <= close_next;
      desc_head <= head_addr;
      desc_length <= 9'(close_written - 10'd1);
      desc_bytes <= close_bytes;
      desc_timestamp <= close_discard ? 24'(close_shortfall) : close_time;
      desc_ecn_capable <= close_ecn_capable;
      desc_tagged <= close_tagged;
      desc_precedence <= close_precedence;
      desc_discard <= close_discard;
    end
  end

  // Admitted packets add their length to the depth. A discarded packet needs
  // no timestamp, so that field carries the cells it was admitted for but did
  // not write, which the dequeue takes off the depth when it finishes reading.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      admit_pending <= 1'b0;
    end else begin
      admit_pending <= admit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (admit) begin
      admit_pending_queue <= stage_queue;
      admit_pending_cells <= stage_cells;
    end
  end

  assign depth_valid = admit_pending;
  assign depth_queue = admit_pending_queue;
  assign depth_amount = admit_pending_cells;

  // Activity
  assign idle = !write_valid && !write_last;
  assign busy = in_valid || stage_valid || write_valid || write_close || desc_write || packet_open || packet_dropping;

endmodule
