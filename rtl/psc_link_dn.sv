// Down link of one slice

module psc_link_dn
  import psc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         deal,
  input  logic [87:0]  deal_header,
  input  logic [20:0]  deal_tile,
  output logic         free,

  output logic         ar_request,
  output logic [22:0]  ar_address,
  input  logic         ar_taken,
  input  logic         staged,

  output logic         read_request,
  output logic [5:0]   read_entry,
  output logic         read_last,
  input  logic         read_grant,
  input  logic         return_valid,
  input  logic         return_last,
  input  logic [127:0] return_data,

  output logic         write_push,
  output logic [20:0]  write_tile,
  input  logic         write_full,

  output logic         dn_valid,
  output logic         dn_last,
  output logic [127:0] dn_data,
  input  logic         dn_ready
);

  // hold two tiles, the one on the link and the next
  logic [1:0]        slot_valid_q;
  logic [1:0][87:0]  header_q;
  logic [1:0][20:0]  tile_q;
  logic              head_q;
  logic              request_q;
  logic [1:0]        burst_q;
  logic              slot_clk;
  logic              header_sent_q;

  logic [1:0]   halves_q;
  logic         half_done_q;
  logic [6:0]   available_q;
  logic [6:0]   fetched_q;
  logic [1:0]   inflight_q;

  logic         skid_valid_q;
  logic         skid_last_q;
  logic [127:0] skid_data_q;

  logic         credit;
  logic         header_push;
  logic         pop;
  logic         advance;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;

  // The region is free for the next tile once every dealt tile has requested
  // all of its bursts. The slot at the request pointer then takes the deal.
  assign free = ~slot_valid_q[request_q];

  // load a slot at each deal
  psc_clock_gate u_slot_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (deal),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    header_q[request_q] <= deal_header;
    tile_q[request_q] <= deal_tile;
  end

  // Request a burst whenever a half of the region is free. The next tile's
  // bursts follow the current tile's at once, so its reads overlap the link.
  assign ar_request = slot_valid_q[request_q] & (halves_q != '0);
  assign ar_address = {tile_q[request_q], burst_q};

  // Send the header once every beat of the previous tile has left the link
  // registers, and hand the tile address to the up link.
  assign header_push = slot_valid_q[head_q] & ~header_sent_q & (inflight_q == '0) & ~skid_valid_q & ~dn_valid & ~write_full;
  assign write_push = header_push;
  assign write_tile = tile_q[head_q];

  // Keep at most two beats between the staging read and the link output.
  always_comb begin
    case (inflight_q)
      2'd0: credit = ~(dn_valid & skid_valid_q);
      2'd1: credit = ~dn_valid & ~skid_valid_q;
      default: credit = 1'b0;
    endcase
  end

  assign read_request = header_sent_q & (available_q != '0) & credit;
  assign read_entry = fetched_q[5:0];
  assign read_last = (fetched_q == 7'd127);
  assign pop = read_grant & read_last;

  // track slots, bursts and entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      head_q <= 1'b0;
      request_q <= 1'b0;
      burst_q <= '0;
      header_sent_q <= 1'b0;
      halves_q <= 2'd2;
      half_done_q <= 1'b0;
      available_q <= '0;
      fetched_q <= '0;
      inflight_q <= '0;
    end else begin
      if (deal) begin
        slot_valid_q[request_q] <= 1'b1;
      end

      if (pop) begin
        slot_valid_q[head_q] <= 1'b0;
        head_q <= ~head_q;
      end

      if (ar_taken) begin
        burst_q <= burst_q + 2'd1;
        if (burst_q == 2'd3) begin
          request_q <= ~request_q;
        end
      end

      if (header_push) begin
        header_sent_q <= 1'b1;
      end else if (pop) begin
        header_sent_q <= 1'b0;
      end

      half_done_q <= read_grant & (fetched_q[4:0] == 5'd31);
      halves_q <= halves_q - 2'(ar_taken) + 2'(half_done_q);
      available_q <= available_q + (staged ? 7'd2 : 7'd0) - 7'(read_grant);

      if (read_grant) begin
        fetched_q <= fetched_q + 7'd1;
      end

      inflight_q <= inflight_q + 2'(read_grant) - 2'(return_valid);
    end
  end

  // drive the output and skid registers
  assign advance = ~dn_valid | dn_ready;
  assign out_load = header_push | (advance & (skid_valid_q | return_valid));
  assign skid_load = return_valid & (~advance | skid_valid_q);

  psc_clock_gate u_out_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  psc_clock_gate u_skid_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (header_push) begin
      dn_data <= {40'd0, header_q[head_q]};
    end else if (skid_valid_q) begin
      dn_data <= skid_data_q;
    end else begin
      dn_data <= return_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= return_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_last <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q <= 1'b0;
    end else begin
      if (header_push) begin
        dn_valid <= 1'b1;
        dn_last <= 1'b0;
      end else if (advance) begin
        dn_valid <= skid_valid_q | return_valid;
        dn_last <= skid_valid_q ? skid_last_q : (return_valid & return_last);
      end

      if (skid_load) begin
        skid_valid_q <= 1'b1;
        skid_last_q <= return_last;
      end else if (advance) begin
        skid_valid_q <= 1'b0;
      end
    end
  end

endmodule
