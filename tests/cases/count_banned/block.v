module block (a, b, c, d, y);
  input a;
  input b;
  input c;
  input d;
  output y;
  wire mux_out;
  wire held;

  AOI22x1_ASAP7_75t_R u_mux (.A1(a), .A2(b), .B1(c), .B2(d), .Y(mux_out));
  HB1xp67_ASAP7_75t_R hold_buffer (.A(mux_out), .Y(held));
  INVx1_ASAP7_75t_R u_inv (.A(held), .Y(y));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  DECAPx1_ASAP7_75t_R FILLER_0_1 ();
  fakeram_256x64 u_ram ();
endmodule
