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

  // Locks and start-of-packet grants rebuilt from the link pins, and the
  // bound on how often the rotating priority passes a free VOQ over
  class pb_allocation_monitor;
    localparam int PASS_LIMIT = 6;
    localparam int GRANT_DELAY = 4;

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

    function new();
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_lock[p] = -1;
      end
      for (int i = 0; i < NUM_LINKS; i++) begin
        forget(i);
      end
      start_edges = 0;
      grants = 0;
      longest = 0;
    endfunction

    // A link whose ready is low has no counted cells and no lock
    function void forget(int link);
      ready_before[link] = 0;
      link_lock[link] = -1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        waiting[link][p] = 0;
        passed[link][p] = 0;
        eop_bits[link][p] = '0;
        for (int d = 0; d < GRANT_DELAY - 1; d++) begin
          recent[d][link][p] = 0;
        end
        if (port_lock[p] == link) begin
          port_lock[p] = -1;
        end
      end
    endfunction

    function void step(logic ready [NUM_LINKS], logic [5:0] gnt [NUM_LINKS], logic [5:0] req [NUM_LINKS],
                       logic [5:0] req_eop [NUM_LINKS]);
      bit open [NUM_LINKS][NUM_PORTS];
      bit start_edge;
      int held;
      bit last_cell;

      for (int i = 0; i < NUM_LINKS; i++) begin
        if (ready[i] !== 1'b1) begin
          forget(i);
        end
      end

      // Find the VOQs that hold a cell the allocator can see and are free of
      // other locks, and whether this edge starts a packet
      start_edge = 0;
      for (int i = 0; i < NUM_LINKS; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          held = waiting[i][p];
          for (int d = 0; d < GRANT_DELAY - 1; d++) begin
            held -= int'(recent[d][i][p]);
          end
          open[i][p] = held > 0 && (link_lock[i] < 0 || link_lock[i] == p) && (port_lock[p] < 0 || port_lock[p] == i);
          if (gnt[i][p] === 1'b1 && link_lock[i] < 0) begin
            start_edge = 1;
          end
        end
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
              report_error($sformatf("VOQ %0d,%0d passed over at %0d start edges in a row while free of other locks",
                                     i, p, PASS_LIMIT));
            end
          end else if (start_edge) begin
            passed[i][p] = 0;
          end
        end
      end

      // take the grants and move the locks
      for (int i = 0; i < NUM_LINKS; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (ready[i] === 1'b1 && gnt[i][p] === 1'b1 && waiting[i][p] > 0) begin
            grants++;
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

      // Count this edge's requests, which the allocator sees GRANT_DELAY
      // edges later at the pins
      for (int d = GRANT_DELAY - 2; d > 0; d--) begin
        recent[d] = recent[d-1];
      end
      for (int i = 0; i < NUM_LINKS; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          recent[0][i][p] = 0;
          if (ready[i] === 1'b1 && ready_before[i] && req[i][p] === 1'b1) begin
            eop_bits[i][p][waiting[i][p]] = req_eop[i][p] === 1'b1;
            waiting[i][p]++;
            recent[0][i][p] = 1;
          end
        end
        ready_before[i] = ready[i] === 1'b1;
      end
    endfunction
  endclass

endpackage
