// Spoke broadcast register

module psc_spoke_bcast
  import psc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [SPOKE_W-1:0]  in_data,

  output logic                bc_valid,
  output logic                bc_first,
  output logic                bc_last,
  output logic [SPOKE_W-1:0]  bc_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
    end else begin
      bc_valid <= in_valid;
      bc_first <= in_first;
      bc_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    bc_data <= in_data;
  end

endmodule
