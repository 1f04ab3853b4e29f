// Class scheduler

module pb_sched #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic [NUM_CLASSES-1:0]      queue_backlog,
  input  logic [NUM_CLASSES-1:0]      queue_ready,
  input  logic [NUM_CLASSES-1:0]      queue_paused,
  input  logic [NUM_CLASSES-1:0][9:0] quantum,

  input  logic                        pick_enable,
  output logic                        pick_valid,
  output logic [2:0]                  pick_queue,

  input  logic                        feedback_valid,
  input  logic [2:0]                  feedback_queue,
  input  logic [8:0]                  feedback_length
);

  localparam int DEFICIT_WIDTH = 13;

  typedef logic signed [DEFICIT_WIDTH-1:0] deficit_t;

  deficit_t                    deficit [NUM_CLASSES];
  logic [NUM_CLASSES-1:0][2:0] outstanding;
  logic [NUM_CLASSES-1:0]      turn;

  logic [NUM_CLASSES-1:0] candidate;
  logic [NUM_CLASSES-1:0] positive;
  logic [NUM_CLASSES-1:0] projected_positive;
  logic [NUM_CLASSES-1:0] feedback_hit;
  logic [NUM_CLASSES-1:0] pick_now;
  logic [NUM_CLASSES-1:0] add_quantum;
  logic [NUM_CLASSES-1:0] higher;
  logic [NUM_CLASSES-1:0] higher_candidate;
  logic [NUM_CLASSES-1:0] next_turn;
  logic                   holding;
  logic                   advance;
  logic [2:0]             turn_index;

  deficit_t feedback_charge;

  assign candidate = queue_backlog & ~queue_paused;
  assign feedback_charge = deficit_t'({1'b0, feedback_length});

  // Per-queue pick, feedback and projected deficit
  for (genvar q = 0; q < NUM_CLASSES; q++) begin : g_queue
    deficit_t base_sum;
    deficit_t quantum_sum;
    deficit_t charge;
    logic     charge_carry;

    assign positive[q] = !deficit[q][DEFICIT_WIDTH-1] && (deficit[q] != '0);
    assign feedback_hit[q] = feedback_valid && (feedback_queue == 3'(q));
    assign pick_now[q] = turn[q] && candidate[q] && queue_ready[q] && positive[q] && pick_enable && !pick_valid;

    // Compare instead of add to keep the turn decision short
    always_comb begin
      if (feedback_hit[q] && pick_now[q]) begin
        projected_positive[q] = deficit[q] > feedback_charge + deficit_t'(1);
      end else if (feedback_hit[q]) begin
        projected_positive[q] = deficit[q] > feedback_charge;
      end else if (pick_now[q]) begin
        projected_positive[q] = deficit[q] > deficit_t'(1);
      end else begin
        projected_positive[q] = positive[q];
      end
    end

    // Charge one cell at the pick and the rest of the length at feedback
    always_comb begin
      if (feedback_hit[q]) begin
        charge = ~feedback_charge;
        charge_carry = !pick_now[q];
      end else begin
        charge = pick_now[q] ? '1 : '0;
        charge_carry = 1'b0;
      end
    end

    assign base_sum = deficit[q] + charge + deficit_t'(charge_carry);
    assign quantum_sum = base_sum + deficit_t'({1'b0, quantum[q]});

    assign add_quantum[q] = advance && next_turn[q] && !projected_positive[q];

    // An empty queue loses its credit but keeps its debt, and waits for
    // outstanding feedback before it is cleared
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        deficit[q] <= '0;
      end else if (!queue_backlog[q] && outstanding[q] == 3'd0 && positive[q]) begin
        deficit[q] <= '0;
      end else if (add_quantum[q]) begin
        deficit[q] <= quantum_sum;
      end else begin
        deficit[q] <= base_sum;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        outstanding[q] <= 3'd0;
      end else if (pick_now[q] && !feedback_hit[q]) begin
        outstanding[q] <= outstanding[q] + 3'd1;
      end else if (feedback_hit[q] && !pick_now[q]) begin
        outstanding[q] <= outstanding[q] - 3'd1;
      end
    end
  end

  // Keep the turn while backlogged, unpaused and in credit
  assign holding = |(turn & candidate & projected_positive);
  assign advance = !holding && (candidate != '0);

  // Find the next candidate after the turn, the turn itself last
  assign higher = ~(turn | (turn - NUM_CLASSES'(1)));
  assign higher_candidate = candidate & higher;

  always_comb begin
    if (higher_candidate != '0) begin
      next_turn = higher_candidate & (~higher_candidate + NUM_CLASSES'(1));
    end else begin
      next_turn = candidate & (~candidate + NUM_CLASSES'(1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn <= NUM_CLASSES'(1);
    end else if (advance) begin
      turn <= next_turn;
    end
  end

  // Encode the turn for the pick
  always_comb begin
    turn_index = 3'd0;
    for (int q = 0; q < NUM_CLASSES; q++) begin
      if (turn[q]) begin
        turn_index = turn_index | 3'(q);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pick_valid <= 1'b0;
      pick_queue <= 3'd0;
    end else begin
      pick_valid <= |pick_now;
      pick_queue <= turn_index;
    end
  end

  // Outstanding feedback fits the count
  for (genvar q = 0; q < NUM_CLASSES; q++) begin : g_check
    assert property (@(posedge core_clk) disable iff (!core_rst_n) pick_now[q] && !feedback_hit[q] |-> outstanding[q] != 3'd7);
    assert property (@(posedge core_clk) disable iff (!core_rst_n) feedback_hit[q] |-> outstanding[q] != 3'd0);
  end

endmodule
