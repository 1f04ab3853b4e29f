// Link 3 ready held unknown

module reset_x_stuck_ready;

  initial begin
    force reset_x_tb.dut.fab3_ready = 1'bx;
  end

endmodule
