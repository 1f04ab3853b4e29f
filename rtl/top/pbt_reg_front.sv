// Register port front end

module pbt_reg_front (
  input  logic        reg_clk,
  input  logic        reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        hold_write,
  output logic [15:2] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] ACKED = 2'd2;

  logic        req_pin;
  logic        write_pin;
  logic [15:2] addr_pin;
  logic [31:0] wdata_pin;
  logic [1:0]  state;
  logic        ack_sync;
  logic        busy_sync;
  logic [1:0]  quiet_count;
  logic        accept;

  // pin registers
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_pin <= reg_write;
    addr_pin <= reg_addr[15:2];
    wdata_pin <= reg_wdata;
  end

  // acknowledge and busy from core_clk
  synchronizer u_ack_sync (
    .clk      (reg_clk),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  synchronizer u_busy_sync (
    .clk      (reg_clk),
    .data_in  (core_busy),
    .data_out (busy_sync)
  );

  // take a request only after three quiet cycles of the core side
  assign accept = (state == IDLE) & req_pin & (quiet_count == 2'd3);

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      quiet_count <= '0;
    end else if (ack_sync || busy_sync) begin
      quiet_count <= '0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  // Four-phase handshake. Lower the request to core_clk as soon as the
  // acknowledge is taken, not when reg_req falls, so that a core reset cannot
  // find an acknowledged access still requested and perform it again.
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            state <= ACKED;
          end
        end
        default: begin
          if (!req_pin && !ack_sync) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access for core_clk. These registers have no reset, so that a
  // register port reset cannot change an access that core_clk may still sample.
  always_ff @(posedge reg_clk) begin
    if (accept && !reset) begin
      hold_write <= write_pin;
      hold_addr <= addr_pin;
      hold_wdata <= wdata_pin;
    end
  end

endmodule
