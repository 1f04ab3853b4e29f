// Register bus to the partitions

module pbt_rb_fanout (
  input  logic         clk,
  input  logic [5:0]   port_clk,
  input  logic         reset,

  input  logic [5:0]   select,
  input  logic         write,
  input  logic [9:0]   addr,
  input  logic [31:0]  wdata,

  output logic [5:0]   rb_valid,
  output logic [5:0]   rb_write,
  output logic [59:0]  rb_addr,
  output logic [191:0] rb_wdata
);

  logic [5:0]  centre_select;
  logic        centre_write;
  logic [9:0]  centre_addr;
  logic [31:0] centre_wdata;

  // centre stage
  always_ff @(posedge clk) begin
    if (reset) begin
      centre_select <= '0;
      centre_write <= 1'b0;
      centre_addr <= '0;
      centre_wdata <= '0;
    end else begin
      centre_select <= select;
      centre_write <= write;
      centre_addr <= addr;
      centre_wdata <= wdata;
    end
  end

  // boundary register on each partition clock
  for (genvar p = 0; p < 6; p++) begin : g_boundary
    pbt_pipe #(
      .WIDTH (44),
      .DEPTH (1)
    ) u_boundary (
      .clk      (port_clk[p]),
      .reset    (reset),
      .data_in  ({centre_select[p], centre_write, centre_addr, centre_wdata}),
      .data_out ({rb_valid[p], rb_write[p], rb_addr[10*p +: 10], rb_wdata[32*p +: 32]})
    );
  end

endmodule
