// Allocator reservations: a bound on every VOQ's wait
//
// Each VOQ counts the start grants that pass it over, from the registered
// grant record. A count that reaches AGE_LIMIT makes the VOQ urgent. A
// pointer visits one VOQ a cycle and stops at the first urgent VOQ until
// that VOQ is reserved, which needs a link and a port without a reservation.
// While a VOQ holds a reservation, the other VOQs of its link and of its
// port that are outside a lock are not eligible. Everything here starts from
// registers, so the mask enters the allocation loop as one AND.

module pbt_reserve #(
  parameter int AGE_LIMIT = 16,
  parameter int AGE_BITS  = $clog2(AGE_LIMIT + 1)
) (
  input  logic        clk,
  input  logic        reset,

  // registered grant record of the allocator
  input  logic [35:0] grant,
  input  logic [5:0]  link_sop,
  input  logic [5:0]  port_sop,

  // VOQ state of this cycle, from registers
  input  logic [35:0] available,
  input  logic [35:0] lock,

  // this cycle's grants, for the end of a reservation
  input  logic [35:0] next_grant,

  output logic [35:0] mask_ok
);

  logic [AGE_BITS-1:0] age [36];
  logic [35:0] reserved;
  logic [35:0] urgent;
  logic [35:0] sop_record;
  logic [35:0] waiting;
  logic [35:0] pass;
  logic [35:0] reserve_set;
  logic [35:0] held;
  logic [35:0] next_reserved;
  logic [5:0]  reserved_link;
  logic [5:0]  reserved_port;
  logic [35:0] blocked;
  logic [35:0] next_blocked;
  logic [5:0]  next_reserved_link;
  logic [5:0]  next_reserved_port;
  logic [5:0]  pointer;
  logic [5:0]  next_pointer;
  logic        pointer_hold;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      for (int p = 0; p < 6; p++) begin
        // the record shows this VOQ's own start grant: a link grants one VOQ
        // a cycle, so a start on its link in its granted cycle is its own
        sop_record[6*i+p] = grant[6*i+p] & link_sop[i];
        waiting[6*i+p]    = available[6*i+p] & ~lock[6*i+p];
        pass[6*i+p]       = (link_sop[i] | port_sop[p]) & ~sop_record[6*i+p] & waiting[6*i+p];
        urgent[6*i+p]     = age[6*i+p] == AGE_BITS'(AGE_LIMIT);
        mask_ok[6*i+p]    = reserved[6*i+p] | lock[6*i+p] | ~blocked[6*i+p];
      end
    end
  end

  // passes of each VOQ, saturating at the limit, cleared by its own start
  for (genvar k = 0; k < 36; k++) begin : g_age
    always_ff @(posedge clk) begin
      if (reset || sop_record[k]) begin
        age[k] <= '0;
      end else if (pass[k] && !urgent[k]) begin
        age[k] <= age[k] + AGE_BITS'(1);
      end
    end
  end

  // The pointer's VOQ is reserved when it is urgent, waits outside a lock,
  // neither its link nor its port holds a reservation, and it is not
  // start-granted in this cycle or the last one. The pointer moves on once
  // the reservation stands, a cycle later, which keeps this cycle's grants
  // out of its path.
  always_comb begin
    reserve_set = '0;
    for (int k = 0; k < 36; k++) begin
      reserve_set[k] = (pointer == 6'(k)) & urgent[k] & waiting[k] & ~sop_record[k]
                       & ~reserved_link[k / 6] & ~reserved_port[k % 6];
    end
    pointer_hold = |(urgent & ~reserved & (36'd1 << pointer));
    next_pointer = pointer_hold ? pointer : (pointer == 6'd35 ? 6'd0 : pointer + 6'd1);
  end

  // End a reservation at its VOQ's start grant, or once it holds no cell or
  // is inside a lock. This cycle's grants come late out of the wavefront, so
  // they end the reservation alone, and the link and port ORs drop it a cycle
  // later. In that cycle the VOQ is inside its lock, or its single-cell
  // packet has left and its link and port stay idle for the one cycle.
  always_comb begin
    held = (reserved | reserve_set) & waiting;
    next_reserved = held & ~next_grant;
    for (int i = 0; i < 6; i++) begin
      next_reserved_link[i] = |held[6*i +: 6];
    end
    for (int p = 0; p < 6; p++) begin
      next_reserved_port[p] = held[p] | held[6+p] | held[12+p] | held[18+p] | held[24+p] | held[30+p];
    end

    // Give each VOQ its own copy of its link's and port's ORs, so that its
    // mask is one gate from registers beside the wavefront
    for (int k = 0; k < 36; k++) begin
      next_blocked[k] = next_reserved_link[k / 6] | next_reserved_port[k % 6];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      reserved_link <= '0;
      reserved_port <= '0;
      blocked <= '0;
      pointer <= '0;
    end else begin
      reserved <= next_reserved;
      reserved_link <= next_reserved_link;
      reserved_port <= next_reserved_port;
      blocked <= next_blocked;
      pointer <= next_pointer;
    end
  end

  // a reserved VOQ always holds a cell and is outside a lock
  for (genvar k = 0; k < 36; k++) begin : g_check
    a_reserved_waits : assert property (@(posedge clk) disable iff (reset)
      reserved[k] |-> (available[k] && !lock[k]));
  end

endmodule
