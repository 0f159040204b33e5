// Frame-memory read engine

module psc_axi_reader
  import psc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [NUM_SLICES-1:0]            ar_request,
  input  logic                             link_waiting,
  input  logic [NUM_SLICES-1:0][22:0]      ar_address,
  output logic [NUM_SLICES-1:0]            ar_taken,
  input  logic [4*NUM_SLICES-1:0]          write_pending,
  input  logic [4*NUM_SLICES-1:0][20:0]    write_tile,

  output logic                             m_axi_arvalid,
  input  logic                             m_axi_arready,
  output logic [3:0]                       m_axi_arid,
  output logic [31:0]                      m_axi_araddr,

  input  logic                             m_axi_rvalid,
  output logic                             m_axi_rready,
  input  logic [1:0]                       m_axi_rid,
  input  logic [255:0]                     m_axi_rdata,
  input  logic [1:0]                       m_axi_rresp,
  input  logic                             m_axi_rlast,

  output logic                             stage_write,
  output logic [7:0]                       stage_address,
  output logic [127:0]                     stage_data,
  output logic [NUM_SLICES-1:0]            staged,
  output logic                             read_error
);

  logic         candidate_valid_q;
  logic [1:0]   candidate_slice_q;
  logic [22:0]  candidate_address_q;
  logic [1:0]   pick_index;
  logic         hazard;
  logic         issue;

  logic         beat;
  logic         beat_clk;
  logic [255:0] beat_data_q;
  logic [1:0]   beat_slice_q;
  logic [1:0]   beat_resp_q;
  logic         beat_last_q;
  logic         last_expected;
  logic         low_q;
  logic         high_q;
  logic [NUM_SLICES-1:0][4:0] fill_q;

  // pick a slice's next burst
  psc_round_robin u_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (~candidate_valid_q),
    .request     (ar_request),
    .grant       (ar_taken),
    .grant_index (pick_index)
  );

  always_ff @(posedge clk) begin
    if (|ar_taken) begin
      candidate_slice_q <= pick_index;
      candidate_address_q <= ar_address[pick_index];
    end
  end

  // Hold a read while any write to its tile is outstanding. A write counts
  // from the cycle its AW is loaded until its B response.
  always_comb begin
    hazard = 1'b0;
    for (int entry = 0; entry < 4 * NUM_SLICES; entry++) begin
      if (write_pending[entry] & (write_tile[entry] == candidate_address_q[22:2])) begin
        hazard = 1'b1;
      end
    end
  end

  assign issue = candidate_valid_q & ~hazard & (~m_axi_arvalid | m_axi_arready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      m_axi_arvalid <= 1'b0;
    end else begin
      if (|ar_taken) begin
        candidate_valid_q <= 1'b1;
      end else if (issue) begin
        candidate_valid_q <= 1'b0;
      end

      if (issue) begin
        m_axi_arvalid <= 1'b1;
      end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      m_axi_arid <= {2'd0, candidate_slice_q};
      m_axi_araddr <= {candidate_address_q, 9'd0};
    end
  end

  // Accept R at most every other cycle, since each beat takes two writes of
  // the read staging macro. While a down link waits, skip one more cycle
  // after a beat so that the link gets a staging read between two beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= ~m_axi_rready & ~(low_q & link_waiting);
    end
  end

  assign beat = m_axi_rvalid & m_axi_rready;

  psc_clock_gate u_beat_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (beat),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= m_axi_rdata;
    beat_slice_q <= m_axi_rid;
    beat_resp_q <= m_axi_rresp;
    beat_last_q <= m_axi_rlast;
  end

  // write the lower half, then the upper half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_q <= 1'b0;
      high_q <= 1'b0;
      fill_q <= '0;
    end else begin
      low_q <= beat;
      high_q <= low_q;
      if (high_q) begin
        fill_q[beat_slice_q] <= fill_q[beat_slice_q] + 5'd1;
      end
    end
  end

  assign stage_write = low_q | high_q;
  assign stage_address = {beat_slice_q, fill_q[beat_slice_q], high_q};
  assign stage_data = high_q ? beat_data_q[255:128] : beat_data_q[127:0];

  always_comb begin
    staged = '0;
    staged[beat_slice_q] = high_q;
  end

  // A beat's place in its burst is its ID's fill count, since fill_q counts
  // every beat and a burst is 16 beats. RLAST must be high on the 16th beat
  // and low on the others. A mismatch is an error like a response other
  // than OKAY, and the count still frames the burst.
  assign last_expected = fill_q[beat_slice_q][3:0] == 4'(BURST_BEATS - 1);
  assign read_error = low_q & ((beat_resp_q != 2'b00) | (beat_last_q != last_expected));

endmodule
