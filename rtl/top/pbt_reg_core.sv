// Register master on core_clk

module pbt_reg_core #(
  parameter int RB_LATENCY = 2,
  parameter int REQUEST_STAGES = 5,
  parameter int RESPONSE_STAGES = 6
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        request,
  input  logic        hold_write,
  input  logic [15:2] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack,
  output logic        busy,
  output logic [31:0] rdata,

  output logic [5:0]  gate_force,
  output logic [7:0]  gate_tail,
  input  logic [5:0]  gate_open,
  input  logic [31:0] time_now,
  input  logic [5:0]  ungranted_event,
  input  logic [5:0]  framing_event,

  output logic [5:0]  wake,
  input  logic [5:0]  wake_ready,
  output logic [5:0]  rb_select,
  output logic        rb_write,
  output logic [9:0]  rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_rvalid,
  input  logic [31:0] rb_rdata
);

  // The response is sampled RESPONSE_WAIT + 1 edges after the select register
  // is loaded, past the bus registers on the way out, the partition and the
  // bus registers on the way back.
  localparam int RESPONSE_WAIT = REQUEST_STAGES + RB_LATENCY + RESPONSE_STAGES;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] WAKE = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] ACK = 3'd4;

  localparam logic [31:0] BLOCK_ID = 32'h5042_0001;

  logic        request_sync;
  logic        handshake_reset;
  logic [2:0]  state;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  target;
  logic [9:0]  index;
  logic        top_access;
  logic        top_read;
  logic        top_write;
  logic        port_target;
  logic [5:0]  target_port;
  logic [3:0]  wait_count;
  logic [31:0] scratch;
  logic [31:0] top_rdata;
  logic [31:0] ungranted_count [6];
  logic [31:0] framing_count [6];
  logic [5:0]  ungranted_clear;
  logic [5:0]  framing_clear;

  // request level from reg_clk
  synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // decode the held access
  assign target = access_addr[15:12];
  assign index = access_addr[11:2];
  assign port_target = (target >= 4'd1) & (target <= 4'd6);
  assign top_access = (state == DECODE) & (target == 4'd0);
  assign top_read = top_access & ~access_write;
  assign top_write = top_access & access_write;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      target_port[p] = target == 4'(p + 1);
    end
  end

  // Keep an acknowledge that the front end has not taken yet, with its read
  // data, through a core reset. The access was already performed, and the
  // front end withdraws the request a few reg_clk cycles after taking it.
  assign handshake_reset = reset & ~(ack & request_sync);

  // handshake and access sequence
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      state <= IDLE;
      ack <= 1'b0;
      busy <= 1'b0;
      rdata <= '0;
      wake <= '0;
      rb_select <= '0;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            busy <= 1'b1;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (port_target) begin
            wake <= target_port;
            state <= WAKE;
          end else begin
            rdata <= top_rdata;
            ack <= 1'b1;
            state <= ACK;
          end
        end
        WAKE: begin
          if (|(wake & wake_ready)) begin
            rb_select <= wake;
            wait_count <= 4'(RESPONSE_WAIT);
            state <= WAIT;
          end
        end
        WAIT: begin
          rb_select <= '0;
          if (wait_count == 4'd0) begin
            rdata <= rb_rdata & {32{rb_rvalid & ~access_write}};
            wake <= '0;
            ack <= 1'b1;
            state <= ACK;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
        default: begin
          if (!request_sync) begin
            ack <= 1'b0;
            busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // sample the held access, stable while the request is up
  // Write flag and address are reset because they reach the partitions' rb_
  // pins, which must be known after reset even before the first access.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_write <= 1'b0;
      access_addr <= '0;
    end else if ((state == IDLE) && request_sync) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && request_sync && !reset) begin
      access_wdata <= hold_wdata;
    end
  end

  assign rb_write = access_write;
  assign rb_addr = access_addr[11:2];
  assign rb_wdata = access_wdata;

  // writable top registers
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_force <= '0;
      gate_tail <= 8'd16;
      scratch <= '0;
    end else if (top_write) begin
      case (index)
        10'h001: gate_force <= access_wdata[5:0];
        10'h002: gate_tail <= access_wdata[7:0];
        10'h005: scratch <= access_wdata;
        default: ;
      endcase
    end
  end

  // event counters
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      ungranted_clear[k] = top_read & (index == 10'(8 + k));
      framing_clear[k] = top_read & (index == 10'(16 + k));
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_counter
    pbt_rc_counter u_ungranted (
      .clk      (clk),
      .reset    (reset),
      .event_in (ungranted_event[k]),
      .clear    (ungranted_clear[k]),
      .count    (ungranted_count[k])
    );

    pbt_rc_counter u_framing (
      .clk      (clk),
      .reset    (reset),
      .event_in (framing_event[k]),
      .clear    (framing_clear[k]),
      .count    (framing_count[k])
    );
  end

  // read multiplexer; a write returns zero
  always_comb begin
    top_rdata = '0;
    if (!access_write && (target == 4'd0)) begin
      case (index)
        10'h000: top_rdata = BLOCK_ID;
        10'h001: top_rdata = {26'd0, gate_force};
        10'h002: top_rdata = {24'd0, gate_tail};
        10'h003: top_rdata = {26'd0, gate_open};
        10'h004: top_rdata = time_now;
        10'h005: top_rdata = scratch;
        10'h008: top_rdata = ungranted_count[0];
        10'h009: top_rdata = ungranted_count[1];
        10'h00A: top_rdata = ungranted_count[2];
        10'h00B: top_rdata = ungranted_count[3];
        10'h00C: top_rdata = ungranted_count[4];
        10'h00D: top_rdata = ungranted_count[5];
        10'h010: top_rdata = framing_count[0];
        10'h011: top_rdata = framing_count[1];
        10'h012: top_rdata = framing_count[2];
        10'h013: top_rdata = framing_count[3];
        10'h014: top_rdata = framing_count[4];
        10'h015: top_rdata = framing_count[5];
        default: top_rdata = '0;
      endcase
    end
  end

endmodule
