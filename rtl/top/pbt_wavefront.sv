// Wavefront allocator, six links by six ports

module pbt_wavefront (
  input  logic [35:0] request,
  input  logic [5:0]  first_diagonal,
  output logic [35:0] grant
);

  logic [35:0] grant_from [6];

  // sweep the diagonals from each possible first one
  always_comb begin
    for (int start = 0; start < 6; start++) begin
      logic [5:0] link_free;
      logic [5:0] port_free;
      link_free = '1;
      port_free = '1;
      grant_from[start] = '0;
      for (int step = 0; step < 6; step++) begin
        for (int link = 0; link < 6; link++) begin
          int port;
          port = (start + step + 6 - link) % 6;
          if (request[6*link+port] && link_free[link] && port_free[port]) begin
            grant_from[start][6*link+port] = 1'b1;
            link_free[link] = 1'b0;
            port_free[port] = 1'b0;
          end
        end
      end
    end
  end

  // keep the sweep of the current first diagonal
  always_comb begin
    grant = '0;
    for (int start = 0; start < 6; start++) begin
      grant = grant | (grant_from[start] & {36{first_diagonal[start]}});
    end
  end

endmodule
