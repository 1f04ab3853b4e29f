// Late capture flop in a partition behind a root gate

module pb_port (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output out_data;
  wire in_q;
  wire late_clk0;
  wire late_clk;
  wire late_q;

  DFFHQNx1_ASAP7_75t_R in_flop (.CLK(core_clk), .D(in_data), .QN(in_q));
  HB4xp67_ASAP7_75t_R clock_delay0 (.A(core_clk), .Y(late_clk0));
  HB4xp67_ASAP7_75t_R clock_delay1 (.A(late_clk0), .Y(late_clk));
  DFFHQNx1_ASAP7_75t_R late_flop (.CLK(late_clk), .D(in_q), .QN(late_q));
  DFFHQNx1_ASAP7_75t_R out_flop (.CLK(core_clk), .D(late_q), .QN(out_data));
endmodule

module solent_pb (core_clk, scan_en, gate_enable, data_in, data_out);
  input core_clk;
  input scan_en;
  input gate_enable;
  input data_in;
  output data_out;
  wire tap;
  wire gated;
  wire counter_clk0;
  wire counter_clk1;
  wire counter_clk;
  wire gate_q;
  wire top_q;
  wire top_capture_q;
  wire boundary_q;
  wire port_q;

  DFFHQNx1_ASAP7_75t_R top_launch (.CLK(core_clk), .D(data_in), .QN(top_q));
  DFFHQNx1_ASAP7_75t_R top_capture (.CLK(core_clk), .D(top_q), .QN(top_capture_q));
  BUFx4_ASAP7_75t_R spine (.A(core_clk), .Y(tap));
  ICGx2_ASAP7_75t_R root_gate (.CLK(tap), .ENA(gate_q), .SE(scan_en), .GCLK(gated));
  HB4xp67_ASAP7_75t_R counter_delay0 (.A(tap), .Y(counter_clk0));
  HB4xp67_ASAP7_75t_R counter_delay1 (.A(counter_clk0), .Y(counter_clk1));
  HB4xp67_ASAP7_75t_R counter_delay2 (.A(counter_clk1), .Y(counter_clk));
  DFFHQNx1_ASAP7_75t_R gate_counter (.CLK(counter_clk), .D(gate_enable), .QN(gate_q));
  DFFHQNx1_ASAP7_75t_R boundary_flop (.CLK(gated), .D(top_capture_q), .QN(boundary_q));
  pb_port u_port0 (.core_clk(gated), .in_data(boundary_q), .out_data(port_q));
  DFFHQNx1_ASAP7_75t_R return_flop (.CLK(gated), .D(port_q), .QN(data_out));
endmodule
