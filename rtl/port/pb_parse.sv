// Head cell parse

module pb_parse (
  input  logic [255:0] data,
  output logic         ecn_capable,
  output logic         vlan_tagged
);

  logic [15:0] outer_type;
  logic [15:0] inner_type;
  logic        plain_ipv4;
  logic        tagged_ipv4;
  logic [7:0]  version_byte;
  logic [7:0]  tos_byte;

  // Byte k is data[8k+7:8k], and type fields are sent high byte first
  assign outer_type = {data[12*8 +: 8], data[13*8 +: 8]};
  assign inner_type = {data[16*8 +: 8], data[17*8 +: 8]};

  assign plain_ipv4 = (outer_type == 16'h0800);
  assign tagged_ipv4 = (outer_type == 16'h8100) && (inner_type == 16'h0800);

  // Pick the IPv4 header start after the optional tag
  assign version_byte = tagged_ipv4 ? data[18*8 +: 8] : data[14*8 +: 8];
  assign tos_byte = tagged_ipv4 ? data[19*8 +: 8] : data[15*8 +: 8];

  // ECT(0) is 10 and ECT(1) is 01
  assign ecn_capable = (plain_ipv4 || tagged_ipv4) && (version_byte[7:4] == 4'd4) && (tos_byte[1] ^ tos_byte[0]);
  assign vlan_tagged = tagged_ipv4;

endmodule
