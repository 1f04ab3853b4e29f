// Fabric link and MAC port models

`timescale 1ns/1ps

package pb_agents_pkg;

  import pb_model_pkg::*;

  class pb_fabric_link;
    int link;
    pb_packet_queue queue [NUM_PORTS];
    int granted [NUM_PORTS];
    int announced [NUM_PORTS];
    longint announced_at [NUM_PORTS];
    bit issued [NUM_PORTS];
    longint local_cycle;

    // When clear, requests go out whatever fab_ready showed, so that one
    // lands in the very cycle in which ready rises.
    bit obey_ready;
    bit ready_before;
    bit enabled;

    // faults
    int ungranted_pending;
    int ungranted_sent;
    int ungranted_percent;

    // cells due on the link, by cycle
    pb_packet slot_packet [8];
    int slot_cell [8];
    bit slot_busy [8];

    // pins for the next cycle
    logic valid;
    logic [255:0] data;
    logic [23:0] side;
    logic [5:0] req;
    logic [5:0] req_eop;

    int cells_granted;
    int grants_unannounced;

    pb_random random;

    function new(int link);
      this.link = link;
      random = new(32'h1000 + link);
      obey_ready = 1;
      ready_before = 0;
      enabled = 0;
      ungranted_pending = 0;
      ungranted_sent = 0;
      ungranted_percent = 20;
      local_cycle = 0;
      cells_granted = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        queue[p] = new();
        granted[p] = 0;
        announced[p] = 0;
        announced_at[p] = 0;
        issued[p] = 0;
      end
      for (int s = 0; s < 8; s++) begin
        slot_busy[s] = 0;
      end
      valid = 0;
      data = '0;
      side = '0;
      req = '0;
      req_eop = '0;
    endfunction

    function void push(pb_packet packet);
      queue[packet.port].push(packet);
    endfunction

    function int backlog(int port);
      int total;
      total = -granted[port];
      foreach (queue[port].items[i]) begin
        total += queue[port].items[i].length;
      end
      return total;
    endfunction

    function bit idle();
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (queue[p].items.size() != 0) return 0;
      end
      for (int s = 0; s < 8; s++) begin
        if (slot_busy[s]) return 0;
      end
      return ungranted_pending == 0;
    endfunction

    // Ready fell: every ungranted cell is unannounced, and a packet cut
    // by the reset starts again from its first cell.
    function void withdraw();
      for (int p = 0; p < NUM_PORTS; p++) begin
        announced[p] = 0;
        granted[p] = 0;
      end
    endfunction

    // Find the cell that the next request announces
    function bit next_cell(int port, output pb_packet packet, output int cell_index);
      int position;
      position = granted[port] + announced[port];
      foreach (queue[port].items[i]) begin
        if (position < queue[port].items[i].length) begin
          packet = queue[port].items[i];
          cell_index = position;
          return 1;
        end
        position -= queue[port].items[i].length;
      end
      return 0;
    endfunction

    // One clock edge: take the last cycle's ready and grants, then set the pins
    function void step(bit ready, logic [5:0] gnt, pb_port_model ports [NUM_PORTS]);
      int slot;
      pb_packet packet;
      int cell_index;

      local_cycle++;

      // a request counts only if ready was high at the edge before it
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (issued[p] && ready_before) begin
          announced[p]++;
        end
        issued[p] = 0;
      end
      if (!ready) begin
        withdraw();
      end
      ready_before = ready;

      // take last cycle's grants
      if (enabled && $countones(gnt) > 1) begin
        report_error($sformatf("link %0d granted ports %b in one cycle", link, gnt));
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (enabled && gnt[p] === 1'b1) begin
          if (!ready) begin
            report_error($sformatf("link %0d port %0d granted while fab_ready was low", link, p));
          end else if (announced[p] == 0 || queue[p].items.size() == 0) begin
            grants_unannounced++;
            report_error($sformatf("link %0d port %0d granted a cell that was not announced", link, p));
          end else begin
            announced[p]--;
            packet = queue[p].items[0];
            cell_index = granted[p];
            if (cell_index == 0) begin
              ports[p].packet_granted(packet);
            end
            slot = int'((local_cycle + FAB_LATENCY - 1) % 8);
            slot_packet[slot] = packet;
            slot_cell[slot] = cell_index;
            slot_busy[slot] = 1;
            cells_granted++;
            granted[p]++;
            if (granted[p] == packet.length) begin
              void'(queue[p].pop());
              granted[p] = 0;
            end
          end
        end
      end

      // drive a due cell, or a stray one
      slot = int'(local_cycle % 8);
      valid = 0;
      if (slot_busy[slot]) begin
        packet = slot_packet[slot];
        cell_index = slot_cell[slot];
        slot_busy[slot] = 0;
        valid = 1;
        data = packet.cells[cell_index];
        side = packet.fabric_side(cell_index);
        if (packet.fault_cell == cell_index) begin
          case (packet.fault_kind)
            FAULT_PORT: side[2:0] = side[2:0] ^ 3'd1;
            FAULT_START: side[6] = !side[6];
            FAULT_END: side[7] = !side[7];
            FAULT_WITHHOLD: valid = 0;
            FAULT_LENGTH: side[21:13] = 9'd0;
            FAULT_LONG_LENGTH: side[21:13] = 9'd255;
            default: ;
          endcase
        end
      end else if (ungranted_pending > 0 && random.chance(ungranted_percent)) begin
        ungranted_pending--;
        ungranted_sent++;
        valid = 1;
        data = {8{random.next()}};
        side = '0;
        side[2:0] = 3'(random.range(0, NUM_PORTS - 1));
        side[6] = 1;
        side[12:8] = 5'd31;
        side[21:13] = 9'd1;
      end

      // Announce one cell per VOQ at most. A start cell waits for its
      // release, and the later cells of a packet with a cell gap are spaced
      // by that many cycles.
      req = '0;
      req_eop = '0;
      if (enabled && (ready || !obey_ready)) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (announced[p] < MAX_ANNOUNCED && next_cell(p, packet, cell_index)) begin
            if (cell_index == 0 ? packet.release_cycle <= local_cycle
                                : local_cycle >= announced_at[p] + packet.cell_gap) begin
              req[p] = 1;
              req_eop[p] = (cell_index == packet.length - 1);
              issued[p] = 1;
              announced_at[p] = local_cycle;
            end
          end
        end
      end
    endfunction
  endclass

  class pb_mac_port;
    int port;

    // ready patterns
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_PERIODIC = 2;
    int ready_mode;
    int ready_percent;
    int period_high;
    int period_low;
    int phase;
    bit ready;
    logic [7:0] pause;
    bit checking;

    // skid
    int skid_cells;
    int worst_skid;

    // pause: cycles each queue has been stopped, and the slack allowed for
    // a packet already picked when the pause arrived
    int paused_cycles [NUM_CLASSES];
    int pause_slack;

    // frame under collection
    bit open;
    bit open_from_reset;
    logic [255:0] frame_data [$];
    logic [23:0] frame_side [$];
    longint first_cycle;
    int epoch;
    int frame_epoch;
    bit stale_window;

    // totals
    longint cells;
    longint last_cycle;
    longint window_cells;
    longint queue_cells [8];
    int last_frame_cells;
    int frames;
    int aborts;
    int stale_frames;

    pb_random random;

    function new(int port);
      this.port = port;
      random = new(32'h2000 + port);
      ready_mode = READY_ALWAYS;
      ready_percent = 100;
      period_high = 1;
      period_low = 0;
      phase = 0;
      ready = 1;
      pause = '0;
      checking = 0;
      skid_cells = 0;
      worst_skid = 0;
      pause_slack = 24;
      open = 0;
      epoch = 0;
      stale_window = 0;
      cells = 0;
      last_cycle = 0;
      window_cells = 0;
      frames = 0;
      aborts = 0;
      stale_frames = 0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        paused_cycles[c] = 0;
      end
      for (int q = 0; q < 8; q++) begin
        queue_cells[q] = 0;
      end
      last_frame_cells = 0;
    endfunction

    // Core reset: a frame still open belongs to the old epoch
    function void reset_epoch();
      epoch++;
    endfunction

    // The cell_index that closes a frame cut by core reset carries nothing but
    // the port, end of packet and abort
    function void stale_abort(logic [255:0] data, logic [23:0] side);
      logic [23:0] want;
      want = '0;
      want[2:0] = 3'(port);
      want[7] = 1;
      want[23] = 1;
      if (side[23] && (side !== want || data !== '0)) begin
        report_error($sformatf("port %0d abort cell_index on core reset has sideband %h and data %h", port, side, data));
      end
    endfunction

    function void step(logic valid, logic [255:0] data, logic [23:0] side, pb_port_model model);
      int queue;
      bit stopped;

      // skid count: cleared while ready is high, one for each cell_index while low
      if (ready) begin
        skid_cells = 0;
      end else if (checking && valid === 1'b1) begin
        skid_cells++;
        if (skid_cells > worst_skid) begin
          worst_skid = skid_cells;
        end
        if (skid_cells == MAC_SKID + 1) begin
          report_error($sformatf("port %0d sent %0d cells while mac_ready was low", port, skid_cells));
        end
      end

      // collect cells
      if (checking && valid === 1'b1) begin
        cells++;
        last_cycle = cycle;
        window_cells++;
        queue_cells[int'(side[5:3])]++;
        if (side[6]) begin
          if (open) begin
            report_error($sformatf("port %0d started a frame inside an open one", port));
          end
          queue = int'(side[5:3]);
          if (queue < NUM_CLASSES && paused_cycles[queue] > pause_slack &&
              paused_cycles[queue] > 15 + last_frame_cells) begin
            report_error($sformatf("port %0d started a packet of queue %0d paused for %0d edges with ready high",
                                   port, queue, paused_cycles[queue]));
          end
          open = 1;
          frame_epoch = stale_window ? -1 : epoch;
          frame_data.delete();
          frame_side.delete();
          first_cycle = cycle;
        end
        if (!open) begin
          report_error($sformatf("port %0d sent a cell_index outside a frame (side %h)", port, side));
        end else begin
          frame_data.push_back(data);
          frame_side.push_back(side);
          if (side[7]) begin
            open = 0;
            frames++;
            last_frame_cells = frame_data.size();
            if (side[23]) begin
              aborts++;
            end
            if (frame_epoch != epoch) begin
              stale_frames++;
              stale_abort(frame_data[frame_data.size() - 1], frame_side[frame_side.size() - 1]);
            end else begin
              model.frame(frame_data, frame_side, first_cycle);
            end
          end
        end
      end

      // pause age per queue, counted in edges with ready high
      for (int q = 0; q < NUM_CLASSES; q++) begin
        stopped = 0;
        for (int c = 0; c < NUM_PRIORITIES; c++) begin
          if (model.class_map[c] == q && pause[c]) begin
            stopped = 1;
          end
        end
        if (!stopped) begin
          paused_cycles[q] = 0;
        end else if (ready) begin
          paused_cycles[q]++;
        end
      end

      // ready for the next cycle
      case (ready_mode)
        READY_RANDOM: ready = random.chance(ready_percent);
        READY_PERIODIC: begin
          phase++;
          if (phase >= period_high + period_low) begin
            phase = 0;
          end
          ready = phase < period_high;
        end
        default: ready = 1;
      endcase
    endfunction
  endclass

  // Locks and start-of-packet grants rebuilt from the link pins, the
  // allocator's reservations rebuilt cycle by cycle from the same pins, the
  // bound on how often the rotating priority passes a free VOQ over, and the
  // bound on every wait
  class pb_allocation_monitor;
    localparam int PASS_LIMIT = 6;
    localparam int GRANT_DELAY = 4;
    localparam int NUM_VOQS = NUM_LINKS * NUM_PORTS;

    // The design's AGE_LIMIT, which the bench cannot read from it
    localparam int AGE_LIMIT = 282;

    // Longest packet from its start announcement to its end announcement
    localparam int LONGEST_PACKET = 512;

    // Bound W(L) = (2A + N + 1)L - A + 3N - 2 on a wait, for packets of at
    // most L cells. A wait runs from the first edge at which the VOQ waits
    // in the bound's own sense to its start grant, so the bound applies with
    // no pin offset. That edge is GRANT_DELAY edges after the request at the
    // pins, or the edge after the VOQ's last grant, so a wait counted from
    // the request pin (as the starvation phase's own watch does) may exceed
    // the same wait by up to GRANT_DELAY edges.
    static function int wait_bound(int longest);
      return (2 * AGE_LIMIT + NUM_VOQS + 1) * longest - AGE_LIMIT + 3 * NUM_VOQS - 2;
    endfunction

    localparam int WAIT_LIMIT = (2 * AGE_LIMIT + NUM_VOQS + 1) * LONGEST_PACKET - AGE_LIMIT + 3 * NUM_VOQS - 2;

    bit ready_before [NUM_LINKS];
    int waiting [NUM_LINKS][NUM_PORTS];
    bit recent [GRANT_DELAY-1][NUM_LINKS][NUM_PORTS];
    logic [15:0] eop_bits [NUM_LINKS][NUM_PORTS];
    int link_lock [NUM_LINKS];
    int port_lock [NUM_PORTS];
    int passed [NUM_LINKS][NUM_PORTS];

    longint start_edges;
    longint grants;
    int longest;

    // allocator state of the cycle whose grants reach the pins at this edge
    bit in_reset;
    int age [NUM_VOQS];
    bit reserved [NUM_VOQS];
    bit link_reserved [NUM_LINKS];
    bit port_reserved [NUM_PORTS];
    int pointer;
    bit record_start [NUM_VOQS];

    // reservation figures
    longint reservations;
    longint reserved_grants;
    int passes [NUM_VOQS];
    int most_passes;
    int reserved_order [$];
    longint urgent_edge [NUM_VOQS];
    longint urgent_wait [NUM_VOQS];
    longint granted_cells [NUM_VOQS];
    longint granted_edge [NUM_VOQS];
    longint start_wait [NUM_VOQS];
    longint ready_edge;
    longint first_grant_edge;
    int pointer_distance [NUM_VOQS];
    longint pointer_grants;
    bit trace;

    // waits, counted in edges and in edges without a stalled lock
    longint edge_count;
    longint clock;
    longint wait_since_clock [NUM_VOQS];
    longint wait_since_edge [NUM_VOQS];
    bit overdue [NUM_VOQS];
    int packet_cells [NUM_LINKS];
    int announced_cells [NUM_LINKS][NUM_PORTS];
    longint long_announcements;
    int longest_packet;
    longint longest_wait;
    longint longest_wait_edges;
    int longest_wait_voq;
    longint stalled_edges;

    // cover points of the directed cases
    bit became_urgent [NUM_VOQS];
    int pointer_stops [NUM_VOQS];
    int marked_stops [NUM_VOQS];
    int record_stops [NUM_VOQS];
    longint port_masked_edges [NUM_VOQS];
    longint link_masked_edges [NUM_VOQS];
    int taken_granted [NUM_VOQS];
    longint take_edge;
    int take_voq;
    bit marked_after_take [2];
    bit granted_after_take [2];

    function new();
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_lock[p] = -1;
      end
      for (int i = 0; i < NUM_LINKS; i++) begin
        forget(i);
      end
      clear_reservations();
      pointer = 0;
      edge_count = 0;
      clock = 0;
      ready_edge = 0;
      first_grant_edge = 0;
      for (int k = 0; k < NUM_VOQS; k++) begin
        granted_cells[k] = 0;
        granted_edge[k] = 0;
        start_wait[k] = 0;
      end
      longest_packet = 2;
      long_announcements = 0;
      trace = 0;
      restart();
    endfunction

    // Counts of a new phase, on the same allocator state
    function void restart();
      start_edges = 0;
      grants = 0;
      longest = 0;
      reservations = 0;
      reserved_grants = 0;
      most_passes = 0;
      longest_wait = 0;
      longest_wait_edges = 0;
      longest_wait_voq = 0;
      stalled_edges = 0;
      reserved_order.delete();
      pointer_grants = 0;
      take_voq = -1;
      take_edge = -1;
      for (int n = 0; n < 2; n++) begin
        marked_after_take[n] = 0;
        granted_after_take[n] = 0;
      end
      for (int k = 0; k < NUM_VOQS; k++) begin
        became_urgent[k] = 0;
        pointer_stops[k] = 0;
        marked_stops[k] = 0;
        record_stops[k] = 0;
        port_masked_edges[k] = 0;
        link_masked_edges[k] = 0;
        taken_granted[k] = 0;
      end
      for (int i = 0; i < NUM_LINKS; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          passed[i][p] = 0;
        end
      end
    endfunction

    function void clear_reservations();
      for (int k = 0; k < NUM_VOQS; k++) begin
        age[k] = 0;
        passes[k] = 0;
        reserved[k] = 0;
        urgent_edge[k] = -1;
        urgent_wait[k] = -1;
        record_start[k] = 0;
      end
      for (int i = 0; i < NUM_LINKS; i++) begin
        link_reserved[i] = 0;
        port_reserved[i] = 0;
      end
    endfunction

    // A link whose ready is low has no counted cells and no lock
    function void forget(int link);
      ready_before[link] = 0;
      link_lock[link] = -1;
      packet_cells[link] = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        waiting[link][p] = 0;
        passed[link][p] = 0;
        eop_bits[link][p] = '0;
        wait_since_clock[NUM_PORTS * link + p] = -1;
        wait_since_edge[NUM_PORTS * link + p] = -1;
        overdue[NUM_PORTS * link + p] = 0;
        announced_cells[link][p] = 0;
        for (int d = 0; d < GRANT_DELAY - 1; d++) begin
          recent[d][link][p] = 0;
        end
        if (port_lock[p] == link) begin
          port_lock[p] = -1;
        end
      end
    endfunction

    // The VOQ that holds the reservation on a link or a port, or -1
    function int reservation_on(int link, int port);
      for (int k = 0; k < NUM_VOQS; k++) begin
        if (reserved[k] && (k / NUM_PORTS == link || k % NUM_PORTS == port)) return k;
      end
      return -1;
    endfunction

    // One allocator cycle of ages, pointer and reservations. The cycle's
    // grant record is the last edge's grants, its VOQ state comes from the
    // counted requests and the grants up to the last edge, and its own
    // grants are this edge's.
    function void reserve_step(bit held [NUM_VOQS], bit locked [NUM_VOQS], bit granted [NUM_VOQS]);
      bit link_start [NUM_LINKS];
      bit port_start [NUM_PORTS];
      bit outside [NUM_VOQS];
      bit urgent [NUM_VOQS];
      bit pass;
      bit set;
      bit reserved_before;
      int link;
      int port;
      bit kept [NUM_VOQS];

      for (int i = 0; i < NUM_LINKS; i++) begin
        link_start[i] = 0;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_start[p] = 0;
      end
      for (int k = 0; k < NUM_VOQS; k++) begin
        if (record_start[k]) begin
          link_start[k / NUM_PORTS] = 1;
          port_start[k % NUM_PORTS] = 1;
        end
      end

      // passes, saturating at the limit, cleared by the VOQ's own start
      for (int k = 0; k < NUM_VOQS; k++) begin
        link = k / NUM_PORTS;
        port = k % NUM_PORTS;
        outside[k] = held[k] && !locked[k];
        urgent[k] = age[k] == AGE_LIMIT;
        pass = (link_start[link] || port_start[port]) && !record_start[k] && outside[k];
        if (record_start[k]) begin
          age[k] = 0;
          passes[k] = 0;
          urgent_edge[k] = -1;
        end else if (pass) begin
          passes[k]++;
          if (passes[k] > most_passes) begin
            most_passes = passes[k];
          end
          if (!urgent[k]) begin
            age[k]++;
            if (age[k] == AGE_LIMIT) begin
              urgent_edge[k] = edge_count;
              became_urgent[k] = 1;
            end
          end
        end
      end

      // distance of the pointer at each start grant, and grants of an urgent
      // VOQ in the cycle in which the pointer reaches it
      for (int k = 0; k < NUM_VOQS; k++) begin
        if (granted[k] && outside[k]) begin
          pointer_distance[k] = (k - pointer + NUM_VOQS) % NUM_VOQS;
        end
      end
      if (granted[pointer] && outside[pointer] && urgent[pointer] && !reserved[pointer]) begin
        pointer_grants++;
      end

      // reservation at the pointer
      link = pointer / NUM_PORTS;
      port = pointer % NUM_PORTS;
      set = urgent[pointer] && outside[pointer] && !record_start[pointer] && !link_reserved[link] &&
            !port_reserved[port];
      reserved_before = reserved[pointer];
      if (urgent[pointer] && outside[pointer] && !reserved[pointer] && (link_reserved[link] || port_reserved[port])) begin
        marked_stops[pointer]++;
      end
      if (urgent[pointer] && outside[pointer] && record_start[pointer] && !link_reserved[link] &&
          !port_reserved[port]) begin
        record_stops[pointer]++;
      end
      if (set && granted[pointer]) begin
        taken_granted[pointer]++;
        take_edge = edge_count;
        take_voq = pointer;
      end
      if (set) begin
        reservations++;
        reserved_order.push_back(pointer);
        if (trace) begin
          $display("cycle %0d: VOQ %0d,%0d reserved", cycle, link, port);
        end
      end

      // This cycle's grants end a reservation, and the link and port stay
      // reserved one cycle longer
      for (int i = 0; i < NUM_LINKS; i++) begin
        link_reserved[i] = 0;
        port_reserved[i] = 0;
      end
      for (int k = 0; k < NUM_VOQS; k++) begin
        if (reserved[k] && granted[k]) begin
          reserved_grants++;
        end
        kept[k] = (reserved[k] || (set && k == pointer)) && outside[k];
        if (kept[k]) begin
          link_reserved[k / NUM_PORTS] = 1;
          port_reserved[k % NUM_PORTS] = 1;
        end
      end

      // the pointer moves on once the reservation stands, a cycle after it is set
      if (!urgent[pointer] || reserved_before) begin
        pointer = (pointer + 1) % NUM_VOQS;
      end else begin
        pointer_stops[pointer]++;
      end
      for (int k = 0; k < NUM_VOQS; k++) begin
        reserved[k] = kept[k] && !granted[k];
      end
    endfunction

    function void step(logic core_rst_n, logic ready [NUM_LINKS], logic [5:0] gnt [NUM_LINKS],
                       logic [5:0] req [NUM_LINKS], logic [5:0] req_eop [NUM_LINKS]);
      bit open [NUM_LINKS][NUM_PORTS];
      bit start_edge;
      int held;
      bit last_cell;
      bit holds [NUM_VOQS];
      bit locked [NUM_VOQS];
      bit granted [NUM_VOQS];
      bit starts [NUM_VOQS];
      bit masked;
      bit stalled;
      int k;
      int other;
      longint waited;
      longint waited_edges;

      edge_count++;
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (ready[i] !== 1'b1) begin
          forget(i);
        end
      end

      // The allocator leaves reset READY_DELAY + 1 edges before ready is
      // seen high, and its pointer has moved one VOQ a cycle since. The
      // reservation and wait checks are off from core reset until ready is
      // first seen high (edge R).
      if (core_rst_n !== 1'b1 || ready[0] !== 1'b1) begin
        in_reset = 1;
        clear_reservations();
      end else if (in_reset) begin
        in_reset = 0;
        pointer = (READY_DELAY - 2) % NUM_VOQS;
        ready_edge = edge_count;
        first_grant_edge = 0;
      end

      // Find the VOQs that hold a cell the allocator can see, and whether
      // this edge starts a packet
      start_edge = 0;
      stalled = 0;
      for (int i = 0; i < NUM_LINKS; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          k = NUM_PORTS * i + p;
          held = waiting[i][p];
          for (int d = 0; d < GRANT_DELAY - 1; d++) begin
            held -= int'(recent[d][i][p]);
          end
          holds[k] = held > 0;
          locked[k] = link_lock[i] == p;
          granted[k] = ready[i] === 1'b1 && gnt[i][p] === 1'b1;
          starts[k] = granted[k] && link_lock[i] < 0;
          if (locked[k] && !holds[k]) begin
            stalled = 1;
          end
          if (gnt[i][p] === 1'b1 && link_lock[i] < 0) begin
            start_edge = 1;
          end
        end
      end

      // A VOQ is free when neither its link nor its port is locked to, or
      // reserved for, another VOQ. A reservation does not mask a VOQ inside
      // its own lock.
      for (int i = 0; i < NUM_LINKS; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          k = NUM_PORTS * i + p;
          masked = !locked[k] && !reserved[k] && (link_reserved[i] || port_reserved[p]);
          open[i][p] = holds[k] && (link_lock[i] < 0 || link_lock[i] == p) &&
                       (port_lock[p] < 0 || port_lock[p] == i) && !masked;
        end
      end

      // The match is maximal, honours the reservations, and grants a
      // reserved VOQ as soon as its link and port are free of locks
      for (int i = 0; i < NUM_LINKS; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          k = NUM_PORTS * i + p;
          masked = !locked[k] && !reserved[k] && (link_reserved[i] || port_reserved[p]);
          if (in_reset) begin
            continue;
          end
          if (holds[k] && masked) begin
            link_masked_edges[k] += longint'(link_reserved[i]);
            port_masked_edges[k] += longint'(port_reserved[p]);
          end
          if (granted[k] && masked) begin
            report_error($sformatf("VOQ %0d,%0d granted while its link or port is reserved for another VOQ", i, p));
          end
          if (reserved[k] && holds[k] && link_lock[i] < 0 && port_lock[p] < 0 && !granted[k]) begin
            report_error($sformatf("reserved VOQ %0d,%0d not granted with its link and port free", i, p));
          end
          if (open[i][p] && !granted[k] && !ready_granted(ready, gnt, i, p)) begin
            report_error($sformatf("free VOQ %0d,%0d holds a cell, and neither link %0d nor port %0d is granted", i,
                                   p, i, p));
          end
        end
      end

      // marks and grants on the link and port of a VOQ taken and granted
      // at one edge, at the two edges after it
      if (take_voq >= 0 && (edge_count == take_edge + 1 || edge_count == take_edge + 2)) begin
        other = int'(edge_count - take_edge) - 1;
        marked_after_take[other] = link_reserved[take_voq / NUM_PORTS] || port_reserved[take_voq % NUM_PORTS];
        granted_after_take[other] = ready_granted(ready, gnt, take_voq / NUM_PORTS, take_voq % NUM_PORTS);
      end

      if (!in_reset) begin
        reserve_step(holds, locked, granted);
      end

      // count the start edges that pass each open VOQ over
      if (start_edge) begin
        start_edges++;
      end
      for (int i = 0; i < NUM_LINKS; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (gnt[i][p] === 1'b1) begin
            passed[i][p] = 0;
          end else if (start_edge && open[i][p]) begin
            passed[i][p]++;
            if (passed[i][p] > longest) begin
              longest = passed[i][p];
            end
            if (passed[i][p] == PASS_LIMIT) begin
              report_error($sformatf("VOQ %0d,%0d passed over at %0d start edges in a row while free of other locks and reservations",
                                     i, p, PASS_LIMIT));
            end
          end else if (start_edge) begin
            passed[i][p] = 0;
          end
        end
      end

      // Edges of a lock whose VOQ holds no cell do not count toward a wait,
      // because the fabric may announce a packet's cells late
      if (stalled) begin
        stalled_edges++;
      end else begin
        clock++;
      end

      // Start the waits. The first requests after core reset are counted at
      // R + 1 and held at R + 5, so no wait starts before R + 5.
      for (k = 0; k < NUM_VOQS; k++) begin
        if (in_reset || edge_count < ready_edge + GRANT_DELAY + 1) begin
          wait_since_clock[k] = -1;
          wait_since_edge[k] = -1;
          overdue[k] = 0;
        end else if (holds[k] && !locked[k] && wait_since_clock[k] < 0) begin
          wait_since_clock[k] = clock;
          wait_since_edge[k] = edge_count;
        end
      end

      // take the grants, check the waits and move the locks
      for (int i = 0; i < NUM_LINKS; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          k = NUM_PORTS * i + p;
          if (ready[i] === 1'b1 && gnt[i][p] === 1'b1 && waiting[i][p] > 0) begin
            grants++;
            packet_cells[i] = link_lock[i] < 0 ? 1 : packet_cells[i] + 1;
            if (packet_cells[i] > longest_packet) begin
              longest_packet = packet_cells[i];
            end
            if (link_lock[i] < 0 && wait_since_clock[k] >= 0) begin
              waited = clock - wait_since_clock[k];
              waited_edges = edge_count - wait_since_edge[k];
              note_wait(k, waited, waited_edges);
              start_wait[k] = waited;
              wait_since_clock[k] = -1;
              wait_since_edge[k] = -1;
              overdue[k] = 0;
            end
            if (urgent_edge[k] >= 0) begin
              urgent_wait[k] = edge_count - urgent_edge[k];
              urgent_edge[k] = -1;
            end
            granted_cells[k]++;
            granted_edge[k] = edge_count;
            if (first_grant_edge == 0) begin
              first_grant_edge = edge_count;
            end
            waiting[i][p]--;
            last_cell = eop_bits[i][p][0];
            eop_bits[i][p] = eop_bits[i][p] >> 1;
            if (last_cell) begin
              link_lock[i] = -1;
              if (port_lock[p] == i) begin
                port_lock[p] = -1;
              end
            end else begin
              link_lock[i] = p;
              port_lock[p] = i;
            end
          end
        end
      end

      // a VOQ still waiting past the bound
      for (k = 0; k < NUM_VOQS; k++) begin
        if (wait_since_clock[k] >= 0 && !overdue[k]) begin
          waited = clock - wait_since_clock[k];
          if (waited > wait_bound(longest_packet)) begin
            overdue[k] = 1;
            other = reservation_on(k / NUM_PORTS, k % NUM_PORTS);
            report_error($sformatf("VOQ %0d,%0d waited %0d edges without a start grant, over the bound of %0d (age %0d, pointer at %0d, reservation %0d)",
                                   k / NUM_PORTS, k % NUM_PORTS, waited, wait_bound(longest_packet), age[k],
                                   pointer, other));
          end
        end
      end

      // the start grants of the next cycle's record
      record_start = starts;

      // Count this edge's requests, which the allocator sees GRANT_DELAY
      // edges later at the pins
      for (int d = GRANT_DELAY - 2; d > 0; d--) begin
        recent[d] = recent[d-1];
      end
      for (int i = 0; i < NUM_LINKS; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          k = NUM_PORTS * i + p;
          recent[0][i][p] = 0;
          if (ready[i] === 1'b1 && ready_before[i] && req[i][p] === 1'b1) begin
            eop_bits[i][p][waiting[i][p]] = req_eop[i][p] === 1'b1;
            waiting[i][p]++;
            recent[0][i][p] = 1;
            announced_cells[i][p]++;
            if (announced_cells[i][p] == LONGEST_PACKET + 1) begin
              long_announcements++;
              report_error($sformatf("fabric announced a packet of more than %0d cells on VOQ %0d,%0d, outside the wait bound",
                                     LONGEST_PACKET, i, p));
            end
            if (req_eop[i][p] === 1'b1) begin
              announced_cells[i][p] = 0;
            end
          end
        end
        ready_before[i] = ready[i] === 1'b1;
      end
    endfunction

    // Some grant on a link or a port at this edge
    function bit ready_granted(logic ready [NUM_LINKS], logic [5:0] gnt [NUM_LINKS], int link, int port);
      if (ready[link] === 1'b1 && gnt[link] != 6'd0) return 1;
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (ready[i] === 1'b1 && gnt[i][port] === 1'b1) return 1;
      end
      return 0;
    endfunction

    function void note_wait(int voq, longint waited, longint waited_edges);
      if (waited > longest_wait) begin
        longest_wait = waited;
        longest_wait_edges = waited_edges;
        longest_wait_voq = voq;
      end
      if (waited > wait_bound(longest_packet)) begin
        report_error($sformatf("VOQ %0d,%0d start-granted after a wait of %0d edges, over the bound of %0d",
                               voq / NUM_PORTS, voq % NUM_PORTS, waited, wait_bound(longest_packet)));
      end
    endfunction
  endclass

endpackage
