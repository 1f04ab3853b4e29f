// Unknown control outputs after reset

`timescale 1ns/1ps

`define WATCH(signal) watch(`"signal`", $isunknown(dut.signal));

`define WATCH_LINK(n) \
  `WATCH(fab``n``_gnt) \
  `WATCH(fab``n``_ready) \
  `WATCH(mac``n``_valid) \
  `WATCH(mac``n``_side) \
  `WATCH(tel_depth``n``)

`define WATCH_PARTITION(n) \
  `WATCH(u_port``n``.core_rst_n) \
  `WATCH(u_port``n``.enq_valid) \
  `WATCH(u_port``n``.enq_error) \
  `WATCH(u_port``n``.enq_side) \
  `WATCH(u_port``n``.mac_ready) \
  `WATCH(u_port``n``.mac_pause) \
  `WATCH(u_port``n``.rb_valid) \
  `WATCH(u_port``n``.rb_write) \
  `WATCH(u_port``n``.rb_addr) \
  `WATCH(u_port``n``.ts_now) \
  `WATCH(u_port``n``.scan_en) \
  `WATCH(u_port``n``.scan_in) \
  `WATCH(u_port``n``.mac_valid) \
  `WATCH(u_port``n``.mac_side) \
  `WATCH(u_port``n``.rb_rvalid) \
  `WATCH(u_port``n``.tel_depth) \
  `WATCH(u_port``n``.tel_busy) \
  `WATCH(u_port``n``.scan_out)

module reset_x_tb;

  // Reset is held this long before the outputs are judged, which covers the
  // synchronizers and the distribution registers of both domains.
  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 32;
  localparam int RUN_CYCLES = 200;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic checking = 1'b0;
  int unknown_count = 0;
  int watched_count = 0;
  bit reported [string];

  always #0.5 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;

  // Hold every input at a known value
  solent_pb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab0_valid    (1'b0),
    .fab0_data     (256'd0),
    .fab0_side     (24'd0),
    .fab0_req      (6'd0),
    .fab0_req_eop  (6'd0),
    .fab1_valid    (1'b0),
    .fab1_data     (256'd0),
    .fab1_side     (24'd0),
    .fab1_req      (6'd0),
    .fab1_req_eop  (6'd0),
    .fab2_valid    (1'b0),
    .fab2_data     (256'd0),
    .fab2_side     (24'd0),
    .fab2_req      (6'd0),
    .fab2_req_eop  (6'd0),
    .fab3_valid    (1'b0),
    .fab3_data     (256'd0),
    .fab3_side     (24'd0),
    .fab3_req      (6'd0),
    .fab3_req_eop  (6'd0),
    .fab4_valid    (1'b0),
    .fab4_data     (256'd0),
    .fab4_side     (24'd0),
    .fab4_req      (6'd0),
    .fab4_req_eop  (6'd0),
    .fab5_valid    (1'b0),
    .fab5_data     (256'd0),
    .fab5_side     (24'd0),
    .fab5_req      (6'd0),
    .fab5_req_eop  (6'd0),
    .mac0_ready    (1'b1),
    .mac0_pause    (8'd0),
    .mac1_ready    (1'b1),
    .mac1_pause    (8'd0),
    .mac2_ready    (1'b1),
    .mac2_pause    (8'd0),
    .mac3_ready    (1'b1),
    .mac3_pause    (8'd0),
    .mac4_ready    (1'b1),
    .mac4_pause    (8'd0),
    .mac5_ready    (1'b1),
    .mac5_pause    (8'd0),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .scan_en       (1'b0),
    .scan_in       (5'd0)
  );

  task automatic watch(string name, bit unknown);
    if (!checking) begin
      return;
    end
    if (!reported.exists(name)) begin
      reported[name] = 1'b0;
      watched_count++;
    end
    if (unknown && !reported[name]) begin
      reported[name] = 1'b1;
      unknown_count++;
      $display("reset_x: %s is unknown at %0.1f ns", name, $realtime);
    end
  endtask

  // Watch the control outputs of the block and both directions of every
  // partition port, all but the data buses (fab and mac data, reg_rdata, enq_data,
  // mac_data, rb_wdata and rb_rdata)
  always @(negedge core_clk) begin
    `WATCH_LINK(0)
    `WATCH_LINK(1)
    `WATCH_LINK(2)
    `WATCH_LINK(3)
    `WATCH_LINK(4)
    `WATCH_LINK(5)
    `WATCH(reg_ack)
    `WATCH(scan_out)
    `WATCH_PARTITION(0)
    `WATCH_PARTITION(1)
    `WATCH_PARTITION(2)
    `WATCH_PARTITION(3)
    `WATCH_PARTITION(4)
    `WATCH_PARTITION(5)
  end

  initial begin
    $display("reset_x: both resets asserted for %0d core_clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    $display("reset_x: watching the control outputs from %0.1f ns", $realtime);
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    $display("reset_x: resets released, %0d idle cycles follow", RUN_CYCLES);
    @(posedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);

    if (watched_count == 0) begin
      $error("reset_x: FAIL, no output was watched");
    end else if (unknown_count != 0) begin
      $error("reset_x: FAIL, %0d of %0d control outputs unknown", unknown_count, watched_count);
    end else begin
      $display("reset_x: PASS, %0d control outputs known", watched_count);
    end
    $finish;
  end

endmodule
