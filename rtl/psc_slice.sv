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

endmodule
