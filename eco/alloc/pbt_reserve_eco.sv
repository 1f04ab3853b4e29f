// Reservation logic as the ECO inserts it

// The allocator's registers are scan flops with QN alone, so the routed
// database holds their complements. This shell takes those nets as they
// are and gives the allocator's wavefront its lock_ok term with the mask
// applied, so that the inverters fold into the new cells.
module pbt_reserve_eco #(
  parameter int AGE_LIMIT = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [35:0] grant_n,
  input  logic [5:0]  link_sop_n,
  input  logic [5:0]  port_sop_n,
  input  logic [35:0] request_n,
  input  logic [35:0] nonzero_n,
  input  logic [35:0] lock_n,
  input  logic [35:0] lock_ok_n,
  input  logic [35:0] grant_next,
  output logic [35:0] eligible_lock_ok_n
);

  logic [35:0] mask_ok;

  pbt_reserve #(
    .AGE_LIMIT (AGE_LIMIT)
  ) u_reserve (
    .clk        (clk),
    .reset      (~reset_n),
    .grant      (~grant_n),
    .link_sop   (~link_sop_n),
    .port_sop   (~port_sop_n),
    .available  (~(request_n & nonzero_n)),
    .lock       (~lock_n),
    .next_grant (grant_next),
    .mask_ok    (mask_ok)
  );

  assign eligible_lock_ok_n = ~(~lock_ok_n & mask_ok);

endmodule
