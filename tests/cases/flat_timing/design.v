// Sixteen delay cells between the top and a partition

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
  wire [15:0] chain;
  wire top_q;

  DFFHQNx1_ASAP7_75t_R top_flop (.CLK(core_clk), .D(data_in), .QN(top_q));
  HB4xp67_ASAP7_75t_R data_delay0 (.A(top_q), .Y(chain[0]));
  HB4xp67_ASAP7_75t_R data_delay1 (.A(chain[0]), .Y(chain[1]));
  HB4xp67_ASAP7_75t_R data_delay2 (.A(chain[1]), .Y(chain[2]));
  HB4xp67_ASAP7_75t_R data_delay3 (.A(chain[2]), .Y(chain[3]));
  HB4xp67_ASAP7_75t_R data_delay4 (.A(chain[3]), .Y(chain[4]));
  HB4xp67_ASAP7_75t_R data_delay5 (.A(chain[4]), .Y(chain[5]));
  HB4xp67_ASAP7_75t_R data_delay6 (.A(chain[5]), .Y(chain[6]));
  HB4xp67_ASAP7_75t_R data_delay7 (.A(chain[6]), .Y(chain[7]));
  HB4xp67_ASAP7_75t_R data_delay8 (.A(chain[7]), .Y(chain[8]));
  HB4xp67_ASAP7_75t_R data_delay9 (.A(chain[8]), .Y(chain[9]));
  HB4xp67_ASAP7_75t_R data_delay10 (.A(chain[9]), .Y(chain[10]));
  HB4xp67_ASAP7_75t_R data_delay11 (.A(chain[10]), .Y(chain[11]));
  HB4xp67_ASAP7_75t_R data_delay12 (.A(chain[11]), .Y(chain[12]));
  HB4xp67_ASAP7_75t_R data_delay13 (.A(chain[12]), .Y(chain[13]));
  HB4xp67_ASAP7_75t_R data_delay14 (.A(chain[13]), .Y(chain[14]));
  HB4xp67_ASAP7_75t_R data_delay15 (.A(chain[14]), .Y(chain[15]));
  pb_port u_port0 (.core_clk(core_clk), .enq_valid(chain[15]), .mac_valid(data_out));
endmodule
