// Scan converter slice

module psc_slice
  import psc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // spoke broadcast
  input  logic         bc_valid,
  input  logic         bc_first,
  input  logic         bc_last,
  input  logic [63:0]  bc_data,

  // tile link down
  input  logic         dn_valid,
  input  logic         dn_last,
  input  logic [127:0] dn_data,
  output logic         dn_ready,

  // tile link up
  output logic         up_valid,
  output logic         up_last,
  output logic [127:0] up_data,
  input  logic         up_ready
);

  // reset pin register
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Tie the scan outputs off because the flow stitches the chains after placement.
  // The scan data inputs and scan_mode have no use in the slice logic.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_scan;
  assign unused_scan = scan_mode | (|scan_in);
  // verilator lint_on UNUSEDSIGNAL

  // spoke writes and tags
  logic [7:0]                     spoke_write_bank;
  logic [7:0]                     spoke_write_addr;
  logic [63:0]                    spoke_write_data;
  logic                           announce_valid;
  logic [2:0]                     announce_bank;
  logic [WINDOW_SLOTS-1:0][6:0]   tag_azimuth;
  logic [WINDOW_SLOTS-1:0]        tag_complete;
  logic                           expiry_load;
  logic [15:0]                    expiry_value;

  psc_bank_writer u_bank_writer (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .bc_valid       (bc_valid),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_data        (bc_data),
    .expiry_load    (expiry_load),
    .expiry_value   (expiry_value),
    .write_bank     (spoke_write_bank),
    .write_addr     (spoke_write_addr),
    .write_data     (spoke_write_data),
    .announce_valid (announce_valid),
    .announce_bank  (announce_bank),
    .tag_azimuth    (tag_azimuth),
    .tag_complete   (tag_complete)
  );

  // line banks, where a spoke write always wins
  logic [7:0]                     read_req;
  logic [7:0][7:0]                read_addr;
  logic [7:0][63:0]               read_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_line
    logic unused_rvalid;

    psc_line_bank u_bank (
      .clk    (clk),
      .rst_n  (rst_n_q),
      .req    (spoke_write_bank[bank] | read_req[bank]),
      .write  (spoke_write_bank[bank]),
      .addr   (spoke_write_bank[bank] ? spoke_write_addr : read_addr[bank]),
      .wdata  (spoke_write_data),
      .rvalid (unused_rvalid),
      .rdata  (read_data[bank])
    );
  end

  // tile buffer and links
  logic [1:0][15:0]               tile_dx;
  logic [1:0][15:0]               tile_dy;
  logic [1:0][15:0]               tile_scale;
  logic [1:0][7:0]                tile_decay;
  logic [1:0]                     side_ready;
  logic                           walk_start;
  logic                           walk_side;
  logic                           read_allow;
  logic                           read_issue;
  logic                           read_return;
  logic [63:0]                    read_word;
  logic                           write_valid;
  logic                           write_side;
  logic [7:0]                     write_addr;
  logic [63:0]                    write_data;

  psc_tile_buffer u_tile_buffer (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .dn_valid     (dn_valid),
    .dn_last      (dn_last),
    .dn_data      (dn_data),
    .dn_ready     (dn_ready),
    .up_valid     (up_valid),
    .up_last      (up_last),
    .up_data      (up_data),
    .up_ready     (up_ready),
    .tile_dx      (tile_dx),
    .tile_dy      (tile_dy),
    .tile_scale   (tile_scale),
    .tile_decay   (tile_decay),
    .expiry_load  (expiry_load),
    .expiry_value (expiry_value),
    .side_ready   (side_ready),
    .walk_start   (walk_start),
    .walk_side    (walk_side),
    .read_allow   (read_allow),
    .read_issue   (read_issue),
    .read_return  (read_return),
    .read_word    (read_word),
    .write_valid  (write_valid),
    .write_side   (write_side),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // walk and seed points
  logic                           advance;
  logic                           point_valid;
  logic signed [15:0]             point_dx;
  logic signed [15:0]             point_dy;
  logic                           point_side;
  logic                           point_exact;
  logic                           point_first;

  psc_tile_walker u_tile_walker (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .side_ready  (side_ready),
    .tile_dx     (tile_dx),
    .tile_dy     (tile_dy),
    .walk_start  (walk_start),
    .walk_side   (walk_side),
    .advance     (advance),
    .point_valid (point_valid),
    .point_dx    (point_dx),
    .point_dy    (point_dy),
    .point_side  (point_side),
    .point_exact (point_exact),
    .point_first (point_first)
  );

  logic                           seed_valid;
  logic [POLAR_W-1:0]             seed_range;
  logic [POLAR_W-1:0]             seed_bearing;
  logic                           seed_exact;
  logic                           seed_first;
  logic                           seed_pop;

  psc_row_seed u_row_seed (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .point_valid  (point_valid),
    .point_dx     (point_dx),
    .point_dy     (point_dy),
    .point_side   (point_side),
    .point_exact  (point_exact),
    .point_first  (point_first),
    .advance      (advance),
    .scale        (tile_scale),
    .seed_valid   (seed_valid),
    .seed_range   (seed_range),
    .seed_bearing (seed_bearing),
    .seed_exact   (seed_exact),
    .seed_first   (seed_first),
    .seed_pop     (seed_pop)
  );

  // pixels between seeds
  logic                                 segment_valid;
  logic [SEED_STEP-1:0][POLAR_W-1:0]    segment_range;
  logic [SEED_STEP-1:0][POLAR_W-1:0]    segment_bearing;
  logic                                 segment_taken;

  psc_polar_step u_polar_step (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .seed_valid      (seed_valid),
    .seed_range      (seed_range),
    .seed_bearing    (seed_bearing),
    .seed_exact      (seed_exact),
    .seed_first      (seed_first),
    .seed_pop        (seed_pop),
    .segment_valid   (segment_valid),
    .segment_range   (segment_range),
    .segment_bearing (segment_bearing),
    .segment_taken   (segment_taken)
  );

  // lane groups
  logic                           group_valid;
  logic [LANES-1:0][POLAR_W-1:0]  group_range;
  logic [LANES-1:0][POLAR_W-1:0]  group_bearing;
  logic [LANES-1:0]               group_mask;
  logic [2:0]                     group_offset;
  logic                           group_leave;
  logic                           group_side;
  logic                           group_ready;

  psc_group_former u_group_former (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .segment_valid   (segment_valid),
    .segment_range   (segment_range),
    .segment_bearing (segment_bearing),
    .segment_taken   (segment_taken),
    .word_read       (read_issue),
    .group_valid     (group_valid),
    .group_range     (group_range),
    .group_bearing   (group_bearing),
    .group_mask      (group_mask),
    .group_offset    (group_offset),
    .group_leave     (group_leave),
    .group_side      (group_side),
    .group_ready     (group_ready)
  );

  // samples from the line banks
  logic                           sample_valid;
  logic [LANES-1:0][3:0][7:0]     sample_data;
  logic [LANES-1:0][3:0]          sample_range_fraction;
  logic [LANES-1:0][3:0]          sample_bearing_fraction;
  logic [LANES-1:0]               sample_inside;
  logic [LANES-1:0]               sample_mask;
  logic [2:0]                     sample_offset;
  logic                           sample_leave;
  logic                           sample_side;

  psc_fetch u_fetch (
    .clk                     (clk),
    .rst_n                   (rst_n_q),
    .scan_en                 (scan_en),
    .group_valid             (group_valid),
    .group_range             (group_range),
    .group_bearing           (group_bearing),
    .group_mask              (group_mask),
    .group_offset            (group_offset),
    .group_leave             (group_leave),
    .group_side              (group_side),
    .group_ready             (group_ready),
    .tag_azimuth             (tag_azimuth),
    .tag_complete            (tag_complete),
    .announce_valid          (announce_valid),
    .announce_bank           (announce_bank),
    .read_req                (read_req),
    .read_addr               (read_addr),
    .read_data               (read_data),
    .sample_valid            (sample_valid),
    .sample_data             (sample_data),
    .sample_range_fraction   (sample_range_fraction),
    .sample_bearing_fraction (sample_bearing_fraction),
    .sample_inside           (sample_inside),
    .sample_mask             (sample_mask),
    .sample_offset           (sample_offset),
    .sample_leave            (sample_leave),
    .sample_side             (sample_side)
  );

  // interpolation lanes
  logic [LANES-1:0][7:0]          lane_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    psc_interp u_interp (
      .clk              (clk),
      .rst_n            (rst_n_q),
      .samples          (sample_data[lane]),
      .range_fraction   (sample_range_fraction[lane]),
      .bearing_fraction (sample_bearing_fraction[lane]),
      .in_window         (sample_inside[lane]),
      .value            (lane_value[lane])
    );
  end

  // group fields alongside the two interpolation stages
  logic [1:0]                     merge_valid;
  logic [1:0][LANES-1:0]          merge_mask;
  logic [1:0][2:0]                merge_offset;
  logic [1:0]                     merge_leave;
  logic [1:0]                     merge_side;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      merge_valid <= '0;
    end else begin
      merge_valid <= {merge_valid[0], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    merge_mask <= {merge_mask[0], sample_mask};
    merge_offset <= {merge_offset[0], sample_offset};
    merge_leave <= {merge_leave[0], sample_leave};
    merge_side <= {merge_side[0], sample_side};
  end

  psc_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .group_valid  (merge_valid[1]),
    .group_value  (lane_value),
    .group_mask   (merge_mask[1]),
    .group_offset (merge_offset[1]),
    .group_leave  (merge_leave[1]),
    .group_side   (merge_side[1]),
    .decay        (tile_decay),
    .read_allow   (read_allow),
    .read_issue   (read_issue),
    .read_return  (read_return),
    .read_word    (read_word),
    .write_valid  (write_valid),
    .write_side   (write_side),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

endmodule
