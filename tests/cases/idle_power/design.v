// Two flops on a clock that keeps running when idle

module pb_port (core_clk, enq_valid, mac_valid);
  input core_clk;
  input enq_valid;
  output mac_valid;

  DFFHQNx1_ASAP7_75t_R port_flop (.CLK(core_clk), .D(enq_valid), .QN(mac_valid));
endmodule

module solent_pb (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire [1:0] chain;
  wire top_q;

  DFFHQNx1_ASAP7_75t_R top_flop (.CLK(core_clk), .D(data_in), .QN(top_q));
  HB4xp67_ASAP7_75t_R data_delay0 (.A(top_q), .Y(chain[0]));
  HB4xp67_ASAP7_75t_R data_delay1 (.A(chain[0]), .Y(chain[1]));
  pb_port u_port0 (.core_clk(core_clk), .enq_valid(chain[1]), .mac_valid(data_out));
endmodule
