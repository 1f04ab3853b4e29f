// Write bank choice for each read bank

module pb_bankpick (
  input  logic [3:0][8:0] free_count,
  output logic [4:0][3:0] choice
);

  // beats[i][j]: bank i is preferred to bank j (more free slots, lower bank on a tie)
  logic [3:0][3:0] beats;

  always_comb begin
    beats = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        beats[i][j] = (free_count[i] >= free_count[j]);
        beats[j][i] = !beats[i][j];
      end
    end
  end

  // Choice r excludes bank r, which the dequeue reads, and choice 4 excludes none
  always_comb begin
    for (int r = 0; r < 5; r++) begin
      for (int b = 0; b < 4; b++) begin
        choice[r][b] = (b != r);
        for (int j = 0; j < 4; j++) begin
          if (j != b && j != r) begin
            choice[r][b] = choice[r][b] & beats[b][j];
          end
        end
      end
    end
  end

endmodule
