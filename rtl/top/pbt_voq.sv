// VOQ request tokens

module pbt_voq (
  input  logic clk,
  input  logic reset,
  input  logic request,
  input  logic request_eop,
  input  logic grant,
  output logic available,
  output logic head_eop
);

  logic [3:0] count;
  logic [3:0] count_up;
  logic [3:0] count_down;
  logic       nonzero;
  logic       accept;
  logic [7:0] eop_fifo;
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;

  // A ninth token is ignored. The fabric never sends one, because its own
  // count of a VOQ is never below this one.
  assign accept = request & (count != 4'd8);
  assign available = nonzero | request;
  assign head_eop = nonzero ? eop_fifo[read_ptr] : request_eop;

  // Prepare both outcomes before the grant is known, because the grant
  // arrives late from the wavefront.
  assign count_up = count + {3'd0, accept};
  assign count_down = count_up - 4'd1;

  // token count
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      nonzero <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      count <= grant ? count_down : count_up;
      nonzero <= grant ? (count_up > 4'd1) : (count_up != 4'd0);
      if (accept) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (grant) begin
        read_ptr <= read_ptr + 3'd1;
      end
    end
  end

  // end-of-packet bits of announced cells
  always_ff @(posedge clk) begin
    if (accept) begin
      eop_fifo[write_ptr] <= request_eop;
    end
  end

endmodule
