// Frame-memory write engine

module psc_axi_writer
  import psc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [NUM_SLICES-1:0]            burst_ready,
  input  logic [NUM_SLICES-1:0][22:0]      burst_address,
  output logic [NUM_SLICES-1:0]            burst_taken,
  output logic [NUM_SLICES-1:0]            drained,

  output logic                             stage_read,
  output logic [7:0]                       stage_address,
  input  logic                             stage_return,
  input  logic [127:0]                     stage_data,

  output logic [4*NUM_SLICES-1:0]          write_pending,
  output logic [4*NUM_SLICES-1:0][20:0]    write_tile,
  output logic                             tile_done,

  output logic                             m_axi_awvalid,
  input  logic                             m_axi_awready,
  output logic [3:0]                       m_axi_awid,
  output logic [31:0]                      m_axi_awaddr,

  output logic                             m_axi_wvalid,
  input  logic                             m_axi_wready,
  output logic [255:0]                     m_axi_wdata,
  output logic                             m_axi_wlast,

  input  logic                             m_axi_bvalid,
  output logic                             m_axi_bready,
  input  logic [1:0]                       m_axi_bid,
  input  logic [1:0]                       m_axi_bresp,

  output logic                             write_error
);

  logic [NUM_SLICES-1:0] room;
  logic [1:0]   pick_index;
  logic         pick;

  logic         burst_active_q;
  logic [1:0]   burst_slice_q;
  logic         burst_half_q;
  logic [4:0]   read_index_q;
  logic         credit;
  logic         low_read;
  logic [1:0]   inflight_q;

  logic         return_high_q;
  logic [3:0]   return_beat_q;
  logic         advance;
  logic         direct;
  logic         assemble_valid_q;
  logic         assemble_last_q;
  logic [127:0] assemble_low_q;
  logic [127:0] assemble_high_q;
  logic         low_clk;
  logic         high_clk;
  logic         out_clk;
  logic         out_load;

  logic [NUM_SLICES-1:0][1:0] head_q;
  logic [NUM_SLICES-1:0][1:0] tail_q;
  logic [NUM_SLICES-1:0][2:0] outstanding_q;
  logic [4*NUM_SLICES-1:0]    closing_q;
  logic         response_q;
  logic [1:0]   response_slice_q;
  logic [1:0]   response_code_q;

  // pick a staged half, at most four bursts outstanding per slice
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_room
    assign room[slice] = ~outstanding_q[slice][2];
  end

  psc_round_robin u_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (~burst_active_q & ~m_axi_awvalid),
    .request     (burst_ready & room),
    .grant       (burst_taken),
    .grant_index (pick_index)
  );

  assign pick = |burst_taken;

  always_ff @(posedge clk) begin
    if (pick) begin
      m_axi_awid <= {2'd0, pick_index};
      m_axi_awaddr <= {burst_address[pick_index], 9'd0};
      burst_slice_q <= pick_index;
      burst_half_q <= burst_address[pick_index][0];
    end
  end

  // W beats need two staging reads each; keep at most two beats between
  // the staging read and the W output.
  always_comb begin
    case (inflight_q)
      2'd0: credit = ~(m_axi_wvalid & assemble_valid_q);
      2'd1: credit = ~m_axi_wvalid & ~assemble_valid_q;
      default: credit = 1'b0;
    endcase
  end

  assign stage_read = burst_active_q & (read_index_q[0] | credit);
  assign stage_address = {burst_slice_q, burst_half_q, read_index_q};
  assign low_read = stage_read & ~read_index_q[0];

  always_comb begin
    drained = '0;
    drained[burst_slice_q] = stage_read & (read_index_q == 5'd31);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      burst_active_q <= 1'b0;
      read_index_q <= '0;
      inflight_q <= '0;
    end else begin
      if (pick) begin
        m_axi_awvalid <= 1'b1;
      end else if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end

      if (pick) begin
        burst_active_q <= 1'b1;
      end else if (stage_read & (read_index_q == 5'd31)) begin
        burst_active_q <= 1'b0;
      end

      if (stage_read) begin
        read_index_q <= read_index_q + 5'd1;
      end

      inflight_q <= inflight_q + 2'(low_read) - 2'(stage_return & return_high_q);
    end
  end

  // Assemble beats from the two halves. The output register loads only when
  // empty, so wvalid is low in the cycle after every W transfer.
  assign advance = ~m_axi_wvalid;
  assign direct = stage_return & return_high_q & advance & ~assemble_valid_q;
  assign out_load = direct | (assemble_valid_q & advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_high_q <= 1'b0;
      return_beat_q <= '0;
      assemble_valid_q <= 1'b0;
      assemble_last_q <= 1'b0;
      m_axi_wvalid <= 1'b0;
      m_axi_wlast <= 1'b0;
    end else begin
      if (stage_return) begin
        return_high_q <= ~return_high_q;
      end

      if (stage_return & return_high_q) begin
        return_beat_q <= return_beat_q + 4'd1;
      end

      if (stage_return & return_high_q & ~direct) begin
        assemble_valid_q <= 1'b1;
        assemble_last_q <= (return_beat_q == 4'd15);
      end else if (advance) begin
        assemble_valid_q <= 1'b0;
      end

      if (out_load) begin
        m_axi_wvalid <= 1'b1;
        m_axi_wlast <= assemble_valid_q ? assemble_last_q : (return_beat_q == 4'd15);
      end else if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end
    end
  end

  psc_clock_gate u_low_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_return & ~return_high_q),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  psc_clock_gate u_high_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (stage_return & return_high_q & ~direct),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  psc_clock_gate u_out_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge low_clk) begin
    assemble_low_q <= stage_data;
  end

  always_ff @(posedge high_clk) begin
    assemble_high_q <= stage_data;
  end

  always_ff @(posedge out_clk) begin
    if (assemble_valid_q) begin
      m_axi_wdata <= {assemble_high_q, assemble_low_q};
    end else begin
      m_axi_wdata <= {stage_data, assemble_low_q};
    end
  end

  // Outstanding bursts per slice, from the pick until the B response. The
  // reader compares every entry with its next read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      response_q <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      response_q <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_slice_q <= m_axi_bid;
    response_code_q <= m_axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      outstanding_q <= '0;
      write_pending <= '0;
    end else begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        outstanding_q[slice] <= outstanding_q[slice] + 3'(burst_taken[slice]) - 3'(response_q & (response_slice_q == 2'(slice)));

        if (burst_taken[slice]) begin
          tail_q[slice] <= tail_q[slice] + 2'd1;
          write_pending[4 * slice + int'(tail_q[slice])] <= 1'b1;
        end

        if (response_q & (response_slice_q == 2'(slice))) begin
          head_q[slice] <= head_q[slice] + 2'd1;
          write_pending[4 * slice + int'(head_q[slice])] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (burst_taken[slice]) begin
        write_tile[4 * slice + int'(tail_q[slice])] <= burst_address[slice][22:2];
        closing_q[4 * slice + int'(tail_q[slice])] <= (burst_address[slice][1:0] == 2'd3);
      end
    end
  end

  // A tile is done when the last of its four bursts is answered.
  assign tile_done = response_q & closing_q[4 * int'(response_slice_q) + int'(head_q[response_slice_q])];

  assign write_error = response_q & (response_code_q != 2'b00);

endmodule
