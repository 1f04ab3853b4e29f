// Cell and link RAMs

module pb_store (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  read_valid,
  input  logic [9:0]            read_addr,

  input  logic                  write_valid,
  input  logic [255:0]          write_data,
  input  logic [4:0][3:0]       write_choice,
  input  logic [3:0][7:0]       write_index,
  output logic [3:0]            write_take,
  output logic [9:0]            write_addr,

  input  logic                  link_valid,
  input  logic [9:0]            link_addr,
  input  logic [1:0]            err_inject,
  output logic                  err_inject_used,
  output logic                  link_pending,

  output logic [3:0][255:0]     cell_data,
  output logic [14:0]           link_word
);

  // Read bank of this cycle
  logic [3:0] read_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_bank[b] = read_valid && (read_addr[9:8] == 2'(b));
    end
  end

  // Write bank: the choice made for this read bank
  logic [3:0] choice;
  logic [1:0] write_bank;

  assign choice = read_valid ? write_choice[read_addr[9:8]] : write_choice[4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_take[b] = write_valid && choice[b];
    end
  end

  assign write_bank = {choice[3] | choice[2], choice[3] | choice[1]};
  assign write_addr = {write_bank, write_index[write_bank]};

  // Link words for each possible write bank, with any injected error
  logic [3:0][14:0] link_candidate;
  logic [14:0]      link_flip;
  logic [14:0]      link_new;

  assign link_flip = {13'd0, err_inject[1], err_inject[1] | err_inject[0]};

  genvar b;
  generate
    for (b = 0; b < 4; b++) begin : g_encode
      logic [14:0] encoded;

      pb_link_enc u_encode (
        .link (10'({2'(b), write_index[b]})),
        .word (encoded)
      );

      assign link_candidate[b] = encoded ^ link_flip;
    end
  endgenerate

  always_comb begin
    link_new = '0;
    for (int k = 0; k < 4; k++) begin
      link_new = link_new | (choice[k] ? link_candidate[k] : 15'd0);
    end
  end

  assign err_inject_used = link_valid && (err_inject != 2'b00);

  // Pending link write. It never targets the bank of the next link write,
  // because that bank held the cell written while this one was blocked.
  logic        pending_valid;
  logic [9:0]  pending_addr;
  logic [14:0] pending_word;
  logic [3:0]  pending_drain;
  logic [3:0]  link_write_new;
  logic        link_blocked;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pending_drain[k] = pending_valid && (pending_addr[9:8] == 2'(k)) && !read_bank[k];
      link_write_new[k] = link_valid && (link_addr[9:8] == 2'(k)) && !read_bank[k];
    end
  end

  assign link_blocked = link_valid && read_bank[link_addr[9:8]];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
    end else if (link_blocked) begin
      pending_valid <= 1'b1;
    end else if (pending_drain != 4'd0) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (link_blocked) begin
      pending_addr <= link_addr;
      pending_word <= link_new;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && link_blocked && pending_valid) begin
      assert (pending_drain != 4'd0);
    end
  end

  assign link_pending = pending_valid;

  // RAM ports, with the read and write address select last before each address pin
  logic [3:0][255:0] cell_rdata;
  logic [3:0][31:0]  link_rdata;

  generate
    for (b = 0; b < 4; b++) begin : g_bank
      logic       cell_write;
      logic       cell_enable;
      logic [7:0] cell_addr;
      logic       link_write;
      logic       link_enable;
      logic [7:0] link_write_index;
      logic [7:0] link_ram_addr;
      logic [14:0] link_wdata;

      assign cell_write = write_take[b];
      assign cell_enable = read_bank[b] || cell_write;
      assign cell_addr = read_bank[b] ? read_addr[7:0] : write_index[b];

      ram_256x128 u_cell_low (
        .clk    (core_clk),
        .enable (cell_enable),
        .write  (cell_write),
        .addr   (cell_addr),
        .wdata  (write_data[127:0]),
        .rdata  (cell_rdata[b][127:0])
      );

      ram_256x128 u_cell_high (
        .clk    (core_clk),
        .enable (cell_enable),
        .write  (cell_write),
        .addr   (cell_addr),
        .wdata  (write_data[255:128]),
        .rdata  (cell_rdata[b][255:128])
      );

      assign link_write = pending_drain[b] || link_write_new[b];
      assign link_enable = read_bank[b] || link_write;
      assign link_write_index = pending_drain[b] ? pending_addr[7:0] : link_addr[7:0];
      assign link_ram_addr = read_bank[b] ? read_addr[7:0] : link_write_index;
      assign link_wdata = pending_drain[b] ? pending_word : link_new;

      ram_256x32 u_link (
        .clk    (core_clk),
        .enable (link_enable),
        .write  (link_write),
        .addr   (link_ram_addr),
        .wdata  ({17'd0, link_wdata}),
        .rdata  (link_rdata[b])
      );
    end
  endgenerate

  assign cell_data = cell_rdata;

  // Link read result, bypassed from the pending write when the RAM word is stale
  logic [1:0] read_bank_last;
  logic [7:0] read_index_last;
  logic       bypass;

  always_ff @(posedge core_clk) begin
    read_bank_last <= read_addr[9:8];
    read_index_last <= read_addr[7:0];
  end

  assign bypass = pending_valid && (pending_addr == {read_bank_last, read_index_last});
  assign link_word = bypass ? pending_word : link_rdata[read_bank_last][14:0];

endmodule
