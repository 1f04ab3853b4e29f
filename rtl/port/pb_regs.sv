// Port register slave

module pb_regs #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  input  logic                         rb_valid,
  input  logic                         rb_write,
  input  logic [9:0]                   rb_addr,
  input  logic [31:0]                  rb_wdata,
  output logic                         rb_rvalid,
  output logic [31:0]                  rb_rdata,

  output logic                         mark_enable,
  output logic [23:0]                  class_map,
  output logic [8:0]                   max_length,
  output logic [3:0][10:0]             reserve,
  output logic [1:0]                   err_inject,
  input  logic                         err_inject_used,

  output logic [NUM_CLASSES-1:0][9:0]  quantum,
  output logic [NUM_CLASSES-1:0][23:0] mark_min,
  output logic [NUM_CLASSES-1:0][23:0] mark_max,
  output logic [NUM_CLASSES-1:0][31:0] mark_slope,
  output logic [NUM_CLASSES-1:0][3:0]  admit_exponent,
  output logic [NUM_CLASSES-1:0][10:0] admit_cap,

  input  logic [NUM_CLASSES-1:0][10:0] depth,
  input  logic [10:0]                  free_cells,
  input  logic [9:0]                   free_desc,

  output logic                         telem_read,
  output logic [9:0]                   telem_addr,
  input  logic [31:0]                  telem_data
);

  // Register indices
  localparam logic [9:0] PORT_CTRL = 10'd0;
  localparam logic [9:0] CLASS_MAP = 10'd1;
  localparam logic [9:0] MAX_LENGTH = 10'd2;
  localparam logic [9:0] RESERVE = 10'd4;
  localparam logic [9:0] ERR_INJECT = 10'd8;
  localparam logic [9:0] FREE_CELLS = 10'd13;
  localparam logic [9:0] FREE_DESC = 10'd14;
  localparam logic [5:0] CLASS_BLOCK = 6'd4;

  localparam logic [3:0][10:0] RESERVE_RESET = {11'd128, 11'd64, 11'd32, 11'd0};

  localparam logic [3:0] QUANTUM = 4'd0;
  localparam logic [3:0] MARK_MIN = 4'd1;
  localparam logic [3:0] MARK_MAX = 4'd2;
  localparam logic [3:0] MARK_SLOPE = 4'd3;
  localparam logic [3:0] ADMIT = 4'd4;
  localparam logic [3:0] DEPTH = 4'd5;

  // Class c maps to queue c modulo NUM_CLASSES after reset
  function automatic logic [23:0] class_map_reset();
    logic [23:0] map;
    for (int c = 0; c < 8; c++) begin
      map[3*c +: 3] = 3'(c % NUM_CLASSES);
    end
    return map;
  endfunction

  logic [23:0] class_map_value;

  // Request stage
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rb_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_write <= rb_write;
    request_addr <= rb_addr;
    request_data <= rb_wdata;
  end

  logic write;
  logic read;
  logic class_write;

  assign write = request_valid && request_write;
  assign read = request_valid && !request_write;
  assign class_write = write && request_addr[9:4] >= CLASS_BLOCK;

  assign telem_read = read;
  assign telem_addr = request_addr;

  // Port registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mark_enable <= 1'b1;
      class_map_value <= class_map_reset();
      max_length <= 9'd287;
    end else begin
      if (write && request_addr == PORT_CTRL) begin
        mark_enable <= request_data[0];
      end
      if (write && request_addr == CLASS_MAP) begin
        class_map_value <= request_data[23:0];
      end
      if (write && request_addr == MAX_LENGTH) begin
        max_length <= request_data[8:0];
      end
    end
  end

  // Send a class beyond the last queue to the last queue
  for (genvar c = 0; c < 8; c++) begin : g_class_map
    logic [2:0] queue;

    assign queue = class_map_value[3*c +: 3];
    assign class_map[3*c +: 3] = (32'(queue) >= NUM_CLASSES) ? 3'(NUM_CLASSES - 1) : queue;
  end

  for (genvar d = 0; d < 4; d++) begin : g_reserve
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        reserve[d] <= RESERVE_RESET[d];
      end else if (write && request_addr == RESERVE + 10'(d)) begin
        reserve[d] <= request_data[10:0];
      end
    end
  end

  // A write in the cycle of use wins, since it was not used yet
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      err_inject <= 2'b00;
    end else if (write && request_addr == ERR_INJECT) begin
      err_inject <= request_data[1:0];
    end else if (err_inject_used) begin
      err_inject <= 2'b00;
    end
  end

  // Class registers
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic select;

    assign select = class_write && request_addr[9:4] == CLASS_BLOCK + 6'(c);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        quantum[c] <= 10'd8;
        mark_min[c] <= 24'h000400;
        mark_max[c] <= 24'h001000;
        mark_slope[c] <= 32'h00100000;
        admit_exponent[c] <= 4'd4;
        admit_cap[c] <= 11'd1024;
      end else if (select) begin
        case (request_addr[3:0])
          QUANTUM: quantum[c] <= request_data[9:0];
          MARK_MIN: mark_min[c] <= request_data[23:0];
          MARK_MAX: mark_max[c] <= request_data[23:0];
          MARK_SLOPE: mark_slope[c] <= request_data;
          ADMIT: begin
            admit_exponent[c] <= request_data[3:0];
            admit_cap[c] <= request_data[26:16];
          end
          default: ;
        endcase
      end
    end
  end

  // Select the class fields, then the register
  logic [2:0]  class_index;
  logic        class_present;
  logic [9:0]  class_quantum;
  logic [23:0] class_min;
  logic [23:0] class_max;
  logic [31:0] class_slope;
  logic [3:0]  class_exponent;
  logic [10:0] class_cap;
  logic [10:0] class_depth;

  assign class_index = 3'(request_addr[9:4] - CLASS_BLOCK);
  assign class_present = request_addr[9:4] >= CLASS_BLOCK && request_addr[9:4] < CLASS_BLOCK + 6'(NUM_CLASSES);

  always_comb begin
    class_quantum = '0;
    class_min = '0;
    class_max = '0;
    class_slope = '0;
    class_exponent = '0;
    class_cap = '0;
    class_depth = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (class_index == 3'(c)) begin
        class_quantum = quantum[c];
        class_min = mark_min[c];
        class_max = mark_max[c];
        class_slope = mark_slope[c];
        class_exponent = admit_exponent[c];
        class_cap = admit_cap[c];
        class_depth = depth[c];
      end
    end
  end

  logic [31:0] port_value;
  logic [31:0] class_value;
  logic [31:0] read_value;

  always_comb begin
    case (request_addr)
      PORT_CTRL: port_value = {31'b0, mark_enable};
      CLASS_MAP: port_value = {8'b0, class_map_value};
      MAX_LENGTH: port_value = {23'b0, max_length};
      RESERVE: port_value = {21'b0, reserve[0]};
      RESERVE + 10'd1: port_value = {21'b0, reserve[1]};
      RESERVE + 10'd2: port_value = {21'b0, reserve[2]};
      RESERVE + 10'd3: port_value = {21'b0, reserve[3]};
      ERR_INJECT: port_value = {30'b0, err_inject};
      FREE_CELLS: port_value = {21'b0, free_cells};
      FREE_DESC: port_value = {22'b0, free_desc};
      default: port_value = '0;
    endcase
  end

  always_comb begin
    case (request_addr[3:0])
      QUANTUM: class_value = {22'b0, class_quantum};
      MARK_MIN: class_value = {8'b0, class_min};
      MARK_MAX: class_value = {8'b0, class_max};
      MARK_SLOPE: class_value = class_slope;
      ADMIT: class_value = {5'b0, class_cap, 12'b0, class_exponent};
      DEPTH: class_value = {21'b0, class_depth};
      default: class_value = '0;
    endcase
  end

  assign read_value = class_present ? class_value : port_value;

  // Response stage
  logic [31:0] response_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rb_rvalid <= 1'b0;
      response_data <= '0;
    end else begin
      rb_rvalid <= request_valid;
      response_data <= read ? read_value : '0;
    end
  end

  // Counters answer from their own response register
  assign rb_rdata = response_data | telem_data;

endmodule
