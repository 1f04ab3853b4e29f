// Descriptor store and class queues

module pb_desc #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   alloc,
  output logic                   alloc_ready,
  output logic [8:0]             alloc_index,
  output logic [9:0]             free_desc,

  input  logic                   write_valid,
  input  logic [2:0]             write_queue,
  input  logic [8:0]             write_next,
  input  logic [9:0]             write_head,
  input  logic [8:0]             write_length,
  input  logic [4:0]             write_bytes,
  input  logic [23:0]            write_timestamp,
  input  logic                   write_ecn_capable,
  input  logic                   write_tagged,
  input  logic [1:0]             write_precedence,
  input  logic                   write_discard,

  output logic [NUM_CLASSES-1:0] queue_ready,
  output logic [NUM_CLASSES-1:0] queue_waiting,
  output logic [NUM_CLASSES-1:0][8:0] queue_length,
  input  logic                   pick_valid,
  input  logic [2:0]             pick_queue,

  output logic                   read_valid,
  output logic [2:0]             read_queue,
  output logic [9:0]             read_head,
  output logic [8:0]             read_length,
  output logic [4:0]             read_bytes,
  output logic [23:0]            read_timestamp,
  output logic                   read_ecn_capable,
  output logic                   read_tagged,
  output logic                   read_discard,

  output logic                   busy
);

  logic [NUM_CLASSES-1:0][8:0] head;
  logic [NUM_CLASSES-1:0][8:0] tail;
  logic [NUM_CLASSES-1:0][9:0] packets;

  // Descriptor word
  logic [63:0] write_word;

  assign write_word = {2'b00, write_discard, write_precedence, write_tagged, write_ecn_capable, write_timestamp, write_bytes, write_length, write_head, write_next};

  // Front descriptor of each queue, read from the RAM ahead of its pick
  logic [NUM_CLASSES-1:0]        front_valid;
  logic [NUM_CLASSES-1:0][8:0]   front_index;
  logic [NUM_CLASSES-1:0][61:9]  front_word;
  logic [NUM_CLASSES-1:0]        take;
  logic [NUM_CLASSES-1:0]        refill;
  logic [NUM_CLASSES-1:0]        bypass;
  logic [NUM_CLASSES-1:0]        loading;

  // Read and write ports of the two RAMs, selected by descriptor bit 0
  logic [8:0]  read_addr;
  logic [8:0]  write_addr;
  logic        load;
  logic        hold_valid;
  logic [8:0]  hold_addr;
  logic [63:0] hold_word;
  logic [1:0]  ram_read;
  logic [1:0]  ram_write_new;
  logic [1:0]  ram_write_hold;
  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][63:0] ram_wdata;
  logic [1:0][63:0] ram_rdata;
  logic        write_blocked;

  assign read_addr = head[pick_queue];
  assign write_addr = tail[write_queue];
  assign load = |refill;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ram_read[r] = load && (read_addr[0] == 1'(r));
      ram_write_hold[r] = hold_valid && (hold_addr[0] == 1'(r));
      ram_write_new[r] = write_valid && (write_addr[0] == 1'(r)) && !ram_read[r];
      ram_write[r] = ram_write_hold[r] || ram_write_new[r];
      ram_enable[r] = ram_read[r] || ram_write[r];
      ram_addr[r] = ram_read[r] ? read_addr[8:1] : (ram_write_hold[r] ? hold_addr[8:1] : write_addr[8:1]);
      ram_wdata[r] = ram_write_hold[r] ? hold_word : write_word;
    end
  end

  assign write_blocked = write_valid && ram_read[write_addr[0]];

  genvar r;
  generate
    for (r = 0; r < 2; r++) begin : g_ram
      ram_256x64 u_ram (
        .clk    (core_clk),
        .enable (ram_enable[r]),
        .write  (ram_write[r]),
        .addr   (ram_addr[r]),
        .wdata  (ram_wdata[r]),
        .rdata  (ram_rdata[r])
      );
    end
  endgenerate

  // Holding register for a write that meets a read of the same RAM
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= write_blocked;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_blocked) begin
      hold_addr <= write_addr;
      hold_word <= write_word;
    end
  end

  // A queue counts a packet from its descriptor write, and the RAM is read
  // only in a pick cycle. Picks are two cycles apart, so a write held in one
  // pick cycle drains in the next cycle, before any read can need it, and the
  // holding register never waits twice.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && hold_valid) begin
      assert (!(load && read_addr[0] == hold_addr[0]));
      assert (!write_valid);
    end
  end

  // Load result
  logic        load_valid;
  logic [2:0]  load_queue;
  logic [8:0]  load_index;
  logic [63:0] load_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load;
    end
  end

  always_ff @(posedge core_clk) begin
    load_queue <= pick_queue;
    load_index <= read_addr;
  end

  assign load_word = ram_rdata[load_index[0]];

  // Front of each queue. A pick takes the front and refills it from the RAM
  // when more descriptors wait there. A descriptor written to a queue whose
  // front is free and whose RAM list is empty goes to the front at once.
  always_comb begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      take[q] = pick_valid && (pick_queue == 3'(q));
      loading[q] = load_valid && (load_queue == 3'(q));
      refill[q] = take[q] && (packets[q] > 10'd1);
      if (front_valid[q]) begin
        bypass[q] = write_valid && (write_queue == 3'(q)) && take[q] && (packets[q] == 10'd1);
      end else begin
        bypass[q] = write_valid && (write_queue == 3'(q)) && !loading[q] && (packets[q] == 10'd0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      if (!core_rst_n) begin
        front_valid[q] <= 1'b0;
      end else if (loading[q] || bypass[q]) begin
        front_valid[q] <= 1'b1;
      end else if (take[q]) begin
        front_valid[q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      if (loading[q]) begin
        front_index[q] <= load_index;
        front_word[q] <= load_word[61:9];
      end else if (bypass[q]) begin
        front_index[q] <= write_addr;
        front_word[q] <= write_word[61:9];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      queue_length[q] = front_word[q][27:19];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      if (core_rst_n) begin
        assert (!(take[q] && !front_valid[q]));
        assert (!(front_valid[q] && loading[q]));
        assert (front_valid[q] || loading[q] || packets[q] == 10'd0);
      end
    end
  end

  // Picked descriptor
  logic [8:0]  read_index;
  logic [61:9] read_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_queue <= pick_queue;
    read_index <= front_index[pick_queue];
    read_word <= front_word[pick_queue];
  end

  assign read_head = read_word[18:9];
  assign read_length = read_word[27:19];
  assign read_bytes = read_word[32:28];
  assign read_timestamp = read_word[56:33];
  assign read_ecn_capable = read_word[57];
  assign read_tagged = read_word[58];
  assign read_discard = read_word[61];

  // Class heads, tails and packet counts. The head is the RAM address of the
  // descriptor after the front.
  always_ff @(posedge core_clk) begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      if (!core_rst_n) begin
        head[q] <= 9'(q);
        tail[q] <= 9'(q);
        packets[q] <= '0;
      end else begin
        if (loading[q]) begin
          head[q] <= load_word[8:0];
        end else if (bypass[q]) begin
          head[q] <= write_next;
        end
        if (write_valid && write_queue == 3'(q)) begin
          tail[q] <= write_next;
        end
        packets[q] <= packets[q] + 10'(write_valid && write_queue == 3'(q)) - 10'(pick_valid && pick_queue == 3'(q));
      end
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      queue_ready[q] = (packets[q] != '0);
    end
  end

  // A queue whose last packet is being taken still counts it in this cycle.
  // Leave it out of the waiting set so that the turn passes in that cycle and
  // the next pick slot is not lost.
  always_comb begin
    for (int q = 0; q < NUM_CLASSES; q++) begin
      queue_waiting[q] = queue_ready[q] && !(pick_valid && pick_queue == 3'(q) && packets[q] == 10'd1);
    end
  end

  // Free descriptors. The one allocated last cycle is cleared one cycle
  // late and masked from the search meanwhile.
  logic [511:0] free_bits;
  logic         taken_valid;
  logic [8:0]   taken_index;
  logic [511:0] taken_mask;
  logic [511:0] given_mask;
  logic [511:0] usable_bits;
  logic         usable_found;
  logic [8:0]   usable_index;

  always_comb begin
    taken_mask = '0;
    taken_mask[taken_index] = taken_valid;
  end

  always_comb begin
    given_mask = '0;
    given_mask[read_index] = read_valid;
  end

  assign usable_bits = free_bits & ~taken_mask;

  pb_ffs #(
    .WIDTH (512)
  ) u_search (
    .bits  (usable_bits),
    .found (usable_found),
    .index (usable_index)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int d = 0; d < 512; d++) begin
        free_bits[d] <= (d >= NUM_CLASSES);
      end
      taken_valid <= 1'b0;
      alloc_ready <= 1'b0;
      free_desc <= 10'(512 - NUM_CLASSES);
    end else begin
      free_bits <= usable_bits | given_mask;
      taken_valid <= alloc;
      alloc_ready <= usable_found;
      free_desc <= free_desc - 10'(alloc) + 10'(read_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    alloc_index <= usable_index;
    if (alloc) begin
      taken_index <= alloc_index;
    end
  end

  assign busy = hold_valid || pick_valid || read_valid;

endmodule
