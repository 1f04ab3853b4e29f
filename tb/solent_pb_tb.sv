// Top-level testbench of the egress packet buffer

`timescale 1ns/1ps

module solent_pb_tb;

  import pb_model_pkg::*;
  import pb_agents_pkg::*;

  // clocks and resets
  localparam real REG_PERIOD_NS = 4.97;
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_checking = 1'b0;
  logic reg_checking = 1'b0;

  // fabric links
  logic         fab_valid [6];
  logic [255:0] fab_data [6];
  logic [23:0]  fab_side [6];
  logic [5:0]   fab_req [6];
  logic [5:0]   fab_req_eop [6];
  logic [5:0]   fab_gnt [6];
  logic         fab_ready [6];

  // MAC ports and telemetry
  logic         mac_valid [6];
  logic [255:0] mac_data [6];
  logic [23:0]  mac_side [6];
  logic         mac_ready [6];
  logic [7:0]   mac_pause [6];
  logic [10:0]  tel_depth [6];

  // register port and scan
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = 5'd0;
  logic [4:0]   scan_out;

  initial begin
    for (int i = 0; i < 6; i++) begin
      fab_valid[i] = 1'b0;
      fab_data[i] = '0;
      fab_side[i] = '0;
      fab_req[i] = '0;
      fab_req_eop[i] = '0;
      mac_ready[i] = 1'b1;
      mac_pause[i] = '0;
    end
  end

  solent_pb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab0_valid    (fab_valid[0]),
    .fab0_data     (fab_data[0]),
    .fab0_side     (fab_side[0]),
    .fab0_req      (fab_req[0]),
    .fab0_req_eop  (fab_req_eop[0]),
    .fab0_gnt      (fab_gnt[0]),
    .fab0_ready    (fab_ready[0]),
    .fab1_valid    (fab_valid[1]),
    .fab1_data     (fab_data[1]),
    .fab1_side     (fab_side[1]),
    .fab1_req      (fab_req[1]),
    .fab1_req_eop  (fab_req_eop[1]),
    .fab1_gnt      (fab_gnt[1]),
    .fab1_ready    (fab_ready[1]),
    .fab2_valid    (fab_valid[2]),
    .fab2_data     (fab_data[2]),
    .fab2_side     (fab_side[2]),
    .fab2_req      (fab_req[2]),
    .fab2_req_eop  (fab_req_eop[2]),
    .fab2_gnt      (fab_gnt[2]),
    .fab2_ready    (fab_ready[2]),
    .fab3_valid    (fab_valid[3]),
    .fab3_data     (fab_data[3]),
    .fab3_side     (fab_side[3]),
    .fab3_req      (fab_req[3]),
    .fab3_req_eop  (fab_req_eop[3]),
    .fab3_gnt      (fab_gnt[3]),
    .fab3_ready    (fab_ready[3]),
    .fab4_valid    (fab_valid[4]),
    .fab4_data     (fab_data[4]),
    .fab4_side     (fab_side[4]),
    .fab4_req      (fab_req[4]),
    .fab4_req_eop  (fab_req_eop[4]),
    .fab4_gnt      (fab_gnt[4]),
    .fab4_ready    (fab_ready[4]),
    .fab5_valid    (fab_valid[5]),
    .fab5_data     (fab_data[5]),
    .fab5_side     (fab_side[5]),
    .fab5_req      (fab_req[5]),
    .fab5_req_eop  (fab_req_eop[5]),
    .fab5_gnt      (fab_gnt[5]),
    .fab5_ready    (fab_ready[5]),
    .mac0_valid    (mac_valid[0]),
    .mac0_data     (mac_data[0]),
    .mac0_side     (mac_side[0]),
    .mac0_ready    (mac_ready[0]),
    .mac0_pause    (mac_pause[0]),
    .mac1_valid    (mac_valid[1]),
    .mac1_data     (mac_data[1]),
    .mac1_side     (mac_side[1]),
    .mac1_ready    (mac_ready[1]),
    .mac1_pause    (mac_pause[1]),
    .mac2_valid    (mac_valid[2]),
    .mac2_data     (mac_data[2]),
    .mac2_side     (mac_side[2]),
    .mac2_ready    (mac_ready[2]),
    .mac2_pause    (mac_pause[2]),
    .mac3_valid    (mac_valid[3]),
    .mac3_data     (mac_data[3]),
    .mac3_side     (mac_side[3]),
    .mac3_ready    (mac_ready[3]),
    .mac3_pause    (mac_pause[3]),
    .mac4_valid    (mac_valid[4]),
    .mac4_data     (mac_data[4]),
    .mac4_side     (mac_side[4]),
    .mac4_ready    (mac_ready[4]),
    .mac4_pause    (mac_pause[4]),
    .mac5_valid    (mac_valid[5]),
    .mac5_data     (mac_data[5]),
    .mac5_side     (mac_side[5]),
    .mac5_ready    (mac_ready[5]),
    .mac5_pause    (mac_pause[5]),
    .tel_depth0    (tel_depth[0]),
    .tel_depth1    (tel_depth[1]),
    .tel_depth2    (tel_depth[2]),
    .tel_depth3    (tel_depth[3]),
    .tel_depth4    (tel_depth[4]),
    .tel_depth5    (tel_depth[5]),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  pb_reg_driver u_regs (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .resets_active (!(core_rst_n && reg_rst_n)),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  solent_pb_checks u_checks (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_checking (core_checking),
    .reg_checking  (reg_checking),
    .fab_valid     (fab_valid),
    .fab_req       (fab_req),
    .fab_req_eop   (fab_req_eop),
    .fab_gnt       (fab_gnt),
    .fab_ready     (fab_ready),
    .mac_valid     (mac_valid),
    .mac_data      (mac_data),
    .mac_side      (mac_side),
    .tel_depth     (tel_depth),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_out      (scan_out)
  );

  // models
  pb_fabric_link links [NUM_LINKS];
  pb_mac_port macs [NUM_PORTS];
  pb_port_model ports [NUM_PORTS];
  pb_random stimulus;
  string test_name = "workload";
  int seed = 1;
  longint limit_cycles = 20000;
  bit models_ready = 1'b0;

  // Read the options and build the models before the first edge
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 1.0;
      end
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(32'(seed) ^ 32'h00C0_FFEE);
    for (int i = 0; i < NUM_LINKS; i++) begin
      links[i] = new(i);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      macs[p] = new(p);
      ports[p] = new(p);
    end
    models_ready = 1'b1;
  end

  // clocks, with the register clock at no multiple of the core period
  initial begin
    #(0.5);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Fabric and MAC models, one step per edge
  always @(posedge core_clk) begin
    if (models_ready) begin
      cycle++;
      for (int i = 0; i < NUM_LINKS; i++) begin
        links[i].step(fab_ready[i] === 1'b1, fab_gnt[i], ports);
        fab_valid[i] <= links[i].valid;
        fab_data[i] <= links[i].data;
        fab_side[i] <= links[i].side;
        fab_req[i] <= links[i].req;
        fab_req_eop[i] <= links[i].req_eop;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        macs[p].step(mac_valid[p], mac_data[p], mac_side[p], ports[p]);
        mac_ready[p] <= macs[p].ready;
        mac_pause[p] <= macs[p].pause;
      end
    end
  end

  // Trace of every grant, link cell and egress cell, with +trace
  bit trace = 1'b0;
  initial begin
    trace = $test$plusargs("trace");
    trace_model = trace;
  end

  always @(posedge core_clk) begin
    if (trace && core_checking) begin
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (fab_gnt[i] != 0 || fab_req[i] != 0 || fab_valid[i]) begin
          $display("cycle %0d link %0d: ready %b req %b eop %b gnt %b valid %b side %h data %h", cycle, i,
                   fab_ready[i], fab_req[i], fab_req_eop[i], fab_gnt[i], fab_valid[i], fab_side[i],
                   fab_data[i][255:192]);
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (mac_valid[p]) begin
          $display("cycle %0d mac %0d: ready %b side %h data %h", cycle, p, mac_ready[p], mac_side[p],
                   mac_data[p][255:192]);
        end
      end
    end
  end

  // watchdog
  initial begin
    wait (models_ready);
    forever begin
      @(posedge core_clk);
      if (cycle > limit_cycles) begin
        report_error($sformatf("watchdog: run %s passed %0d cycles", test_name, limit_cycles));
        finish_run();
      end
      if (error_count >= 40) begin
        $display("stopping after %0d errors", error_count);
        finish_run();
      end
    end
  end

  // Helpers

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic int random_header();
    case (stimulus.range(0, 9))
      0, 1, 2: return HEADER_IPV4;
      3, 4: return HEADER_IPV4_VLAN;
      5: return HEADER_IPV6;
      6: return HEADER_IPV6_VLAN;
      7: return HEADER_IPV4_QINQ;
      8: return HEADER_IPV4_VERSION6;
      default: return HEADER_NONE;
    endcase
  endfunction

  function automatic pb_packet send(int link, int port, int traffic_class, int length, int header = -1,
                                    int ecn = -1, int precedence = 0, longint release_at = 0);
    pb_packet packet;
    int last_bytes;
    last_bytes = (length == 2) ? 32 : stimulus.range(1, 32);
    if (header < 0) begin
      header = random_header();
    end
    if (ecn < 0) begin
      ecn = stimulus.range(0, 3);
    end
    packet = new(link, port, traffic_class, length, last_bytes, header, 2'(ecn), precedence);
    packet.release_cycle = release_at;
    links[link].push(packet);
    return packet;
  endfunction

  function automatic logic [15:0] port_address(int port, int offset);
    return 16'(((port + 1) << 12) | offset);
  endfunction

  task automatic top_read(int offset, output logic [31:0] data);
    u_regs.read(16'(offset), data);
  endtask

  task automatic top_write(int offset, logic [31:0] data);
    u_regs.write(16'(offset), data);
  endtask

  task automatic port_read(int port, int offset, output logic [31:0] data);
    u_regs.read(port_address(port, offset), data);
  endtask

  // Port writes also set the model's copy
  task automatic port_write(int port, int offset, logic [31:0] data);
    int queue;
    u_regs.write(port_address(port, offset), data);
    if (offset == 'h000) begin
      ports[port].marking_enabled = data[0];
    end else if (offset == 'h004) begin
      for (int c = 0; c < NUM_PRIORITIES; c++) begin
        ports[port].class_map[c] = int'(data[3 * c +: 3]) < NUM_CLASSES ? int'(data[3 * c +: 3]) : NUM_CLASSES - 1;
      end
    end else if (offset >= 'h100 && offset < 'h100 + 'h40 * NUM_CLASSES) begin
      queue = (offset - 'h100) / 'h40;
      case ((offset - 'h100) % 'h40)
        'h04: ports[port].mark_min[queue] = longint'(data[23:0]);
        'h08: ports[port].mark_max[queue] = longint'(data[23:0]);
        'h0C: ports[port].mark_slope[queue] = longint'(data);
        default: ;
      endcase
    end
  endtask

  task automatic expect_top(string name, int offset, longint expected);
    logic [31:0] data;
    top_read(offset, data);
    check_equal(name, longint'(data), expected);
  endtask

  task automatic expect_port(string name, int port, int offset, longint expected);
    logic [31:0] data;
    port_read(port, offset, data);
    check_equal($sformatf("port %0d %s", port, name), longint'(data), expected);
  endtask

  task automatic expect_port_range(string name, int port, int offset, longint low, longint high);
    logic [31:0] data;
    port_read(port, offset, data);
    check_range($sformatf("port %0d %s", port, name), longint'(data), low, high);
  endtask

  longint drain_start = 0;

  // Ports whose packets are held on purpose, which a drain leaves alone
  bit held [NUM_PORTS] = '{default: 1'b0};

  function automatic bit traffic_done();
    for (int i = 0; i < NUM_LINKS; i++) begin
      if (!links[i].idle()) return 0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if ((ports[p].pending() != 0 && !held[p]) || macs[p].open || cycle < macs[p].last_cycle + 100 ||
          cycle < drain_start + 100) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Wait for every packet to leave, then let the pipelines empty
  task automatic drain(int limit);
    int waited;
    waited = 0;
    drain_start = cycle;
    while (!traffic_done() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!traffic_done()) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (ports[p].pending() != 0 && !held[p]) begin
          report_error($sformatf("port %0d still owes %0d packets after %0d cycles", p, ports[p].pending(), limit));
        end
      end
      for (int i = 0; i < NUM_LINKS; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (links[i].queue[p].items.size() != 0) begin
            report_error($sformatf("link %0d still holds %0d packets for port %0d (%0d announced)", i,
                                   links[i].queue[p].items.size(), p, links[i].announced[p]));
          end
        end
      end
    end
    cycles(40);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!held[p]) begin
        ports[p].settle();
      end
    end
    $display("cycle %0d: traffic drained", cycle);
  endtask

  // Counters of a port against the model, which then starts again from zero
  task automatic check_port_counts(int port, bit all_queues = 1);
    for (int q = 0; q < NUM_CLASSES; q++) begin
      if (all_queues || ports[port].refused[q] + ports[port].damaged_start[q] != 0) begin
        expect_port($sformatf("DROPPED%0d", q), port, 'h120 + 'h40 * q,
                    ports[port].refused[q] + ports[port].damaged_start[q]);
      end
    end
    expect_port("EGRESS_PKTS", port, 'h03C, ports[port].started);
    expect_port("DISCARDED", port, 'h030, ports[port].damaged_later);
    expect_port("ABORTED", port, 'h040, ports[port].aborted);
    expect_port("FREE_CELLS", port, 'h034, CELL_SLOTS);
    check_equal($sformatf("tel_depth%0d", port), longint'(tel_depth[port]), 0);
    expect_top($sformatf("FRAMING%0d", port), 'h040 + 4 * port, ports[port].framing_cells);
    ports[port].clear_counts();
  endtask

  task automatic check_all_ports(bit all_queues = 0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_port_counts(p, all_queues);
    end
  endtask

  // Resets

  // Release core reset between edges and time fab_ready against its bounds
  task automatic release_core();
    int edge_count;
    bit risen [NUM_LINKS];
    int high_count;

    @(posedge core_clk);
    #(period_ns * 0.37);
    core_rst_n = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      ports[p].reset_registers();
      ports[p].clear_counts();
      ports[p].may_abort = 0;
      macs[p].stale_window = 0;
    end
    for (int i = 0; i < NUM_LINKS; i++) begin
      risen[i] = 0;
    end

    // Outputs are read at the falling edge before the rising edge that
    // samples them, and the first rising edge here samples core_rst_n high.
    edge_count = 0;
    high_count = 0;
    while (high_count < NUM_LINKS && edge_count <= READY_DELAY + 8) begin
      @(negedge core_clk);
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (!risen[i] && fab_ready[i] === 1'b1) begin
          risen[i] = 1;
          high_count++;
          check_range($sformatf("cycles from core reset release to fab%0d_ready", i), edge_count,
                      READY_DELAY, READY_DELAY + 8);
        end
      end
      edge_count++;
    end
    if (high_count < NUM_LINKS) begin
      report_error($sformatf("fab_ready not high on every link %0d cycles after core reset", edge_count));
    end
    $display("cycle %0d: core reset released, fab_ready high", cycle);
  endtask

  // Lower core_rst_n now and let the models expect aborted frames
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      macs[p].reset_epoch();
      macs[p].stale_window = 1;
      ports[p].may_abort = 1;
    end
    $display("cycle %0d: core reset asserted", cycle);
  endtask

  // Assert core reset between edges and hold it; the entry bounds are
  // checked at every edge
  task automatic hold_core_reset(int hold);
    @(posedge core_clk);
    #(period_ns * 0.37);
    assert_core_reset();
    for (int edge_count = 0; edge_count < hold; edge_count++) begin
      @(negedge core_clk);
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (edge_count >= 8 && (fab_ready[i] !== 1'b0 || fab_gnt[i] !== 6'd0)) begin
          report_error($sformatf("link %0d ready %b grant %b %0d cycles into core reset", i, fab_ready[i],
                                 fab_gnt[i], edge_count));
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (edge_count >= 12 && mac_valid[p] !== 1'b0) begin
          report_error($sformatf("mac%0d_valid high %0d cycles into core reset", p, edge_count));
        end
        if (edge_count >= 20 && tel_depth[p] !== 11'd0) begin
          report_error($sformatf("tel_depth%0d is %0d in core reset", p, tel_depth[p]));
        end
      end
    end
  endtask

  task automatic core_reset(int hold);
    hold_core_reset(hold);
    release_core();
  endtask

  // Register port reset, with reg_ack held low once it has acted
  task automatic reg_reset(int hold);
    @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.23);
    reg_rst_n = 1'b0;
    reg_checking = 1'b0;
    for (int edge_count = 0; edge_count < hold; edge_count++) begin
      @(negedge reg_clk);
      if (edge_count >= 4 && reg_ack !== 1'b0) begin
        report_error($sformatf("reg_ack is %b %0d reg_clk cycles into register reset", reg_ack, edge_count));
      end
    end
    #(REG_PERIOD_NS * 0.4);
    reg_rst_n = 1'b1;
    reg_checking = 1'b1;
  endtask

  task automatic start_up();
    // Keep the design's assertions off until the core reset has reached every unit. The reset
    // pipeline's registers power up at random in a netlist, and a partition may run for a few
    // cycles before its reset arrives.
    $assertoff;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycles(20);
    $asserton;
    core_checking = 1'b1;
    reg_checking = 1'b1;
    cycles(20);
    @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.4);
    reg_rst_n = 1'b1;
    release_core();
    for (int i = 0; i < NUM_LINKS; i++) begin
      links[i].enabled = 1;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      macs[p].checking = 1;
    end
  endtask

  task automatic finish_run();
    $display("cycle %0d: %0d packets and %0d cells checked, %0d grants checked, %0d register accesses", cycle,
             packets_checked, cells_checked, u_checks.grants_checked, u_regs.accesses);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : main
    wait (models_ready);
    #(0.1);
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    // allow the long runs more time
    if (test_name == "registers") begin
      limit_cycles = 80000;
    end else if (test_name == "admission" || test_name == "mac_throttle") begin
      limit_cycles = 40000;
    end else if (test_name == "core_reset") begin
      limit_cycles = 200000;
    end else if (test_name == "voq_tokens") begin
      limit_cycles = 80000 + starve_window + starve_equal_window;
    end
    watch_allocation();
    start_up();
    case (test_name)
      "workload": test_workload();
      "voq_tokens": test_voq_tokens();
      "framing": test_framing();
      "link_errors": test_link_errors();
      "gating": test_gating();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "admission": test_admission();
      "mac_throttle": test_mac_throttle();
      "marking": test_marking();
      "registers": test_registers();
      "random": test_random();
      default: report_error($sformatf("no run named %s", test_name));
    endcase
    report_allocation(test_name);
    finish_run();
  end


  // Runs

  // Check the allocation bounds at every edge of the run. The watch starts
  // before the first reset, because the reservation model takes its pointer
  // from the release of reset. A later call starts the counts again on the
  // same allocator state, and must come while the fabric is idle.
  pb_allocation_monitor allocation;

  task automatic watch_allocation();
    if (allocation != null) begin
      allocation.restart();
      return;
    end
    allocation = new();
    allocation.trace = trace;
    $display("allocator: AGE_LIMIT %0d, wait bound W = (2A + N + 1)L - A + 3N - 2 = %0d edges at N = %0d and L = %0d cells",
             allocation.AGE_LIMIT, allocation.WAIT_LIMIT, allocation.NUM_VOQS, allocation.LONGEST_PACKET);
    fork
      forever begin
        @(posedge core_clk);
        allocation.step(core_rst_n, fab_ready, fab_gnt, fab_req, fab_req_eop);
      end
    join_none
  endtask

  function automatic void report_allocation(string run);
    $display("%s: %0d grants, %0d start edges, at most %0d passes of a free VOQ in a row (limit %0d)", run,
             allocation.grants, allocation.start_edges, allocation.longest, allocation.PASS_LIMIT - 1);
    $display("%s: %0d reservations, %0d reserved VOQs granted, at most %0d passes of a waiting VOQ", run,
             allocation.reservations, allocation.reserved_grants, allocation.most_passes);
    $display("%s: longest wait %0d edges (%0d with stalled locks) on VOQ %0d,%0d, bound %0d for packets up to %0d cells",
             run, allocation.longest_wait, allocation.longest_wait_edges, allocation.longest_wait_voq / NUM_PORTS,
             allocation.longest_wait_voq % NUM_PORTS, allocation.wait_bound(allocation.longest_packet),
             allocation.longest_packet);
  endfunction

  // Bring every VOQ up to 64 cells at the fabric. Mixed lengths run from
  // 2 to 24 cells.
  int workload_packets = 0;

  function automatic void top_up(bit mixed);
    int length;
    for (int i = 0; i < NUM_LINKS; i++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        while (links[i].backlog(p) < 64) begin
          length = mixed ? 2 + (workload_packets * 7 + i * 5 + p * 3) % 23 : 2;
          void'(send(i, p, (i + p + workload_packets) % NUM_PRIORITIES, length));
          workload_packets++;
        end
      end
    end
  endfunction

  // Keep every VOQ backlogged for a number of cycles, and flag one that ran
  // dry meanwhile
  task automatic keep_backlogged(int count, bit mixed, string phase);
    int dry;
    dry = 0;
    for (int t = 0; t < count; t += 16) begin
      for (int i = 0; i < NUM_LINKS; i++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (links[i].backlog(p) == 0) begin
            dry++;
          end
        end
      end
      top_up(mixed);
      cycles(count - t < 16 ? count - t : 16);
    end
    check_equal($sformatf("VOQs found without cells in the %s window", phase), dry, 0);
  endtask

  task automatic test_workload();
    int lowest;
    int lowest_mixed;
    longint window [NUM_PORTS];

    // 2-cell packets on every VOQ
    watch_allocation();
    $display("workload: 2-cell packets on all 36 VOQs");
    top_up(0);
    keep_backlogged(300, 0, "2-cell start");
    for (int p = 0; p < NUM_PORTS; p++) begin
      window[p] = macs[p].cells;
    end
    keep_backlogged(1000, 0, "2-cell");
    lowest = 1000;
    for (int p = 0; p < NUM_PORTS; p++) begin
      window[p] = macs[p].cells - window[p];
      $display("workload: port %0d sent %0d cells in 1000 cycles of 2-cell packets", p, window[p]);
      if (window[p] < lowest) begin
        lowest = int'(window[p]);
      end
    end
    $display("FIGURE egress_cells_per_kcycle %0d", lowest);
    check_range("lowest egress cells per 1000 cycles, 2-cell packets", lowest, 1000, 1000);
    report_allocation("workload");

    // mixed lengths straight after
    $display("workload: mixed lengths on all 36 VOQs");
    keep_backlogged(300, 1, "mixed start");
    for (int p = 0; p < NUM_PORTS; p++) begin
      window[p] = macs[p].cells;
    end
    keep_backlogged(1000, 1, "mixed");
    lowest_mixed = 1000;
    for (int p = 0; p < NUM_PORTS; p++) begin
      window[p] = macs[p].cells - window[p];
      $display("workload: port %0d sent %0d cells in 1000 cycles of mixed lengths", p, window[p]);
      if (window[p] < lowest_mixed) begin
        lowest_mixed = int'(window[p]);
      end
    end
    $display("FIGURE egress_cells_per_kcycle_mixed %0d", lowest_mixed);

    // Ordinary traffic must never make a VOQ urgent, so AGE_LIMIT is kept
    // at twice the passes seen in both backlogged phases or more
    $display("FIGURE alloc_max_pass_count %0d", allocation.most_passes);
    check_range("passes of a waiting VOQ with every VOQ backlogged, twice over", 2 * allocation.most_passes, 0,
                allocation.AGE_LIMIT);

    drain(8000);
    check_all_ports(1);
    report_allocation("workload");
    $display("FIGURE alloc_reservations %0d", allocation.reservations);
    check_equal("reservations in the workload run", allocation.reservations, 0);
  endtask

  task automatic test_voq_tokens();
    // one VOQ with back-to-back 2- and 3-cell packets, its link also serving port 1
    watch_allocation();
    $display("voq_tokens: back-to-back packets on VOQ 0,0 and 0,1");
    for (int n = 0; n < 30; n++) begin
      void'(send(0, 0, n % NUM_PRIORITIES, 2 + n % 2));
      void'(send(0, 1, (n + 3) % NUM_PRIORITIES, 3 - n % 2));
    end

    // five links to one port
    $display("voq_tokens: links 1 to 5 to port 2");
    for (int i = 1; i < NUM_LINKS; i++) begin
      for (int n = 0; n < 12; n++) begin
        void'(send(i, 2, (i + n) % NUM_PRIORITIES, 2 + (n + i) % 2));
      end
    end
    drain(3000);
    for (int p = 0; p < 3; p++) begin
      check_port_counts(p, 0);
    end

    // Links 3 and 4 keep requesting through a core reset, so one request
    // falls in the cycle in which ready rises and must not count
    $display("voq_tokens: requests through a core reset");
    links[3].obey_ready = 0;
    links[4].obey_ready = 0;
    for (int n = 0; n < 10; n++) begin
      void'(send(3, 3, n % NUM_PRIORITIES, 2 + n % 2));
      void'(send(3, 4, (n + 1) % NUM_PRIORITIES, 3 - n % 2));
      void'(send(4, 3, (n + 2) % NUM_PRIORITIES, 2 + n % 2));
      void'(send(5, 4, (n + 5) % NUM_PRIORITIES, 2));
    end
    cycles(12);
    core_reset(30);
    drain(3000);
    check_equal("grants of unannounced cells on link 3", links[3].grants_unannounced, 0);
    check_equal("grants of unannounced cells on link 4", links[4].grants_unannounced, 0);
    check_port_counts(3, 0);
    check_port_counts(4, 0);
    links[3].obey_ready = 1;
    links[4].obey_ready = 1;

    // Two requests at a time, in each phase of the rotating priority: one
    // link to two neighbouring ports, then two neighbouring links to one
    // port. Slots 7 cycles apart in rounds of 37 move every pair through all
    // six phases, so each step of the sweep meets a pair alone.
    $display("voq_tokens: request pairs in every priority phase");
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < NUM_LINKS * NUM_PORTS; k++) begin
        void'(send(k / NUM_PORTS, k % NUM_PORTS, k % NUM_PRIORITIES, 2, -1, -1, 0,
                   cycle + 7 * (37 * round + k)));
        void'(send(k / NUM_PORTS, (k + 1) % NUM_PORTS, k % NUM_PRIORITIES, 2, -1, -1, 0,
                   cycle + 7 * (37 * round + k)));
      end
    end
    drain(3000);
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < NUM_LINKS * NUM_PORTS; k++) begin
        void'(send(k / NUM_PORTS, k % NUM_PORTS, k % NUM_PRIORITIES, 2, -1, -1, 0,
                   cycle + 7 * (37 * round + k)));
        void'(send((k / NUM_PORTS + 1) % NUM_LINKS, k % NUM_PORTS, k % NUM_PRIORITIES, 2, -1, -1, 0,
                   cycle + 7 * (37 * round + k)));
      end
    end
    drain(3000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_port_counts(p, 0);
    end
    report_allocation("voq_tokens");

    // idle, then the starvation phase on fresh counts
    cycles(200);
    starve_phase();

    // reservations
    reserve_every_voq();
    urgent_chain();
    urgent_short();
    urgent_at_pointer(2);
    urgent_at_pointer(1);
    granted_before_pointer();
    longest_packet();
    reset_in_reservation();
  endtask

  // Blockers of the target VOQ in the starvation phase
  int starve_window = 20000;
  int starve_link_length = 23;
  int starve_port_length = 21;
  int starve_port_delay = 0;
  int starve_equal_window = 20000;
  int starve_equal_length = 8;
  int starve_equal_delay = 4;

  // Grants of one VOQ, with the longest wait of a counted cell
  int target_link = 0;
  int target_port = 0;
  bit target_measuring = 1'b0;
  longint target_edge;
  longint target_last_grant;
  longint target_requested [$];
  bit target_eop [$];
  bit target_at_start;
  bit target_ready_before;
  longint target_cells;
  longint target_packets;
  longint target_longest;
  longint target_longest_at;

  // A wait runs from the edge that counts a cell's request, or from the VOQ's
  // previous grant if that is later, to the edge of the cell's grant
  function automatic void note_wait(longint requested);
    longint waited;
    waited = target_edge - (requested > target_last_grant ? requested : target_last_grant);
    if (waited > target_longest) begin
      target_longest = waited;
      target_longest_at = cycle;
    end
    if (target_at_start && target_measuring) begin
      $display("cycle %0d: VOQ %0d,%0d starts a packet after a wait of %0d cycles", cycle, target_link,
               target_port, waited);
    end
  endfunction

  function automatic void watch_target(int link, int port);
    target_link = link;
    target_port = port;
    target_edge = 0;
    target_last_grant = 0;
    target_requested.delete();
    target_eop.delete();
    target_at_start = 1;
    target_ready_before = 0;
    target_cells = 0;
    target_packets = 0;
    target_longest = 0;
    target_longest_at = 0;
    target_measuring = 1;
  endfunction

  always @(posedge core_clk) begin
    if (target_measuring) begin
      target_edge++;

      // take a grant of the oldest counted cell
      if (fab_ready[target_link] === 1'b1 && fab_gnt[target_link][target_port] === 1'b1 &&
          target_requested.size() != 0) begin
        note_wait(target_requested.pop_front());
        target_cells++;
        if (target_at_start) begin
          target_packets++;
        end
        target_at_start = target_eop.pop_front();
        target_last_grant = target_edge;
      end

      // count a request as the allocator does
      if (target_ready_before && fab_ready[target_link] === 1'b1 && fab_req[target_link][target_port] === 1'b1) begin
        target_requested.push_back(target_edge);
        target_eop.push_back(fab_req_eop[target_link][target_port] === 1'b1);
      end
      target_ready_before = fab_ready[target_link] === 1'b1;
    end
  end

  // Stop, and count a cell still waiting with its wait so far
  task automatic stop_target();
    @(negedge core_clk);
    target_measuring = 0;
    if (target_requested.size() != 0) begin
      note_wait(target_requested[0]);
    end
  endtask

  task automatic starve_phase();
    int dry;
    int dry_equal;
    int target_reservations;
    longint bound;

    // Target VOQ 0,0 with 2-cell packets, VOQ 0,5 holding link 0 and VOQ
    // 1,0 holding port 0. The blockers sit on diagonals 5 and 1, so the
    // target can win only when both blockers end together and the priority
    // stands on diagonal 0. Lengths of 23 and 21 cells bring that about at
    // every fifth meeting of the two ends. Blocker lengths whose sum less one
    // shares a factor with six, or equal lengths out of phase, starve the
    // target for good.
    $display("voq_tokens: starvation phase, VOQ 0,0 with 2-cell packets, VOQ 0,5 with %0d cells, VOQ 1,0 with %0d cells %0d cycles later",
             starve_link_length, starve_port_length, starve_port_delay);
    watch_allocation();
    watch_target(0, 0);
    starve_blockers(starve_link_length, starve_port_length, starve_port_delay, starve_window, dry);

    // The first blockers repeat their pattern every few thousand cycles and
    // never bring the target to AGE_LIMIT passes, however long they run. The
    // second part uses equal blockers out of phase, which never let the
    // target win on the rotating priority, so only a reservation serves it.
    drain(8000);
    $display("voq_tokens: starvation phase, equal blockers of %0d cells, VOQ 1,0 %0d cycles later", starve_equal_length,
             starve_equal_delay);
    starve_blockers(starve_equal_length, starve_equal_length, starve_equal_delay, starve_equal_window, dry_equal);
    dry += dry_equal;
    stop_target();
    check_equal("VOQs found without cells in the starvation window", dry, 0);

    target_reservations = 0;
    foreach (allocation.reserved_order[n]) begin
      if (allocation.reserved_order[n] == voq(0, 0)) begin
        target_reservations++;
      end
    end
    $display("voq_tokens: VOQ 0,0 got %0d cells in %0d packets in %0d cycles, longest wait %0d cycles (ended at cycle %0d)",
             target_cells, target_packets, starve_window + starve_equal_window, target_longest, target_longest_at);
    $display("voq_tokens: %0d reservations in the starvation phase, %0d of VOQ 0,0", allocation.reservations,
             target_reservations);
    $display("FIGURE voq_longest_wait_cycles %0d", target_longest);
    $display("FIGURE voq_starve_target_packets %0d", target_packets);
    $display("FIGURE voq_starve_reservations %0d", allocation.reservations);
    $display("FIGURE voq_starve_target_reservations %0d", target_reservations);
    if (target_packets == 0) begin
      report_error($sformatf("VOQ 0,0 got no grant in %0d cycles", starve_window + starve_equal_window));
    end
    if (target_reservations == 0) begin
      report_error("VOQ 0,0 never reserved in the starvation phase");
    end

    // The watch counts a wait from the request pin, up to GRANT_DELAY edges
    // before the wait of the bound starts
    bound = allocation.wait_bound(allocation.longest_packet) + allocation.GRANT_DELAY;
    $display("voq_tokens: longest wait of VOQ 0,0 %0d cycles, bound %0d for packets up to %0d cells", target_longest,
             bound, allocation.longest_packet);
    check_range("longest wait of VOQ 0,0 in the starvation phase", target_longest, 0, bound);
    check_range("longest wait of VOQ 0,0 against W(512)", target_longest, 0,
                allocation.WAIT_LIMIT + allocation.GRANT_DELAY);
    report_allocation("voq_tokens starvation");

    drain(8000);
    check_all_ports(1);
    report_allocation("voq_tokens starvation");
  endtask

  // Keep the target and its two blockers backlogged for a window, and count
  // in dry how often one of them was found without cells. The blockers are
  // released first and the target one cycle later.
  task automatic starve_blockers(input int link_length, input int port_length, input int port_delay,
                                 input int window, output int dry);
    int voq_link [3];
    int voq_port [3];
    int voq_length [3];
    int sent;

    voq_link = '{0, 0, 1};
    voq_port = '{0, 5, 0};
    voq_length = '{2, link_length, port_length};
    sent = 0;
    for (int v = 0; v < 3; v++) begin
      while (links[voq_link[v]].backlog(voq_port[v]) < 64) begin
        void'(send(voq_link[v], voq_port[v], (v + sent) % NUM_PRIORITIES, voq_length[v], -1, -1, 0,
                   cycle + (v == 0 ? 3 : (v == 2 ? 2 + port_delay : 2))));
        sent++;
      end
    end

    dry = 0;
    for (int t = 0; t < window; t += 16) begin
      for (int v = 0; v < 3; v++) begin
        if (links[voq_link[v]].backlog(voq_port[v]) == 0) begin
          dry++;
        end
        while (links[voq_link[v]].backlog(voq_port[v]) < 64) begin
          void'(send(voq_link[v], voq_port[v], (v + sent) % NUM_PRIORITIES, voq_length[v]));
          sent++;
        end
      end
      cycles(16);
      if ((t + 16) / 5000 != t / 5000) begin
        $display("cycle %0d: VOQ 0,0 granted %0d packets so far, longest wait %0d cycles, %0d reservations", cycle,
                 target_packets, target_longest, allocation.reservations);
      end
    end
  endtask

  // Reservations. Blockers with packets of one length, the port's blocker
  // half a packet ahead of the links' blockers, keep every target VOQ's link
  // or port locked, so that only a reservation brings the target its grant.
  int blocker_link [$];
  int blocker_port [$];
  int reserve_sent = 0;
  localparam int CHAIN_LENGTH = 120;

  function automatic void keep_fed(int link, int port, int length, int cells, longint release_at = 0);
    while (links[link].backlog(port) < cells) begin
      void'(send(link, port, reserve_sent % NUM_PRIORITIES, length, -1, -1, 0, release_at));
      reserve_sent++;
    end
  endfunction

  // Start the blockers: the first one holds a port, the others links
  function automatic void start_blockers(int link_list [$], int port_list [$]);
    blocker_link = link_list;
    blocker_port = port_list;
    foreach (blocker_link[b]) begin
      keep_fed(blocker_link[b], blocker_port[b], 8, 32, cycle + (b == 0 ? 2 : 6));
    end
  endfunction

  function automatic void feed_blockers(int length = 8, int cells = 32);
    foreach (blocker_link[b]) begin
      keep_fed(blocker_link[b], blocker_port[b], length, cells);
    end
  endfunction

  function automatic int voq(int link, int port);
    return NUM_PORTS * link + port;
  endfunction

  // Fail the run when a directed case misses an event that it is built for
  function automatic void cover_event(string event_name, longint count);
    $display("cover: %s: %0d", event_name, count);
    if (count == 0) begin
      report_error($sformatf("cover point missed: %s", event_name));
    end
  endfunction

  function automatic int reserved_count(int target);
    int count;
    count = 0;
    foreach (allocation.reserved_order[n]) begin
      count += int'(allocation.reserved_order[n] == target);
    end
    return count;
  endfunction

  // Urgent, taken and pointer stop of a target VOQ
  function automatic void cover_reservation(int target);
    string name;
    name = $sformatf("VOQ %0d,%0d", target / NUM_PORTS, target % NUM_PORTS);
    cover_event({name, " urgent"}, allocation.became_urgent[target]);
    cover_event({name, " taken"}, reserved_count(target));
    cover_event({name, " pointer stop"}, allocation.pointer_stops[target]);
  endfunction

  function automatic int reserved_ahead(int first, int second);
    foreach (allocation.reserved_order[n]) begin
      if (allocation.reserved_order[n] == first) return 1;
      if (allocation.reserved_order[n] == second) return 0;
    end
    return 0;
  endfunction

  // Every VOQ urgent and reserved once, three at a time. Targets (i, i + d)
  // of links 0 to 2, then of links 3 to 5, hold a single 2-cell packet each.
  // Each target has blockers of its own with 2-cell packets, (i + 3, i + d)
  // on its port and (i, i + d + 3) on its link, one cycle apart, so that no
  // reservation frees another target's link or port.
  task automatic reserve_every_voq();
    int target [3];
    longint cells_before [3];
    longint start;
    int done;
    int link;
    int port;

    $display("voq_tokens: every VOQ urgent and reserved, three at a time");
    for (int d = 0; d < NUM_PORTS; d++) begin
      for (int half = 0; half < 2; half++) begin
        allocation.restart();
        blocker_link.delete();
        blocker_port.delete();
        for (int n = 0; n < 3; n++) begin
          link = 3 * half + n;
          port = (link + d) % NUM_PORTS;
          target[n] = voq(link, port);
          cells_before[n] = allocation.granted_cells[target[n]];
          blocker_link.push_back((link + 3) % NUM_LINKS);
          blocker_port.push_back(port);
          blocker_link.push_back(link);
          blocker_port.push_back((port + 3) % NUM_PORTS);
          keep_fed((link + 3) % NUM_LINKS, port, 2, 32, cycle + 2);
          keep_fed(link, (port + 3) % NUM_PORTS, 2, 32, cycle + 3);
        end
        for (int n = 0; n < 3; n++) begin
          void'(send(target[n] / NUM_PORTS, target[n] % NUM_PORTS, n, 2, -1, -1, 0, cycle + 6));
        end
        start = cycle;
        done = 0;
        while (done < 3 && cycle < start + 2000) begin
          feed_blockers(2);
          cycles(8);
          done = 0;
          for (int n = 0; n < 3; n++) begin
            if (allocation.granted_cells[target[n]] >= cells_before[n] + 2) begin
              done++;
            end
          end
        end
        blocker_link.delete();
        blocker_port.delete();
        check_equal($sformatf("targets granted on diagonal %0d, links %0d to %0d", d, 3 * half, 3 * half + 2), done,
                    3);
        for (int n = 0; n < 3; n++) begin
          cover_reservation(target[n]);
        end
        $display("cycle %0d: diagonal %0d, links %0d to %0d reserved in order %p", cycle, d, 3 * half,
                 3 * half + 2, allocation.reserved_order);
        drain(3000);
      end
    end
    check_all_ports(0);
    report_allocation("voq_tokens every VOQ reserved");
  endtask

  // Three urgent VOQs of port 0 with long packets, and VOQ 0,0 urgent behind
  // them. VOQ 0,0 starts its wait 80 cycles after the others, so that it is
  // urgent only once the pointer has passed index 0 on its way to them, and
  // its reservation waits for all three packets.
  task automatic urgent_chain();
    longint cells_before;
    longint start;
    int bound;

    $display("voq_tokens: VOQs 1,0 2,0 and 3,0 urgent with %0d-cell packets, VOQ 0,0 urgent behind them",
             CHAIN_LENGTH);
    allocation.restart();
    cells_before = allocation.granted_cells[voq(0, 0)];
    start_blockers('{5, 0, 1, 2, 3}, '{0, 1, 2, 3, 4});
    for (int i = 1; i < 4; i++) begin
      void'(send(i, 0, i, CHAIN_LENGTH, -1, -1, 0, cycle + 8));
    end
    void'(send(0, 0, 0, 2, -1, -1, 0, cycle + 88));
    start = cycle;
    while (allocation.granted_cells[voq(0, 0)] < cells_before + 2 && cycle < start + 6000) begin
      feed_blockers();
      cycles(8);
    end
    blocker_link.delete();
    $display("voq_tokens: reservations in order %p, VOQ 0,0 waited %0d cycles, %0d of them urgent",
             allocation.reserved_order, allocation.start_wait[voq(0, 0)], allocation.urgent_wait[voq(0, 0)]);
    if (allocation.granted_cells[voq(0, 0)] < cells_before + 2) begin
      report_error("VOQ 0,0 not granted behind the three urgent VOQs");
    end
    for (int i = 1; i < 4; i++) begin
      if (!reserved_ahead(voq(i, 0), voq(0, 0))) begin
        report_error($sformatf("VOQ 0,0 reserved before VOQ %0d,0, so it did not wait behind it", i));
      end
    end

    cover_reservation(voq(0, 0));
    for (int i = 1; i < 4; i++) begin
      cover_event($sformatf("VOQ %0d,0 urgent", i), allocation.became_urgent[voq(i, 0)]);
      cover_event($sformatf("VOQ %0d,0 taken", i), reserved_count(voq(i, 0)));
    end
    cover_event("edges at which VOQ 0,0 waits while port 0 is marked", allocation.port_masked_edges[voq(0, 0)]);
    cover_event("pointer stops at VOQ 0,0 while port 0 is marked", allocation.marked_stops[voq(0, 0)]);

    // Behind three packets, the urgent wait is at most four pointer holds
    // and a round of the pointer
    bound = allocation.wait_bound(allocation.longest_packet);
    check_range("wait of VOQ 0,0 behind three urgent VOQs", allocation.start_wait[voq(0, 0)], CHAIN_LENGTH, bound);
    check_range("urgent wait of VOQ 0,0 behind three urgent VOQs", allocation.urgent_wait[voq(0, 0)], CHAIN_LENGTH,
                4 * (CHAIN_LENGTH + 4) + allocation.NUM_VOQS);
    drain(3000);
    check_all_ports(0);
    report_allocation("voq_tokens urgent chain");
  endtask

  // An urgent VOQ with a single 2-cell packet: its reservation ends with the
  // grant, and its link and port go to the blockers at the next edge
  task automatic urgent_short();
    int target;
    longint cells_before;
    longint start;
    bit link_next;
    bit port_next;

    $display("voq_tokens: VOQ 2,5 urgent with a single 2-cell packet");
    allocation.restart();
    target = voq(2, 5);
    cells_before = allocation.granted_cells[target];
    start_blockers('{4, 2}, '{5, 1});
    void'(send(2, 5, 2, 2, -1, -1, 0, cycle + 8));
    start = cycle;
    while (allocation.granted_cells[target] < cells_before + 2 && cycle < start + 4000) begin
      feed_blockers();
      @(negedge core_clk);
    end
    if (allocation.granted_cells[target] < cells_before + 2) begin
      report_error("VOQ 2,5 not granted its packet");
    end
    if (allocation.reservation_on(2, 5) >= 0) begin
      report_error("a reservation on link 2 or port 5 outlived the grant of VOQ 2,5");
    end
    @(negedge core_clk);
    link_next = fab_gnt[2][1] === 1'b1;
    port_next = fab_gnt[4][5] === 1'b1;
    $display("voq_tokens: VOQ 2,5 reserved %0d time(s), waited %0d cycles; next edge grants link 2 to port 1 %b, port 5 to link 4 %b",
             allocation.reservations, allocation.start_wait[target], link_next, port_next);
    check_equal("reservations of VOQ 2,5", allocation.reservations, 1);
    cover_reservation(target);
    check_equal("grant of VOQ 2,1 at the edge after the end of VOQ 2,5", link_next, 1);
    check_equal("grant of VOQ 4,5 at the edge after the end of VOQ 2,5", port_next, 1);
    blocker_link.delete();
    drain(3000);
    check_all_ports(0);
    report_allocation("voq_tokens urgent short packet");
  endtask

  // An urgent VOQ taken and granted its single packet at the edge at which
  // the pointer reaches it. Blockers with a short backlog stop once the pointer
  // is a lead of VOQs away from the target, and fresh blocker packets are
  // released for the cycles after the target's packet. The blockers end on
  // 2-cycle boundaries, so each try starts at a chosen pointer parity, and
  // the tries run through leads and parities until one meets the pointer.
  // The link and port stay marked for exactly the next edge, and with a
  // 1-cell packet neither is granted at that edge.
  task automatic urgent_at_pointer(int length);
    int target;
    int distance;
    int tries;
    longint cells_before;
    longint start;
    bit link_next;
    bit port_next;

    $display("voq_tokens: VOQ 2,5 urgent with a %0d-cell packet, taken and granted as the pointer reaches it", length);
    target = voq(2, 5);
    tries = 0;
    allocation.restart();
    for (int lead = 10; lead < 15 && allocation.taken_granted[voq(2, 5)] == 0; lead++) begin
      for (int parity = 0; parity < 2; parity++) begin
        tries++;
        allocation.restart();
        @(negedge core_clk);
        while (allocation.pointer != parity) begin
          @(negedge core_clk);
        end
        cells_before = allocation.granted_cells[target];
        blocker_link = '{4, 2};
        blocker_port = '{5, 1};
        keep_fed(4, 5, 2, 12, cycle + 2);
        keep_fed(2, 1, 2, 12, cycle + 3);
        void'(send(2, 5, 2, length, -1, -1, 0, cycle + 6));
        start = cycle;

        // wait for the target to be urgent and the pointer to stand the lead away
        distance = -1;
        while (cycle < start + 2000) begin
          feed_blockers(2, 12);
          @(negedge core_clk);
          distance = (target - allocation.pointer + allocation.NUM_VOQS) % allocation.NUM_VOQS;
          if (allocation.age[target] == allocation.AGE_LIMIT && (distance == lead || allocation.reserved[target])) begin
            break;
          end
        end
        blocker_link.delete();
        blocker_port.delete();
        if (!allocation.reserved[target]) begin
          void'(send(4, 5, 0, 2, -1, -1, 0, cycle + distance - 2));
          void'(send(2, 1, 1, 2, -1, -1, 0, cycle + distance - 2));
        end
        while (allocation.granted_cells[target] < cells_before + length && cycle < start + 3000) begin
          @(negedge core_clk);
        end

        // the target's link and port go to others as soon as they hold a cell
        link_next = 0;
        port_next = 0;
        repeat (3) begin
          @(negedge core_clk);
          link_next |= fab_gnt[2][1] === 1'b1;
          port_next |= fab_gnt[4][5] === 1'b1;
        end
        $display("voq_tokens: try %0d, lead %0d, parity %0d: VOQ 2,5 granted with the pointer %0d VOQs away, %0d grants at the pointer, %0d taken and granted, link 2 and port 5 granted to others within 3 edges: %b %b",
                 tries, lead, parity, allocation.pointer_distance[target], allocation.pointer_grants,
                 allocation.taken_granted[target], link_next, port_next);
        check_equal("grant of VOQ 2,1 within 3 edges of the end of VOQ 2,5", link_next, 1);
        check_equal("grant of VOQ 4,5 within 3 edges of the end of VOQ 2,5", port_next, 1);
        if (allocation.reservation_on(2, 5) >= 0) begin
          report_error("a reservation on link 2 or port 5 outlived the grant of VOQ 2,5");
        end
        drain(3000);
        if (allocation.taken_granted[target] != 0) begin
          break;
        end
      end
    end

    // marks after the take
    cover_event($sformatf("VOQ 2,5 urgent, %0d-cell packet", length), allocation.became_urgent[target]);
    cover_event($sformatf("VOQ 2,5 taken and granted at one edge, %0d-cell packet", length),
          allocation.taken_granted[target]);
    cover_event($sformatf("pointer stop at VOQ 2,5, %0d-cell packet", length), allocation.pointer_stops[target]);
    if (allocation.taken_granted[target] != 0) begin
      $display("voq_tokens: VOQ 2,5 taken and granted at edge %0d; link 2 or port 5 marked %b then %b, granted %b then %b",
               allocation.take_edge, allocation.marked_after_take[0], allocation.marked_after_take[1],
               allocation.granted_after_take[0], allocation.granted_after_take[1]);
      check_equal("link 2 and port 5 marked at the edge after the take", allocation.marked_after_take[0], 1);
      check_equal("link 2 and port 5 marked two edges after the take", allocation.marked_after_take[1], 0);
      if (length == 1) begin
        check_equal("grant on link 2 or port 5 at the edge after the take", allocation.granted_after_take[0], 0);
        check_equal("grant on link 2 or port 5 two edges after the take", allocation.granted_after_take[1], 1);
      end
      check_equal("reservation held by VOQ 2,5 after its grant", allocation.reserved[target], 0);
    end
    check_all_ports(0);
    report_allocation($sformatf("voq_tokens grant at the pointer, %0d-cell packet", length));
  endtask

  // An urgent VOQ start-granted a 1-cell packet at the edge before the
  // pointer reaches it, with a second packet behind it. At the pointer it is
  // still urgent and waits, but its age is being cleared, so it must not be
  // taken. A 1-cell packet of VOQ 2,3 is due at the edge after, when a
  // wrong take would mark link 2. The tries run through leads and parities
  // as above.
  task automatic granted_before_pointer();
    int target;
    int distance;
    int tries;
    longint cells_before;
    longint start;

    $display("voq_tokens: VOQ 2,5 urgent, granted a 1-cell packet at the edge before the pointer reaches it");
    target = voq(2, 5);
    tries = 0;
    allocation.restart();
    for (int lead = 6; lead < 24 && allocation.record_stops[target] == 0; lead++) begin
      for (int parity = 0; parity < 2; parity++) begin
        tries++;
        allocation.restart();
        @(negedge core_clk);
        while (allocation.pointer != parity) begin
          @(negedge core_clk);
        end
        cells_before = allocation.granted_cells[target];
        blocker_link = '{4, 2};
        blocker_port = '{5, 1};
        keep_fed(4, 5, 2, 12, cycle + 2);
        keep_fed(2, 1, 2, 12, cycle + 3);
        void'(send(2, 5, 2, 1, -1, -1, 0, cycle + 6));
        void'(send(2, 5, 3, 1, -1, -1, 0, cycle + 6));
        start = cycle;

        distance = -1;
        while (cycle < start + 2000) begin
          feed_blockers(2, 12);
          @(negedge core_clk);
          distance = (target - allocation.pointer + allocation.NUM_VOQS) % allocation.NUM_VOQS;
          if (allocation.age[target] == allocation.AGE_LIMIT && (distance == lead || allocation.reserved[target])) begin
            break;
          end
        end
        blocker_link.delete();
        blocker_port.delete();
        if (!allocation.reserved[target]) begin
          void'(send(4, 5, 0, 2, -1, -1, 0, cycle + distance - 2));
          void'(send(2, 1, 1, 2, -1, -1, 0, cycle + distance - 2));
          void'(send(2, 3, 2, 1, -1, -1, 0, cycle + distance - 3));
        end
        while (allocation.granted_cells[target] < cells_before + 2 && cycle < start + 3000) begin
          @(negedge core_clk);
        end
        $display("voq_tokens: try %0d, lead %0d, parity %0d: %0d stops at VOQ 2,5 with its own start in the record, %0d reservations of it",
                 tries, lead, parity, allocation.record_stops[target], reserved_count(target));
        drain(3000);
        if (allocation.record_stops[target] != 0) begin
          break;
        end
      end
    end
    cover_event("VOQ 2,5 urgent, granted the edge before the pointer", allocation.became_urgent[target]);
    cover_event("pointer at VOQ 2,5 with its own start in the record", allocation.record_stops[target]);
    check_all_ports(0);
    report_allocation("voq_tokens grant before the pointer");
  endtask

  // A packet of 512 cells, the longest that the sideband carries. MAX_LENGTH
  // is left at 287, so port 1 refuses it, and it is still granted whole.
  int long_packet_cells = 512;

  task automatic longest_packet();
    int target;
    longint cells_before;

    $display("voq_tokens: a %0d-cell packet on VOQ 4,1 among 2-cell packets of its link and port", long_packet_cells);
    allocation.restart();
    target = voq(4, 1);
    cells_before = allocation.granted_cells[target];
    ports[1].may_drop[1] = 1;
    void'(send(4, 1, 1, long_packet_cells, -1, -1, 0, cycle + 2));
    for (int n = 0; n < 12; n++) begin
      void'(send(4, 2, 2, 2, -1, -1, 0, cycle + 6));
      void'(send(4, 3, 3, 2, -1, -1, 0, cycle + 6));
      void'(send(0, 1, 0, 2, -1, -1, 0, cycle + 6));
      void'(send(2, 1, 2, 2, -1, -1, 0, cycle + 6));
    end
    drain(4000);
    check_equal("cells granted to VOQ 4,1", allocation.granted_cells[target] - cells_before, long_packet_cells);
    check_equal("packets announced with more than 512 cells", allocation.long_announcements, 0);
    $display("voq_tokens: longest wait %0d cycles beside the 512-cell packet, bound %0d", allocation.longest_wait,
             allocation.wait_bound(allocation.longest_packet));
    check_range("longest wait beside the 512-cell packet", allocation.longest_wait, 500,
                allocation.wait_bound(allocation.longest_packet));
    check_all_ports(1);
    ports[1].may_drop[1] = 0;
    report_allocation("voq_tokens 512-cell packet");
  endtask

  // Core reset while a reservation waits for a long packet: the first
  // allocation after reset comes at the earliest edge, and no VOQ stays masked
  task automatic reset_in_reservation();
    longint start;
    int holder;

    $display("voq_tokens: core reset in the middle of a reservation");
    allocation.restart();
    top_write('h014, 32'h5A5A_0002);
    start_blockers('{4, 1, 2}, '{1, 2, 3});
    void'(send(1, 1, 1, 200, -1, -1, 0, cycle + 8));
    void'(send(2, 1, 2, 200, -1, -1, 0, cycle + 8));
    start = cycle;
    while (allocation.reservations < 2 && cycle < start + 4000) begin
      feed_blockers();
      @(negedge core_clk);
    end
    cycles(40);
    @(negedge core_clk);
    holder = allocation.reservation_on(1, 1) >= 0 ? allocation.reservation_on(1, 1) : allocation.reservation_on(2, 1);
    $display("cycle %0d: %0d reservations, VOQ %0d,%0d holds one", cycle, allocation.reservations, holder / NUM_PORTS,
             holder % NUM_PORTS);
    if (holder < 0) begin
      report_error("no reservation held when the core reset starts");
    end
    blocker_link.delete();

    hold_core_reset(12);
    fork
      release_core();
      begin
        wait (core_rst_n === 1'b1);
        @(posedge reg_clk);
        expect_top("SCRATCH after core reset in a reservation", 'h014, 0);
      end
    join
    allocation.restart();
    cycles(20);
    $display("voq_tokens: ready seen at monitor edge %0d, first grant at edge %0d", allocation.ready_edge,
             allocation.first_grant_edge);
    check_equal("edges from ready to the first grant after core reset",
                allocation.first_grant_edge - allocation.ready_edge, allocation.GRANT_DELAY + 1);
    drain(4000);
    check_equal("reservations after core reset", allocation.reservations, 0);
    check_all_ports(1);
    report_allocation("voq_tokens core reset");
  endtask

  function automatic void faulty(int link, int port, int traffic_class, int length, int cell_index, int kind);
    pb_packet packet;
    packet = send(link, port, traffic_class, length);
    packet.fault_cell = cell_index;
    packet.fault_kind = kind;
  endfunction

  // Every descriptor of every port, from reset, is taken by one-cell
  // discards that alternate between queues 0 and 1. Descriptors are taken
  // lowest first, so queue 0 holds descriptor 0 and the even ones from 4 up.
  // Only queue 0 is emptied and refilled, which leaves each even descriptor
  // in turn among the last free ones while its odd neighbour is taken. The
  // discards hold one cell slot each and the refill goes to three queues, so
  // every admission term stays determined.
  task automatic descriptors_exhausted();
    int discards;

    discards = 512 - NUM_CLASSES;
    $display("framing: %0d one-cell discards on every port, then a packet with no descriptor left", discards);
    for (int p = 0; p < NUM_PORTS; p++) begin
      macs[p].pause = 8'hFF;
      ports[p].may_drop[1] = 1;
    end
    for (int n = 0; n < discards; n++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        faulty(p, p, n % 2, 2, 0, FAULT_LENGTH);
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      void'(send(p, p, 1, 2));
    end
    while (!links_idle() && cycle < limit_cycles) begin
      cycles(10);
    end
    cycles(40);
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_port("FREE_DESC with every descriptor taken", p, 'h038, 0);
    end

    // Empty queue 0 (priorities 0 and 4). Its discards are picked one every
    // second cycle.
    $display("framing: queue 0 emptied on every port");
    for (int p = 0; p < NUM_PORTS; p++) begin
      macs[p].pause = 8'hEE;
    end
    cycles(discards + 130);
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_port("FREE_DESC with queue 0 emptied", p, 'h038, discards / 2);
      macs[p].pause = 8'hFF;
    end

    // refill exactly the returned descriptors
    $display("framing: %0d 2-cell packets on queues 0, 2 and 3 of every port", discards / 2);
    for (int n = 0; n < discards / 2; n++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        void'(send(p, p, n % 3 == 0 ? 0 : 1 + n % 3, 2));
      end
    end
    while (!links_idle() && cycle < limit_cycles) begin
      cycles(10);
    end
    cycles(40);
    for (int p = 0; p < NUM_PORTS; p++) begin
      macs[p].pause = '0;
    end
    drain(4000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_equal($sformatf("port %0d packets refused with no descriptor", p), ports[p].refused[1], 1);
      check_equal($sformatf("port %0d packets sent after the refill", p), ports[p].started, discards / 2);
      ports[p].may_drop[1] = 0;
    end
  endtask

  task automatic test_framing();
    logic [31:0] data;

    descriptors_exhausted();

    $display("framing: corrupted, withheld and stray cells among good packets");
    links[2].ungranted_pending = 3;
    links[4].ungranted_pending = 2;
    for (int i = 0; i < NUM_LINKS; i++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        void'(send(i, p, (i + p) % NUM_PRIORITIES, stimulus.range(2, 6)));
      end
    end
    faulty(0, 0, 1, 4, 0, FAULT_PORT);
    faulty(1, 1, 2, 4, 2, FAULT_START);
    faulty(2, 2, 3, 3, 2, FAULT_END);
    faulty(3, 3, 4, 5, 1, FAULT_WITHHOLD);
    faulty(4, 4, 5, 6, 3, FAULT_PORT);
    faulty(5, 5, 6, 3, 0, FAULT_WITHHOLD);
    faulty(0, 1, 7, 3, 0, FAULT_START);
    faulty(1, 2, 0, 5, 1, FAULT_END);
    faulty(2, 3, 1, 2, 1, FAULT_WITHHOLD);
    faulty(3, 4, 2, 2, 0, FAULT_END);
    for (int i = 0; i < NUM_LINKS; i++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        void'(send(i, p, (i + 2 * p) % NUM_PRIORITIES, stimulus.range(2, 6)));
      end
    end
    drain(3000);

    for (int i = 0; i < NUM_LINKS; i++) begin
      expect_top($sformatf("UNGRANTED%0d", i), 'h020 + 4 * i, links[i].ungranted_sent);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_port_counts(p, 1);
      expect_port("FREE_DESC", p, 'h038, 512 - NUM_CLASSES);
    end

    // Hold 400 packets on paused port 4, so that the descriptor search
    // reaches its upper half. Near the end the bank term of admission is
    // undetermined, so a refusal is accepted there.
    $display("framing: 400 packets held on port 4");
    macs[4].pause = 8'hFF;
    for (int q = 0; q < NUM_CLASSES; q++) begin
      ports[4].may_drop[q] = 1;
    end
    for (int n = 0; n < 400; n++) begin
      void'(send(n % NUM_LINKS, 4, n % NUM_CLASSES, 2));
    end
    while (!(links[0].idle() && links[1].idle() && links[2].idle() && links[3].idle() && links[4].idle() &&
             links[5].idle()) && cycle < limit_cycles) begin
      cycles(10);
    end
    cycles(40);
    port_read(4, 'h038, data);
    $display("framing: port 4 holds %0d packets", 512 - NUM_CLASSES - int'(data));
    macs[4].pause = '0;
    drain(3000);
    check_port_counts(4, 1);
    expect_port("FREE_DESC", 4, 'h038, 512 - NUM_CLASSES);
    for (int q = 0; q < NUM_CLASSES; q++) begin
      ports[4].may_drop[q] = 0;
    end
  endtask

  // A cell alone in the egress pipeline keeps tel_busy high until the cycle
  // after it leaves. An abort on the start cell leaves nothing read behind it,
  // and a frame stalled near its end leaves its last cells alone.
  task automatic busy_tail();
    int lengths [6] = '{2, 3, 5, 9, 14, 20};
    int frames [9][3] = '{'{14, 1, 1}, '{14, 5, 9}, '{14, 12, 37}, '{23, 1, 9}, '{23, 5, 37}, '{23, 12, 1},
                          '{40, 1, 37}, '{40, 5, 1}, '{40, 12, 9}};

    // Abort the start cell of a lone packet
    $display("link_errors: tel_busy on port 2 with an aborted start cell, packets of 2 to 20 cells");
    ports[2].may_abort = 1;
    foreach (lengths[n]) begin
      port_write(2, 'h020, 32'h2);
      void'(send(n % NUM_LINKS, 2, n, lengths[n], HEADER_NONE, 0));
      drain(500);
    end
    check_equal("aborted frames on port 2", ports[2].aborted, 6);
    check_equal("cells left behind the aborted start cells", ports[2].orphaned, 2 + 3 + 5 + 9 + 14 + 20 - 6);
    expect_port("LINK_FATAL", 2, 'h028, 6);
    expect_port("ORPHANED", 2, 'h02C, ports[2].orphaned);
    check_port_counts(2, 1);
    ports[2].may_abort = 0;

    // Drop mac_ready a few cells before the end of a frame, for 1 to 37 cycles
    $display("link_errors: tel_busy on port 2 with mac_ready low near the end of a frame");
    foreach (frames[n]) begin
      void'(send(n % NUM_LINKS, 2, n % NUM_PRIORITIES, frames[n][0]));
      while (!(macs[2].open && macs[2].frame_data.size() >= frames[n][0] - frames[n][1]) && cycle < limit_cycles) begin
        @(posedge core_clk);
      end
      macs[2].ready_mode = pb_mac_port::READY_PERIODIC;
      macs[2].period_high = 0;
      macs[2].period_low = 1;
      cycles(frames[n][2]);
      macs[2].ready_mode = pb_mac_port::READY_ALWAYS;
      drain(500);
    end
    check_port_counts(2, 1);
  endtask

  // Wait until a link has granted a number of cells of its head packet
  task automatic wait_granted(int link, int port, int count);
    int waited;
    waited = 0;
    while (links[link].granted[port] < count && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic test_link_errors();
    logic [31:0] data;

    busy_tail();

    // single-bit error
    $display("link_errors: single-bit error in a 200-cell packet");
    void'(send(1, 3, 2, 200, HEADER_IPV4, 1));
    void'(send(0, 0, 0, 10));
    wait_granted(1, 3, 20);
    port_write(3, 'h020, 32'h1);
    drain(2000);
    expect_port("LINK_CORRECTED", 3, 'h024, 1);
    expect_port("LINK_FATAL", 3, 'h028, 0);
    expect_port("ERR_INJECT", 3, 'h020, 0);
    check_port_counts(3, 1);

    // double-bit error, with packets queued behind it
    $display("link_errors: double-bit error in a 200-cell packet");
    ports[3].may_abort = 1;
    void'(send(2, 3, 4, 200, HEADER_IPV4, 2));
    for (int n = 0; n < 3; n++) begin
      void'(send(2, 3, 4, 2));
      void'(send(0, 3, 0, 3));
    end
    wait_granted(2, 3, 20);
    port_write(3, 'h020, 32'h2);
    drain(3000);
    check_equal("aborted frames on port 3", ports[3].aborted, 1);
    check_range("cells left behind the abort", ports[3].orphaned, 1, 198);
    expect_port("LINK_FATAL", 3, 'h028, 1);
    expect_port("LINK_CORRECTED", 3, 'h024, 0);
    expect_port("ORPHANED", 3, 'h02C, ports[3].orphaned);
    expect_port("ERR_INJECT", 3, 'h020, 0);
    expect_port("DEPTH0", 3, 'h114, 0);
    check_port_counts(3, 1);

    // both bits set: the double flip wins
    $display("link_errors: both injection bits in a 120-cell packet on port 1");
    ports[1].may_abort = 1;
    void'(send(5, 1, 6, 120, HEADER_NONE, 0));
    void'(send(5, 1, 6, 4));
    wait_granted(5, 1, 16);
    port_write(1, 'h020, 32'h3);
    drain(2000);
    check_equal("aborted frames on port 1", ports[1].aborted, 1);
    expect_port("LINK_FATAL", 1, 'h028, 1);
    expect_port("ORPHANED", 1, 'h02C, ports[1].orphaned);
    check_port_counts(1, 1);

    // double-bit errors while the MAC throttles, so that an error can meet
    // a stalled read
    $display("link_errors: double-bit errors on port 0 with mac_ready at random");
    ports[0].may_abort = 1;
    macs[0].ready_mode = pb_mac_port::READY_RANDOM;
    macs[0].ready_percent = 50;
    for (int n = 0; n < 3; n++) begin
      void'(send(4, 0, 5, 60, HEADER_NONE, 0));
      wait_granted(4, 0, 10 + 7 * n);
      port_write(0, 'h020, 32'h2);
      drain(2000);
    end
    macs[0].ready_mode = pb_mac_port::READY_ALWAYS;
    check_equal("aborted frames on port 0", ports[0].aborted, 3);
    expect_port("LINK_FATAL", 0, 'h028, 3);
    expect_port("ORPHANED", 0, 'h02C, ports[0].orphaned);
    check_port_counts(0, 1);
    ports[0].may_abort = 0;
    ports[1].may_abort = 0;
    ports[3].may_abort = 0;

    // single-bit error on every other port
    $display("link_errors: single-bit error in a 6-cell packet on ports 0, 1, 2, 4 and 5");
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p != 3) begin
        port_write(p, 'h020, 32'h1);
        void'(send(p, p, p, 6));
      end
    end
    drain(1000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p != 3) begin
        expect_port("LINK_CORRECTED", p, 'h024, 1);
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p != 3) begin
        check_port_counts(p, 0);
      end
    end
  endtask

  task automatic test_gating();
    logic [31:0] data;

    // closed gates with the tail at zero
    $display("gating: tail at zero, idle gap, then a 2-cell packet");
    top_write('h008, 0);
    expect_top("GATE_TAIL", 'h008, 0);
    cycles(80);
    expect_top("GATE_OPEN after an idle gap", 'h00C, 0);
    void'(send(0, 4, 1, 2, HEADER_IPV4, 2));
    drain(500);
    cycles(40);
    expect_top("GATE_OPEN after the packet", 'h00C, 0);

    // register access to a closed partition
    $display("gating: register access to a closed partition");
    expect_port("QUANTUM0", 2, 'h100, 8);
    port_write(2, 'h144, 32'h123);
    expect_port("MARK_MIN1", 2, 'h144, 32'h123);
    port_write(2, 'h144, 32'h400);
    cycles(64);
    expect_top("GATE_OPEN after register accesses", 'h00C, 0);

    // forced open
    top_write('h004, 32'h21);
    cycles(8);
    top_read('h00C, data);
    check_equal("GATE_OPEN with ports 0 and 5 forced", longint'(data & 32'h21), 32'h21);
    top_write('h004, 0);
    cycles(64);
    expect_top("GATE_OPEN after the force", 'h00C, 0);

    // end of a burst
    $display("gating: a burst to port 5, then one packet to every port");
    for (int n = 0; n < 40; n++) begin
      void'(send(n % 3, 5, n % NUM_PRIORITIES, stimulus.range(2, 12)));
    end
    drain(2000);
    cycles(40);
    expect_top("GATE_OPEN after the burst", 'h00C, 0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      void'(send((p + 1) % NUM_LINKS, p, p, 2));
    end
    drain(500);
    top_write('h008, 16);
    cycles(16 + 32 + 40);
    expect_top("GATE_OPEN before the idle window", 'h00C, 0);

    // idle window for power
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    cycles(800);
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    expect_top("GATE_OPEN after the idle window", 'h00C, 0);
    check_all_ports(0);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int aborts_before;
    int waited;
    realtime release_time;
    realtime request_time;
    longint release_cycle;
    longint ask_cycle;

    // a jumbo frame on port 2 among other traffic
    $display("core_reset: reset in the middle of a 288-cell frame on port 2");
    void'(send(0, 2, 3, 288, HEADER_IPV4, 2));
    for (int i = 1; i < NUM_LINKS; i++) begin
      for (int n = 0; n < 10; n++) begin
        void'(send(i, (i + n) % NUM_PORTS == 2 ? 0 : (i + n) % NUM_PORTS, n % NUM_PRIORITIES, stimulus.range(2, 20)));
      end
    end
    waited = 0;
    while (!(macs[2].open && macs[2].frame_data.size() >= 100) && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    check_range("cells of the jumbo frame sent before the reset", macs[2].frame_data.size(), 100, 287);
    aborts_before = macs[2].aborts;

    // a write raised during the reset waits for its end
    fork
      begin
        hold_core_reset(40);
        release_time = $realtime;
        release_core();
      end
      begin
        cycles(6);
        request_time = $realtime;
        top_write('h014, 32'hA5A5_0001);
      end
    join
    check_equal("abort cells on port 2 at the core reset", macs[2].aborts - aborts_before, 1);
    if (u_regs.ack_time < release_time) begin
      report_error($sformatf("register write raised at %0.1f ns in core reset acknowledged at %0.1f ns, before the release at %0.1f ns",
                             request_time, u_regs.ack_time, release_time));
    end
    expect_top("SCRATCH written during core reset", 'h014, 32'hA5A5_0001);
    drain(4000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_port_counts(p, 0);
    end

    // re-announcement, and a register access in the first cycle after release
    $display("core_reset: short reset under traffic, access right after release");
    port_write(1, 'h1C0, 5);
    for (int i = 0; i < NUM_LINKS; i++) begin
      for (int n = 0; n < 8; n++) begin
        void'(send(i, (i + 2 * n) % NUM_PORTS, (i + n) % NUM_PRIORITIES, stimulus.range(2, 9)));
      end
    end
    cycles(60);
    hold_core_reset(12);
    fork
      release_core();
      begin
        wait (core_rst_n === 1'b1);
        release_cycle = cycle;
        @(posedge reg_clk);
        expect_port("QUANTUM3 after core reset", 1, 'h1C0, 8);
      end
    join
    ask_cycle = cycle;
    top_read('h010, data);
    check_range("TIME after core reset", longint'(data), ask_cycle - release_cycle - 16,
                cycle - release_cycle + 4);
    expect_top("SCRATCH after core reset", 'h014, 0);
    drain(4000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_port_counts(p, 1);
    end

    register_reset_sweeps();
  endtask

  // Register accesses across a core reset

  localparam int SWEEP_RESET_CYCLES = 20;
  localparam int SWEEP_HOLD = 30;

  // Watch reg_ack and the read data during one access of a sweep
  bit ack_watch = 1'b0;
  int ack_rises = 0;
  realtime ack_rise_time = 0;
  logic [31:0] ack_expected = '0;
  logic [31:0] ack_wrong_data = '0;
  bit ack_data_wrong = 1'b0;

  always @(posedge reg_ack) begin
    if (ack_watch) begin
      ack_rises++;
      ack_rise_time = $realtime;
    end
  end

  always @(negedge reg_clk) begin
    if (ack_watch && reg_ack === 1'b1 && reg_rdata !== ack_expected && !ack_data_wrong) begin
      ack_data_wrong = 1'b1;
      ack_wrong_data = reg_rdata;
    end
  end

  int sweep_before;
  int sweep_entry;
  int sweep_after;

  // One access with core_rst_n lowered delay_ns after reg_req or reg_ack
  // rose, for SWEEP_RESET_CYCLES edges. An acknowledge that rises after the
  // fall either left the core_clk side before the reset took effect, and so
  // comes within 5 core_clk and 4 reg_clk cycles, or follows the release.
  // Only in the second case may a write's value survive the reset.
  task automatic access_across_reset(string name, bit write, logic [15:0] address, logic [31:0] value,
                                     logic [31:0] expected, bit from_ack, int delay_ns, int hold);
    logic [31:0] data;
    bit done;
    realtime asserted;
    realtime released;
    realtime window;
    bit performed_after;
    string trial;

    trial = $sformatf("%s, reset %0d ns after %s rose, request held %0d cycles after the acknowledge", name,
                      delay_ns, from_ack ? "reg_ack" : "reg_req", hold);
    window = 5 * period_ns + 4 * REG_PERIOD_NS;
    ack_rises = 0;
    ack_rise_time = 0;
    ack_expected = expected;
    ack_data_wrong = 1'b0;
    ack_watch = 1'b1;
    fork
      u_regs.access(write, address, value, data, done, u_regs.TIMEOUT, hold);
      begin
        if (from_ack) begin
          @(posedge reg_ack);
        end else begin
          @(posedge reg_req);
        end
        #(delay_ns * 1.0);
        asserted = $realtime;
        assert_core_reset();
        repeat (SWEEP_RESET_CYCLES - 1) @(posedge core_clk);
        fork
          release_core();
          begin
            wait (core_rst_n === 1'b1);
            released = $realtime;
          end
        join
      end
    join
    ack_watch = 1'b0;

    // one acknowledge, with the right data while it is high
    if (!done) begin
      report_error($sformatf("%s: the access did not complete", trial));
    end
    if (ack_rises != 1) begin
      report_error($sformatf("%s: reg_ack rose %0d times", trial, ack_rises));
    end
    if (ack_data_wrong) begin
      report_error($sformatf("%s: reg_rdata %h while reg_ack was high, expected %h", trial, ack_wrong_data,
                             expected));
    end

    // sort the acknowledge against the reset
    if (ack_rise_time < asserted) begin
      performed_after = 1'b0;
      sweep_before++;
    end else if (ack_rise_time < asserted + window) begin
      performed_after = 1'b0;
      sweep_entry++;
    end else if (ack_rise_time > released) begin
      performed_after = 1'b1;
      sweep_after++;
    end else begin
      performed_after = 1'b0;
      report_error($sformatf("%s: reg_ack rose %0.1f ns after core_rst_n fell, while it was low", trial,
                             ack_rise_time - asserted));
    end

    // a write acknowledged before the reset is not performed again
    if (write) begin
      top_read('h014, data);
      check_equal($sformatf("%s: SCRATCH after the reset", trial), longint'(data),
                  performed_after ? longint'(value) : 0);
    end
  endtask

  // Sweep the reset's assertion against one access type and master
  task automatic sweep_access(string name, bit write, logic [15:0] address, logic [31:0] expected, bit from_ack,
                              int first_ns, int last_ns, int step_ns, int hold);
    int errors_before;
    logic [31:0] value;
    errors_before = error_count;
    sweep_before = 0;
    sweep_entry = 0;
    sweep_after = 0;
    for (int delay = first_ns; delay <= last_ns; delay += step_ns) begin
      value = write ? 32'h5C00_0000 + 32'(delay << 8) + 32'(hold) : '0;
      access_across_reset(name, write, address, value, expected, from_ack, delay, hold);
    end
    $display("core_reset: %s, reset %0d to %0d ns after %s, request held %0d cycles: acknowledged %0d %s, %0d %s, %0d %s; %0d errors",
             name, first_ns, last_ns, from_ack ? "reg_ack" : "reg_req", hold, sweep_before, "before the reset",
             sweep_entry, "as it took effect", sweep_after, "after it", error_count - errors_before);
  endtask

  task automatic register_reset_sweeps();
    int holds [2] = '{0, SWEEP_HOLD};
    $display("core_reset: register accesses across a core reset of %0d cycles", SWEEP_RESET_CYCLES);

    // read ID, reset timed from the request
    foreach (holds[k]) begin
      sweep_access("ID read", 0, 16'h0000, 32'h5042_0001, 0, 0, 60, 1, holds[k]);
    end

    // write SCRATCH, reset timed from the request
    foreach (holds[k]) begin
      sweep_access("SCRATCH write", 1, 16'h0014, 32'h0, 0, 0, 60, 1, holds[k]);
    end

    // write SCRATCH, reset after the acknowledge
    foreach (holds[k]) begin
      sweep_access("SCRATCH write", 1, 16'h0014, 32'h0, 1, 2, 94, 4, holds[k]);
    end
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] scratch;
    logic [31:0] slope;
    logic [31:0] value;
    bit done;

    $display("reg_reset: register resets during accesses, traffic on ports 0 and 1");
    for (int n = 0; n < 40; n++) begin
      void'(send(n % 3, 0, n % NUM_PRIORITIES, stimulus.range(2, 10)));
      void'(send(3 + n % 3, 1, (n + 1) % NUM_PRIORITIES, stimulus.range(2, 10)));
    end

    // top register: the write is done whole or not at all
    scratch = 0;
    for (int k = 0; k < 8; k++) begin
      value = 32'h1000_0000 + 32'h0101_1111 * k;
      fork
        u_regs.access(1, 16'h0014, value, data, done);
        begin
          repeat (k) @(posedge reg_clk);
          reg_reset(8);
        end
      join
      top_read('h014, data);
      if (data !== scratch && data !== value) begin
        report_error($sformatf("SCRATCH is %h after a register reset during its write of %h (before %h)", data,
                               value, scratch));
      end
      $display("reg_reset: reset %0d reg_clk cycles into a write, SCRATCH %s", k,
               data === value ? "written" : "unchanged");
      scratch = data;
      expect_top("ID after register reset", 'h000, 32'h5042_0001);
    end

    // port register on the partition bus
    slope = 32'h10_0000;
    for (int k = 0; k < 4; k++) begin
      value = 32'hC0DE_0000 + k;
      fork
        u_regs.access(1, port_address(1, 'h18C), value, data, done);
        begin
          repeat (2 * k + 1) @(posedge reg_clk);
          reg_reset(8);
        end
      join
      port_read(1, 'h18C, data);
      if (data !== slope && data !== value) begin
        report_error($sformatf("port 1 MARK_SLOPE2 is %h after a register reset during its write of %h (before %h)",
                               data, value, slope));
      end
      slope = data;
    end

    // a clear-on-read register read across a reset is cleared, its data lost
    fork
      u_regs.access(0, port_address(5, 'h030), 0, data, done);
      begin
        repeat (3) @(posedge reg_clk);
        reg_reset(8);
      end
    join
    expect_port("DISCARDED", 5, 'h030, 0);
    drain(3000);
    check_port_counts(0, 1);
    check_port_counts(1, 1);
  endtask

  function automatic bit links_idle();
    for (int i = 0; i < NUM_LINKS; i++) begin
      if (!links[i].idle()) return 0;
    end
    return 1;
  endfunction

  task automatic test_admission();
    int waited;
    longint credit_start [NUM_PORTS][NUM_CLASSES];
    int credit_cells [NUM_PORTS][NUM_CLASSES];
    longint total;
    int depth;
    int admitted;
    int outcome;
    longint start;
    longint flowing;
    longint granted_start;
    longint granted;
    longint queue_start [2];
    logic [31:0] data;

    // A queue found empty loses its credit. Every queue of every port is
    // left with 38 cells of credit and runs empty. With quanta of 1 the four
    // queues must then share the first 40 cells about evenly.
    $display("admission: credit of emptied queues on every port");
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_CLASSES; q++) begin
        port_write(p, 'h100 + 'h40 * q, 40);
        void'(send((p + q) % NUM_LINKS, p, q, 2));
      end
    end
    drain(500);
    for (int p = 0; p < NUM_PORTS; p++) begin
      macs[p].pause = 8'hFF;
      for (int q = 0; q < NUM_CLASSES; q++) begin
        port_write(p, 'h100 + 'h40 * q, 1);
        for (int n = 0; n < 10; n++) begin
          void'(send((p + q + n) % NUM_LINKS, p, q, 2));
        end
      end
    end
    waited = 0;
    while (!links_idle() && waited < 800) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(40);
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_CLASSES; q++) begin
        credit_start[p][q] = macs[p].queue_cells[q];
        credit_cells[p][q] = -1;
      end
      macs[p].pause = '0;
    end
    waited = 0;
    while (waited < 300) begin
      @(posedge core_clk);
      waited++;
      for (int p = 0; p < NUM_PORTS; p++) begin
        total = 0;
        for (int q = 0; q < NUM_CLASSES; q++) begin
          total += macs[p].queue_cells[q] - credit_start[p][q];
        end
        if (total >= 40 && credit_cells[p][0] < 0) begin
          for (int q = 0; q < NUM_CLASSES; q++) begin
            credit_cells[p][q] = int'(macs[p].queue_cells[q] - credit_start[p][q]);
          end
        end
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("admission: port %0d sent %0d, %0d, %0d and %0d cells of queues 0 to 3 among the first 40", p,
               credit_cells[p][0], credit_cells[p][1], credit_cells[p][2], credit_cells[p][3]);
      for (int q = 0; q < NUM_CLASSES; q++) begin
        check_range($sformatf("port %0d queue %0d cells among the first 40 after the pause", p, q),
                    credit_cells[p][q], 4, 16);
      end
    end
    drain(1000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_CLASSES; q++) begin
        port_write(p, 'h100 + 'h40 * q, 8);
        expect_port($sformatf("WATERMARK%0d", q), p, 'h118 + 'h40 * q, 20);
      end
      check_port_counts(p, 1);
    end

    // limits, set before any traffic
    port_write(2, 'h110 + 'h40 * 2, (20 << 16) | 4);
    port_write(3, 'h110 + 'h40 * 1, 1024 << 16);
    port_write(4, 'h008, 5);
    port_write(1, 'h014, 1100);
    port_write(1, 'h01C, CELL_SLOTS - 4);

    // a cap of 20 cells on queue 2 of port 2
    macs[2].pause[2] = 1;
    ports[2].may_drop[2] = 1;
    for (int n = 0; n < 15; n++) begin
      void'(send(4, 2, 2, 2, -1, -1, 0, cycle + 10 * n));
    end

    // exponent 0 on queue 1 of port 3
    macs[3].pause[1] = 1;
    ports[3].may_drop[1] = 1;
    depth = 0;
    admitted = 0;
    for (int n = 0; n < 36; n++) begin
      void'(send(5, 3, 1, 2, -1, -1, 0, cycle + 10 * n));
      outcome = admits(depth, 2, CELL_SLOTS - depth, 0, 1024, 0, 287);
      if (outcome != 0) begin
        depth += 2;
        admitted++;
      end
    end

    // a length limit of 6 cells on port 4
    ports[4].may_drop[1] = 1;
    for (int n = 0; n < 6; n++) begin
      void'(send(4, 4, 1, 6 + n % 2, -1, -1, 0, cycle + 40 * n));
    end

    // every dp1 packet refused, dp3 on the edge of its reserve, on port 1
    ports[1].may_drop[2] = 1;
    for (int n = 0; n < 2; n++) begin
      void'(send(5, 1, 2, 3, -1, -1, 0, cycle + 200 * n));
      void'(send(5, 1, 2, 2, -1, -1, 1, cycle + 200 * n + 40));
      void'(send(5, 1, 2, 4, -1, -1, 2, cycle + 200 * n + 80));
      void'(send(5, 1, 2, 4, -1, -1, 3, cycle + 200 * n + 120));
      void'(send(5, 1, 2, 5, -1, -1, 3, cycle + 200 * n + 160));
    end

    // class 3 paused and filling, class 0 flowing on port 0
    $display("admission: class 3 paused, class 0 flowing on port 0");
    macs[0].pause[3] = 1;
    ports[0].may_drop[3] = 1;
    for (int n = 0; n < 150; n++) begin
      void'(send(0, 0, 3, 2));
      void'(send(2, 0, 3, 2));
      void'(send(3, 0, 3, 2));
    end
    for (int n = 0; n < 250; n++) begin
      void'(send(1, 0, 0, 2));
    end

    start = cycle;
    // throughput of the flowing class once class 3 is full
    while (cycle < start + 700) begin
      @(posedge core_clk);
    end
    start = macs[0].queue_cells[0];
    granted_start = links[1].cells_granted;
    cycles(400);
    flowing = macs[0].queue_cells[0] - start;
    granted = links[1].cells_granted - granted_start;
    $display("admission: class 0 sent %0d cells in 400 cycles, %0d granted", flowing, granted);
    check_range("class 0 cells sent in the window", flowing, granted - 24, granted + 24);
    check_range("class 0 cells granted in the window", granted, 60, 400);
    expect_port_range("DEPTH3 at the threshold", 0, 'h114 + 'h40 * 3, 500, 512);

    // the capped and thresholded queues, still paused
    expect_port("DEPTH2", 2, 'h114 + 'h40 * 2, 20);
    expect_port("WATERMARK2", 2, 'h118 + 'h40 * 2, 20);
    expect_port("FREE_CELLS", 2, 'h034, CELL_SLOTS - 20);
    check_equal("tel_depth2", longint'(tel_depth[2]), 20);
    expect_port("DEPTH1", 3, 'h114 + 'h40 * 1, depth);
    check_equal("tel_depth3", longint'(tel_depth[3]), depth);

    macs[0].pause = '0;
    macs[2].pause = '0;
    macs[3].pause = '0;
    drain(4000);
    check_equal("class 3 packets refused on port 0 (model)", ports[0].refused[3] > 0, 1);
    check_equal("queue 2 packets refused on port 2", ports[2].refused[2], 5);
    check_equal("queue 1 packets refused on port 3", ports[3].refused[1], 36 - admitted);
    check_equal("queue 1 packets refused on port 4", ports[4].refused[1], 3);
    check_equal("queue 2 packets refused on port 1", ports[1].refused[2], 4);
    for (int p = 0; p < 5; p++) begin
      check_port_counts(p, 1);
    end
    port_write(2, 'h110 + 'h40 * 2, 32'h0400_0004);
    port_write(3, 'h110 + 'h40 * 1, 32'h0400_0004);
    port_write(4, 'h008, 287);
    port_write(1, 'h014, 32);
    port_write(1, 'h01C, 128);

    // DRR shares of two backlogged queues, quanta 4 and 12
    $display("admission: DRR shares of queues 1 and 2 on port 5");
    port_write(5, 'h140, 4);
    port_write(5, 'h180, 12);
    macs[5].pause[1] = 1;
    macs[5].pause[2] = 1;
    for (int n = 0; n < 40; n++) begin
      void'(send(0, 5, 1, 4));
      void'(send(1, 5, 2, 4));
    end
    while ((links[0].queue[5].items.size() != 0 || links[1].queue[5].items.size() != 0) && cycle < limit_cycles) begin
      cycles(10);
    end
    cycles(40);
    queue_start[0] = macs[5].queue_cells[1];
    queue_start[1] = macs[5].queue_cells[2];
    macs[5].pause = '0;
    while (macs[5].queue_cells[1] + macs[5].queue_cells[2] - queue_start[0] - queue_start[1] < 120 &&
           cycle < limit_cycles) begin
      @(posedge core_clk);
    end
    $display("admission: queue 1 sent %0d and queue 2 %0d of the first cells", macs[5].queue_cells[1] - queue_start[0],
             macs[5].queue_cells[2] - queue_start[1]);
    check_range("queue 1 cells among the first 120", macs[5].queue_cells[1] - queue_start[0], 14, 46);
    drain(2000);
    check_port_counts(5, 1);

    refused_neighbour();
    long_discards();
  endtask

  // Expected admission of a packet of L cells to queue q on a paused port
  // with RESERVE0 at zero, a at 4 and no cap. Free is the lesser of the free
  // slots and 1024 less the sum of the depths. The bank term passes while the
  // slots stay above L + 256.
  function automatic bit admits_held(ref int depth [NUM_CLASSES], ref int slots, input int queue, int cells,
                                     int written);
    int sum;
    int free;
    sum = 0;
    for (int q = 0; q < NUM_CLASSES; q++) begin
      sum += depth[q];
    end
    free = (CELL_SLOTS - slots < CELL_SLOTS - sum) ? CELL_SLOTS - slots : CELL_SLOTS - sum;
    if (CELL_SLOTS - slots < cells + 256) begin
      report_error($sformatf("admission of %0d cells with %0d slots taken is undetermined", cells, slots));
    end
    if (depth[queue] + cells > free) return 0;
    depth[queue] += cells;
    slots += written;
    return 1;
  endfunction

  // Two-cell packets whose length field says 256 cells are kept as discards
  // that count 256 cells each in their depth until read. Their admission is
  // bounded by the depths, so the port's sum stays within 1024 and no bitmap
  // reload frees the cells of a held packet.
  task automatic long_discards();
    int depth [NUM_CLASSES] = '{default: 0};
    int slots;
    int sum;
    int refused_long [NUM_CLASSES] = '{default: 0};
    int admitted_long;
    int admitted_short;
    int classes [8] = '{0, 0, 0, 1, 1, 1, 2, 2};

    $display("admission: eight 2-cell packets with a length field of 256 cells on paused port 0");
    slots = 0;
    admitted_long = 0;
    macs[0].pause = 8'hFF;
    ports[0].may_drop[3] = 1;
    foreach (classes[n]) begin
      faulty(1, 0, classes[n], 2, 0, FAULT_LONG_LENGTH);
      if (admits_held(depth, slots, classes[n], 256, 2)) begin
        admitted_long++;
      end else begin
        refused_long[classes[n]]++;
      end
    end
    while (!links_idle() && cycle < limit_cycles) begin
      cycles(10);
    end
    cycles(60);
    sum = 0;
    for (int q = 0; q < NUM_CLASSES; q++) begin
      expect_port($sformatf("DEPTH%0d with the long discards held", q), 0, 'h114 + 'h40 * q, depth[q]);
      sum += depth[q];
    end
    $display("admission: %0d of 8 admitted, depths %0d, %0d, %0d and %0d, sum %0d", admitted_long, depth[0], depth[1],
             depth[2], depth[3], sum);
    check_equal("tel_depth0 with the long discards held", longint'(tel_depth[0]), sum);
    check_range("tel_depth0 with the long discards held", longint'(tel_depth[0]), 1, CELL_SLOTS);
    expect_port("FREE_CELLS with the long discards held", 0, 'h034, CELL_SLOTS - slots);

    // Read the discards of queues 0 and 1 (priorities 0, 1, 4 and 5). Those of
    // queue 2 still hold their cells.
    $display("admission: queues 0 and 1 read, queue 2 still held");
    macs[0].pause = 8'hCC;
    cycles(300);
    for (int q = 0; q < 2; q++) begin
      slots -= 2 * (depth[q] / 256);
      depth[q] = 0;
    end
    expect_port("DEPTH2 after queues 0 and 1 are read", 0, 'h114 + 'h40 * 2, depth[2]);
    expect_port("FREE_CELLS after queues 0 and 1 are read", 0, 'h034, CELL_SLOTS - slots);
    check_equal("tel_depth0 after queues 0 and 1 are read", longint'(tel_depth[0]), depth[2]);

    // Fill queue 3 up to its threshold with 30-cell packets beside the held
    // discard. They must leave whole and in order.
    $display("admission: twenty 30-cell packets on queue 3 beside the held discard");
    macs[0].pause = 8'hFF;
    admitted_short = 0;
    for (int n = 0; n < 20; n++) begin
      void'(send(2, 0, 3, 30));
      admitted_short += admits_held(depth, slots, 3, 30, 30);
    end
    while (!links_idle() && cycle < limit_cycles) begin
      cycles(10);
    end
    cycles(60);
    $display("admission: %0d of 20 admitted to queue 3", admitted_short);
    expect_port("DEPTH3 beside the held discard", 0, 'h114 + 'h40 * 3, depth[3]);
    expect_port("FREE_CELLS beside the held discard", 0, 'h034, CELL_SLOTS - slots);
    check_equal("tel_depth0 beside the held discard", longint'(tel_depth[0]), depth[2] + depth[3]);
    macs[0].pause = '0;
    drain(3000);
    for (int q = 0; q < NUM_CLASSES; q++) begin
      ports[0].refused[q] += refused_long[q];
    end
    ports[0].damaged_later += admitted_long;
    check_equal("queue 3 packets sent on port 0", ports[0].sent[3], admitted_short);
    check_equal("queue 3 packets refused on port 0", ports[0].refused[3], 20 - admitted_short);
    check_port_counts(0, 1);
    ports[0].may_drop[3] = 0;
  endtask

  // A refused packet writes no cell, so the start cell that follows its end
  // cell in the next cycle sees every free slot. Queue 3 refuses everything
  // with a cap of 0. Both cases sit at the exact bound: the reserve of drop
  // precedence 2, then the dynamic threshold of queue 0 at a = 2.
  task automatic refused_neighbour();
    int gap;

    $display("admission: start cells right behind a refused packet on paused port 1");
    macs[1].pause = 8'hFF;
    ports[1].may_drop[3] = 1;
    port_write(1, 'h110 + 'h40 * 3, 32'h0000_000F);
    port_write(1, 'h110, 32'h07FF_000F);
    void'(send(3, 1, 0, 96));
    while (!links_idle() && cycle < limit_cycles) begin
      cycles(10);
    end
    cycles(40);
    expect_port("FREE_CELLS with 96 cells held", 1, 'h034, CELL_SLOTS - 96);

    // 20 <= 928 - 908
    port_write(1, 'h018, 908);
    void'(send(3, 1, 3, 3));
    void'(send(3, 1, 0, 20, -1, -1, 2));
    neighbour_gap(19, gap);
    check_equal("cycles from the refused end cell to the next start cell (reserve)", gap, 1);
    cycles(40);
    expect_port("DEPTH0 after the reserve bound", 1, 'h114, 116);
    port_write(1, 'h018, 64);

    // 116 + 111 <= (908 << 2) >> 4
    port_write(1, 'h110, 32'h07FF_0002);
    void'(send(3, 1, 3, 3));
    void'(send(3, 1, 0, 111));
    neighbour_gap(110, gap);
    check_equal("cycles from the refused end cell to the next start cell (threshold)", gap, 1);
    cycles(40);
    expect_port("DEPTH0 after the threshold bound", 1, 'h114, 227);
    macs[1].pause = '0;
    drain(3000);
    check_equal("queue 3 packets refused on port 1", ports[1].refused[3], 2);
    check_port_counts(1, 1);
    port_write(1, 'h110 + 'h40 * 3, 32'h0400_0004);
    port_write(1, 'h110, 32'h0400_0004);
    ports[1].may_drop[3] = 0;
  endtask

  // Cycles between the last end cell and the start cell with a given length
  // field on link 3 to port 1. The crossbar delays every cell of a link by
  // the same number of cycles, so the gap at the enqueue pins of partition 1
  // is the same.
  task automatic neighbour_gap(int length_field, output int gap);
    longint end_cycle;
    logic valid;
    logic [23:0] side;
    end_cycle = -1;
    gap = -1;
    while (gap < 0 && cycle < limit_cycles) begin
      @(negedge core_clk);
      valid = fab_valid[3];
      side = fab_side[3];
      if (valid === 1'b1 && side[2:0] == 3'd1 && side[6] && int'(side[21:13]) == length_field) begin
        gap = int'(cycle - end_cycle);
      end else if (valid === 1'b1 && side[2:0] == 3'd1 && side[7]) begin
        end_cycle = cycle;
      end
    end
  endtask

  task automatic test_mac_throttle();
    int priority_bit;

    test_scheduling();

    $display("mac_throttle: ready patterns on every port, pause on ports 0 and 4");
    macs[0].ready_mode = pb_mac_port::READY_RANDOM;
    macs[0].ready_percent = 50;
    macs[1].ready_mode = pb_mac_port::READY_PERIODIC;
    macs[1].period_high = 3;
    macs[1].period_low = 5;
    macs[2].ready_mode = pb_mac_port::READY_PERIODIC;
    macs[2].period_high = 50;
    macs[2].period_low = 100;
    macs[3].ready_mode = pb_mac_port::READY_RANDOM;
    macs[3].ready_percent = 80;
    macs[5].ready_mode = pb_mac_port::READY_PERIODIC;
    macs[5].period_high = 0;
    macs[5].period_low = 1;
    for (int n = 0; n < 30; n++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        void'(send(stimulus.range(0, NUM_LINKS - 1), p, stimulus.range(0, NUM_PRIORITIES - 1),
                   p == 5 ? stimulus.range(2, 12) : stimulus.range(2, 40)));
      end
    end

    // pause bits rise and fall under open packets
    for (int t = 0; t < 40; t++) begin
      cycles(37);
      priority_bit = stimulus.range(0, NUM_PRIORITIES - 1);
      macs[4].pause[priority_bit] = !macs[4].pause[priority_bit];
      if (t % 3 == 0) begin
        macs[0].pause[stimulus.range(0, NUM_PRIORITIES - 1)] = 1;
      end else begin
        macs[0].pause = '0;
      end
      if (t == 8) begin
        macs[5].ready_mode = pb_mac_port::READY_ALWAYS;
      end
    end
    macs[0].pause = '0;
    macs[4].pause = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      macs[p].ready_mode = pb_mac_port::READY_ALWAYS;
    end
    drain(5000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("mac_throttle: port %0d, at most %0d cells while ready was low", p, macs[p].worst_skid);
    end
    pause_through_class_map();
    check_all_ports(1);
  endtask

  // Pause of one priority at a time through a shifted CLASS_MAP. Even ports
  // map priority c to queue c + 1 and odd ports to queue c - 1, modulo
  // NUM_CLASSES, so the two maps place every priority on a queue of each
  // pair {0, 1} and {2, 3}. Exactly the mapped queue must stop: it holds its
  // cells while the other queues send all of theirs. Priority 4 of the odd
  // ports has the field 7, which must select the last queue.
  task automatic pause_through_class_map();
    logic [31:0] map_value [NUM_PORTS];
    int queue;
    int paused_queue [NUM_PORTS];
    longint sent_start [NUM_PORTS][NUM_CLASSES];
    int expected [NUM_PORTS][NUM_CLASSES];
    longint sent;
    int held_cells;
    bit flowing;
    int waited;

    $display("mac_throttle: one priority paused at a time on a shifted CLASS_MAP");

    // program the shifted maps
    for (int p = 0; p < NUM_PORTS; p++) begin
      map_value[p] = '0;
      for (int c = 0; c < NUM_PRIORITIES; c++) begin
        queue = (p % 2 == 0) ? (c + 1) % NUM_CLASSES : (c + NUM_CLASSES - 1) % NUM_CLASSES;
        if (p % 2 == 1 && c == 4) begin
          queue = 7;
        end
        map_value[p][3 * c +: 3] = 3'(queue);
      end
      port_write(p, 'h004, map_value[p]);
    end

    for (int c = 0; c < NUM_PRIORITIES; c++) begin
      // pause priority c ahead of the traffic
      for (int p = 0; p < NUM_PORTS; p++) begin
        macs[p].pause = 8'(1 << c);
        paused_queue[p] = ports[p].class_map[c];
      end
      cycles(8);

      // send one 3-cell packet on every priority of every port
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int q = 0; q < NUM_CLASSES; q++) begin
          sent_start[p][q] = macs[p].queue_cells[q];
          expected[p][q] = 0;
        end
        for (int k = 0; k < NUM_PRIORITIES; k++) begin
          void'(send((p + k) % NUM_LINKS, p, k, 3));
          if (ports[p].class_map[k] != paused_queue[p]) begin
            expected[p][ports[p].class_map[k]] += 3;
          end
        end
      end

      // wait for the queues that flow
      waited = 0;
      flowing = 1;
      while (flowing && waited < 1000) begin
        @(posedge core_clk);
        waited++;
        flowing = 0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          for (int q = 0; q < NUM_CLASSES; q++) begin
            if (q != paused_queue[p] && macs[p].queue_cells[q] - sent_start[p][q] < expected[p][q]) begin
              flowing = 1;
            end
          end
        end
      end
      cycles(40);

      // check the cells sent by each queue and held by the paused one
      for (int p = 0; p < NUM_PORTS; p++) begin
        held_cells = 3 * NUM_PRIORITIES;
        for (int q = 0; q < NUM_CLASSES; q++) begin
          sent = macs[p].queue_cells[q] - sent_start[p][q];
          check_equal($sformatf("port %0d queue %0d cells sent with priority %0d paused (queue %0d)", p, q, c,
                                paused_queue[p]), sent, expected[p][q]);
          held_cells -= expected[p][q];
        end
        check_equal($sformatf("tel_depth%0d with priority %0d paused", p, c), longint'(tel_depth[p]), held_cells);
      end
      $display("mac_throttle: priority %0d paused, queue %0d held on even ports and queue %0d on odd ports", c,
               paused_queue[0], paused_queue[1]);

      // release the pause and drain
      for (int p = 0; p < NUM_PORTS; p++) begin
        macs[p].pause = '0;
      end
      drain(1000);
    end

    // restore the reset map
    for (int p = 0; p < NUM_PORTS; p++) begin
      map_value[p] = '0;
      for (int c = 0; c < NUM_PRIORITIES; c++) begin
        map_value[p][3 * c +: 3] = 3'(c % NUM_CLASSES);
      end
      port_write(p, 'h004, map_value[p]);
    end
  endtask

  // Queue of every start cell on port 0, while recorded
  bit recording_starts = 1'b0;
  int start_queues [$];

  always @(posedge core_clk) begin
    if (recording_starts && mac_valid[0] === 1'b1 && mac_side[0][6]) begin
      start_queues.push_back(int'(mac_side[0][5:3]));
    end
  end

  // Start order of deficit round robin over the queued lengths, from the
  // turn of queue first, with every deficit at zero
  function automatic void drr_reference(int lengths [NUM_CLASSES][$], int quanta [NUM_CLASSES], int first,
                                        ref int order [$]);
    int deficit [NUM_CLASSES];
    int turn;
    int left;
    left = 0;
    for (int q = 0; q < NUM_CLASSES; q++) begin
      deficit[q] = 0;
      left += lengths[q].size();
    end
    turn = first;
    for (int step = 0; left > 0 && step < 100000; step++) begin
      if (lengths[turn].size() != 0) begin
        if (deficit[turn] <= 0) begin
          deficit[turn] += quanta[turn];
        end
        while (deficit[turn] > 0 && lengths[turn].size() != 0) begin
          order.push_back(turn);
          deficit[turn] -= lengths[turn].pop_front();
          left--;
        end
        if (lengths[turn].size() == 0 && deficit[turn] > 0) begin
          deficit[turn] = 0;
        end
      end
      turn = (turn + 1) % NUM_CLASSES;
    end
  endfunction

  // Hold port 0 paused until the given cells are queued
  task automatic fill_paused(int cells);
    int waited;
    waited = 0;
    while (tel_depth[0] != 11'(cells) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    check_equal("cells queued on port 0 while paused", tel_depth[0], cells);
    cycles(20);
  endtask

  // Start order on port 0 of the given queued lengths, all released at one
  // edge, against deficit round robin at the given quanta
  task automatic drr_order(int quanta [NUM_CLASSES], int lengths [NUM_CLASSES][$]);
    int queued [NUM_CLASSES][$];
    int expected [$];
    int cells;
    int packets;
    string setting;
    string seen_text;
    string expected_text;

    setting = "";
    for (int q = 0; q < NUM_CLASSES; q++) begin
      if (lengths[q].size() != 0) begin
        setting = {setting, $sformatf(" QUANTUM%0d %0d", q, quanta[q])};
      end
    end
    $display("scheduling: DRR order at%s", setting);

    // queue the packets behind a pause
    macs[0].pause = 8'hFF;
    for (int q = 0; q < NUM_CLASSES; q++) begin
      port_write(0, 'h100 + 'h40 * q, quanta[q]);
    end
    // Each queue's packets go on one link, so that they are queued in the
    // order of the list.
    cells = 0;
    packets = 0;
    for (int q = 0; q < NUM_CLASSES; q++) begin
      foreach (lengths[q][n]) begin
        void'(send(q % NUM_LINKS, 0, q, lengths[q][n]));
        queued[q].push_back(lengths[q][n]);
        cells += lengths[q][n];
        packets++;
      end
    end
    fill_paused(cells);

    start_queues.delete();
    recording_starts = 1'b1;
    macs[0].pause = '0;
    drain(2000);
    recording_starts = 1'b0;

    // compare with the reference from the first queue started
    check_equal("start cells after the release", start_queues.size(), packets);
    if (start_queues.size() != 0) begin
      drr_reference(queued, quanta, start_queues[0], expected);
    end
    seen_text = "";
    expected_text = "";
    foreach (start_queues[n]) begin
      seen_text = {seen_text, $sformatf(" %0d", start_queues[n])};
    end
    foreach (expected[n]) begin
      expected_text = {expected_text, $sformatf(" %0d", expected[n])};
    end
    $display("scheduling: start cells by queue%s, reference%s", seen_text, expected_text);
    for (int n = 0; n < start_queues.size() && n < expected.size(); n++) begin
      if (start_queues[n] != expected[n]) begin
        report_error($sformatf("start cell %0d came from queue %0d, DRR gives queue %0d", n, start_queues[n],
                               expected[n]));
        break;
      end
    end
    for (int q = 0; q < NUM_CLASSES; q++) begin
      port_write(0, 'h100 + 'h40 * q, 8);
    end
    check_port_counts(0);
  endtask

  // Share of cycles with mac0_valid high while a paused backlog drains, on
  // the given queues with every QUANTUM equal
  task automatic busy_share(int queues, int quantum, int length);
    int packets;
    int busy;
    int waited;
    localparam int WINDOW = 300;

    packets = 400 / length;
    $display("scheduling: %0d queues, QUANTUM %0d, %0d packets of %0d cells", queues, quantum, packets, length);
    macs[0].pause = 8'hFF;
    for (int q = 0; q < NUM_CLASSES; q++) begin
      port_write(0, 'h100 + 'h40 * q, quantum);
    end
    for (int n = 0; n < packets; n++) begin
      void'(send(n % NUM_LINKS, 0, n % queues, length));
    end
    fill_paused(packets * length);

    macs[0].pause = '0;
    waited = 0;
    while (mac_valid[0] !== 1'b1 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(16);
    busy = 0;
    for (int t = 0; t < WINDOW; t++) begin
      @(posedge core_clk);
      busy += (mac_valid[0] === 1'b1);
    end
    $display("scheduling: mac0_valid high in %0d of %0d cycles (%0.1f%%)", busy, WINDOW, 100.0 * busy / WINDOW);
    check_equal($sformatf("cycles with mac0_valid high of %0d, %0d queues, QUANTUM %0d, %0d-cell packets", WINDOW,
                          queues, quantum, length), busy, WINDOW);
    drain(2000);
    for (int q = 0; q < NUM_CLASSES; q++) begin
      port_write(0, 'h100 + 'h40 * q, 8);
    end
    check_port_counts(0);
  endtask

  task automatic test_scheduling();
    int quanta [NUM_CLASSES];
    int lengths [NUM_CLASSES][$];
    bit [31:0] saved_state;

    // Queue 0's turns end at each of its picks while queue 1 has one packet
    // left, and the turn must then pass to queue 1. Its packet still counts
    // as waiting in the cycle of queue 0's pick. Every turn of this case
    // ends at its one pick with the deficit at zero, as the cases below
    // expect.
    for (int q = 0; q < NUM_CLASSES; q++) begin
      quanta[q] = 2;
    end
    for (int n = 0; n < 4; n++) begin
      lengths[0].push_back(2);
    end
    for (int n = 0; n < 2; n++) begin
      lengths[1].push_back(2);
    end
    saved_state = stimulus.state;
    drr_order(quanta, lengths);
    stimulus.state = saved_state;

    // three 20-cell packets on queue 0 and six 3-cell packets on queue 1
    for (int q = 0; q < NUM_CLASSES; q++) begin
      quanta[q] = 8;
      lengths[q].delete();
    end
    quanta[0] = 3;
    quanta[1] = 2;
    for (int n = 0; n < 3; n++) begin
      lengths[0].push_back(20);
    end
    for (int n = 0; n < 6; n++) begin
      lengths[1].push_back(3);
    end
    drr_order(quanta, lengths);

    // The last queue ends its turns in debt with the queue below it ready to
    // start, and then waits out its debt while the turns run past it. A
    // quantum added to it when it hands over the turn, or one left out when
    // the turns pass it, changes the order. Queues 0 and 1 may still owe
    // from the case above, and the reference starts every deficit at zero,
    // so this case uses the two queues left.
    for (int q = 0; q < NUM_CLASSES; q++) begin
      quanta[q] = 8;
      lengths[q].delete();
    end
    quanta[NUM_CLASSES - 2] = 2;
    quanta[NUM_CLASSES - 1] = 2;
    for (int n = 0; n < 8; n++) begin
      lengths[NUM_CLASSES - 2].push_back(2);
      lengths[NUM_CLASSES - 1].push_back(n % 2 ? 5 : 3);
    end
    // Restore the stimulus state after this case, so that the traffic of
    // the later phases does not depend on it.
    saved_state = stimulus.state;
    drr_order(quanta, lengths);
    stimulus.state = saved_state;

    for (int queues = 1; queues <= NUM_CLASSES; queues += NUM_CLASSES - 1) begin
      for (int quantum = 1; quantum <= 2; quantum++) begin
        for (int length = 2; length <= 3; length++) begin
          busy_share(queues, quantum, length);
        end
      end
    end
    busy_share(1, 1, 5);
    for (int q = 0; q < NUM_CLASSES; q++) begin
      port_write(0, 'h100 + 'h40 * q, 8);
    end
  endtask

  task automatic check_histogram(int port);
    logic [31:0] data;
    longint total;
    total = 0;
    for (int b = 0; b < HIST_BINS; b++) begin
      port_read(port, 'h080 + 4 * b, data);
      check_range($sformatf("port %0d HIST%0d", port, b), longint'(data), ports[port].hist_certain[b],
                  ports[port].hist_possible[b]);
      total += data;
    end
    check_equal($sformatf("port %0d packets in the histogram", port), total, ports[port].started);
  endtask

  function automatic int marking_header(int n);
    case (n % 11)
      0, 1, 2: return HEADER_IPV4;
      3, 4, 5: return HEADER_IPV4_VLAN;
      6: return HEADER_IPV6;
      7: return HEADER_IPV4_QINQ;
      8: return HEADER_IPV4_VERSION6;
      9: return HEADER_IPV4_ODD_TAG;
      default: return HEADER_NONE;
    endcase
  endfunction

  task automatic test_marking();
    real expected;
    real spread;
    int capable;
    pb_packet packet;

    $display("marking: thresholds set on every port");
    // port 0, queue 1: about one in four marked at the sojourn the pause gives
    port_write(0, 'h144, 0);
    port_write(0, 'h148, 32'hFF_FFFF);
    port_write(0, 'h14C, 32'd26_843_545);
    // port 1, queues 2 and 3: every ECN-capable packet marked
    port_write(1, 'h184, 0);
    port_write(1, 'h188, 0);
    port_write(1, 'h1C4, 0);
    port_write(1, 'h1C8, 0);
    // port 2: marking off
    port_write(2, 'h000, 0);
    port_write(2, 'h104, 0);
    port_write(2, 'h108, 0);
    // port 3, queue 1: marking from a sojourn of 8 up
    port_write(3, 'h144, 8);
    port_write(3, 'h14C, 32'hFFFF_FFFF);
    // ports 4 and 5, queues 0 and 3: as port 0, so that their own LFSRs decide
    port_write(4, 'h104, 0);
    port_write(4, 'h108, 32'hFF_FFFF);
    port_write(4, 'h10C, 32'd26_843_545);
    port_write(5, 'h1C4, 0);
    port_write(5, 'h1C8, 32'hFF_FFFF);
    port_write(5, 'h1CC, 32'd26_843_545);

    for (int p = 0; p < NUM_PORTS; p++) begin
      macs[p].pause = 8'hFF;
    end
    for (int n = 0; n < 160; n++) begin
      void'(send(n % 2, 0, 1, 2, n % 5 == 4 ? HEADER_IPV6 : (n % 2 ? HEADER_IPV4 : HEADER_IPV4_VLAN),
                 n % 7 == 6 ? 0 : 1 + n % 2));
    end
    capable = 0;
    for (int n = 0; n < 40; n++) begin
      packet = send(2 + n % 2, 1, 2 + n % 2, 2 + n % 4, marking_header(n), n % 4);
      capable += packet.ecn_capable();
      void'(send(5, 2, 0, 2, marking_header(n), 1 + n % 2));
      void'(send(4, 3, 1, 2, n % 3 ? HEADER_IPV4 : HEADER_IPV4_VLAN, 2 - n % 2, 0, cycle + 6 * n));
      void'(send(3, 4, 0, 2, n % 2 ? HEADER_IPV4 : HEADER_IPV4_VLAN, 1 + n % 2));
      void'(send(1, 5, 3, 2, n % 2 ? HEADER_IPV4_VLAN : HEADER_IPV4, 2 - n % 2));
    end
    cycles(200);
    macs[2].pause = '0;
    cycles(60);
    macs[3].pause = '0;
    cycles(40);
    macs[1].pause = '0;
    cycles(340);
    macs[0].pause = '0;
    macs[4].pause = '0;
    macs[5].pause = '0;
    drain(3000);

    expected = ports[0].mark_chances;
    spread = 4.0 * $sqrt(expected) + 2.0;
    $display("marking: port 0 marked %0d of %0d packets between the thresholds, %0.1f expected", ports[0].mark_hits,
             ports[0].mark_trials, expected);
    check_range("packets between the thresholds on port 0", ports[0].mark_trials, 100, 160);
    check_range("marks on port 0", ports[0].mark_hits, longint'(expected - spread), longint'(expected + spread));
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("marking: port %0d, %0d decisions checked exactly", p, ports[p].mark_exact);
    end
    check_equal("ECN-capable packets marked on port 1", ports[1].marked[2] + ports[1].marked[3], capable);
    check_range("packets marked on port 3", ports[3].marked[1], 1, 39);
    check_equal("packets marked on port 2", ports[2].marked[0], 0);
    check_range("packets marked on port 4", ports[4].marked[0], 1, 39);
    check_range("packets marked on port 5", ports[5].marked[3], 1, 39);

    // Every marked counter, last class first, after a read of another
    // register, so that a read clears only its own counter
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_port("PORT_CTRL", p, 'h000, p == 2 ? 0 : 1);
      for (int q = NUM_CLASSES - 1; q >= 0; q--) begin
        expect_port($sformatf("MARKED%0d", q), p, 'h11C + 'h40 * q, ports[p].marked[q]);
      end
    end
    expect_port("MARKED3 of port 5 read again", 5, 'h1DC, 0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_histogram(p);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_port_counts(p, 0);
    end
  endtask

  // Reset values of one port: every register of port 0, a share of the others
  task automatic check_port_reset_values(int port, int offsets [$]);
    int kind;
    logic [31:0] reset;
    logic [31:0] mask;
    logic [31:0] data;
    bit known;
    foreach (offsets[i]) begin
      if (port == 0 || i % 5 == port - 1 || offsets[i] == 'h034) begin
        pb_register_map::lookup(1 + port, offsets[i], kind, reset, mask, known);
        port_read(port, offsets[i], data);
        if (known) begin
          check_equal($sformatf("port %0d offset 0x%03h after reset", port, offsets[i]), longint'(data),
                      longint'(reset));
        end else if (offsets[i] == 'h038) begin
          check_equal($sformatf("port %0d FREE_DESC after reset", port), longint'(data), 512 - NUM_CLASSES);
        end
      end
    end
  endtask

  // One-cell packets on one VOQ, each refused at admission and counted in
  // DROPPED of its queue. A loop keeps the link supplied until the count is
  // sent, while stream_on is set.
  int stream_link = 0;
  int stream_port = 0;
  int stream_class = 0;
  int stream_count = 0;
  int stream_sent = 0;
  bit stream_on = 1'b0;

  // The packets are alike and never sent, so one object stands for all.
  task automatic stream_loop();
    pb_packet packet;
    packet = new(stream_link, stream_port, stream_class, 1, 32, HEADER_NONE, 2'b00, 0);
    while (stream_sent < stream_count) begin
      while (stream_on && stream_sent < stream_count &&
             links[stream_link].queue[stream_port].items.size() < 16) begin
        links[stream_link].push(packet);
        stream_sent++;
      end
      cycles(4);
    end
    $display("cycle %0d: %0d one-cell packets handed to link %0d for port %0d", cycle, stream_sent, stream_link,
             stream_port);
  endtask

  task automatic start_stream(int link, int port, int traffic_class, int count);
    stream_link = link;
    stream_port = port;
    stream_class = traffic_class;
    stream_count = count;
    stream_sent = 0;
    stream_on = 1;
    fork
      stream_loop();
    join_none
  endtask

  task automatic test_registers();
    int kind;
    logic [31:0] reset;
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] pattern;
    bit known;
    int offsets [$];
    longint total;
    realtime first_time;
    logic [31:0] first_time_value;
    longint hold_start;

    // Through the whole run, one-cell packets of class 3 on VOQ 5,5, which
    // port 5 refuses and counts in DROPPED3. Queue 3 is the queue of class 3
    // both at reset and with CLASS_MAP all ones, and the counter is read
    // only at the end, where it must hold more than 65,535, so that bit 16
    // of a telemetry read is seen high. Port 5's reset values below do not
    // include DROPPED3, and the stream writes no cell.
    start_stream(5, 5, 3, 65600);

    // reset values, port 1 first, since a packet waits there from then on
    $display("registers: reset values");
    for (int offset = 0; offset < 'h100 + 'h40 * NUM_CLASSES; offset += 4) begin
      pb_register_map::lookup(1, offset, kind, reset, mask, known);
      if (kind != REG_NONE) begin
        offsets.push_back(offset);
      end
    end
    check_port_reset_values(1, offsets);

    // Hold one packet on port 1 for more than 65,536 ns, so that its
    // sojourn falls in HIST13. Queue 3 stays paused through the pass over
    // the RW fields below, because every CLASS_MAP field of 3 or more names it.
    hold_start = cycle;
    $display("registers: a packet held on port 1 from cycle %0d", hold_start);
    held[1] = 1;
    macs[1].pause = 8'hFF;
    void'(send(2, 1, 3, 2, HEADER_NONE, 0));

    // reset values, top
    for (int offset = 0; offset < 'h060; offset += 4) begin
      pb_register_map::lookup(0, offset, kind, reset, mask, known);
      if (offset == 'h010) begin
        continue;
      end
      top_read(offset, data);
      if (kind == REG_NONE) begin
        check_equal($sformatf("unmapped top offset 0x%03h", offset), longint'(data), 0);
      end else if (known) begin
        check_equal($sformatf("top offset 0x%03h after reset", offset), longint'(data), longint'(reset));
      end else begin
        check_equal($sformatf("top offset 0x%03h bits outside its field", offset), longint'(data & ~mask), 0);
      end
    end

    // reset values, the other ports
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p != 1) begin
        check_port_reset_values(p, offsets);
      end
    end

    // writes to read-only registers
    $display("registers: writes to read-only registers");
    foreach (offsets[i]) begin
      pb_register_map::lookup(1, offsets[i], kind, reset, mask, known);
      if (kind == REG_RO || kind == REG_RC) begin
        if (offsets[i] % 'h40 == 'h14 || offsets[i] == 'h034 || offsets[i] == 'h03C || offsets[i] == 'h024) begin
          port_write(5, offsets[i], 32'hFFFF_FFFF);
          if (offsets[i] == 'h034) begin
            expect_port("FREE_CELLS after a write", 5, offsets[i], CELL_SLOTS);
          end else begin
            expect_port($sformatf("offset 0x%03h after a write", offsets[i]), 5, offsets[i], 0);
          end
        end
      end
    end
    top_write('h004, 32'hFFFF_FFFF);
    expect_top("GATE_FORCE", 'h004, 32'h3F);
    top_write('h004, 0);
    top_write('h008, 32'hFFFF_FF5A);
    expect_top("GATE_TAIL", 'h008, 32'h5A);
    top_write('h008, 16);
    top_write('h014, 32'hDEAD_BEEF);
    expect_top("SCRATCH", 'h014, 32'hDEAD_BEEF);
    top_write('h016, 32'h1234_5678);
    expect_top("SCRATCH written with address bits 1:0 set", 'h014, 32'h1234_5678);
    expect_top("ID read with address bits 1:0 set", 'h003, 32'h5042_0001);
    top_write('h000, 0);
    expect_top("ID after a write", 'h000, 32'h5042_0001);
    top_write('h020, 32'hFFFF_FFFF);
    expect_top("UNGRANTED0 after a write", 'h020, 0);

    // unmapped addresses
    $display("registers: unmapped addresses");
    begin
      logic [15:0] unmapped [16];
      unmapped = '{16'h0018, 16'h005C, 16'h0FFC, 16'h100C, 16'h1044, 16'h10C0, 16'h1124, 16'h113C, 16'h1200,
                   16'h1210, 16'h1FFC, 16'h7000, 16'h7014, 16'hF000, 16'h6FFC, 16'h2300};
      foreach (unmapped[i]) begin
        u_regs.write(unmapped[i], 32'hFFFF_FFFF);
        u_regs.read(unmapped[i], data);
        check_equal($sformatf("unmapped address 0x%04h", unmapped[i]), longint'(data), 0);
      end
    end
    expect_port("PORT_CTRL beside unmapped writes", 0, 'h000, 1);
    expect_port("MAX_LENGTH beside unmapped writes", 0, 'h008, 287);
    expect_port("MARKED0 beside unmapped writes", 0, 'h11C, 0);

    // clear-on-read under traffic
    $display("registers: EGRESS_PKTS read while it counts");
    for (int n = 0; n < 20; n++) begin
      for (int i = 0; i < NUM_LINKS; i++) begin
        void'(send(i, 5, (i + n) % NUM_PRIORITIES, 2));
      end
    end
    total = 0;
    for (int n = 0; n < 10; n++) begin
      port_read(5, 'h03C, data);
      total += data;
    end

    // depth and watermark of a paused queue
    $display("registers: depth and watermark");
    macs[4].pause[2] = 1;
    for (int n = 0; n < 10; n++) begin
      void'(send(n % NUM_LINKS, 4, 2, 3));
    end
    while (links[0].queue[4].items.size() + links[1].queue[4].items.size() + links[2].queue[4].items.size() +
           links[3].queue[4].items.size() + links[4].queue[4].items.size() + links[5].queue[4].items.size() != 0 &&
           cycle < limit_cycles) begin
      cycles(10);
    end
    cycles(40);
    expect_port("DEPTH2", 4, 'h194, 30);
    check_equal("tel_depth4", longint'(tel_depth[4]), 30);
    expect_port("WATERMARK2", 4, 'h198, 30);
    expect_port("WATERMARK2 read again", 4, 'h198, 30);
    expect_port("FREE_CELLS", 4, 'h034, CELL_SLOTS - 30);
    expect_port("FREE_DESC", 4, 'h038, 512 - NUM_CLASSES - 10);
    macs[4].pause = '0;
    stream_on = 0;
    drain(2000);
    stream_on = 1;
    expect_port("WATERMARK2 after draining", 4, 'h198, 30);
    expect_port("WATERMARK2 empty", 4, 'h198, 0);
    expect_port("DEPTH2 empty", 4, 'h194, 0);
    port_read(5, 'h03C, data);
    total += data;
    check_equal("EGRESS_PKTS of port 5 summed over reads", total, ports[5].started);
    ports[5].started = 0;

    // Write every RW field of every port, each port with its own pattern
    // and port 5 with all ones, then read them back
    $display("registers: read and write of every RW field of every port");
    foreach (offsets[i]) begin
      pb_register_map::lookup(1, offsets[i], kind, reset, mask, known);
      if (kind == REG_RW) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          pattern = (p == 5) ? 32'hFFFF_FFFF : mix(32'(offsets[i] + 'h1000 * p));
          port_write(p, offsets[i], pattern);
        end
        for (int p = 0; p < NUM_PORTS; p++) begin
          pattern = (p == 5) ? 32'hFFFF_FFFF : mix(32'(offsets[i] + 'h1000 * p));
          expect_port($sformatf("offset 0x%03h written with %h", offsets[i], pattern), p, offsets[i],
                      longint'(pattern & mask));
        end
      end
    end

    // Time an interval across the carry into the counter's upper half,
    // which comes 65,536 cycles after the core reset
    $display("registers: TIME across 65,536 ns");
    while (cycle < 65000) begin
      cycles(100);
    end
    first_time = $realtime;
    top_read('h010, first_time_value);
    cycles(1000);
    top_read('h010, data);
    check_range("TIME advance over a known interval", longint'(data - first_time_value),
                longint'(($realtime - first_time) / period_ns) - 60, longint'(($realtime - first_time) / period_ns) + 60);

    // release the held packet, its queue's quantum back at 8, once the
    // one-cell stream is sent
    while ((cycle < hold_start + 66000 || stream_sent < stream_count) && cycle < limit_cycles) begin
      cycles(100);
    end
    $display("registers: the packet on port 1 released at cycle %0d", cycle);
    port_write(1, 'h1C0, 8);
    held[1] = 0;
    macs[1].pause = '0;
    drain(2000);

    // Read another register of port 1 before the histogram, so that a read
    // is seen to return and clear only its own counter
    check_equal("port 1 packets certain to fall in HIST13", ports[1].hist_certain[13], 1);
    expect_port("unmapped offset 0x044 after a packet in HIST13", 1, 'h044, 0);
    check_histogram(1);
    check_equal("one-cell packets refused on port 5", ports[5].refused[3], stream_count);
    expect_port("DROPPED3 after the one-cell stream", 5, 'h1E0, ports[5].refused[3]);
    ports[5].refused[3] = 0;
    check_all_ports(0);
  endtask

  task automatic test_random();
    pb_packet packet;
    int link;
    int port;
    int length;
    int roll;
    logic [31:0] data;
    logic [31:0] map;

    $display("random: seed %0d", seed);
    for (int q = 0; q < NUM_CLASSES; q++) begin
      port_write(0, 'h100 + 'h40 * q, stimulus.range(1, 24));
      port_write(1, 'h100 + 'h40 * q, stimulus.range(2, 40));
    end
    map = 0;
    for (int c = 0; c < NUM_PRIORITIES; c++) begin
      map[3 * c +: 3] = 3'(stimulus.range(0, 7));
    end
    port_write(4, 'h004, map);
    macs[2].ready_mode = pb_mac_port::READY_RANDOM;
    macs[2].ready_percent = 85;
    macs[3].ready_mode = pb_mac_port::READY_PERIODIC;
    macs[3].period_high = 7;
    macs[3].period_low = 2;

    for (int n = 0; n < 400; n++) begin
      link = stimulus.range(0, NUM_LINKS - 1);
      port = stimulus.range(0, NUM_PORTS - 1);
      roll = stimulus.range(0, 99);
      length = roll < 80 ? stimulus.range(2, 8) : (roll < 95 ? stimulus.range(9, 40) : stimulus.range(41, 160));
      packet = send(link, port, stimulus.range(0, NUM_PRIORITIES - 1), length, -1, -1, stimulus.range(0, 3),
                    cycle + stimulus.range(0, 2000));
      if (stimulus.chance(25)) begin
        packet.cell_gap = stimulus.range(1, 4);
      end
    end
    for (int t = 0; t < 30; t++) begin
      cycles(60);
      macs[0].pause = (t % 2) ? 8'(stimulus.next()) : '0;
      macs[5].pause = (t % 3 == 1) ? 8'(stimulus.next()) : '0;
      if (t % 5 == 0) begin
        port_read(stimulus.range(0, NUM_PORTS - 1), 'h114 + 'h40 * stimulus.range(0, NUM_CLASSES - 1), data);
      end
    end
    macs[0].pause = '0;
    macs[5].pause = '0;
    drain(6000);
    check_all_ports(1);
  endtask

endmodule
