// Cell allocator with packet locks

module pbt_alloc #(
  parameter int READY_DELAY = 16,
  parameter int AGE_LIMIT   = 282
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [35:0] link_request,
  input  logic [35:0] link_request_eop,

  output logic        ready,
  output logic [35:0] grant,
  output logic [5:0]  link_sop,
  output logic [5:0]  link_eop,
  output logic [5:0]  port_sop,
  output logic [5:0]  port_eop
);

  logic [35:0] request;
  logic [35:0] request_eop;
  logic [35:0] available;
  logic [35:0] head_eop;
  logic [35:0] lock;
  logic [35:0] lock_ok;
  logic [35:0] eligible;
  logic [35:0] mask_ok;
  logic [35:0] next_grant;
  logic [35:0] next_lock;
  logic [35:0] next_lock_ok;
  logic [35:0] grant_sop;
  logic [35:0] grant_eop;
  logic [5:0]  link_locked;
  logic [5:0]  port_locked;
  logic [5:0]  first_diagonal;
  logic        new_match;
  logic [4:0]  ready_count;

  // requests arrive at the centre
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= '0;
      request_eop <= '0;
    end else begin
      request <= link_request;
      request_eop <= link_request_eop;
    end
  end

  // tokens of each VOQ
  for (genvar k = 0; k < 36; k++) begin : g_voq
    pbt_voq u_voq (
      .clk         (clk),
      .reset       (reset),
      .request     (request[k]),
      .request_eop (request_eop[k]),
      .grant       (next_grant[k]),
      .available   (available[k]),
      .head_eop    (head_eop[k])
    );
  end

  // reservations of VOQs passed over too often
  pbt_reserve #(
    .AGE_LIMIT (AGE_LIMIT)
  ) u_reserve (
    .clk        (clk),
    .reset      (reset),
    .grant      (grant),
    .link_sop   (link_sop),
    .port_sop   (port_sop),
    .available  (available),
    .lock       (lock),
    .next_grant (next_grant),
    .mask_ok    (mask_ok)
  );

  // match free links and ports, outside the links and ports reserved for
  // other VOQs
  assign eligible = available & lock_ok & mask_ok;

  // Rotate the first diagonal only in cycles that start a packet, because
  // with 2-cell packets a rotation every cycle never brought half of the
  // diagonals to the front. An eligible VOQ outside a lock always ends in a
  // start grant in a maximal match, so the wavefront's output is not needed.
  assign new_match = |(eligible & ~lock);

  pbt_wavefront u_wavefront (
    .request        (eligible),
    .first_diagonal (first_diagonal),
    .grant          (next_grant)
  );

  // lock a link to a port from start to end of packet
  assign grant_sop = next_grant & ~lock;
  assign grant_eop = next_grant & head_eop;

  always_comb begin
    for (int k = 0; k < 36; k++) begin
      next_lock[k] = next_grant[k] ? ~head_eop[k] : lock[k];
    end
    for (int i = 0; i < 6; i++) begin
      link_locked[i] = |next_lock[6*i +: 6];
    end
    for (int p = 0; p < 6; p++) begin
      port_locked[p] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        port_locked[p] = port_locked[p] | next_lock[6*i+p];
      end
    end
    for (int i = 0; i < 6; i++) begin
      for (int p = 0; p < 6; p++) begin
        next_lock_ok[6*i+p] = next_lock[6*i+p] | (~link_locked[i] & ~port_locked[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lock <= '0;
      lock_ok <= '1;
    end else begin
      lock <= next_lock;
      lock_ok <= next_lock_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_diagonal <= 6'b000001;
    end else if (new_match) begin
      first_diagonal <= {first_diagonal[4:0], first_diagonal[5]};
    end
  end

  // grant record, by link and by port
  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
      link_sop <= '0;
      link_eop <= '0;
      port_sop <= '0;
      port_eop <= '0;
    end else begin
      grant <= next_grant;
      for (int i = 0; i < 6; i++) begin
        link_sop[i] <= |grant_sop[6*i +: 6];
        link_eop[i] <= |grant_eop[6*i +: 6];
      end
      for (int p = 0; p < 6; p++) begin
        port_sop[p] <= grant_sop[p] | grant_sop[6+p] | grant_sop[12+p] | grant_sop[18+p] | grant_sop[24+p] | grant_sop[30+p];
        port_eop[p] <= grant_eop[p] | grant_eop[6+p] | grant_eop[12+p] | grant_eop[18+p] | grant_eop[24+p] | grant_eop[30+p];
      end
    end
  end

  // raise ready a fixed time after reset, counting the cycle to the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      ready_count <= ready_count + 5'd1;
      ready <= ready_count == 5'(READY_DELAY - 2);
    end
  end

endmodule
