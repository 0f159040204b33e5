// Tile manager

// Scan insertion connects scan_in and scan_mode. Every tile and burst has a
// fixed beat count, so up_last and the upper ID bits go unread. The read
// engine checks rlast against its beat count.
/* verilator lint_off UNUSEDSIGNAL */
module psc_tile_mgr
  import psc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // committed configuration
  input  logic         cfg_valid,
  input  logic         cfg_last,
  input  logic [2:0]   cfg_view,
  input  logic [2:0]   cfg_field,
  input  logic [31:0]  cfg_data,

  // frame tick and status
  input  logic         frame_tick,
  output logic         status_busy,
  output logic [15:0]  status_overrun,
  output logic [15:0]  status_late,
  output logic         status_axi_error,

  // slice 0 links
  output logic         s0_dn_valid,
  output logic         s0_dn_last,
  output logic [127:0] s0_dn_data,
  input  logic         s0_dn_ready,
  input  logic         s0_up_valid,
  input  logic         s0_up_last,
  input  logic [127:0] s0_up_data,
  output logic         s0_up_ready,

  // slice 1 links
  output logic         s1_dn_valid,
  output logic         s1_dn_last,
  output logic [127:0] s1_dn_data,
  input  logic         s1_dn_ready,
  input  logic         s1_up_valid,
  input  logic         s1_up_last,
  input  logic [127:0] s1_up_data,
  output logic         s1_up_ready,

  // slice 2 links
  output logic         s2_dn_valid,
  output logic         s2_dn_last,
  output logic [127:0] s2_dn_data,
  input  logic         s2_dn_ready,
  input  logic         s2_up_valid,
  input  logic         s2_up_last,
  input  logic [127:0] s2_up_data,
  output logic         s2_up_ready,

  // slice 3 links
  output logic         s3_dn_valid,
  output logic         s3_dn_last,
  output logic [127:0] s3_dn_data,
  input  logic         s3_dn_ready,
  input  logic         s3_up_valid,
  input  logic         s3_up_last,
  input  logic [127:0] s3_up_data,
  output logic         s3_up_ready,

  // frame-memory write address
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,

  // frame-memory write data
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,

  // frame-memory write response
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // frame-memory read address
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,

  // frame-memory read data
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
);
/* verilator lint_on UNUSEDSIGNAL */

  logic reset_n_q;

  logic                            load;
  logic [15:0]                     next_pace;
  logic [NUM_VIEWS-1:0]            work_enable;
  logic [NUM_VIEWS-1:0][13:0]      work_origin_x;
  logic [NUM_VIEWS-1:0][13:0]      work_origin_y;
  logic [NUM_VIEWS-1:0][15:0]      work_scale;
  logic [NUM_VIEWS-1:0][7:0]       work_decay;
  logic [NUM_VIEWS-1:0][20:0]      work_base;
  logic [15:0]                     work_expiry;

  logic [NUM_SLICES-1:0]           slice_free;
  logic                            deal_valid;
  logic [1:0]                      deal_slice;
  logic [87:0]                     deal_header;
  logic [20:0]                     deal_tile;

  logic [NUM_SLICES-1:0]           dn_valid;
  logic [NUM_SLICES-1:0]           dn_last;
  logic [NUM_SLICES-1:0][127:0]    dn_data;
  logic [NUM_SLICES-1:0]           dn_ready;
  logic [NUM_SLICES-1:0]           up_valid;
  logic [NUM_SLICES-1:0][127:0]    up_data;
  logic [NUM_SLICES-1:0]           up_ready;

  logic [NUM_SLICES-1:0]           write_push;
  logic [NUM_SLICES-1:0][20:0]     write_push_tile;
  logic [NUM_SLICES-1:0]           ar_request;
  logic [NUM_SLICES-1:0][22:0]     ar_address;
  logic [NUM_SLICES-1:0]           ar_taken;
  logic [NUM_SLICES-1:0]           staged;
  logic [NUM_SLICES-1:0]           dn_request;
  logic [NUM_SLICES-1:0][5:0]      dn_entry;
  logic [NUM_SLICES-1:0]           dn_read_last;
  logic [NUM_SLICES-1:0]           dn_grant;
  logic [NUM_SLICES-1:0]           dn_return;
  logic                            dn_return_last;
  logic [127:0]                    dn_return_data;

  logic [NUM_SLICES-1:0]           queue_full;
  logic [NUM_SLICES-1:0]           up_request;
  logic [NUM_SLICES-1:0][5:0]      up_entry;
  logic [NUM_SLICES-1:0][127:0]    up_write_data;
  logic [NUM_SLICES-1:0]           up_grant;
  logic [NUM_SLICES-1:0]           burst_ready;
  logic [NUM_SLICES-1:0][22:0]     burst_address;
  logic [NUM_SLICES-1:0]           burst_taken;
  logic [NUM_SLICES-1:0]           drained;

  logic [4*NUM_SLICES-1:0]         write_pending;
  logic [4*NUM_SLICES-1:0][20:0]   write_tile;

  logic                            r_write;
  logic [7:0]                      r_address;
  logic [127:0]                    r_data;
  logic                            w_read;
  logic [7:0]                      w_address;
  logic                            w_return;
  logic [127:0]                    w_return_data;
  logic                            read_error;
  logic                            write_error;
  logic                            tile_done;

  // register the reset at the pin
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign scan_out = '0;

  // hold the views and run the sweep
  psc_view_regs u_view_regs (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_last      (cfg_last),
    .cfg_view      (cfg_view),
    .cfg_field     (cfg_field),
    .cfg_data      (cfg_data),
    .load          (load),
    .next_pace     (next_pace),
    .work_enable   (work_enable),
    .work_origin_x (work_origin_x),
    .work_origin_y (work_origin_y),
    .work_scale    (work_scale),
    .work_decay    (work_decay),
    .work_base     (work_base),
    .work_expiry   (work_expiry)
  );

  psc_tile_sched u_tile_sched (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .frame_tick     (frame_tick),
    .load           (load),
    .next_pace      (next_pace),
    .work_enable    (work_enable),
    .work_origin_x  (work_origin_x),
    .work_origin_y  (work_origin_y),
    .work_scale     (work_scale),
    .work_decay     (work_decay),
    .work_base      (work_base),
    .work_expiry    (work_expiry),
    .slice_free     (slice_free),
    .tile_done      (tile_done),
    .deal_valid     (deal_valid),
    .deal_slice     (deal_slice),
    .deal_header    (deal_header),
    .deal_tile      (deal_tile),
    .status_busy    (status_busy),
    .status_overrun (status_overrun),
    .status_late    (status_late)
  );


  // map the slice link ports
  assign s0_dn_valid = dn_valid[0];
  assign s0_dn_last = dn_last[0];
  assign s0_dn_data = dn_data[0];
  assign dn_ready[0] = s0_dn_ready;
  assign up_valid[0] = s0_up_valid;
  assign up_data[0] = s0_up_data;
  assign s0_up_ready = up_ready[0];

  assign s1_dn_valid = dn_valid[1];
  assign s1_dn_last = dn_last[1];
  assign s1_dn_data = dn_data[1];
  assign dn_ready[1] = s1_dn_ready;
  assign up_valid[1] = s1_up_valid;
  assign up_data[1] = s1_up_data;
  assign s1_up_ready = up_ready[1];

  assign s2_dn_valid = dn_valid[2];
  assign s2_dn_last = dn_last[2];
  assign s2_dn_data = dn_data[2];
  assign dn_ready[2] = s2_dn_ready;
  assign up_valid[2] = s2_up_valid;
  assign up_data[2] = s2_up_data;
  assign s2_up_ready = up_ready[2];

  assign s3_dn_valid = dn_valid[3];
  assign s3_dn_last = dn_last[3];
  assign s3_dn_data = dn_data[3];
  assign dn_ready[3] = s3_dn_ready;
  assign up_valid[3] = s3_up_valid;
  assign up_data[3] = s3_up_data;
  assign s3_up_ready = up_ready[3];

  // build one down and one up link per slice
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    logic deal;

    assign deal = deal_valid & (deal_slice == 2'(slice));

    psc_link_dn u_link_dn (
      .clk          (clk),
      .rst_n        (reset_n_q),
      .scan_en      (scan_en),
      .deal         (deal),
      .deal_header  (deal_header),
      .deal_tile    (deal_tile),
      .free         (slice_free[slice]),
      .ar_request   (ar_request[slice]),
      .ar_address   (ar_address[slice]),
      .ar_taken     (ar_taken[slice]),
      .staged       (staged[slice]),
      .read_request (dn_request[slice]),
      .read_entry   (dn_entry[slice]),
      .read_last    (dn_read_last[slice]),
      .read_grant   (dn_grant[slice]),
      .return_valid (dn_return[slice]),
      .return_last  (dn_return_last),
      .return_data  (dn_return_data),
      .write_push   (write_push[slice]),
      .write_tile   (write_push_tile[slice]),
      .write_full   (queue_full[slice]),
      .dn_valid     (dn_valid[slice]),
      .dn_last      (dn_last[slice]),
      .dn_data      (dn_data[slice]),
      .dn_ready     (dn_ready[slice])
    );

    psc_link_up u_link_up (
      .clk           (clk),
      .rst_n         (reset_n_q),
      .scan_en       (scan_en),
      .push          (write_push[slice]),
      .push_tile     (write_push_tile[slice]),
      .queue_full    (queue_full[slice]),
      .up_valid      (up_valid[slice]),
      .up_data       (up_data[slice]),
      .up_ready      (up_ready[slice]),
      .write_request (up_request[slice]),
      .write_entry   (up_entry[slice]),
      .write_data    (up_write_data[slice]),
      .write_grant   (up_grant[slice]),
      .burst_ready   (burst_ready[slice]),
      .burst_address (burst_address[slice]),
      .burst_taken   (burst_taken[slice]),
      .drained       (drained[slice])
    );
  end

  // stage tiles in the two macros
  psc_stage_buf u_stage_buf (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .r_write        (r_write),
    .r_address      (r_address),
    .r_data         (r_data),
    .dn_request     (dn_request),
    .dn_entry       (dn_entry),
    .dn_last        (dn_read_last),
    .dn_grant       (dn_grant),
    .dn_return      (dn_return),
    .dn_return_last (dn_return_last),
    .dn_return_data (dn_return_data),
    .w_read         (w_read),
    .w_address      (w_address),
    .up_request     (up_request),
    .up_entry       (up_entry),
    .up_data        (up_write_data),
    .up_grant       (up_grant),
    .w_return       (w_return),
    .w_return_data  (w_return_data)
  );

  // drive the frame-memory port
  psc_axi_reader u_axi_reader (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .ar_request    (ar_request),
    .link_waiting  (|dn_request),
    .ar_address    (ar_address),
    .ar_taken      (ar_taken),
    .write_pending (write_pending),
    .write_tile    (write_tile),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid[1:0]),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .stage_write   (r_write),
    .stage_address (r_address),
    .stage_data    (r_data),
    .staged        (staged),
    .read_error    (read_error)
  );

  psc_axi_writer u_axi_writer (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .burst_ready   (burst_ready),
    .burst_address (burst_address),
    .burst_taken   (burst_taken),
    .drained       (drained),
    .stage_read    (w_read),
    .stage_address (w_address),
    .stage_return  (w_return),
    .stage_data    (w_return_data),
    .write_pending (write_pending),
    .write_tile    (write_tile),
    .tile_done     (tile_done),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid[1:0]),
    .m_axi_bresp   (m_axi_bresp),
    .write_error   (write_error)
  );

  // fix the burst shape
  assign m_axi_awlen = 8'(BURST_BEATS - 1);
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wstrb = '1;
  assign m_axi_arlen = 8'(BURST_BEATS - 1);
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;

  // Keep a non-OKAY response or a misplaced RLAST until reset.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      status_axi_error <= 1'b0;
    end else if (read_error | write_error) begin
      status_axi_error <= 1'b1;
    end
  end

endmodule
