// Ten delay cells on the clock to one partition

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
  wire [9:0] chain;
  wire top_q;

  DFFHQNx1_ASAP7_75t_R top_flop (.CLK(core_clk), .D(data_in), .QN(top_q));
  HB4xp67_ASAP7_75t_R clock_delay0 (.A(core_clk), .Y(chain[0]));
  HB4xp67_ASAP7_75t_R clock_delay1 (.A(chain[0]), .Y(chain[1]));
  HB4xp67_ASAP7_75t_R clock_delay2 (.A(chain[1]), .Y(chain[2]));
  HB4xp67_ASAP7_75t_R clock_delay3 (.A(chain[2]), .Y(chain[3]));
  HB4xp67_ASAP7_75t_R clock_delay4 (.A(chain[3]), .Y(chain[4]));
  HB4xp67_ASAP7_75t_R clock_delay5 (.A(chain[4]), .Y(chain[5]));
  HB4xp67_ASAP7_75t_R clock_delay6 (.A(chain[5]), .Y(chain[6]));
  HB4xp67_ASAP7_75t_R clock_delay7 (.A(chain[6]), .Y(chain[7]));
  HB4xp67_ASAP7_75t_R clock_delay8 (.A(chain[7]), .Y(chain[8]));
  HB4xp67_ASAP7_75t_R clock_delay9 (.A(chain[8]), .Y(chain[9]));
  pb_port u_port0 (.core_clk(chain[9]), .enq_valid(top_q), .mac_valid(data_out));
endmodule
