// Activity dump of one window

`timescale 1ns/1ps

module activity_window;

  string file_name;
  real from_ns;
  real to_ns;
  int busy_cycles;

  // Full load starts in the first cycle in which every port sends
  function automatic bit all_ports_sending();
    return solent_pb_tb.dut.mac0_valid === 1'b1 && solent_pb_tb.dut.mac1_valid === 1'b1 &&
           solent_pb_tb.dut.mac2_valid === 1'b1 && solent_pb_tb.dut.mac3_valid === 1'b1 &&
           solent_pb_tb.dut.mac4_valid === 1'b1 && solent_pb_tb.dut.mac5_valid === 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("activity_file=%s", file_name)) begin
      $fatal(1, "activity_window: no +activity_file");
    end
    $dumpfile(file_name);

    // Dump a window given in ns, or a number of cycles from full load
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)) begin
      if (to_ns <= from_ns) begin
        $fatal(1, "activity_window: the window from %0.1f to %0.1f ns is empty", from_ns, to_ns);
      end
      #(from_ns);
      $display("activity_window: dumping from %0.1f ns", $realtime);
      $dumpvars(0, solent_pb_tb.dut);
      #(to_ns - from_ns);
    end else if ($value$plusargs("activity_busy_cycles=%d", busy_cycles)) begin
      do begin
        @(posedge solent_pb_tb.core_clk);
      end while (!all_ports_sending());
      $display("activity_window: every port sends at %0.1f ns, dumping %0d cycles", $realtime, busy_cycles);
      $dumpvars(0, solent_pb_tb.dut);
      repeat (busy_cycles) @(posedge solent_pb_tb.core_clk);
    end else begin
      $fatal(1, "activity_window: no window given");
    end

    // End the run here, because a later dump stop would mark every signal unknown
    $dumpflush;
    $display("activity_window: window closed at %0.1f ns", $realtime);
    $finish;
  end

endmodule
