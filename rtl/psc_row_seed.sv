// Row seed unit

module psc_row_seed
  import psc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // points from the walker register
  input  logic                      point_valid,
  input  logic signed [15:0]        point_dx,
  input  logic signed [15:0]        point_dy,
  input  logic                      point_side,
  input  logic                      point_exact,
  input  logic                      point_first,
  output logic                      advance,

  // range scale of each tile buffer side
  input  logic [1:0][15:0]          scale,

  // polar points
  output logic                      seed_valid,
  output logic [POLAR_W-1:0]        seed_range,
  output logic [POLAR_W-1:0]        seed_bearing,
  output logic                      seed_exact,
  output logic                      seed_first,
  input  logic                      seed_pop
);

  localparam int DEPTH = 4;
  localparam int STAGES = CORDIC_STEPS + 1;
  localparam int PRODUCT_W = 38;

  function automatic logic [ANGLE_W-1:0] atan_step(input int step);
    case (step)
      0: atan_step = 20'd131072;
      1: atan_step = 20'd77376;
      2: atan_step = 20'd40884;
      3: atan_step = 20'd20753;
      4: atan_step = 20'd10417;
      5: atan_step = 20'd5213;
      6: atan_step = 20'd2607;
      7: atan_step = 20'd1304;
      8: atan_step = 20'd652;
      9: atan_step = 20'd326;
      10: atan_step = 20'd163;
      11: atan_step = 20'd81;
      12: atan_step = 20'd41;
      13: atan_step = 20'd20;
      14: atan_step = 20'd10;
      default: atan_step = 20'd5;
    endcase
  endfunction

  logic                       gclk;
  logic                       last_valid;
  logic [2:0]                 fifo_count;

  // hold the whole pipeline while the point FIFO is full
  assign advance = (fifo_count != 3'(DEPTH)) | ~last_valid;

  psc_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // rotation stages
  logic                       stage_valid [STAGES];
  logic                       stage_side [STAGES];
  logic                       stage_exact [STAGES];
  logic                       stage_first [STAGES];
  logic signed [CORDIC_W-1:0] stage_x [STAGES];
  logic signed [CORDIC_W-1:0] stage_y [STAGES];
  logic [ANGLE_W-1:0]         stage_z [STAGES];

  // rotate the vector into the half plane X >= 0
  logic                       flip;
  logic signed [CORDIC_W-1:0] dx_wide;
  logic signed [CORDIC_W-1:0] dy_wide;
  logic signed [CORDIC_W-1:0] start_x;
  logic signed [CORDIC_W-1:0] start_y;

  assign flip = ~point_dy[15] & (point_dy[14:0] != 15'd0);
  assign dx_wide = CORDIC_W'(point_dx);
  assign dy_wide = CORDIC_W'(point_dy);
  assign start_x = flip ? dy_wide <<< 6 : (-dy_wide) <<< 6;
  assign start_y = flip ? (-dx_wide) <<< 6 : dx_wide <<< 6;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= point_valid;
    end
  end

  always_ff @(posedge gclk) begin
    stage_side[0] <= point_side;
    stage_exact[0] <= point_exact;
    stage_first[0] <= point_first;
    stage_x[0] <= start_x;
    stage_y[0] <= start_y;
    stage_z[0] <= flip ? 20'h80000 : 20'h00000;
  end

  for (genvar step = 0; step < CORDIC_STEPS; step++) begin : g_step
    logic signed [CORDIC_W-1:0] shifted_x;
    logic signed [CORDIC_W-1:0] shifted_y;

    assign shifted_x = stage_x[step] >>> step;
    assign shifted_y = stage_y[step] >>> step;

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        stage_valid[step+1] <= 1'b0;
      end else begin
        stage_valid[step+1] <= stage_valid[step];
      end
    end

    always_ff @(posedge gclk) begin
      stage_side[step+1] <= stage_side[step];
      stage_exact[step+1] <= stage_exact[step];
      stage_first[step+1] <= stage_first[step];
      if (stage_y[step][CORDIC_W-1]) begin
        stage_x[step+1] <= stage_x[step] - shifted_y;
        stage_y[step+1] <= stage_y[step] + shifted_x;
        stage_z[step+1] <= stage_z[step] - atan_step(step);
      end else begin
        stage_x[step+1] <= stage_x[step] + shifted_y;
        stage_y[step+1] <= stage_y[step] - shifted_x;
        stage_z[step+1] <= stage_z[step] + atan_step(step);
      end
    end
  end

  // gain correction, split by constant byte
  logic [21:0]                magnitude;
  logic [29:0]                gain_high;
  logic [28:0]                gain_low;
  logic [21:0]                distance;
  logic [POLAR_W-1:0]         bearing [5];
  logic [4:0]                 tail_valid;
  logic [4:0]                 tail_exact;
  logic [4:0]                 tail_first;
  logic                       tail_side;

  // X never goes negative after the first rotation
  assign magnitude = stage_x[CORDIC_STEPS][21:0];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= {tail_valid[3:0], stage_valid[CORDIC_STEPS]};
    end
  end

  always_ff @(posedge gclk) begin
    tail_exact <= {tail_exact[3:0], stage_exact[CORDIC_STEPS]};
    tail_first <= {tail_first[3:0], stage_first[CORDIC_STEPS]};
    tail_side <= stage_side[CORDIC_STEPS];
    bearing[0] <= stage_z[CORDIC_STEPS][ANGLE_W-1:2];
    for (int index = 1; index < 5; index++) begin
      bearing[index] <= bearing[index-1];
    end
  end

  always_ff @(posedge gclk) begin
    gain_high <= 30'(magnitude) * 30'(CORDIC_GAIN_INV[15:8]);
    gain_low <= 29'(magnitude) * 29'(CORDIC_GAIN_INV[7:0]);
  end

  always_ff @(posedge gclk) begin
    distance <= 22'(((PRODUCT_W'(gain_high) << 8) + PRODUCT_W'(gain_low)) >> 16);
  end

  // range scale product in nibble partials
  logic [15:0]                side_scale;
  logic [25:0]                partial [4];
  logic [29:0]                pair_low;
  logic [29:0]                pair_high;
  logic [25:0]                scaled;

  // Select the side's scale a stage early, so that the products start at a register.
  always_ff @(posedge gclk) begin
    side_scale <= scale[tail_side];
  end

  always_ff @(posedge gclk) begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      partial[nibble] <= 26'(distance) * 26'(side_scale[nibble*4 +: 4]);
    end
  end

  always_ff @(posedge gclk) begin
    pair_low <= 30'(partial[0]) + (30'(partial[1]) << 4);
    pair_high <= 30'(partial[2]) + (30'(partial[3]) << 4);
  end

  always_ff @(posedge gclk) begin
    scaled <= 26'((PRODUCT_W'(pair_low) + (PRODUCT_W'(pair_high) << 8)) >> 12);
  end

  // saturate the range
  logic [POLAR_W-1:0]         result_range;

  assign result_range = (scaled[25:18] != 8'd0) ? '1 : scaled[17:0];

  // point FIFO
  logic [POLAR_W-1:0]         fifo_range [DEPTH];
  logic [POLAR_W-1:0]         fifo_bearing [DEPTH];
  logic                       fifo_exact [DEPTH];
  logic                       fifo_first [DEPTH];
  logic [1:0]                 write_pointer;
  logic [1:0]                 read_pointer;
  logic                       push;
  logic                       pop;

  assign last_valid = tail_valid[4];
  assign push = advance & last_valid;
  assign pop = seed_pop & seed_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_range[write_pointer] <= result_range;
      fifo_bearing[write_pointer] <= bearing[4];
      fifo_exact[write_pointer] <= tail_exact[4];
      fifo_first[write_pointer] <= tail_first[4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  assign seed_valid = fifo_count != 3'd0;
  assign seed_range = fifo_range[read_pointer];
  assign seed_bearing = fifo_bearing[read_pointer];
  assign seed_exact = fifo_exact[read_pointer];
  assign seed_first = fifo_first[read_pointer];

endmodule
