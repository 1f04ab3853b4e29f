// Fabric packet over 512 cells

module alloc_long_packet;

  // The fabric announces 513 cells on VOQ 4,1 before the end cell
  initial begin
    solent_pb_tb.long_packet_cells = 513;
  end

endmodule
