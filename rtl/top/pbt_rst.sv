// Reset synchronizers and distribution

module pbt_rst (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,

  output logic       reset_west,
  output logic       reset_centre,
  output logic [5:0] reset_link,
  output logic [5:0] reset_port,
  output logic [5:0] port_rst_n,
  output logic       reset_pending,
  output logic       reg_reset
);

  logic core_sync_n;
  logic core_stage_n;
  logic reset_branch_west;
  logic reset_branch_centre;
  logic reset_branch_east;
  logic reg_sync_n;

  // synchronize both reset pins
  synchronizer u_core_sync (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_sync_n)
  );

  synchronizer u_reg_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (reg_sync_n)
  );

  // branch registers above ports 1 and 4 and at the centre
  always_ff @(posedge core_clk) begin
    core_stage_n <= core_sync_n;
    reset_branch_west <= ~core_stage_n;
    reset_branch_centre <= ~core_stage_n;
    reset_branch_east <= ~core_stage_n;
  end

  // Every leaf sits two registers after the centre stage, so all units and
  // partitions enter and leave reset at the same edge, the fifth after the pin.
  always_ff @(posedge core_clk) begin
    reset_west <= reset_branch_west;
    reset_centre <= reset_branch_centre;
    for (int k = 0; k < 3; k++) begin
      reset_link[k] <= reset_branch_west;
      reset_port[k] <= reset_branch_west;
      port_rst_n[k] <= ~reset_branch_west;
      reset_link[k+3] <= reset_branch_east;
      reset_port[k+3] <= reset_branch_east;
      port_rst_n[k+3] <= ~reset_branch_east;
    end
  end

  // flag every cycle in which some stage still holds reset
  always_ff @(posedge core_clk) begin
    reset_pending <= ~core_sync_n | ~core_stage_n | reset_branch_centre | reset_centre;
  end

  // distribute the register port reset
  always_ff @(posedge reg_clk) begin
    reg_reset <= ~reg_sync_n;
  end

endmodule
