// Starvation phase with equal blockers

module voq_starve_equal_blockers;

  // The two blockers never end together, so VOQ 0,0 is never free
  initial begin
    solent_pb_tb.starve_link_length = 8;
    solent_pb_tb.starve_port_length = 8;
    solent_pb_tb.starve_port_delay = 4;
  end

endmodule
