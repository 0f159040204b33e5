// Tile link register stage

module psc_link_stage
  import psc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic              in_last,
  input  logic [LINK_W-1:0] in_data,

  output logic              out_valid,
  input  logic              out_ready,
  output logic              out_last,
  output logic [LINK_W-1:0] out_data
);

  logic              skid_valid;
  logic              skid_last;
  logic [LINK_W-1:0] skid_data;

  // The skid entry catches the beat that was accepted in the cycle in which
  // the output stalled, so in_ready can come straight from a register.
  logic main_free;
  logic main_load;
  logic skid_load;
  assign in_ready = ~skid_valid;
  assign main_free = ~out_valid | out_ready;
  assign main_load = main_free & (skid_valid | in_valid);
  assign skid_load = ~main_free & ~skid_valid & in_valid;

  // entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= ~main_free | skid_valid | in_valid;
      skid_valid <= ~main_free & (skid_valid | in_valid);
    end
  end

  // gate the entry clocks
  logic main_clk;
  logic skid_clk;

  psc_clock_gate u_main_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  psc_clock_gate u_skid_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  // entry data
  always_ff @(posedge main_clk) begin
    out_last <= skid_valid ? skid_last : in_last;
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_last <= in_last;
    skid_data <= in_data;
  end

endmodule
