// Egress packet buffer, six ports

module solent_pb (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         fab0_valid,
  input  logic [255:0] fab0_data,
  input  logic [23:0]  fab0_side,
  input  logic [5:0]   fab0_req,
  input  logic [5:0]   fab0_req_eop,
  output logic [5:0]   fab0_gnt,
  output logic         fab0_ready,

  input  logic         fab1_valid,
  input  logic [255:0] fab1_data,
  input  logic [23:0]  fab1_side,
  input  logic [5:0]   fab1_req,
  input  logic [5:0]   fab1_req_eop,
  output logic [5:0]   fab1_gnt,
  output logic         fab1_ready,

  input  logic         fab2_valid,
  input  logic [255:0] fab2_data,
  input  logic [23:0]  fab2_side,
  input  logic [5:0]   fab2_req,
  input  logic [5:0]   fab2_req_eop,
  output logic [5:0]   fab2_gnt,
  output logic         fab2_ready,

  input  logic         fab3_valid,
  input  logic [255:0] fab3_data,
  input  logic [23:0]  fab3_side,
  input  logic [5:0]   fab3_req,
  input  logic [5:0]   fab3_req_eop,
  output logic [5:0]   fab3_gnt,
  output logic         fab3_ready,

  input  logic         fab4_valid,
  input  logic [255:0] fab4_data,
  input  logic [23:0]  fab4_side,
  input  logic [5:0]   fab4_req,
  input  logic [5:0]   fab4_req_eop,
  output logic [5:0]   fab4_gnt,
  output logic         fab4_ready,

  input  logic         fab5_valid,
  input  logic [255:0] fab5_data,
  input  logic [23:0]  fab5_side,
  input  logic [5:0]   fab5_req,
  input  logic [5:0]   fab5_req_eop,
  output logic [5:0]   fab5_gnt,
  output logic         fab5_ready,

  output logic         mac0_valid,
  output logic [255:0] mac0_data,
  output logic [23:0]  mac0_side,
  input  logic         mac0_ready,
  input  logic [7:0]   mac0_pause,

  output logic         mac1_valid,
  output logic [255:0] mac1_data,
  output logic [23:0]  mac1_side,
  input  logic         mac1_ready,
  input  logic [7:0]   mac1_pause,

  output logic         mac2_valid,
  output logic [255:0] mac2_data,
  output logic [23:0]  mac2_side,
  input  logic         mac2_ready,
  input  logic [7:0]   mac2_pause,

  output logic         mac3_valid,
  output logic [255:0] mac3_data,
  output logic [23:0]  mac3_side,
  input  logic         mac3_ready,
  input  logic [7:0]   mac3_pause,

  output logic         mac4_valid,
  output logic [255:0] mac4_data,
  output logic [23:0]  mac4_side,
  input  logic         mac4_ready,
  input  logic [7:0]   mac4_pause,

  output logic         mac5_valid,
  output logic [255:0] mac5_data,
  output logic [23:0]  mac5_side,
  input  logic         mac5_ready,
  input  logic [7:0]   mac5_pause,

  output logic [10:0]  tel_depth0,
  output logic [10:0]  tel_depth1,
  output logic [10:0]  tel_depth2,
  output logic [10:0]  tel_depth3,
  output logic [10:0]  tel_depth4,
  output logic [10:0]  tel_depth5,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int FAB_LATENCY = 4;
  localparam int READY_DELAY = 16;
  localparam int RB_LATENCY = 2;
  localparam int RB_REQUEST_STAGES = 5;
  localparam int RB_RESPONSE_STAGES = 6;

  // Eight cycles from the grant register to the partition pins, and four for
  // tel_busy to come back to the gate.
  localparam int HOLD_MINIMUM = 12;

  logic         reset_west;
  logic         reset_centre;
  logic [5:0]   reset_link;
  logic [5:0]   reset_port;
  logic [5:0]   port_rst_n;
  logic         reset_pending;
  logic         reg_reset;

  logic         fab_ready_in;
  logic [35:0]  link_request;
  logic [35:0]  link_request_eop;
  logic [35:0]  grant;
  logic [35:0]  port_grant;
  logic [5:0]   link_sop;
  logic [5:0]   link_eop;
  logic [5:0]   port_sop;
  logic [5:0]   port_eop;

  logic [5:0]   cell_granted;
  logic [5:0]   cell_ok;
  logic [1535:0] cell_data;
  logic [113:0] cell_side;
  logic [5:0]   ungranted;
  logic [5:0]   centre_ok;
  logic [1535:0] centre_data;
  logic [113:0] centre_side;

  logic [5:0]   port_clk;
  logic [5:0]   gate_open;
  logic [5:0]   grant_pending;
  logic [5:0]   framing_error;
  logic [5:0]   wake_centre;
  logic [5:0]   wake_ready;
  logic [5:0]   busy_centre;
  logic [5:0]   gate_force_centre;
  logic [7:0]   gate_tail_centre;

  logic [23:0]  port_scan_out;

  logic [5:0]   enq_valid;
  logic [5:0]   enq_error;
  logic [1535:0] enq_data;
  logic [143:0] enq_side;
  logic [5:0]   rb_valid;
  logic [5:0]   rb_write;
  logic [59:0]  rb_addr;
  logic [191:0] rb_wdata;
  logic [5:0]   rb_rvalid;
  logic [191:0] rb_rdata;
  logic [143:0] ts_now;
  logic [65:0]  port_depth;
  logic [5:0]   tel_busy;
  logic [65:0]  tel_depth;

  logic [31:0]  time_now;
  logic [23:0]  ts_west;
  logic [23:0]  ts_east;
  logic [31:0]  time_west;
  logic [5:0]   gate_open_west;
  logic [5:0]   wake_ready_west;
  logic [11:0]  event_west;

  logic         front_request;
  logic         hold_write;
  logic [15:2]  hold_addr;
  logic [31:0]  hold_wdata;
  logic         core_ack;
  logic         core_busy;
  logic [31:0]  core_rdata;
  logic [5:0]   gate_force;
  logic [7:0]   gate_tail;
  logic [5:0]   wake;
  logic [5:0]   rb_select;
  logic         master_write;
  logic [9:0]   master_addr;
  logic [31:0]  master_wdata;
  logic         master_rvalid;
  logic [31:0]  master_rdata;

  // resets
  pbt_rst u_rst (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reset_west    (reset_west),
    .reset_centre  (reset_centre),
    .reset_link    (reset_link),
    .reset_port    (reset_port),
    .port_rst_n    (port_rst_n),
    .reset_pending (reset_pending),
    .reg_reset     (reg_reset)
  );

  // fabric link 0
  pbt_fab_in #(
    .FAB_LATENCY (FAB_LATENCY)
  ) u_fab_in0 (
    .clk          (core_clk),
    .reset        (reset_link[0]),
    .scan_en      (scan_en),
    .fab_valid    (fab0_valid),
    .fab_data     (fab0_data),
    .fab_side     (fab0_side),
    .fab_req      (fab0_req),
    .fab_req_eop  (fab0_req_eop),
    .fab_gnt      (fab0_gnt),
    .fab_ready    (fab0_ready),
    .ready_in     (fab_ready_in),
    .req_out      (link_request[5:0]),
    .req_eop_out  (link_request_eop[5:0]),
    .gnt_in       (grant[5:0]),
    .gnt_sop_in   (link_sop[0]),
    .gnt_eop_in   (link_eop[0]),
    .cell_granted (cell_granted[0]),
    .cell_ok      (cell_ok[0]),
    .cell_data    (cell_data[255:0]),
    .cell_side    (cell_side[18:0]),
    .ungranted    (ungranted[0])
  );

  // fabric link 1
  pbt_fab_in #(
    .FAB_LATENCY (FAB_LATENCY)
  ) u_fab_in1 (
    .clk          (core_clk),
    .reset        (reset_link[1]),
    .scan_en      (scan_en),
    .fab_valid    (fab1_valid),
    .fab_data     (fab1_data),
    .fab_side     (fab1_side),
    .fab_req      (fab1_req),
    .fab_req_eop  (fab1_req_eop),
    .fab_gnt      (fab1_gnt),
    .fab_ready    (fab1_ready),
    .ready_in     (fab_ready_in),
    .req_out      (link_request[11:6]),
    .req_eop_out  (link_request_eop[11:6]),
    .gnt_in       (grant[11:6]),
    .gnt_sop_in   (link_sop[1]),
    .gnt_eop_in   (link_eop[1]),
    .cell_granted (cell_granted[1]),
    .cell_ok      (cell_ok[1]),
    .cell_data    (cell_data[511:256]),
    .cell_side    (cell_side[37:19]),
    .ungranted    (ungranted[1])
  );

  // fabric link 2
  pbt_fab_in #(
    .FAB_LATENCY (FAB_LATENCY)
  ) u_fab_in2 (
    .clk          (core_clk),
    .reset        (reset_link[2]),
    .scan_en      (scan_en),
    .fab_valid    (fab2_valid),
    .fab_data     (fab2_data),
    .fab_side     (fab2_side),
    .fab_req      (fab2_req),
    .fab_req_eop  (fab2_req_eop),
    .fab_gnt      (fab2_gnt),
    .fab_ready    (fab2_ready),
    .ready_in     (fab_ready_in),
    .req_out      (link_request[17:12]),
    .req_eop_out  (link_request_eop[17:12]),
    .gnt_in       (grant[17:12]),
    .gnt_sop_in   (link_sop[2]),
    .gnt_eop_in   (link_eop[2]),
    .cell_granted (cell_granted[2]),
    .cell_ok      (cell_ok[2]),
    .cell_data    (cell_data[767:512]),
    .cell_side    (cell_side[56:38]),
    .ungranted    (ungranted[2])
  );

  // fabric link 3
  pbt_fab_in #(
    .FAB_LATENCY (FAB_LATENCY)
  ) u_fab_in3 (
    .clk          (core_clk),
    .reset        (reset_link[3]),
    .scan_en      (scan_en),
    .fab_valid    (fab3_valid),
    .fab_data     (fab3_data),
    .fab_side     (fab3_side),
    .fab_req      (fab3_req),
    .fab_req_eop  (fab3_req_eop),
    .fab_gnt      (fab3_gnt),
    .fab_ready    (fab3_ready),
    .ready_in     (fab_ready_in),
    .req_out      (link_request[23:18]),
    .req_eop_out  (link_request_eop[23:18]),
    .gnt_in       (grant[23:18]),
    .gnt_sop_in   (link_sop[3]),
    .gnt_eop_in   (link_eop[3]),
    .cell_granted (cell_granted[3]),
    .cell_ok      (cell_ok[3]),
    .cell_data    (cell_data[1023:768]),
    .cell_side    (cell_side[75:57]),
    .ungranted    (ungranted[3])
  );

  // fabric link 4
  pbt_fab_in #(
    .FAB_LATENCY (FAB_LATENCY)
  ) u_fab_in4 (
    .clk          (core_clk),
    .reset        (reset_link[4]),
    .scan_en      (scan_en),
    .fab_valid    (fab4_valid),
    .fab_data     (fab4_data),
    .fab_side     (fab4_side),
    .fab_req      (fab4_req),
    .fab_req_eop  (fab4_req_eop),
    .fab_gnt      (fab4_gnt),
    .fab_ready    (fab4_ready),
    .ready_in     (fab_ready_in),
    .req_out      (link_request[29:24]),
    .req_eop_out  (link_request_eop[29:24]),
    .gnt_in       (grant[29:24]),
    .gnt_sop_in   (link_sop[4]),
    .gnt_eop_in   (link_eop[4]),
    .cell_granted (cell_granted[4]),
    .cell_ok      (cell_ok[4]),
    .cell_data    (cell_data[1279:1024]),
    .cell_side    (cell_side[94:76]),
    .ungranted    (ungranted[4])
  );

  // fabric link 5
  pbt_fab_in #(
    .FAB_LATENCY (FAB_LATENCY)
  ) u_fab_in5 (
    .clk          (core_clk),
    .reset        (reset_link[5]),
    .scan_en      (scan_en),
    .fab_valid    (fab5_valid),
    .fab_data     (fab5_data),
    .fab_side     (fab5_side),
    .fab_req      (fab5_req),
    .fab_req_eop  (fab5_req_eop),
    .fab_gnt      (fab5_gnt),
    .fab_ready    (fab5_ready),
    .ready_in     (fab_ready_in),
    .req_out      (link_request[35:30]),
    .req_eop_out  (link_request_eop[35:30]),
    .gnt_in       (grant[35:30]),
    .gnt_sop_in   (link_sop[5]),
    .gnt_eop_in   (link_eop[5]),
    .cell_granted (cell_granted[5]),
    .cell_ok      (cell_ok[5]),
    .cell_data    (cell_data[1535:1280]),
    .cell_side    (cell_side[113:95]),
    .ungranted    (ungranted[5])
  );

  // allocator
  pbt_alloc #(
    .READY_DELAY (READY_DELAY)
  ) u_alloc (
    .clk              (core_clk),
    .reset            (reset_centre),
    .link_request     (link_request),
    .link_request_eop (link_request_eop),
    .ready            (fab_ready_in),
    .grant            (grant),
    .link_sop         (link_sop),
    .link_eop         (link_eop),
    .port_sop         (port_sop),
    .port_eop         (port_eop)
  );

  // grants by port, one bit per link
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      for (int i = 0; i < 6; i++) begin
        port_grant[6*p+i] = grant[6*i+p];
      end
    end
  end

  // crossbar
  for (genvar i = 0; i < 6; i++) begin : g_link
    pbt_xbar_centre u_xbar_centre (
      .clk          (core_clk),
      .reset        (reset_centre),
      .scan_en      (scan_en),
      .cell_granted (cell_granted[i]),
      .cell_ok      (cell_ok[i]),
      .cell_data    (cell_data[256*i +: 256]),
      .cell_side    (cell_side[19*i +: 19]),
      .centre_ok    (centre_ok[i]),
      .centre_data  (centre_data[256*i +: 256]),
      .centre_side  (centre_side[19*i +: 19])
    );
  end

  for (genvar p = 0; p < 6; p++) begin : g_port
    pbt_xbar_out #(
      .PORT         (p),
      .RECORD_DELAY (FAB_LATENCY + 3)
    ) u_xbar_out (
      .clk           (core_clk),
      .port_clk      (port_clk[p]),
      .reset         (reset_port[p]),
      .grant_link    (port_grant[6*p +: 6]),
      .grant_sop     (port_sop[p]),
      .grant_eop     (port_eop[p]),
      .centre_ok     (centre_ok),
      .centre_data   (centre_data),
      .centre_side   (centre_side),
      .grant_pending (grant_pending[p]),
      .framing_error (framing_error[p]),
      .enq_valid     (enq_valid[p]),
      .enq_error     (enq_error[p]),
      .enq_data      (enq_data[256*p +: 256]),
      .enq_side      (enq_side[24*p +: 24])
    );

    // root clock gate
    pbt_gate_ctrl #(
      .HOLD_MINIMUM (HOLD_MINIMUM)
    ) u_gate_ctrl (
      .clk            (core_clk),
      .reset          (reset_port[p]),
      .scan_en        (scan_en),
      .reset_pending  (reset_pending),
      .grant_pending  (grant_pending[p]),
      .access_pending (wake_centre[p]),
      .busy           (busy_centre[p]),
      .force_open     (gate_force_centre[p]),
      .tail           (gate_tail_centre),
      .gated_clk      (port_clk[p]),
      .open           (gate_open[p]),
      .access_ready   (wake_ready[p])
    );

    // timestamp to the partition
    pbt_pipe #(
      .WIDTH (24),
      .DEPTH (1)
    ) u_ts_boundary (
      .clk      (port_clk[p]),
      .reset    (reset_port[p]),
      .data_in  (p < 3 ? ts_west : ts_east),
      .data_out (ts_now[24*p +: 24])
    );
  end

  // nanosecond counter
  pbt_tstamp u_tstamp (
    .clk      (core_clk),
    .reset    (reset_centre),
    .time_now (time_now)
  );

  // Strip stages that carry only reset registers have no reset of their own.
  // They are flushed while the core reset is held, and so need no reset wire
  // from a distant leaf.

  // timestamp halfway to the west and east partitions
  pbt_pipe #(
    .WIDTH (24),
    .DEPTH (1)
  ) u_ts_west (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (time_now[27:4]),
    .data_out (ts_west)
  );

  pbt_pipe #(
    .WIDTH (24),
    .DEPTH (1)
  ) u_ts_east (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (time_now[27:4]),
    .data_out (ts_east)
  );

  // tel_busy near each partition, then at the centre
  pbt_pipe #(
    .WIDTH (6),
    .DEPTH (2)
  ) u_busy_return (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (tel_busy),
    .data_out (busy_centre)
  );

  // port depth to the west pins
  pbt_telem_out u_telem_out (
    .clk        (core_clk),
    .port_clk   (port_clk),
    .port_reset (reset_port),
    .reset      (reset_west),
    .port_depth (port_depth),
    .tel_depth  (tel_depth)
  );

  assign tel_depth0 = tel_depth[10:0];
  assign tel_depth1 = tel_depth[21:11];
  assign tel_depth2 = tel_depth[32:22];
  assign tel_depth3 = tel_depth[43:33];
  assign tel_depth4 = tel_depth[54:44];
  assign tel_depth5 = tel_depth[65:55];

  // register port
  pbt_reg_front u_reg_front (
    .reg_clk    (reg_clk),
    .reset      (reg_reset),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (front_request),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata)
  );

  pbt_reg_core #(
    .RB_LATENCY      (RB_LATENCY),
    .REQUEST_STAGES  (RB_REQUEST_STAGES),
    .RESPONSE_STAGES (RB_RESPONSE_STAGES)
  ) u_reg_core (
    .clk             (core_clk),
    .reset           (reset_west),
    .request         (front_request),
    .hold_write      (hold_write),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .ack             (core_ack),
    .busy            (core_busy),
    .rdata           (core_rdata),
    .gate_force      (gate_force),
    .gate_tail       (gate_tail),
    .gate_open       (gate_open_west),
    .time_now        (time_west),
    .ungranted_event (event_west[5:0]),
    .framing_event   (event_west[11:6]),
    .wake            (wake),
    .wake_ready      (wake_ready_west),
    .rb_select       (rb_select),
    .rb_write        (master_write),
    .rb_addr         (master_addr),
    .rb_wdata        (master_wdata),
    .rb_rvalid       (master_rvalid),
    .rb_rdata        (master_rdata)
  );

  // strip stages between the west end and the centre
  pbt_pipe #(
    .WIDTH (20),
    .DEPTH (3)
  ) u_gate_config (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  ({wake, gate_tail, gate_force}),
    .data_out ({wake_centre, gate_tail_centre, gate_force_centre})
  );

  pbt_pipe #(
    .WIDTH (44),
    .DEPTH (3)
  ) u_gate_status (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  ({wake_ready, gate_open, time_now}),
    .data_out ({wake_ready_west, gate_open_west, time_west})
  );

  // events from as far as the east end
  pbt_pipe #(
    .WIDTH (12),
    .DEPTH (3)
  ) u_event_return (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  ({framing_error, ungranted}),
    .data_out (event_west)
  );

  // register bus to the partitions and back
  pbt_rb_fanout u_rb_fanout (
    .clk        (core_clk),
    .port_clk   (port_clk),
    .port_reset (reset_port),
    .select     (rb_select),
    .write      (master_write),
    .addr       (master_addr),
    .wdata      (master_wdata),
    .rb_valid   (rb_valid),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata)
  );

  pbt_rb_merge u_rb_merge (
    .clk         (core_clk),
    .port_clk    (port_clk),
    .port_reset  (reset_port),
    .port_rvalid (rb_rvalid),
    .port_rdata  (rb_rdata),
    .rvalid      (master_rvalid),
    .rdata       (master_rdata)
  );

  // port partition 0
  pb_port u_port0 (
    .core_clk   (port_clk[0]),
    .core_rst_n (port_rst_n[0]),
    .enq_valid  (enq_valid[0]),
    .enq_error  (enq_error[0]),
    .enq_data   (enq_data[255:0]),
    .enq_side   (enq_side[23:0]),
    .mac_valid  (mac0_valid),
    .mac_data   (mac0_data),
    .mac_side   (mac0_side),
    .mac_ready  (mac0_ready),
    .mac_pause  (mac0_pause),
    .rb_valid   (rb_valid[0]),
    .rb_write   (rb_write[0]),
    .rb_addr    (rb_addr[9:0]),
    .rb_wdata   (rb_wdata[31:0]),
    .rb_rvalid  (rb_rvalid[0]),
    .rb_rdata   (rb_rdata[31:0]),
    .ts_now     (ts_now[23:0]),
    .tel_depth  (port_depth[10:0]),
    .tel_busy   (tel_busy[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (port_scan_out[3:0])
  );

  // port partition 1
  pb_port u_port1 (
    .core_clk   (port_clk[1]),
    .core_rst_n (port_rst_n[1]),
    .enq_valid  (enq_valid[1]),
    .enq_error  (enq_error[1]),
    .enq_data   (enq_data[511:256]),
    .enq_side   (enq_side[47:24]),
    .mac_valid  (mac1_valid),
    .mac_data   (mac1_data),
    .mac_side   (mac1_side),
    .mac_ready  (mac1_ready),
    .mac_pause  (mac1_pause),
    .rb_valid   (rb_valid[1]),
    .rb_write   (rb_write[1]),
    .rb_addr    (rb_addr[19:10]),
    .rb_wdata   (rb_wdata[63:32]),
    .rb_rvalid  (rb_rvalid[1]),
    .rb_rdata   (rb_rdata[63:32]),
    .ts_now     (ts_now[47:24]),
    .tel_depth  (port_depth[21:11]),
    .tel_busy   (tel_busy[1]),
    .scan_en    (scan_en),
    .scan_in    (port_scan_out[3:0]),
    .scan_out   (port_scan_out[7:4])
  );

  // port partition 2
  pb_port u_port2 (
    .core_clk   (port_clk[2]),
    .core_rst_n (port_rst_n[2]),
    .enq_valid  (enq_valid[2]),
    .enq_error  (enq_error[2]),
    .enq_data   (enq_data[767:512]),
    .enq_side   (enq_side[71:48]),
    .mac_valid  (mac2_valid),
    .mac_data   (mac2_data),
    .mac_side   (mac2_side),
    .mac_ready  (mac2_ready),
    .mac_pause  (mac2_pause),
    .rb_valid   (rb_valid[2]),
    .rb_write   (rb_write[2]),
    .rb_addr    (rb_addr[29:20]),
    .rb_wdata   (rb_wdata[95:64]),
    .rb_rvalid  (rb_rvalid[2]),
    .rb_rdata   (rb_rdata[95:64]),
    .ts_now     (ts_now[71:48]),
    .tel_depth  (port_depth[32:22]),
    .tel_busy   (tel_busy[2]),
    .scan_en    (scan_en),
    .scan_in    (port_scan_out[7:4]),
    .scan_out   (port_scan_out[11:8])
  );

  // port partition 3
  pb_port u_port3 (
    .core_clk   (port_clk[3]),
    .core_rst_n (port_rst_n[3]),
    .enq_valid  (enq_valid[3]),
    .enq_error  (enq_error[3]),
    .enq_data   (enq_data[1023:768]),
    .enq_side   (enq_side[95:72]),
    .mac_valid  (mac3_valid),
    .mac_data   (mac3_data),
    .mac_side   (mac3_side),
    .mac_ready  (mac3_ready),
    .mac_pause  (mac3_pause),
    .rb_valid   (rb_valid[3]),
    .rb_write   (rb_write[3]),
    .rb_addr    (rb_addr[39:30]),
    .rb_wdata   (rb_wdata[127:96]),
    .rb_rvalid  (rb_rvalid[3]),
    .rb_rdata   (rb_rdata[127:96]),
    .ts_now     (ts_now[95:72]),
    .tel_depth  (port_depth[43:33]),
    .tel_busy   (tel_busy[3]),
    .scan_en    (scan_en),
    .scan_in    (port_scan_out[11:8]),
    .scan_out   (port_scan_out[15:12])
  );

  // port partition 4
  pb_port u_port4 (
    .core_clk   (port_clk[4]),
    .core_rst_n (port_rst_n[4]),
    .enq_valid  (enq_valid[4]),
    .enq_error  (enq_error[4]),
    .enq_data   (enq_data[1279:1024]),
    .enq_side   (enq_side[119:96]),
    .mac_valid  (mac4_valid),
    .mac_data   (mac4_data),
    .mac_side   (mac4_side),
    .mac_ready  (mac4_ready),
    .mac_pause  (mac4_pause),
    .rb_valid   (rb_valid[4]),
    .rb_write   (rb_write[4]),
    .rb_addr    (rb_addr[49:40]),
    .rb_wdata   (rb_wdata[159:128]),
    .rb_rvalid  (rb_rvalid[4]),
    .rb_rdata   (rb_rdata[159:128]),
    .ts_now     (ts_now[119:96]),
    .tel_depth  (port_depth[54:44]),
    .tel_busy   (tel_busy[4]),
    .scan_en    (scan_en),
    .scan_in    (port_scan_out[15:12]),
    .scan_out   (port_scan_out[19:16])
  );

  // port partition 5
  pb_port u_port5 (
    .core_clk   (port_clk[5]),
    .core_rst_n (port_rst_n[5]),
    .enq_valid  (enq_valid[5]),
    .enq_error  (enq_error[5]),
    .enq_data   (enq_data[1535:1280]),
    .enq_side   (enq_side[143:120]),
    .mac_valid  (mac5_valid),
    .mac_data   (mac5_data),
    .mac_side   (mac5_side),
    .mac_ready  (mac5_ready),
    .mac_pause  (mac5_pause),
    .rb_valid   (rb_valid[5]),
    .rb_write   (rb_write[5]),
    .rb_addr    (rb_addr[59:50]),
    .rb_wdata   (rb_wdata[191:160]),
    .rb_rvalid  (rb_rvalid[5]),
    .rb_rdata   (rb_rdata[191:160]),
    .ts_now     (ts_now[143:120]),
    .tel_depth  (port_depth[65:55]),
    .tel_busy   (tel_busy[5]),
    .scan_en    (scan_en),
    .scan_in    (port_scan_out[19:16]),
    .scan_out   (port_scan_out[23:20])
  );

  // Chain k enters partition 0 and runs through partitions 0 to 5. The layout
  // then stitches the top's own flops behind partition 5 and ends each chain
  // on scan_out.
  assign scan_out = '0;

endmodule
