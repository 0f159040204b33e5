// Tile walker

module psc_tile_walker
  import psc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // loaded tiles
  input  logic [1:0]          side_ready,
  input  logic [1:0][15:0]    tile_dx,
  input  logic [1:0][15:0]    tile_dy,
  output logic                walk_start,
  output logic                walk_side,

  // points to the seed unit
  input  logic                advance,
  output logic                point_valid,
  output logic signed [15:0]  point_dx,
  output logic signed [15:0]  point_dy,
  output logic                point_side,
  output logic                point_exact,
  output logic                point_first
);

  localparam int LAST_SEED = TILE_W / SEED_STEP;
  localparam logic signed [16:0] NEAR = 17'(EXACT_NEAR);
  localparam logic signed [16:0] NEAR_LEFT = 17'(EXACT_NEAR + SEED_STEP);

  logic               gclk;
  logic               active;
  logic               side;
  logic [4:0]         row;
  logic [4:0]         segment;
  logic [1:0]         offset;
  logic signed [16:0] base_dx;
  logic signed [16:0] row_dy;
  logic               row_exact;

  psc_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign walk_start = advance & ~active & side_ready[side];
  assign walk_side = side;

  // exact region near the origin
  logic               column_exact;
  logic               next_row_exact;
  logic signed [16:0] start_dy;
  logic               start_exact;

  assign column_exact = row_exact & (base_dx >= -NEAR_LEFT) & (base_dx <= NEAR);
  assign next_row_exact = (row_dy >= -NEAR - 17'sd1) & (row_dy < NEAR);
  assign start_dy = 17'(signed'(tile_dy[side]));
  assign start_exact = (start_dy >= -NEAR) & (start_dy <= NEAR);

  // step through seeds and exact points
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active <= 1'b0;
      side <= 1'b0;
    end else if (walk_start) begin
      active <= 1'b1;
    end else if (active & (offset == 2'd0) & (segment == 5'(LAST_SEED)) & (row == 5'(TILE_H - 1))) begin
      active <= 1'b0;
      side <= ~side;
    end
  end

  always_ff @(posedge gclk) begin
    if (walk_start) begin
      row <= '0;
      segment <= '0;
      offset <= '0;
      base_dx <= 17'(signed'(tile_dx[side]));
      row_dy <= start_dy;
      row_exact <= start_exact;
    end else if (active) begin
      if (offset != 2'd0) begin
        offset <= offset + 2'd1;
        if (offset == 2'd3) begin
          segment <= segment + 5'd1;
          base_dx <= base_dx + 17'sd4;
        end
      end else if (segment == 5'(LAST_SEED)) begin
        row <= row + 5'd1;
        segment <= '0;
        base_dx <= 17'(signed'(tile_dx[side]));
        row_dy <= row_dy + 17'sd1;
        row_exact <= next_row_exact;
      end else if (column_exact) begin
        offset <= 2'd1;
      end else begin
        segment <= segment + 5'd1;
        base_dx <= base_dx + 17'sd4;
      end
    end
  end

  // point register, the first stage of the seed pipeline
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= active;
    end
  end

  always_ff @(posedge gclk) begin
    point_dx <= 16'(base_dx + 17'(offset));
    point_dy <= 16'(row_dy);
    point_side <= side;
    point_exact <= offset != 2'd0;
    point_first <= (segment == 5'd0) & (offset == 2'd0);
  end

endmodule
