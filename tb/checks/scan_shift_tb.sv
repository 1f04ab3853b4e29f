// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN_LENGTH = 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int flops = 0;
  int errors = 0;

  // Shift at 100 MHz with scan_en held high
  always #5 clock = ~clock;

`ifdef SCAN_TOP
  solent_pb dut (
    .core_clk   (clock),
    .core_rst_n (1'b0),
    .reg_clk    (clock),
    .reg_rst_n  (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  pb_port dut (
    .core_clk   (clock),
    .core_rst_n (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Pattern bit: a marker, then pseudo-random bits, then zeros
  function automatic logic pattern_bit(int chain, int step);
    logic [15:0] state;
    if (step == 0) begin
      return 1'b1;
    end
    if (step > PATTERN_LENGTH) begin
      return 1'b0;
    end
    state = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int i = 0; i < step; i++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  initial begin
    logic settled [CHAINS];
    logic observed [CHAINS][$];
    int length [CHAINS];
    int steps;
    int total;

    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $fatal(1, "scan_shift: FAIL, the flop count (+flops=N) is missing");
    end
    $display("scan_shift: %0d chains, %0d flops in the netlist", CHAINS, flops);

    // Flush every chain with zeros for longer than any chain can be
    $display("scan_shift: flushing for %0d cycles", flops + 2);
    @(negedge clock);
    repeat (flops + 2) @(negedge clock);
    for (int k = 0; k < CHAINS; k++) begin
      settled[k] = scan_out[k];
      if ($isunknown(scan_out[k])) begin
        $error("scan_shift: chain %0d is still unknown after the flush", k);
        errors++;
      end
    end

    // Shift the pattern in and record what comes out
    steps = flops + PATTERN_LENGTH + 2;
    $display("scan_shift: shifting the pattern for %0d cycles", steps);
    for (int step = 0; step < steps; step++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern_bit(k, step);
      end
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k].push_back(scan_out[k]);
      end
    end

    // Find each chain's length from the marker, then compare every bit
    // ASAP7 scan flops have only QN, so a chain inverts once at each flop.
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
      for (int step = 0; step < steps; step++) begin
        if (observed[k][step] !== settled[k]) begin
          length[k] = step + 1;
          break;
        end
      end
      if (length[k] < 0) begin
        $error("scan_shift: chain %0d never changed in %0d cycles", k, steps);
        errors++;
        continue;
      end
      if (settled[k] !== 1'(length[k] % 2)) begin
        $error("scan_shift: chain %0d of %0d flops settles at %b, which %0d inversions do not give",
               k, length[k], settled[k], length[k]);
        errors++;
      end
      for (int step = 0; step + length[k] - 1 < steps; step++) begin
        if (observed[k][step + length[k] - 1] !== (pattern_bit(k, step) ^ settled[k])) begin
          $error("scan_shift: chain %0d, bit %0d came out as %b", k, step, observed[k][step + length[k] - 1]);
          errors++;
          break;
        end
      end
      $display("scan_shift: chain %0d has %0d flops", k, length[k]);
      total += length[k];
    end

    if (total != flops) begin
      $error("scan_shift: the chains hold %0d flops, the netlist %0d", total, flops);
      errors++;
    end
    if (errors == 0) begin
      $display("scan_shift: PASS, %0d flops in %0d chains", total, CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
