// Dequeue read stage

module pb_deq #(
  parameter int PREFETCH = 4,
  parameter int LEAD = 10
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        pick_valid,
  output logic        pick_enable,

  input  logic        desc_valid,
  input  logic [2:0]  desc_queue,
  input  logic [9:0]  desc_head,
  input  logic [8:0]  desc_length,
  input  logic [4:0]  desc_bytes,
  input  logic        desc_tagged,
  input  logic        desc_discard,
  input  logic [8:0]  desc_shortfall,
  input  logic        decision_valid,
  input  logic        decision_mark,

  input  logic        can_read,
  input  logic [14:0] link_word,
  output logic        read_valid,
  output logic [9:0]  read_addr,

  output logic        cell_valid,
  output logic [1:0]  cell_bank,
  output logic        cell_start,
  output logic        cell_end,
  output logic        cell_abort,
  output logic [4:0]  cell_bytes,
  output logic [8:0]  cell_length,
  output logic [2:0]  cell_queue,
  output logic        cell_mark,
  output logic        cell_tagged,

  output logic        give_valid,
  output logic [9:0]  give_addr,
  output logic [9:0]  give_release,
  output logic        orphan_valid,
  output logic [2:0]  orphan_queue,
  output logic [9:0]  orphan_cells,
  output logic [9:0]  orphan_release,
  output logic        count_corrected,
  output logic        count_fatal,
  output logic        count_discarded,

  output logic        busy
);

  localparam int LINE = 4;

  // Descriptor line, as long as the mark decision
  logic [LINE-1:0]       line_valid;
  logic [LINE-1:0][2:0]  line_queue;
  logic [LINE-1:0][9:0]  line_head;
  logic [LINE-1:0][8:0]  line_length;
  logic [LINE-1:0][4:0]  line_bytes;
  logic [LINE-1:0]       line_tagged;
  logic [LINE-1:0]       line_discard;
  logic [LINE-1:0][8:0]  line_shortfall;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LINE-2:0], desc_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    line_queue <= {line_queue[LINE-2:0], desc_queue};
    line_head <= {line_head[LINE-2:0], desc_head};
    line_length <= {line_length[LINE-2:0], desc_length};
    line_bytes <= {line_bytes[LINE-2:0], desc_bytes};
    line_tagged <= {line_tagged[LINE-2:0], desc_tagged};
    line_discard <= {line_discard[LINE-2:0], desc_discard};
    line_shortfall <= {line_shortfall[LINE-2:0], desc_discard ? desc_shortfall : 9'd0};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (decision_valid == line_valid[LINE-1]);
    end
  end

  // Prefetched packets
  localparam int POINTER_BITS = $clog2(PREFETCH);

  logic [PREFETCH-1:0][2:0] entry_queue;
  logic [PREFETCH-1:0][9:0] entry_head;
  logic [PREFETCH-1:0][8:0] entry_length;
  logic [PREFETCH-1:0][4:0] entry_bytes;
  logic [PREFETCH-1:0]      entry_tagged;
  logic [PREFETCH-1:0]      entry_discard;
  logic [PREFETCH-1:0]      entry_mark;
  logic [PREFETCH-1:0][8:0] entry_shortfall;
  logic [POINTER_BITS-1:0]  push_pointer;
  logic [POINTER_BITS-1:0]  pop_pointer;
  logic [POINTER_BITS:0]    entries;
  logic                     push;
  logic                     pop;
  logic                     ready_valid;

  // Count entries. Pop comes late from the link loop, so it only selects.
  logic [POINTER_BITS:0] entries_kept;
  logic [POINTER_BITS:0] entries_popped;

  assign push = line_valid[LINE-1];
  assign entries_kept = entries + (POINTER_BITS+1)'(push);
  assign entries_popped = entries_kept - 1'b1;
  assign ready_valid = (entries != '0);

  always_ff @(posedge core_clk) begin
    if (push) begin
      entry_queue[push_pointer] <= line_queue[LINE-1];
      entry_head[push_pointer] <= line_head[LINE-1];
      entry_length[push_pointer] <= line_length[LINE-1];
      entry_bytes[push_pointer] <= line_bytes[LINE-1];
      entry_tagged[push_pointer] <= line_tagged[LINE-1];
      entry_discard[push_pointer] <= line_discard[LINE-1];
      entry_mark[push_pointer] <= decision_mark && !line_discard[LINE-1];
      entry_shortfall[push_pointer] <= line_shortfall[LINE-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_pointer <= '0;
      pop_pointer <= '0;
      entries <= '0;
    end else begin
      if (push) begin
        push_pointer <= (32'(push_pointer) == PREFETCH - 1) ? '0 : push_pointer + 1'b1;
      end
      if (pop) begin
        pop_pointer <= (32'(pop_pointer) == PREFETCH - 1) ? '0 : pop_pointer + 1'b1;
      end
      entries <= pop ? entries_popped : entries_kept;
    end
  end

  logic [2:0] ready_queue;
  logic [9:0] ready_head;
  logic [8:0] ready_length;
  logic [4:0] ready_bytes;
  logic       ready_tagged;
  logic       ready_discard;
  logic       ready_mark;
  logic [8:0] ready_shortfall;

  assign ready_queue = entry_queue[pop_pointer];
  assign ready_head = entry_head[pop_pointer];
  assign ready_length = entry_length[pop_pointer];
  assign ready_bytes = entry_bytes[pop_pointer];
  assign ready_tagged = entry_tagged[pop_pointer];
  assign ready_discard = entry_discard[pop_pointer];
  assign ready_mark = entry_mark[pop_pointer];
  assign ready_shortfall = entry_shortfall[pop_pointer];

  // Picks not yet started
  logic [POINTER_BITS:0] outstanding;
  logic [POINTER_BITS:0] outstanding_kept;
  logic [POINTER_BITS:0] outstanding_popped;

  assign outstanding_kept = outstanding + (POINTER_BITS+1)'(pick_valid);
  assign outstanding_popped = outstanding_kept - 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= pop ? outstanding_popped : outstanding_kept;
    end
  end

  // Cells of read descriptors not yet read from the banks. A new pick is
  // allowed only while at most LEAD cells are ahead of it, so that a pick
  // waits little before its start cell. A pick whose descriptor is still being
  // read counts as the shortest packet.
  logic [11:0] cells_ahead;
  logic [11:0] cells_added;
  logic [11:0] cells_read;
  logic [11:0] cells_cut;
  logic [11:0] cells_cut_read;
  logic [11:0] cells_unknown;
  logic        cells_room;

  assign cells_added = cells_ahead + (desc_valid ? 12'(desc_length) + 12'd1 : 12'd0);
  assign cells_read = cells_added - 12'd1;
  assign cells_cut = cells_added - 12'(remaining);
  assign cells_cut_read = cells_cut - 12'd1;
  assign cells_unknown = cells_ahead + (pick_valid ? 12'd2 : 12'd0) + (desc_valid ? 12'd2 : 12'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cells_ahead <= '0;
      cells_room <= 1'b0;
    end else begin
      case ({fatal, issue})
        2'b01: cells_ahead <= cells_read;
        2'b10: cells_ahead <= cells_cut;
        2'b11: cells_ahead <= cells_cut_read;
        default: cells_ahead <= cells_added;
      endcase
      cells_room <= (32'(cells_unknown) <= LEAD);
    end
  end

  assign pick_enable = cells_room && (32'(outstanding_kept) < PREFETCH);

  // Link loop
  logic        link_live;
  logic        held_valid;
  logic [9:0]  held_addr;
  logic [8:0]  remaining;
  logic        remaining_one;
  logic [9:0]  next_link;
  logic        link_corrected;
  logic        link_bad;
  logic        fatal;
  logic        follow;
  logic        start;
  logic        issue;
  logic        issue_last;
  logic [9:0]  other_addr;

  pb_link_dec u_decode (
    .word      (link_word),
    .link      (next_link),
    .corrected (link_corrected),
    .fatal     (link_bad)
  );

  assign fatal = link_live && link_bad;
  assign follow = link_live && !link_bad;
  assign start = can_read && !follow && !held_valid && ready_valid;
  assign issue = can_read && (follow || held_valid || ready_valid);
  assign other_addr = held_valid ? held_addr : ready_head;
  assign read_addr = follow ? next_link : other_addr;
  assign read_valid = issue;
  assign issue_last = start ? (ready_length == 9'd0) : remaining_one;
  assign pop = start;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_live <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      link_live <= issue && !issue_last;
      if (!can_read && follow) begin
        held_valid <= 1'b1;
      end else if (issue) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!can_read && follow) begin
      held_addr <= next_link;
    end
  end

  // Current packet
  logic [2:0] packet_queue;
  logic [4:0] packet_bytes;
  logic       packet_tagged;
  logic       packet_discard;
  logic       packet_mark;
  logic [8:0] packet_shortfall;

  always_ff @(posedge core_clk) begin
    if (start) begin
      remaining <= ready_length;
      remaining_one <= (ready_length == 9'd1);
      packet_queue <= ready_queue;
      packet_bytes <= ready_bytes;
      packet_tagged <= ready_tagged;
      packet_discard <= ready_discard;
      packet_mark <= ready_mark;
      packet_shortfall <= ready_shortfall;
    end else if (issue) begin
      remaining <= remaining - 9'd1;
      remaining_one <= (remaining == 9'd2);
    end
  end

  // Cell read last cycle, for the read multiplexer
  logic cell_read;
  logic cell_discard;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cell_read <= 1'b0;
    end else begin
      cell_read <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    cell_bank <= read_addr[9:8];
    give_addr <= read_addr;
    cell_start <= start;
    cell_end <= issue_last;
    cell_bytes <= issue_last ? (start ? ready_bytes : packet_bytes) : 5'd31;
    cell_length <= start ? ready_length : 9'd0;
    cell_queue <= start ? ready_queue : packet_queue;
    cell_mark <= start ? ready_mark : packet_mark;
    cell_tagged <= start ? ready_tagged : packet_tagged;
    cell_discard <= start ? ready_discard : packet_discard;
    give_release <= issue_last ? 10'(start ? ready_shortfall : packet_shortfall) + 10'd1 : 10'd1;
  end

  // A bad link ends the packet at the cell now leaving the RAM
  assign cell_valid = cell_read && !cell_discard;
  assign cell_abort = fatal;
  assign give_valid = cell_read;

  // Events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_corrected <= 1'b0;
      count_fatal <= 1'b0;
      count_discarded <= 1'b0;
      orphan_valid <= 1'b0;
    end else begin
      count_corrected <= link_live && link_corrected;
      count_fatal <= fatal;
      count_discarded <= start && ready_discard;
      orphan_valid <= fatal;
    end
  end

  always_ff @(posedge core_clk) begin
    orphan_queue <= packet_queue;
    orphan_cells <= 10'(remaining);
    orphan_release <= 10'(remaining) + 10'(packet_shortfall);
  end

  assign busy = (outstanding != '0) || (line_valid != '0) || link_live || held_valid || cell_read;

endmodule
