// Class scheduler

module pb_sched #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic [NUM_CLASSES-1:0]      queue_backlog,
  input  logic [NUM_CLASSES-1:0]      queue_ready,
  input  logic [NUM_CLASSES-1:0]      queue_paused,
  input  logic [NUM_CLASSES-1:0][8:0] queue_length,
  input  logic [NUM_CLASSES-1:0][9:0] quantum,

  input  logic                        pick_enable,
  output logic                        pick_valid,
  output logic [2:0]                  pick_queue
);

  localparam int DEFICIT_WIDTH = 13;

  typedef logic signed [DEFICIT_WIDTH-1:0] deficit_t;

  deficit_t               deficit [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] turn;

  logic [NUM_CLASSES-1:0] candidate;
  logic [NUM_CLASSES-1:0] credit;
  logic [NUM_CLASSES-1:0] startable;
  logic [NUM_CLASSES-1:0] higher;
  logic [NUM_CLASSES-1:0] higher_startable;
  logic [NUM_CLASSES-1:0] winner;
  logic [NUM_CLASSES-1:0] below_winner;
  logic [NUM_CLASSES-1:0] passed;
  logic [NUM_CLASSES-1:0] add_quantum;
  logic [NUM_CLASSES-1:0] start;
  logic [NUM_CLASSES-1:0] pick_now;
  logic                   holding;
  logic                   found;
  logic [2:0]             start_index;

  assign candidate = queue_backlog & ~queue_paused;

  // Charge the picked packet's full length in the cycle after the pick, from
  // the queue's front descriptor, so that no decision sees a partial charge.
  for (genvar q = 0; q < NUM_CLASSES; q++) begin : g_queue
    logic     charged;
    deficit_t cost;
    deficit_t balance;
    deficit_t refilled;

    assign charged = pick_valid && (pick_queue == 3'(q));
    assign cost = charged ? deficit_t'({1'b0, queue_length[q]}) + deficit_t'(1) : '0;
    assign balance = deficit[q] - cost;
    assign refilled = deficit[q] + deficit_t'({1'b0, quantum[q]}) - cost;

    assign credit[q] = (balance > 0);
    assign startable[q] = candidate[q] && (credit[q] || (refilled > 0));

    assign add_quantum[q] = !holding && (passed[q] || (winner[q] && !credit[q]));

    // An empty queue loses its credit but keeps its debt
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        deficit[q] <= '0;
      end else if (!queue_backlog[q] && credit[q]) begin
        deficit[q] <= '0;
      end else if (add_quantum[q]) begin
        deficit[q] <= refilled;
      end else begin
        deficit[q] <= balance;
      end
    end
  end

  // Keep the turn while backlogged, unpaused and in credit
  assign holding = |(turn & candidate & credit);

  // Otherwise run the turns after it in one cycle, the turn itself last, up
  // to the first queue that can start a packet once its quantum is added.
  // Every queue passed adds its quantum, and every candidate does when none
  // can start, so turns without a pick cost no pick slot.
  assign higher = ~(turn | (turn - NUM_CLASSES'(1)));
  assign higher_startable = startable & higher;
  assign found = (startable != '0);

  always_comb begin
    if (higher_startable != '0) begin
      winner = higher_startable & (~higher_startable + NUM_CLASSES'(1));
    end else begin
      winner = startable & (~startable + NUM_CLASSES'(1));
    end
  end

  assign below_winner = winner - NUM_CLASSES'(1);

  always_comb begin
    if (!found) begin
      passed = candidate;
    end else if (higher_startable != '0) begin
      passed = candidate & higher & below_winner;
    end else begin
      passed = candidate & (higher | below_winner);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn <= NUM_CLASSES'(1);
    end else if (!holding && found) begin
      turn <= winner;
    end
  end

  // Pick at most every second cycle, in the cycle a turn starts if it can
  assign start = holding ? (turn & candidate & credit) : winner;
  assign pick_now = (pick_enable && !pick_valid) ? (start & queue_ready) : '0;

  always_comb begin
    start_index = 3'd0;
    for (int q = 0; q < NUM_CLASSES; q++) begin
      if (start[q]) begin
        start_index = start_index | 3'(q);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pick_valid <= 1'b0;
      pick_queue <= 3'd0;
    end else begin
      pick_valid <= |pick_now;
      pick_queue <= start_index;
    end
  end

endmodule
