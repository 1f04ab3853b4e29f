// Egress port partition

module pb_port #(
  parameter int NUM_CLASSES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         enq_valid,
  input  logic         enq_error,
  input  logic [255:0] enq_data,
  input  logic [23:0]  enq_side,

  output logic         mac_valid,
  output logic [255:0] mac_data,
  output logic [23:0]  mac_side,
  input  logic         mac_ready,
  input  logic [7:0]   mac_pause,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [9:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_rvalid,
  output logic [31:0]  rb_rdata,

  input  logic [23:0]  ts_now,
  output logic [10:0]  tel_depth,
  output logic         tel_busy,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Configuration and status
  logic                         mark_enable;
  logic [23:0]                  class_map;
  logic [8:0]                   max_length;
  logic [3:0][10:0]             reserve;
  logic [1:0]                   err_inject;
  logic                         err_inject_used;
  logic [NUM_CLASSES-1:0][9:0]  quantum;
  logic [NUM_CLASSES-1:0][23:0] mark_min;
  logic [NUM_CLASSES-1:0][23:0] mark_max;
  logic [NUM_CLASSES-1:0][31:0] mark_slope;
  logic [NUM_CLASSES-1:0][3:0]  admit_exponent;
  logic [NUM_CLASSES-1:0][10:0] admit_cap;
  logic [NUM_CLASSES-1:0][10:0] depth;
  logic [10:0]                  free_cells;
  logic [9:0]                   free_desc;
  logic                         telem_read;
  logic [9:0]                   telem_addr;
  logic [31:0]                  telem_data;

  pb_regs #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_regs (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rb_valid        (rb_valid),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_rvalid       (rb_rvalid),
    .rb_rdata        (rb_rdata),
    .mark_enable     (mark_enable),
    .class_map       (class_map),
    .max_length      (max_length),
    .reserve         (reserve),
    .err_inject      (err_inject),
    .err_inject_used (err_inject_used),
    .quantum         (quantum),
    .mark_min        (mark_min),
    .mark_max        (mark_max),
    .mark_slope      (mark_slope),
    .admit_exponent  (admit_exponent),
    .admit_cap       (admit_cap),
    .depth           (depth),
    .free_cells      (free_cells),
    .free_desc       (free_desc),
    .telem_read      (telem_read),
    .telem_addr      (telem_addr),
    .telem_data      (telem_data)
  );

  // Time, registered at the pin
  logic [23:0] time_pin;

  always_ff @(posedge core_clk) begin
    time_pin <= ts_now;
  end

  // Cell banks: free slots and write bank choice
  logic [3:0][8:0] bank_free;
  logic [3:0][7:0] bank_next;
  logic [4:0][3:0] write_choice;
  logic [3:0]      write_take;
  logic            reload;
  logic            give_valid;
  logic [9:0]      give_addr;

  genvar b;
  generate
    for (b = 0; b < 4; b++) begin : g_bank
      pb_freemap u_freemap (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .reload     (reload),
        .take       (write_take[b]),
        .give       (give_valid && give_addr[9:8] == 2'(b)),
        .give_index (give_addr[7:0]),
        .free_count (bank_free[b]),
        .next_index (bank_next[b])
      );
    end
  endgenerate

  pb_bankpick u_bankpick (
    .free_count (bank_free),
    .choice     (write_choice)
  );

  // Enqueue
  logic         desc_ready;
  logic [8:0]   desc_index;
  logic         desc_alloc;
  logic         write_valid;
  logic [255:0] write_data;
  logic [9:0]   write_addr;
  logic         link_valid;
  logic [9:0]   link_addr;
  logic         desc_write;
  logic [2:0]   desc_write_queue;
  logic [8:0]   desc_write_next;
  logic [9:0]   desc_write_head;
  logic [8:0]   desc_write_length;
  logic [4:0]   desc_write_bytes;
  logic [23:0]  desc_write_timestamp;
  logic         desc_write_ecn_capable;
  logic         desc_write_tagged;
  logic [1:0]   desc_write_precedence;
  logic         desc_write_discard;
  logic         enq_depth_valid;
  logic [2:0]   enq_depth_queue;
  logic [9:0]   enq_depth_amount;
  logic [NUM_CLASSES-1:0] count_dropped;
  logic [2:0]   port;
  logic         enq_idle;
  logic         enq_busy;

  pb_enq #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_enq (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .enq_valid        (enq_valid),
    .enq_error        (enq_error),
    .enq_data         (enq_data),
    .enq_side         (enq_side),
    .ts_now           (time_pin),
    .class_map        (class_map),
    .max_length       (max_length),
    .reserve          (reserve),
    .admit_exponent   (admit_exponent),
    .admit_cap        (admit_cap),
    .depth            (depth),
    .bank_free        (bank_free),
    .desc_ready       (desc_ready),
    .desc_index       (desc_index),
    .desc_alloc       (desc_alloc),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_addr       (write_addr),
    .link_valid       (link_valid),
    .link_addr        (link_addr),
    .desc_write       (desc_write),
    .desc_queue       (desc_write_queue),
    .desc_next        (desc_write_next),
    .desc_head        (desc_write_head),
    .desc_length      (desc_write_length),
    .desc_bytes       (desc_write_bytes),
    .desc_timestamp   (desc_write_timestamp),
    .desc_ecn_capable (desc_write_ecn_capable),
    .desc_tagged      (desc_write_tagged),
    .desc_precedence  (desc_write_precedence),
    .desc_discard     (desc_write_discard),
    .depth_valid      (enq_depth_valid),
    .depth_queue      (enq_depth_queue),
    .depth_amount     (enq_depth_amount),
    .free_cells       (free_cells),
    .dropped          (count_dropped),
    .port             (port),
    .idle             (enq_idle),
    .busy             (enq_busy)
  );

  // Descriptors and class queues
  logic [NUM_CLASSES-1:0] queue_ready;
  logic [NUM_CLASSES-1:0] queue_waiting;
  logic [NUM_CLASSES-1:0][8:0] queue_length;
  logic                   pick_valid;
  logic [2:0]             pick_queue;
  logic                   desc_valid;
  logic [2:0]             desc_queue;
  logic [9:0]             desc_head;
  logic [8:0]             desc_length;
  logic [4:0]             desc_bytes;
  logic [23:0]            desc_timestamp;
  logic                   desc_ecn_capable;
  logic                   desc_tagged;
  logic                   desc_discard;
  logic                   desc_busy;

  pb_desc #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_desc (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .alloc             (desc_alloc),
    .alloc_ready       (desc_ready),
    .alloc_index       (desc_index),
    .free_desc         (free_desc),
    .write_valid       (desc_write),
    .write_queue       (desc_write_queue),
    .write_next        (desc_write_next),
    .write_head        (desc_write_head),
    .write_length      (desc_write_length),
    .write_bytes       (desc_write_bytes),
    .write_timestamp   (desc_write_timestamp),
    .write_ecn_capable (desc_write_ecn_capable),
    .write_tagged      (desc_write_tagged),
    .write_precedence  (desc_write_precedence),
    .write_discard     (desc_write_discard),
    .queue_ready       (queue_ready),
    .queue_waiting     (queue_waiting),
    .queue_length      (queue_length),
    .pick_valid        (pick_valid),
    .pick_queue        (pick_queue),
    .read_valid        (desc_valid),
    .read_queue        (desc_queue),
    .read_head         (desc_head),
    .read_length       (desc_length),
    .read_bytes        (desc_bytes),
    .read_timestamp    (desc_timestamp),
    .read_ecn_capable  (desc_ecn_capable),
    .read_tagged       (desc_tagged),
    .read_discard      (desc_discard),
    .busy              (desc_busy)
  );

  // Pause by queue, through the class map
  logic [7:0]             pause_pin;
  logic [NUM_CLASSES-1:0] queue_paused;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pause_pin <= '0;
    end else begin
      pause_pin <= mac_pause;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      logic paused;
      paused = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (class_map[3*c +: 3] == 3'(q) || (q == NUM_CLASSES - 1 && 32'(class_map[3*c +: 3]) >= NUM_CLASSES)) begin
          paused = paused | pause_pin[c];
        end
      end
      if (!core_rst_n) begin
        queue_paused[q] <= 1'b0;
      end else begin
        queue_paused[q] <= paused;
      end
    end
  end

  // Scheduler, charged from the front length of each queue
  logic pick_enable;

  pb_sched #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_sched (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .queue_backlog   (queue_waiting),
    .queue_ready     (queue_ready),
    .queue_paused    (queue_paused),
    .queue_length    (queue_length),
    .quantum         (quantum),
    .pick_enable     (pick_enable),
    .pick_valid      (pick_valid),
    .pick_queue      (pick_queue)
  );

  // Mark decision
  logic       decision_valid;
  logic       decision_mark;
  logic       hist_valid;
  logic [3:0] hist_bin;

  pb_mark #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_mark (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ts_now           (time_pin),
    .mark_enable      (mark_enable),
    .mark_min         (mark_min),
    .mark_max         (mark_max),
    .mark_slope       (mark_slope),
    .desc_valid       (desc_valid),
    .desc_queue       (desc_queue),
    .desc_timestamp   (desc_timestamp),
    .desc_ecn_capable (desc_ecn_capable),
    .desc_discard     (desc_discard),
    .decision_valid   (decision_valid),
    .decision_mark    (decision_mark),
    .hist_valid       (hist_valid),
    .hist_bin         (hist_bin)
  );

  // MAC ready, registered at the pin and again beside the read stage
  logic ready_pin;
  logic can_read;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_pin <= 1'b0;
      can_read <= 1'b0;
    end else begin
      ready_pin <= mac_ready;
      can_read <= ready_pin;
    end
  end

  // Dequeue
  logic        read_valid;
  logic [9:0]  read_addr;
  logic [14:0] link_word;
  logic        cell_valid;
  logic [1:0]  cell_bank;
  logic        cell_start;
  logic        cell_end;
  logic        cell_abort;
  logic [4:0]  cell_bytes;
  logic [8:0]  cell_length;
  logic [2:0]  cell_queue;
  logic        cell_mark;
  logic        cell_tagged;
  logic        orphan_valid;
  logic [2:0]  orphan_queue;
  logic [9:0]  orphan_cells;
  logic [9:0]  orphan_release;
  logic [9:0]  give_release;
  logic        count_corrected;
  logic        count_fatal;
  logic        count_discarded;
  logic        deq_busy;

  pb_deq u_deq (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pick_valid      (pick_valid),
    .pick_enable     (pick_enable),
    .desc_valid      (desc_valid),
    .desc_queue      (desc_queue),
    .desc_head       (desc_head),
    .desc_length     (desc_length),
    .desc_bytes      (desc_bytes),
    .desc_tagged     (desc_tagged),
    .desc_discard    (desc_discard),
    .desc_shortfall  (desc_timestamp[8:0]),
    .decision_valid  (decision_valid),
    .decision_mark   (decision_mark),
    .can_read        (can_read),
    .link_word       (link_word),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .cell_valid      (cell_valid),
    .cell_bank       (cell_bank),
    .cell_start      (cell_start),
    .cell_end        (cell_end),
    .cell_abort      (cell_abort),
    .cell_bytes      (cell_bytes),
    .cell_length     (cell_length),
    .cell_queue      (cell_queue),
    .cell_mark       (cell_mark),
    .cell_tagged     (cell_tagged),
    .give_valid      (give_valid),
    .give_addr       (give_addr),
    .give_release    (give_release),
    .orphan_valid    (orphan_valid),
    .orphan_queue    (orphan_queue),
    .orphan_cells    (orphan_cells),
    .orphan_release  (orphan_release),
    .count_corrected (count_corrected),
    .count_fatal     (count_fatal),
    .count_discarded (count_discarded),
    .busy            (deq_busy)
  );

  // Cell and link RAMs
  logic [3:0][255:0] cell_data;
  logic              link_pending;

  pb_store u_store (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_choice    (write_choice),
    .write_index     (bank_next),
    .write_take      (write_take),
    .write_addr      (write_addr),
    .link_valid      (link_valid),
    .link_addr       (link_addr),
    .err_inject      (err_inject),
    .err_inject_used (err_inject_used),
    .link_pending    (link_pending),
    .cell_data       (cell_data),
    .link_word       (link_word)
  );

  // Egress
  logic [NUM_CLASSES-1:0] count_marked;
  logic                   count_egress;
  logic                   count_aborted;
  logic                   out_busy;

  pb_out #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_out (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cell_data     (cell_data),
    .cell_valid    (cell_valid),
    .cell_bank     (cell_bank),
    .cell_start    (cell_start),
    .cell_end      (cell_end),
    .cell_abort    (cell_abort),
    .cell_bytes    (cell_bytes),
    .cell_length   (cell_length),
    .cell_queue    (cell_queue),
    .cell_mark     (cell_mark),
    .cell_tagged   (cell_tagged),
    .port          (port),
    .mac_valid     (mac_valid),
    .mac_data      (mac_data),
    .mac_side      (mac_side),
    .count_marked  (count_marked),
    .count_egress  (count_egress),
    .count_aborted (count_aborted),
    .busy          (out_busy)
  );

  // Depth of each queue and of the port
  pb_depth #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_depth (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .enq_valid     (enq_depth_valid),
    .enq_queue     (enq_depth_queue),
    .enq_amount    (enq_depth_amount),
    .read_valid    (give_valid),
    .read_queue    (cell_queue),
    .read_amount   (give_release),
    .orphan_valid  (orphan_valid),
    .orphan_queue  (orphan_queue),
    .orphan_amount (orphan_release),
    .depth         (depth),
    .total         (tel_depth)
  );

  // Return every slot, orphans included, once the port holds nothing
  assign reload = (tel_depth == 11'd0) && (free_desc == 10'(512 - NUM_CLASSES)) && enq_idle && !link_pending;

  // Telemetry
  pb_telem #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_telem (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .count_marked    (count_marked),
    .count_dropped   (count_dropped),
    .depth           (depth),
    .count_corrected (count_corrected),
    .count_fatal     (count_fatal),
    .count_orphaned  (orphan_valid ? orphan_cells : 10'd0),
    .count_discarded (count_discarded),
    .count_egress    (count_egress),
    .count_aborted   (count_aborted),
    .hist_valid      (hist_valid),
    .hist_bin        (hist_bin),
    .read_valid      (telem_read),
    .read_addr       (telem_addr),
    .read_data       (telem_data)
  );

  // Busy from the input register through the cycle after the last egress cell
  logic register_access;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      register_access <= 1'b0;
      tel_busy <= 1'b0;
    end else begin
      register_access <= rb_valid;
      tel_busy <= enq_valid || rb_valid || register_access || enq_busy || desc_busy || deq_busy || out_busy || link_pending || (tel_depth != 11'd0) || (free_desc != 10'(512 - NUM_CLASSES));
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // busy from three cycles before an egress cell through the cycle after it
  a_busy_before_cell : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    mac_valid |-> (tel_busy && $past(tel_busy, 1) && $past(tel_busy, 2) && $past(tel_busy, 3)));
  a_busy_after_cell : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    mac_valid |=> tel_busy);

endmodule
