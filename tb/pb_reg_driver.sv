// Register port driver

`timescale 1ns/1ps

module pb_reg_driver (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        resets_active,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import pb_model_pkg::*;

  localparam int TIMEOUT = 400;
  localparam int ACK_BOUND = 32;

  int accesses = 0;
  int total_cycles = 0;
  int longest = 0;
  bit busy = 0;
  realtime ack_time = 0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // One four-phase access, driven and sampled at the falling edge so that
  // the rising edge sees settled values. It gives up, with done clear, when
  // reg_rst_n falls, and reports a time-out only at the default limit. A
  // non-zero hold keeps reg_req high for that many reg_clk cycles after the
  // acknowledge is seen.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done, input int timeout = TIMEOUT,
                        input int hold = 0);
    int waited;
    int counted;
    done = 0;
    rdata = 'x;
    while (busy) begin
      @(negedge reg_clk);
    end
    busy = 1;

    // raise the request
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    counted = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      counted = resets_active ? 0 : counted + 1;
    end while (reg_ack !== 1'b1 && reg_rst_n === 1'b1 && waited < timeout);

    if (reg_rst_n !== 1'b1) begin
      reg_req = 1'b0;
      busy = 0;
      return;
    end
    if (reg_ack !== 1'b1) begin
      report_error($sformatf("register access to 0x%04h not acknowledged in %0d reg_clk cycles", address,
                             timeout));
      reg_req = 1'b0;
      busy = 0;
      return;
    end
    rdata = reg_rdata;
    ack_time = $realtime;
    if (counted > ACK_BOUND) begin
      report_error($sformatf("register access to 0x%04h acknowledged after %0d reg_clk cycles", address, counted));
    end

    // keep the request up as long as asked
    repeat (hold) @(negedge reg_clk);

    // lower it and wait for the acknowledge to fall
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && reg_rst_n === 1'b1 && waited < 2 * timeout);
    if (reg_ack === 1'b1 && reg_rst_n === 1'b1) begin
      report_error($sformatf("reg_ack stayed high after the request to 0x%04h fell", address));
    end
    done = 1;
    accesses++;
    total_cycles += waited;
    if (waited > longest) begin
      longest = waited;
    end
    busy = 0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] rdata);
    bit done;
    access(0, address, '0, rdata, done);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit done;
    access(1, address, wdata, rdata, done);
  endtask

endmodule
