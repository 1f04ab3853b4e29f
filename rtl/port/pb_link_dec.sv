// Link word decoder

module pb_link_dec (
  input  logic [14:0] word,
  output logic [9:0]  link,
  output logic        corrected,
  output logic        fatal
);

  logic [9:0] data;
  logic [3:0] syndrome;
  logic       parity;
  logic       known_column;
  logic [9:0] flip;

  assign data = word[9:0];

  // Recompute checks
  assign syndrome[0] = word[10] ^ data[0] ^ data[1] ^ data[3] ^ data[4] ^ data[6] ^ data[8];
  assign syndrome[1] = word[11] ^ data[0] ^ data[2] ^ data[3] ^ data[5] ^ data[6] ^ data[9];
  assign syndrome[2] = word[12] ^ data[1] ^ data[2] ^ data[3] ^ data[7] ^ data[8] ^ data[9];
  assign syndrome[3] = word[13] ^ data[4] ^ data[5] ^ data[6] ^ data[7] ^ data[8] ^ data[9];
  assign parity = ^word;

  // Locate a single flipped data bit
  assign flip[0] = (syndrome == 4'd3);
  assign flip[1] = (syndrome == 4'd5);
  assign flip[2] = (syndrome == 4'd6);
  assign flip[3] = (syndrome == 4'd7);
  assign flip[4] = (syndrome == 4'd9);
  assign flip[5] = (syndrome == 4'd10);
  assign flip[6] = (syndrome == 4'd11);
  assign flip[7] = (syndrome == 4'd12);
  assign flip[8] = (syndrome == 4'd13);
  assign flip[9] = (syndrome == 4'd14);

  // Syndrome 15 matches no column, so it is taken as a multiple error
  assign known_column = (syndrome != 4'd15);

  assign link = data ^ flip;
  assign corrected = parity & known_column;
  assign fatal = parity ? !known_column : (syndrome != 4'd0);

endmodule
