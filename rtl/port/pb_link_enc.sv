// Link word encoder

module pb_link_enc (
  input  logic [9:0]  link,
  output logic [14:0] word
);

  // Hamming columns of the data bits are 3, 5, 6, 7, 9, 10, 11, 12, 13, 14
  logic [3:0] check;

  assign check[0] = link[0] ^ link[1] ^ link[3] ^ link[4] ^ link[6] ^ link[8];
  assign check[1] = link[0] ^ link[2] ^ link[3] ^ link[5] ^ link[6] ^ link[9];
  assign check[2] = link[1] ^ link[2] ^ link[3] ^ link[7] ^ link[8] ^ link[9];
  assign check[3] = link[4] ^ link[5] ^ link[6] ^ link[7] ^ link[8] ^ link[9];

  assign word[9:0] = link;
  assign word[13:10] = check;
  assign word[14] = ^{link, check};

endmodule
