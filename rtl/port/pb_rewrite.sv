// CE and checksum rewrite

module pb_rewrite (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [23:0]  in_side,
  input  logic         in_mark,
  input  logic         in_tagged,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [23:0]  out_side,

  output logic         marked_valid,
  output logic [2:0]   marked_queue,
  output logic         busy
);

  // Locate the IPv4 header words
  logic        start;
  logic        head_mark;
  logic [15:0] old_word;
  logic [15:0] new_word;
  logic [15:0] old_checksum;
  logic [15:0] word_change;
  logic [16:0] partial_sum;

  assign start = in_valid && in_side[6];
  assign head_mark = start && in_mark;

  always_comb begin
    if (in_tagged) begin
      old_word = {in_data[18*8 +: 8], in_data[19*8 +: 8]};
      old_checksum = {in_data[28*8 +: 8], in_data[29*8 +: 8]};
    end else begin
      old_word = {in_data[14*8 +: 8], in_data[15*8 +: 8]};
      old_checksum = {in_data[24*8 +: 8], in_data[25*8 +: 8]};
    end
  end

  // Form ~m + m' in ones' complement
  // The sum is -0 (all ones) when the ECN field already holds CE, which
  // keeps the result exactly that of the full RFC 1624 update.
  assign new_word = old_word | 16'h0003;
  assign word_change = (old_word[1:0] == 2'b11) ? 16'hFFFF : (new_word - old_word);
  assign partial_sum = {1'b0, ~old_checksum} + {1'b0, word_change};

  // Set CE in the TOS byte
  logic [255:0] ce_data;

  always_comb begin
    ce_data = in_data;
    if (head_mark && in_tagged) begin
      ce_data[19*8 +: 2] = 2'b11;
    end else if (head_mark) begin
      ce_data[15*8 +: 2] = 2'b11;
    end
  end

  // Carry the mark to the rest of the packet
  logic packet_marked;
  logic side_mark;

  assign side_mark = start ? in_mark : packet_marked;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      packet_marked <= 1'b0;
    end else if (in_valid) begin
      packet_marked <= side_mark && !in_side[7];
    end
  end

  // First stage
  logic         first_valid;
  logic [255:0] first_data;
  logic [23:0]  first_side;
  logic         first_mark;
  logic         first_tagged;
  logic [16:0]  first_sum;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_valid <= 1'b0;
      first_side <= '0;
      first_mark <= 1'b0;
    end else begin
      first_valid <= in_valid;
      first_side <= {in_side[23], side_mark, in_side[21:0]};
      first_mark <= head_mark;
    end
  end

  always_ff @(posedge core_clk) begin
    first_data <= ce_data;
    first_tagged <= in_tagged;
    first_sum <= partial_sum;
  end

  // Fold the end-around carry and write the checksum
  logic [15:0]  folded_sum;
  logic [15:0]  new_checksum;
  logic [255:0] checksum_data;

  assign folded_sum = first_sum[15:0] + {15'b0, first_sum[16]};
  assign new_checksum = ~folded_sum;

  always_comb begin
    checksum_data = first_data;
    if (first_mark && first_tagged) begin
      checksum_data[28*8 +: 8] = new_checksum[15:8];
      checksum_data[29*8 +: 8] = new_checksum[7:0];
    end else if (first_mark) begin
      checksum_data[24*8 +: 8] = new_checksum[15:8];
      checksum_data[25*8 +: 8] = new_checksum[7:0];
    end
  end

  // Second stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_side <= '0;
      marked_valid <= 1'b0;
      marked_queue <= 3'd0;
    end else begin
      out_valid <= first_valid;
      out_side <= first_side;
      marked_valid <= first_mark;
      marked_queue <= first_side[5:3];
    end
  end

  always_ff @(posedge core_clk) begin
    out_data <= checksum_data;
  end

  assign busy = first_valid || out_valid;

endmodule
