// Four chains of two flops, chain 2 cut after its first flop

module pb_port (core_clk, core_rst_n, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire [3:0] middle;

  SDFHx1_ASAP7_75t_R chain0_first (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
  SDFHx1_ASAP7_75t_R chain0_second (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_first (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
  SDFHx1_ASAP7_75t_L chain1_second (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(middle[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_first (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
  SDFHx1_ASAP7_75t_R chain2_second (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(1'b0), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_first (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
  SDFHx1_ASAP7_75t_R chain3_second (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(middle[3]), .QN(scan_out[3]));
endmodule
