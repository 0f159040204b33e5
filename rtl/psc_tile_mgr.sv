// Tile manager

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

endmodule
