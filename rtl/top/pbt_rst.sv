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

  // distribute the core reset
  always_ff @(posedge core_clk) begin
    core_stage_n <= core_sync_n;
    reset_west <= ~core_stage_n;
    reset_centre <= ~core_stage_n;
    reset_link <= {6{~core_stage_n}};
    reset_port <= {6{~core_stage_n}};
    port_rst_n <= {6{core_stage_n}};
  end

  // flag every cycle in which some stage still holds reset
  always_ff @(posedge core_clk) begin
    reset_pending <= ~core_sync_n | ~core_stage_n | reset_centre;
  end

  // distribute the register port reset
  always_ff @(posedge reg_clk) begin
    reg_reset <= ~reg_sync_n;
  end

endmodule
