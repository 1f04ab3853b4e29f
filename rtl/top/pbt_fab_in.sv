// Fabric link pin registers

module pbt_fab_in #(
  parameter int FAB_LATENCY = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fab_valid,
  input  logic [255:0] fab_data,
  input  logic [23:0]  fab_side,
  input  logic [5:0]   fab_req,
  input  logic [5:0]   fab_req_eop,
  output logic [5:0]   fab_gnt,
  output logic         fab_ready,

  input  logic         ready_in,
  output logic [5:0]   req_out,
  output logic [5:0]   req_eop_out,
  input  logic [5:0]   gnt_in,
  input  logic         gnt_sop_in,
  input  logic         gnt_eop_in,

  output logic         cell_granted,
  output logic         cell_ok,
  output logic [255:0] cell_data,
  output logic [18:0]  cell_side,
  output logic         ungranted
);

  localparam int LAST = FAB_LATENCY + 1;

  logic       ready_seen;
  logic       ready_before;
  logic [5:0] req_pin;
  logic [5:0] req_eop_pin;
  logic       valid_pin;
  logic [2:0] port_pin;
  logic       sop_pin;
  logic       eop_pin;
  logic [2:0] gnt_port;
  logic       record_valid [LAST+1];
  logic [2:0] record_port [LAST+1];
  logic       record_sop [LAST+1];
  logic       record_eop [LAST+1];
  logic       port_match;
  logic       sop_match;
  logic       eop_match;
  logic       data_clk;

  // ready and requests
  always_ff @(posedge clk) begin
    if (reset) begin
      fab_ready <= 1'b0;
      ready_seen <= 1'b0;
      ready_before <= 1'b0;
      req_pin <= '0;
      req_eop_pin <= '0;
    end else begin
      fab_ready <= ready_in;
      ready_seen <= fab_ready;
      ready_before <= ready_seen;
      req_pin <= fab_req;
      req_eop_pin <= fab_req_eop;
    end
  end

  // count a request only if ready was high at the edge before it
  assign req_out = req_pin & {6{ready_before}};
  assign req_eop_out = req_eop_pin & {6{ready_before}};

  // encode the granted port
  always_comb begin
    gnt_port = 3'd0;
    for (int p = 0; p < 6; p++) begin
      if (gnt_in[p]) begin
        gnt_port = 3'(p);
      end
    end
  end

  // grant pins and grant record
  always_ff @(posedge clk) begin
    if (reset) begin
      fab_gnt <= '0;
      for (int k = 0; k <= LAST; k++) begin
        record_valid[k] <= 1'b0;
        record_port[k] <= '0;
        record_sop[k] <= 1'b0;
        record_eop[k] <= 1'b0;
      end
    end else begin
      fab_gnt <= gnt_in;
      record_valid[0] <= |gnt_in;
      record_port[0] <= gnt_port;
      record_sop[0] <= gnt_sop_in;
      record_eop[0] <= gnt_eop_in;
      for (int k = 1; k <= LAST; k++) begin
        record_valid[k] <= record_valid[k-1];
        record_port[k] <= record_port[k-1];
        record_sop[k] <= record_sop[k-1];
        record_eop[k] <= record_eop[k-1];
      end
    end
  end

  // cell valid and framing bits at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pin <= 1'b0;
    end else begin
      valid_pin <= fab_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_pin <= fab_side[2:0];
    sop_pin <= fab_side[6];
    eop_pin <= fab_side[7];
  end

  // check the cell against its grant
  assign port_match = port_pin == record_port[LAST];
  assign sop_match = sop_pin == record_sop[LAST];
  assign eop_match = eop_pin == record_eop[LAST];
  assign cell_granted = record_valid[LAST];
  assign cell_ok = record_valid[LAST] & valid_pin & port_match & sop_match & eop_match;
  assign ungranted = valid_pin & ~record_valid[LAST] & ready_seen;

  // cell register, clocked only when a cell is due
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (record_valid[FAB_LATENCY]),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cell_data <= fab_data;
    cell_side <= {fab_side[23:8], fab_side[5:3]};
  end

endmodule
