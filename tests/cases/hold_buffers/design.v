// Hold buffer with an open output

module pb_port (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output out_data;

  DFFHQNx1_ASAP7_75t_R in_flop (.CLK(core_clk), .D(in_data), .QN(out_data));
endmodule

module solent_pb (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire top_q;
  wire padded0;
  wire padded;
  wire open_end;

  DFFHQNx1_ASAP7_75t_R top_flop (.CLK(core_clk), .D(data_in), .QN(top_q));
  BUFx2_ASAP7_75t_R hold0 (.A(top_q), .Y(padded0));
  BUFx2_ASAP7_75t_R hold1 (.A(padded0), .Y(padded));
  BUFx2_ASAP7_75t_R hold2 (.A(top_q), .Y(open_end));
  pb_port u_port0 (.core_clk(core_clk), .in_data(padded), .out_data(data_out));
endmodule
