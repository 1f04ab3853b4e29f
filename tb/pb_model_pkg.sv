// Reference model of the egress packet buffer

`timescale 1ns/1ps

package pb_model_pkg;

  // fixed parameters
  localparam int NUM_LINKS = 6;
  localparam int NUM_PORTS = 6;
  localparam int NUM_CLASSES = 4;
  localparam int NUM_PRIORITIES = 8;
  localparam int FAB_LATENCY = 4;
  localparam int MAC_SKID = 12;
  localparam int READY_DELAY = 16;
  localparam int MAX_ANNOUNCED = 8;
  localparam int CELL_SLOTS = 1024;
  localparam int HIST_BINS = 16;

  // frame headers
  localparam int HEADER_NONE = 0;
  localparam int HEADER_IPV4 = 1;
  localparam int HEADER_IPV4_VLAN = 2;
  localparam int HEADER_IPV6 = 3;
  localparam int HEADER_IPV6_VLAN = 4;
  localparam int HEADER_IPV4_QINQ = 5;
  localparam int HEADER_IPV4_VERSION6 = 6;
  localparam int HEADER_IPV4_ODD_TAG = 7;

  // injected link faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_PORT = 1;
  localparam int FAULT_START = 2;
  localparam int FAULT_END = 3;
  localparam int FAULT_WITHHOLD = 4;
  // A start cell whose length field gives one cell, on a longer packet, is
  // admitted with one cell and then discarded
  localparam int FAULT_LENGTH = 5;
  // A start cell whose length field gives 256 cells, on a shorter packet, is
  // admitted for 256 cells and then discarded, or refused. The run counts
  // its outcome.
  localparam int FAULT_LONG_LENGTH = 6;

  // register types
  localparam int REG_NONE = 0;
  localparam int REG_RW = 1;
  localparam int REG_RO = 2;
  localparam int REG_RC = 3;

  // error reporting
  int error_count = 0;
  longint cycle = 0;
  longint packets_checked = 0;
  longint cells_checked = 0;
  bit trace_model = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void check_equal(string what, longint seen, longint expected);
    if (seen != expected) begin
      report_error($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, expected, expected));
    end
  endfunction

  function automatic void check_range(string what, longint seen, longint low, longint high);
    if (seen < low || seen > high) begin
      report_error($sformatf("%s is %0d, expected %0d to %0d", what, seen, low, high));
    end
  endfunction

  // Deterministic generator, so that every simulator and every start state
  // draw the same stimulus.
  class pb_random;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) begin
        state = 32'h1;
      end
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < 32'(percent);
    endfunction
  endclass

  function automatic bit [31:0] mix(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Ones' complement sum of an IPv4 header
  function automatic bit [15:0] ipv4_checksum(bit [7:0] header [20]);
    bit [31:0] sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2) begin
      if (i != 10) begin
        sum += {header[i], header[i + 1]};
      end
    end
    while (sum[31:16] != 0) begin
      sum = sum[15:0] + sum[31:16];
    end
    return ~sum[15:0];
  endfunction

  // Admission: 1 admitted, 0 refused, 2 either, because the bank term is not
  // visible at the pins
  function automatic int admits(int depth, int length, int free, int exponent, int cap, int reserve,
                                int max_length);
    longint threshold;
    threshold = (longint'(free) << exponent) >> 4;
    if (length - 1 > max_length) return 0;
    if (depth + length > threshold) return 0;
    if (depth + length > cap) return 0;
    if (length > free - reserve) return 0;
    if (length > free - (free + 3) / 4) return 0;
    if (length > free - 256) return 2;
    return 1;
  endfunction

  // One step of the marking LFSR
  function automatic bit [31:0] lfsr_step(bit [31:0] x);
    return (x >> 1) ^ (x[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // Ones' complement helpers for the incremental checksum update
  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum;
    sum = a + b;
    return sum[15:0] + 16'(sum[16]);
  endfunction

  // Sojourn histogram bin of note 3
  function automatic int sojourn_bin(longint sojourn);
    if (sojourn <= 0) return 0;
    for (int b = 1; b < 15; b++) begin
      if (sojourn < (longint'(1) << b)) return b;
    end
    return 15;
  endfunction

  class pb_packet;
    static int next_id = 1;
    int id;
    int link;
    int port;
    int traffic_class;
    int precedence;
    int length;
    int last_bytes;
    int header;
    bit [1:0] ecn;
    int fault_cell;
    int fault_kind;
    longint release_cycle;
    int cell_gap;
    logic [255:0] cells [];
    logic [255:0] marked_head;

    // filled in by the scoreboard
    longint grant_cycle;
    longint low_edges;
    int queue;

    function new(int link, int port, int traffic_class, int length, int last_bytes,
                 int header, bit [1:0] ecn, int precedence);
      this.id = next_id;
      next_id++;
      this.link = link;
      this.port = port;
      this.traffic_class = traffic_class;
      this.length = length;
      this.last_bytes = last_bytes;
      this.header = header;
      this.ecn = ecn;
      this.precedence = precedence;
      this.fault_cell = -1;
      this.fault_kind = FAULT_NONE;
      this.release_cycle = 0;
      this.cell_gap = 0;
      build();
    endfunction

    function int ip_offset();
      case (header)
        HEADER_IPV4_VLAN, HEADER_IPV6_VLAN, HEADER_IPV4_ODD_TAG: return 18;
        HEADER_IPV4_QINQ: return 22;
        default: return 14;
      endcase
    endfunction

    function bit is_ipv4();
      return header == HEADER_IPV4 || header == HEADER_IPV4_VLAN || header == HEADER_IPV4_QINQ ||
             header == HEADER_IPV4_VERSION6 || header == HEADER_IPV4_ODD_TAG;
    endfunction

    function bit ecn_capable();
      return (header == HEADER_IPV4 || header == HEADER_IPV4_VLAN) && (ecn == 2'b01 || ecn == 2'b10);
    endfunction

    function int frame_bytes();
      return 32 * (length - 1) + last_bytes;
    endfunction

    // Build the frame bytes, then pack them into cells
    function void build();
      bit [7:0] bytes [];
      bit [7:0] ip [20];
      bit [7:0] marked_ip [20];
      bit [15:0] checksum;
      bit [31:0] word;
      int offset;

      bytes = new[32 * length];
      for (int i = 0; i < 32 * length; i += 4) begin
        word = mix({id[19:0], 12'(i)} ^ 32'h5A5A_0000);
        bytes[i] = word[7:0];
        bytes[i + 1] = word[15:8];
        bytes[i + 2] = word[23:16];
        bytes[i + 3] = word[31:24];
      end

      // tag every cell with link, port, packet and cell, past any header
      for (int k = 1; k < length; k++) begin
        bytes[32 * k + 24] = 8'(link);
        bytes[32 * k + 25] = 8'(port);
        bytes[32 * k + 26] = 8'(k);
        bytes[32 * k + 27] = 8'(k >> 8);
        bytes[32 * k + 28] = id[7:0];
        bytes[32 * k + 29] = id[15:8];
        bytes[32 * k + 30] = id[23:16];
        bytes[32 * k + 31] = id[31:24];
      end

      // Ethernet header
      if (header != HEADER_NONE) begin
        bytes[0] = 8'h02;
        bytes[1] = 8'h00;
        bytes[2] = 8'(port);
        bytes[3] = 8'(link);
        bytes[4] = id[15:8];
        bytes[5] = id[7:0];
        bytes[6] = 8'h02;
        bytes[7] = 8'hAA;
        bytes[8] = 8'h00;
        bytes[9] = 8'(link);
        bytes[10] = 8'h00;
        bytes[11] = 8'h01;
        offset = 12;
        // A tag type of 0x8110 differs from 0x8100 in one bit only, and the
        // IPv4 header behind it must not be taken as ECN-capable.
        while (offset < ip_offset() - 2) begin
          bytes[offset] = 8'h81;
          bytes[offset + 1] = (header == HEADER_IPV4_ODD_TAG) ? 8'h10 : 8'h00;
          bytes[offset + 2] = {3'(traffic_class), 5'h0};
          bytes[offset + 3] = 8'(id);
          offset += 4;
        end
        if (is_ipv4()) begin
          bytes[offset] = 8'h08;
          bytes[offset + 1] = 8'h00;
        end else begin
          bytes[offset] = 8'h86;
          bytes[offset + 1] = 8'hDD;
        end
      end

      // IPv4 header with a valid checksum, or an IPv6 first word with the same
      // ECN bits, which must be left alone
      if (is_ipv4()) begin
        offset = ip_offset();
        ip[0] = (header == HEADER_IPV4_VERSION6) ? 8'h65 : 8'h45;
        ip[1] = {6'(id * 5), ecn};
        ip[2] = 8'(frame_bytes() >> 8);
        ip[3] = 8'(frame_bytes());
        ip[4] = id[15:8];
        ip[5] = id[7:0];
        ip[6] = 8'h40;
        ip[7] = 8'h00;
        ip[8] = 8'd64;
        ip[9] = 8'd17;
        ip[10] = 8'h00;
        ip[11] = 8'h00;
        ip[12] = 8'd10;
        ip[13] = 8'(link);
        ip[14] = id[15:8];
        ip[15] = id[7:0];
        ip[16] = 8'd10;
        ip[17] = 8'(port);
        ip[18] = 8'(mix(id) >> 8);
        ip[19] = 8'(mix(id));
        checksum = ipv4_checksum(ip);
        ip[10] = checksum[15:8];
        ip[11] = checksum[7:0];
        for (int i = 0; i < 20; i++) begin
          bytes[offset + i] = ip[i];
        end
        marked_ip = ip;
        marked_ip[1][1:0] = 2'b11;
        checksum = ~ones_add(ones_add(~{ip[10], ip[11]}, ~{ip[0], ip[1]}), {marked_ip[0], marked_ip[1]});
        marked_ip[10] = checksum[15:8];
        marked_ip[11] = checksum[7:0];
      end else if (header == HEADER_IPV6 || header == HEADER_IPV6_VLAN) begin
        offset = ip_offset();
        bytes[offset] = 8'h60;
        bytes[offset + 1] = {2'b00, ecn, 4'h0};
      end

      cells = new[length];
      for (int k = 0; k < length; k++) begin
        for (int b = 0; b < 32; b++) begin
          cells[k][8 * b +: 8] = bytes[32 * k + b];
        end
      end
      marked_head = cells[0];
      if (ecn_capable()) begin
        offset = ip_offset();
        marked_head[8 * (offset + 1) +: 8] = marked_ip[1];
        marked_head[8 * (offset + 10) +: 8] = marked_ip[10];
        marked_head[8 * (offset + 11) +: 8] = marked_ip[11];
      end
    endfunction

    function logic [23:0] fabric_side(int k);
      logic [23:0] side;
      side = '0;
      side[2:0] = 3'(port);
      side[5:3] = 3'(traffic_class);
      side[6] = (k == 0);
      side[7] = (k == length - 1);
      side[12:8] = (k == length - 1) ? 5'(last_bytes - 1) : 5'd31;
      side[21:13] = 9'(length - 1);
      side[23:22] = 2'(precedence);
      return side;
    endfunction

    function string describe();
      return $sformatf("packet %0d (link %0d, port %0d, class %0d, %0d cells)", id, link, port,
                       traffic_class, length);
    endfunction
  endclass

  // Register map: type, reset value and implemented bits
  class pb_register_map;
    static function void lookup(int target, int offset, output int kind, output logic [31:0] reset,
                                output logic [31:0] mask, output bit reset_known);
      int queue;
      kind = REG_NONE;
      reset = 0;
      mask = 0;
      reset_known = 1;
      if (target == 0) begin
        case (offset)
          'h000: begin kind = REG_RO; reset = 32'h5042_0001; mask = '1; end
          'h004: begin kind = REG_RW; reset = 0; mask = 32'h3F; end
          'h008: begin kind = REG_RW; reset = 16; mask = 32'hFF; end
          'h00C: begin kind = REG_RO; mask = 32'h3F; reset_known = 0; end
          'h010: begin kind = REG_RO; mask = '1; reset_known = 0; end
          'h014: begin kind = REG_RW; reset = 0; mask = '1; end
          default: begin
            if (offset >= 'h020 && offset < 'h038 && offset % 4 == 0) begin
              kind = REG_RC;
              mask = '1;
            end else if (offset >= 'h040 && offset < 'h058 && offset % 4 == 0) begin
              kind = REG_RC;
              mask = '1;
            end
          end
        endcase
        return;
      end
      if (target < 1 || target > NUM_PORTS) begin
        return;
      end
      case (offset)
        'h000: begin kind = REG_RW; reset = 1; mask = 32'h1; end
        'h004: begin
          kind = REG_RW;
          mask = 32'h00FF_FFFF;
          for (int c = 0; c < NUM_PRIORITIES; c++) begin
            reset[3 * c +: 3] = 3'(c % NUM_CLASSES);
          end
        end
        'h008: begin kind = REG_RW; reset = 287; mask = 32'h1FF; end
        'h010: begin kind = REG_RW; reset = 0; mask = 32'h7FF; end
        'h014: begin kind = REG_RW; reset = 32; mask = 32'h7FF; end
        'h018: begin kind = REG_RW; reset = 64; mask = 32'h7FF; end
        'h01C: begin kind = REG_RW; reset = 128; mask = 32'h7FF; end
        'h020: begin kind = REG_RW; reset = 0; mask = 32'h3; end
        'h024, 'h028, 'h02C, 'h030, 'h03C, 'h040: begin kind = REG_RC; mask = '1; end
        'h034: begin kind = REG_RO; reset = 1024; mask = 32'h7FF; end
        'h038: begin kind = REG_RO; mask = 32'h3FF; reset_known = 0; end
        default: begin
          if (offset >= 'h080 && offset < 'h0C0 && offset % 4 == 0) begin
            kind = REG_RC;
            mask = '1;
          end else if (offset >= 'h100 && offset < 'h100 + 'h40 * NUM_CLASSES) begin
            queue = (offset - 'h100) / 'h40;
            case ((offset - 'h100) % 'h40)
              'h00: begin kind = REG_RW; reset = 8; mask = 32'h3FF; end
              'h04: begin kind = REG_RW; reset = 32'h400; mask = 32'hFF_FFFF; end
              'h08: begin kind = REG_RW; reset = 32'h1000; mask = 32'hFF_FFFF; end
              'h0C: begin kind = REG_RW; reset = 32'h10_0000; mask = '1; end
              'h10: begin kind = REG_RW; reset = 32'h0400_0004; mask = 32'h07FF_000F; end
              'h14: begin kind = REG_RO; reset = 0; mask = 32'h7FF; end
              'h18: begin kind = REG_RC; reset = 0; mask = 32'h7FF; end
              'h1C, 'h20: begin kind = REG_RC; mask = '1; end
              default: ;
            endcase
          end
        end
      endcase
    endfunction
  endclass

  // A queue of packets. One simulator loses pushes and pops made through
  // an array element's queue member, so every change goes through a method.
  class pb_packet_queue;
    pb_packet items [$];

    function void push(pb_packet packet);
      items.push_back(packet);
    endfunction

    function pb_packet pop();
      return items.pop_front();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Expected traffic of one egress port
  class pb_port_model;
    int port;
    int class_map [NUM_PRIORITIES];
    bit marking_enabled;
    longint mark_min [NUM_CLASSES];
    longint mark_max [NUM_CLASSES];
    longint mark_slope [NUM_CLASSES];
    bit may_drop [NUM_CLASSES];
    bit may_abort;
    longint ready_low_edges;
    pb_packet_queue expected [NUM_CLASSES];

    // The LFSR is followed while every pick is seen at the pins
    bit [31:0] lfsr;
    bit lfsr_known;

    // outcomes since the last clear
    int sent [NUM_CLASSES];
    int started;
    int sent_cells;
    int marked [NUM_CLASSES];
    int refused [NUM_CLASSES];
    int damaged_start [NUM_CLASSES];
    int damaged_later;
    int framing_cells;
    int aborted;
    int orphaned;
    int hist_certain [HIST_BINS];
    int hist_possible [HIST_BINS];

    // marking between the thresholds, for the rate check
    real mark_chances;
    int mark_trials;
    int mark_hits;
    int mark_exact;

    function new(int port);
      this.port = port;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        expected[c] = new();
      end
      may_abort = 0;
      ready_low_edges = 0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        may_drop[c] = 0;
      end
      reset_registers();
      clear_counts();
    endfunction

    // Core reset: registers to their reset values, queues emptied
    function void reset_registers();
      marking_enabled = 1;
      lfsr = 32'h1;
      lfsr_known = 1;
      for (int c = 0; c < NUM_PRIORITIES; c++) begin
        class_map[c] = c % NUM_CLASSES;
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        mark_min[c] = 'h400;
        mark_max[c] = 'h1000;
        mark_slope[c] = 'h10_0000;
        expected[c].clear();
      end
    endfunction

    function void clear_counts();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        sent[c] = 0;
        marked[c] = 0;
        refused[c] = 0;
        damaged_start[c] = 0;
      end
      for (int b = 0; b < HIST_BINS; b++) begin
        hist_certain[b] = 0;
        hist_possible[b] = 0;
      end
      started = 0;
      sent_cells = 0;
      damaged_later = 0;
      framing_cells = 0;
      aborted = 0;
      orphaned = 0;
      mark_chances = 0.0;
      mark_trials = 0;
      mark_hits = 0;
      mark_exact = 0;
    endfunction

    // Packets still to be sent, not counting those that must not appear or
    // may be refused
    function int pending();
      int total;
      total = 0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (may_drop[c]) begin
          continue;
        end
        foreach (expected[c].items[i]) begin
          if (expected[c].items[i].fault_kind == FAULT_NONE) begin
            total++;
          end
        end
      end
      return total;
    endfunction

    // Start of packet granted to this port
    function void packet_granted(pb_packet packet);
      int queue;
      queue = class_map[packet.traffic_class];
      packet.queue = queue;
      packet.grant_cycle = cycle;
      packet.low_edges = ready_low_edges;
      // A start cell that is also an end cell is refused at admission
      if (packet.length == 1) begin
        refused[queue]++;
        return;
      end
      if (packet.fault_kind == FAULT_LENGTH) begin
        damaged_later++;
        lfsr_known = 0;
      end else if (packet.fault_kind == FAULT_LONG_LENGTH) begin
        lfsr_known = 0;
      end else if (packet.fault_kind != FAULT_NONE) begin
        framing_cells++;
        if (packet.fault_cell == 0) begin
          damaged_start[queue]++;
        end else begin
          damaged_later++;
          lfsr_known = 0;
        end
      end
      expected[queue].push(packet);
      if (trace_model) begin
        $display("cycle %0d: port %0d queue %0d expects %s, %0d pending", cycle, port, queue, packet.describe(),
                 expected[queue].items.size());
      end
    endfunction

    // A packet not sent ahead of a received one must be damaged or refused
    function void skip(int queue, pb_packet packet, string reason);
      if (packet.fault_kind != FAULT_NONE) begin
        return;
      end
      if (may_drop[queue]) begin
        refused[queue]++;
      end else begin
        report_error($sformatf("port %0d queue %0d: %s was never sent (%s)", port, queue, packet.describe(),
                               reason));
      end
    endfunction

    // End of a run: whatever is left must not have been due
    function void settle();
      pb_packet packet;
      for (int q = 0; q < NUM_CLASSES; q++) begin
        while (expected[q].items.size() != 0) begin
          packet = expected[q].pop();
          skip(q, packet, "queue drained");
        end
      end
    endfunction

    function pb_packet match(int queue, int id, int cells);
      int index;
      index = -1;
      foreach (expected[queue].items[i]) begin
        if (expected[queue].items[i].id == id) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        report_error($sformatf("port %0d queue %0d sent a frame of %0d cells with packet id %0d, which is not pending there",
                               port, queue, cells, id));
        return null;
      end
      for (int i = 0; i < index; i++) begin
        skip(queue, expected[queue].pop(), $sformatf("packet %0d was sent after it", id));
      end
      return expected[queue].pop();
    endfunction

    function longint probability(int queue, longint sojourn);
      longint value;
      if (sojourn <= mark_min[queue]) return 0;
      value = mark_slope[queue] * (sojourn - mark_min[queue]);
      if (value > 64'hFFFF_FFFF) begin
        value = 64'hFFFF_FFFF;
      end
      return value;
    endfunction

    // Marking decision: 1 marked, 0 not, 2 either
    function int decision(pb_packet packet, longint sojourn_low, longint sojourn_high, bit [31:0] x);
      int queue;
      bit low;
      bit high;
      queue = packet.queue;
      if (!packet.ecn_capable() || !marking_enabled) return 0;
      low = (sojourn_low > mark_max[queue]) || (probability(queue, sojourn_low) > longint'(x));
      high = (sojourn_high > mark_max[queue]) || (probability(queue, sojourn_high) > longint'(x));
      if (low == high) return low;
      return 2;
    endfunction

    function void frame(logic [255:0] data [$], logic [23:0] side [$], longint first_cycle);
      int queue;
      int id;
      int cells;
      bit abort;
      bit mark;
      int expect_mark;
      pb_packet packet;
      logic [255:0] want;
      logic [23:0] want_side;
      longint delay;
      longint sojourn_low;
      longint sojourn_high;
      real chance;

      cells = data.size();
      queue = int'(side[0][5:3]);
      if (queue >= NUM_CLASSES) begin
        report_error($sformatf("port %0d sent a frame from queue %0d", port, queue));
        return;
      end
      abort = side[cells - 1][23];
      mark = side[0][22];
      id = (cells > 1) ? int'(data[1][255:224]) : -1;
      if (id < 0) begin
        if (expected[queue].items.size() == 0) begin
          report_error($sformatf("port %0d queue %0d sent a one-cell frame with nothing pending", port, queue));
          return;
        end
        id = expected[queue].items[0].id;
      end
      packet = match(queue, id, cells);
      if (packet == null) begin
        lfsr_known = 0;
        return;
      end
      started++;

      // length, or an abort on a link error
      if (abort) begin
        if (!may_abort) begin
          report_error($sformatf("port %0d aborted %s after %0d cells", port, packet.describe(), cells));
        end
        if (cells > packet.length) begin
          report_error($sformatf("port %0d aborted %s after %0d cells, more than its length", port,
                                 packet.describe(), cells));
        end
        aborted++;
        orphaned += packet.length - cells;
      end else begin
        if (cells != packet.length) begin
          report_error($sformatf("port %0d sent %s with %0d cells", port, packet.describe(), cells));
          return;
        end
        sent[queue]++;
        sent_cells += cells;
      end

      // sojourn from the cycles between the pins, less the edges with
      // ready low
      delay = first_cycle - packet.grant_cycle - FAB_LATENCY;
      sojourn_high = (delay + 16) / 16;
      sojourn_low = (delay - (ready_low_edges - packet.low_edges) - 48 + 15) / 16;
      if (sojourn_low < 0) begin
        sojourn_low = 0;
      end
      for (int b = sojourn_bin(sojourn_low); b <= sojourn_bin(sojourn_high); b++) begin
        hist_possible[b]++;
      end
      if (sojourn_bin(sojourn_low) == sojourn_bin(sojourn_high)) begin
        hist_certain[sojourn_bin(sojourn_low)]++;
      end

      // marking, exact where the LFSR and the sojourn decide it
      for (int step = 0; step < 32; step++) begin
        lfsr = lfsr_step(lfsr);
      end
      expect_mark = decision(packet, sojourn_low, sojourn_high, lfsr);
      if (!lfsr_known && expect_mark == 0 && packet.ecn_capable() && marking_enabled &&
          (sojourn_high > mark_min[queue])) begin
        expect_mark = 2;
      end
      if (!lfsr_known && expect_mark == 1 && sojourn_low <= mark_max[queue]) begin
        expect_mark = 2;
      end
      if (expect_mark != 2 && int'(mark) != expect_mark) begin
        report_error($sformatf("port %0d %s %s marked (sojourn %0d to %0d, x %h)", port, packet.describe(),
                               mark ? "was" : "was not", sojourn_low, sojourn_high, lfsr));
      end
      if (expect_mark != 2) begin
        mark_exact++;
      end
      if (packet.ecn_capable() && marking_enabled && sojourn_low > mark_min[queue] &&
          sojourn_high <= mark_max[queue]) begin
        chance = (real'(probability(queue, sojourn_low)) + real'(probability(queue, sojourn_high))) /
                 (2.0 * 4294967296.0);
        mark_trials++;
        mark_chances += chance;
        if (mark) begin
          mark_hits++;
        end
      end
      if (mark) begin
        marked[queue]++;
      end

      // cells
      packets_checked++;
      cells_checked += cells;
      for (int k = 0; k < cells; k++) begin
        want = (k == 0 && mark) ? packet.marked_head : packet.cells[k];
        if (data[k] !== want) begin
          report_error($sformatf("port %0d %s cell %0d data %h, expected %h", port, packet.describe(), k,
                                 data[k], want));
        end
        want_side = '0;
        want_side[2:0] = 3'(port);
        want_side[5:3] = 3'(queue);
        want_side[6] = (k == 0);
        want_side[7] = (k == packet.length - 1) || (abort && k == cells - 1);
        want_side[12:8] = (k == packet.length - 1) ? 5'(packet.last_bytes - 1) : 5'd31;
        want_side[21:13] = (k == 0) ? 9'(packet.length - 1) : 9'd0;
        want_side[22] = mark;
        want_side[23] = abort && k == cells - 1;
        if (abort && k == cells - 1) begin
          want_side[12:8] = side[k][12:8];
        end
        if (side[k] !== want_side) begin
          report_error($sformatf("port %0d %s cell %0d sideband %h, expected %h", port, packet.describe(), k,
                                 side[k], want_side));
        end
      end
    endfunction
  endclass

endpackage
