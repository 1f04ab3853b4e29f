// Crossbar output and framing for one port

module pbt_xbar_out #(
  parameter int PORT = 0,
  parameter int RECORD_DELAY = 7
) (
  input  logic          clk,
  input  logic          port_clk,
  input  logic          reset,

  input  logic [5:0]    grant_link,
  input  logic          grant_sop,
  input  logic          grant_eop,
  input  logic [5:0]    centre_ok,
  input  logic [1535:0] centre_data,
  input  logic [113:0]  centre_side,

  output logic          grant_pending,
  output logic          framing_error,

  output logic          enq_valid,
  output logic          enq_error,
  output logic [255:0]  enq_data,
  output logic [23:0]   enq_side
);

  localparam int LAST = RECORD_DELAY - 1;
  localparam int SLICE = 32;
  localparam int DATA_SLICES = 256 / SLICE;

  logic         record_valid [RECORD_DELAY];
  logic [5:0]   record_link [LAST];
  logic [5:0]   data_select [DATA_SLICES];
  logic [5:0]   side_select;
  logic         record_sop [RECORD_DELAY];
  logic         record_eop [RECORD_DELAY];
  logic         record_any;
  logic         selected_ok;
  logic [255:0] selected_data;
  logic [18:0]  selected_side;
  logic         cell_error;
  logic [18:0]  out_side;
  logic         out_sop;
  logic         out_eop;

  // delay the grant record to the cell
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < RECORD_DELAY; k++) begin
        record_valid[k] <= 1'b0;
        record_sop[k] <= 1'b0;
        record_eop[k] <= 1'b0;
      end
      for (int k = 0; k < LAST; k++) begin
        record_link[k] <= '0;
      end
    end else begin
      record_valid[0] <= |grant_link;
      record_link[0] <= grant_link;
      record_sop[0] <= grant_sop;
      record_eop[0] <= grant_eop;
      for (int k = 1; k < RECORD_DELAY; k++) begin
        record_valid[k] <= record_valid[k-1];
        record_sop[k] <= record_sop[k-1];
        record_eop[k] <= record_eop[k-1];
      end
      for (int k = 1; k < LAST; k++) begin
        record_link[k] <= record_link[k-1];
      end
    end
  end

  // The last stage of the link select is kept as one copy for every 32 bits
  // of data and one for the sideband, so that no register drives the whole
  // multiplexer. Every copy loads the same value.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < DATA_SLICES; s++) begin
        data_select[s] <= '0;
      end
      side_select <= '0;
    end else begin
      for (int s = 0; s < DATA_SLICES; s++) begin
        data_select[s] <= record_link[LAST-1];
      end
      side_select <= record_link[LAST-1];
    end
  end

  // any grant to this port still on its way, registered before the centre
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_pending <= 1'b0;
    end else begin
      grant_pending <= |grant_link | record_any;
    end
  end

  always_comb begin
    record_any = 1'b0;
    for (int k = 0; k < RECORD_DELAY; k++) begin
      record_any = record_any | record_valid[k];
    end
  end

  // select the granted link, slice by slice
  always_comb begin
    selected_ok = 1'b0;
    selected_data = '0;
    selected_side = '0;
    for (int i = 0; i < 6; i++) begin
      selected_ok = selected_ok | (side_select[i] & centre_ok[i]);
      selected_side = selected_side | (centre_side[19*i +: 19] & {19{side_select[i]}});
      for (int s = 0; s < DATA_SLICES; s++) begin
        selected_data[SLICE*s +: SLICE] = selected_data[SLICE*s +: SLICE]
                                        | (centre_data[256*i + SLICE*s +: SLICE] & {SLICE{data_select[s][i]}});
      end
    end
  end

  assign cell_error = record_valid[LAST] & ~selected_ok;

  // count framing errors on the ungated clock
  always_ff @(posedge clk) begin
    if (reset) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= cell_error;
    end
  end

  // partition input, on the partition clock
  always_ff @(posedge port_clk) begin
    if (reset) begin
      enq_valid <= 1'b0;
      enq_error <= 1'b0;
    end else begin
      enq_valid <= record_valid[LAST];
      enq_error <= cell_error;
    end
  end

  // The data register loads every cycle, zero when no cell is due. A local
  // gate here would add clock delay that the partition's own flops do not see.
  always_ff @(posedge port_clk) begin
    enq_data <= selected_data;
    out_side <= selected_side;
    out_sop <= record_sop[LAST];
    out_eop <= record_eop[LAST];
  end

  // port, start and end of packet come from the grant record
  assign enq_side = {out_side[18:3], out_eop, out_sop, out_side[2:0], 3'(PORT)};

endmodule
