// Protocol checks at the block's pins

`timescale 1ns/1ps

module solent_pb_checks (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_checking,
  input  logic         reg_checking,
  input  logic         fab_valid [6],
  input  logic [5:0]   fab_req [6],
  input  logic [5:0]   fab_req_eop [6],
  input  logic [5:0]   fab_gnt [6],
  input  logic         fab_ready [6],
  input  logic         mac_valid [6],
  input  logic [255:0] mac_data [6],
  input  logic [23:0]  mac_side [6],
  input  logic [10:0]  tel_depth [6],
  input  logic         reg_req,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  input  logic [4:0]   scan_out
);

  import pb_model_pkg::*;

  // allocator state rebuilt from the pins
  int announced [6][6];
  logic [15:0] eop_bits [6][6];
  int link_lock [6];
  bit ready_before [6];
  int port_lock [6];

  // MAC framing
  bit frame_open [6];
  int frame_cells [6];
  int frame_length [6];

  int grants_checked;
  int grants_per_port;
  bit grant_eop;
  logic previous_ack;
  logic previous_req;

  initial begin
    for (int i = 0; i < 6; i++) begin
      link_lock[i] = -1;
      port_lock[i] = -1;
      ready_before[i] = 0;
      frame_open[i] = 0;
      for (int p = 0; p < 6; p++) begin
        announced[i][p] = 0;
        eop_bits[i][p] = '0;
      end
    end
    grants_checked = 0;
    previous_ack = 0;
    previous_req = 0;
  end

  // Tokens, grants and locks
  always @(posedge core_clk) begin
    if (core_checking) begin
      for (int p = 0; p < 6; p++) begin
        grants_per_port = 0;
        for (int i = 0; i < 6; i++) begin
          if (fab_gnt[i][p] === 1'b1) begin
            grants_per_port++;
          end
        end
        if (grants_per_port > 1) begin
          report_error($sformatf("port %0d granted to %0d links in one cycle", p, grants_per_port));
        end
      end

      for (int i = 0; i < 6; i++) begin
        if (!$onehot0(fab_gnt[i])) begin
          report_error($sformatf("link %0d grant %b has more than one bit", i, fab_gnt[i]));
        end
        if (fab_ready[i] !== 1'b1) begin
          if (fab_gnt[i] !== 6'd0) begin
            report_error($sformatf("link %0d grant %b while fab_ready is low", i, fab_gnt[i]));
          end
          for (int p = 0; p < 6; p++) begin
            announced[i][p] = 0;
            eop_bits[i][p] = '0;
          end
          link_lock[i] = -1;
          ready_before[i] = 0;
          continue;
        end

        for (int p = 0; p < 6; p++) begin
          if (fab_gnt[i][p] === 1'b1) begin
            grants_checked++;
            if (announced[i][p] == 0) begin
              report_error($sformatf("link %0d port %0d granted beyond the announced cells", i, p));
            end else begin
              grant_eop = eop_bits[i][p][0];
              eop_bits[i][p] = eop_bits[i][p] >> 1;
              announced[i][p]--;
              if (link_lock[i] >= 0 && link_lock[i] != p) begin
                report_error($sformatf("link %0d granted port %0d while locked to port %0d", i, p, link_lock[i]));
              end
              if (port_lock[p] >= 0 && port_lock[p] != i) begin
                report_error($sformatf("port %0d granted from link %0d while a packet from link %0d is open",
                                       p, i, port_lock[p]));
              end
              if (grant_eop) begin
                link_lock[i] = -1;
                if (port_lock[p] == i) begin
                  port_lock[p] = -1;
                end
              end else begin
                link_lock[i] = p;
                port_lock[p] = i;
              end
            end
          end
        end

        // a request counts only if ready was high at the edge before it
        for (int p = 0; p < 6; p++) begin
          if (fab_req[i][p] === 1'b1 && ready_before[i]) begin
            if (announced[i][p] >= MAX_ANNOUNCED) begin
              report_error($sformatf("fabric model announced more than %0d cells on VOQ %0d,%0d",
                                     MAX_ANNOUNCED, i, p));
            end
            eop_bits[i][p][announced[i][p]] = fab_req_eop[i][p];
            announced[i][p]++;
          end
        end
        ready_before[i] = 1;
      end

      // a lock whose link lost ready is gone
      for (int p = 0; p < 6; p++) begin
        if (port_lock[p] >= 0 && fab_ready[port_lock[p]] !== 1'b1) begin
          port_lock[p] = -1;
        end
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        link_lock[i] = -1;
        port_lock[i] = -1;
        ready_before[i] = 0;
        for (int p = 0; p < 6; p++) begin
          announced[i][p] = 0;
          eop_bits[i][p] = '0;
        end
      end
    end
  end

  // MAC framing and telemetry range
  always @(posedge core_clk) begin
    if (core_checking) begin
      for (int p = 0; p < 6; p++) begin
        if (tel_depth[p] > 11'd1024) begin
          report_error($sformatf("tel_depth%0d is %0d", p, tel_depth[p]));
        end
        if (mac_valid[p] === 1'b1) begin
          if (mac_side[p][2:0] != 3'(p)) begin
            report_error($sformatf("mac%0d_side port field is %0d", p, mac_side[p][2:0]));
          end
          if (mac_side[p][6]) begin
            if (frame_open[p]) begin
              report_error($sformatf("mac%0d start of packet inside an open frame", p));
            end
            frame_open[p] = 1;
            frame_cells[p] = 0;
            frame_length[p] = int'(mac_side[p][21:13]) + 1;
          end
          if (!frame_open[p]) begin
            report_error($sformatf("mac%0d cell outside a frame", p));
          end else begin
            frame_cells[p]++;
            if (!mac_side[p][6] && mac_side[p][21:13] != 9'd0) begin
              report_error($sformatf("mac%0d length field %0d on a cell after the start", p, mac_side[p][21:13]));
            end
            if (mac_side[p][23] && !mac_side[p][7]) begin
              report_error($sformatf("mac%0d abort without end of packet", p));
            end
            if (!mac_side[p][7] && mac_side[p][12:8] != 5'd31) begin
              report_error($sformatf("mac%0d cell before the end holds %0d bytes", p, mac_side[p][12:8] + 1));
            end
            if (mac_side[p][7]) begin
              frame_open[p] = 0;
              if (!mac_side[p][23] && frame_cells[p] != frame_length[p]) begin
                report_error($sformatf("mac%0d frame of %0d cells announced %0d", p, frame_cells[p],
                                       frame_length[p]));
              end
            end else if (frame_cells[p] >= frame_length[p]) begin
              report_error($sformatf("mac%0d frame runs past its length of %0d cells", p, frame_length[p]));
            end
          end
        end
      end
    end else begin
      for (int p = 0; p < 6; p++) begin
        frame_open[p] = 0;
      end
    end
  end

  // Known control outputs once reset has acted, and known data with its valid
  always @(posedge core_clk) begin
    if (core_checking) begin
      for (int i = 0; i < 6; i++) begin
        if ($isunknown(fab_gnt[i]) || $isunknown(fab_ready[i])) begin
          report_error($sformatf("link %0d grant or ready unknown", i));
        end
        if ($isunknown(mac_valid[i]) || (mac_valid[i] !== 1'b0 && ($isunknown(mac_side[i]) || $isunknown(mac_data[i])))) begin
          report_error($sformatf("mac%0d output unknown: valid %b side %h data %h", i, mac_valid[i], mac_side[i],
                                 mac_data[i]));
        end
        if ($isunknown(tel_depth[i])) begin
          report_error($sformatf("tel_depth%0d unknown", i));
        end
      end
      if ($isunknown(scan_out)) begin
        report_error("scan_out unknown");
      end
    end
  end

  // Four-phase handshake
  always @(posedge reg_clk) begin
    if (reg_checking) begin
      if ($isunknown(reg_ack) || (reg_ack !== 1'b0 && $isunknown(reg_rdata))) begin
        report_error($sformatf("reg_ack %b or reg_rdata %h unknown", reg_ack, reg_rdata));
      end
      if (reg_ack === 1'b1 && previous_ack !== 1'b1 && previous_req !== 1'b1) begin
        report_error("reg_ack rose without a request");
      end
      if (reg_ack !== 1'b1 && previous_ack === 1'b1 && previous_req === 1'b1) begin
        report_error("reg_ack fell while the request was still high");
      end
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
  end

endmodule
