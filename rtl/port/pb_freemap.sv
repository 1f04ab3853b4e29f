// Free slot bitmap of one cell bank

module pb_freemap (
  input  logic       core_clk,
  input  logic       core_rst_n,

  input  logic       reload,
  input  logic       take,
  input  logic       give,
  input  logic [7:0] give_index,

  output logic [8:0] free_count,
  output logic [7:0] next_index
);

  logic [255:0] free_bits;
  logic         taken_valid;
  logic [7:0]   taken_index;
  logic [255:0] taken_mask;
  logic [255:0] given_mask;
  logic [255:0] usable_bits;
  logic         usable_found;
  logic [8:0]   count_given;
  logic [8:0]   count_taken;

  // Clear the slot taken last cycle one cycle late, so that the late take
  // enable loads only a few flops. The mask hides it from the search meanwhile.
  always_comb begin
    taken_mask = '0;
    taken_mask[taken_index] = taken_valid;
  end

  always_comb begin
    given_mask = '0;
    given_mask[give_index] = give;
  end

  assign usable_bits = free_bits & ~taken_mask;

  pb_ffs #(
    .WIDTH (256)
  ) u_search (
    .bits  (usable_bits),
    .found (usable_found),
    .index (next_index)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || reload) begin
      free_bits <= '1;
    end else begin
      free_bits <= usable_bits | given_mask;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || reload) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    taken_index <= next_index;
  end

  // Count free slots
  assign count_given = free_count + {8'd0, give};
  assign count_taken = count_given - 9'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || reload) begin
      free_count <= 9'd256;
    end else if (take) begin
      free_count <= count_taken;
    end else begin
      free_count <= count_given;
    end
  end

  // A take always finds a slot, by the admission rule
  always_ff @(posedge core_clk) begin
    if (core_rst_n && take) begin
      assert (usable_found);
    end
  end


endmodule
