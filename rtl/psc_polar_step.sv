// Polar step between seeds

module psc_polar_step
  import psc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // polar points from the seed unit
  input  logic                            seed_valid,
  input  logic [POLAR_W-1:0]              seed_range,
  input  logic [POLAR_W-1:0]              seed_bearing,
  input  logic                            seed_exact,
  input  logic                            seed_first,
  output logic                            seed_pop,

  // four pixels of one segment
  output logic                            segment_valid,
  output logic [SEED_STEP-1:0][POLAR_W-1:0] segment_range,
  output logic [SEED_STEP-1:0][POLAR_W-1:0] segment_bearing,
  input  logic                            segment_taken
);

  localparam int DIFF_W = POLAR_W + 1;

  // segment assembly
  logic [POLAR_W-1:0]   start_range;
  logic [POLAR_W-1:0]   start_bearing;
  logic [2:0][POLAR_W-1:0] exact_range;
  logic [2:0][POLAR_W-1:0] exact_bearing;
  logic [1:0]           exact_count;
  logic                 emit;
  logic                 step_ready;

  // a non-first seed closes a segment
  assign emit = seed_valid & ~seed_first & ~seed_exact;
  assign seed_pop = seed_valid & (~emit | step_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exact_count <= '0;
    end else if (seed_pop) begin
      if (seed_exact) begin
        exact_count <= exact_count + 2'd1;
      end else begin
        exact_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seed_pop & ~seed_exact) begin
      start_range <= seed_range;
      start_bearing <= seed_bearing;
    end
    if (seed_pop & seed_exact) begin
      exact_range[exact_count] <= seed_range;
      exact_bearing[exact_count] <= seed_bearing;
    end
  end

  // differences between the two seeds
  logic                 step_valid;
  logic                 step_exact;
  logic [POLAR_W-1:0]   step_start_range;
  logic [POLAR_W-1:0]   step_end_range;
  logic [POLAR_W-1:0]   step_start_bearing;
  logic [POLAR_W-1:0]   step_end_bearing;
  logic signed [DIFF_W-1:0] range_up;
  logic signed [DIFF_W-1:0] range_down;
  logic signed [POLAR_W-1:0] bearing_up;
  logic signed [DIFF_W-1:0] bearing_down;
  logic [2:0][POLAR_W-1:0] step_exact_range;
  logic [2:0][POLAR_W-1:0] step_exact_bearing;
  logic                 step_load;
  logic                 output_ready;
  logic                 step_gclk;
  logic                 output_gclk;
  logic signed [POLAR_W-1:0] bearing_delta;

  assign output_ready = ~segment_valid | segment_taken;
  assign step_ready = ~step_valid | output_ready;
  assign step_load = seed_pop & emit;
  assign bearing_delta = signed'(seed_bearing - start_bearing);

  psc_clock_gate u_step_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (step_load),
    .scan_en (scan_en),
    .gclk    (step_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else if (step_ready) begin
      step_valid <= step_load;
    end
  end

  always_ff @(posedge step_gclk) begin
    step_exact <= exact_count == 2'd3;
    step_start_range <= start_range;
    step_end_range <= seed_range;
    step_start_bearing <= start_bearing;
    step_end_bearing <= seed_bearing;
    range_up <= DIFF_W'(seed_range) - DIFF_W'(start_range);
    range_down <= DIFF_W'(start_range) - DIFF_W'(seed_range);
    bearing_up <= bearing_delta;
    bearing_down <= -DIFF_W'(bearing_delta);
    step_exact_range <= exact_range;
    step_exact_bearing <= exact_bearing;
  end

  // pixel k takes start + (k * delta) >>> 2, and pixel 3 is taken from the far end
  logic [SEED_STEP-1:0][POLAR_W-1:0] next_range;
  logic [SEED_STEP-1:0][POLAR_W-1:0] next_bearing;
  logic [POLAR_W-1:0]   range_quarter;
  logic [POLAR_W-1:0]   range_half;
  logic [POLAR_W-1:0]   range_back;
  logic [POLAR_W-1:0]   bearing_quarter;
  logic [POLAR_W-1:0]   bearing_half;
  logic [POLAR_W-1:0]   bearing_back;

  assign range_quarter = POLAR_W'(range_up >>> 2);
  assign range_half = POLAR_W'(range_up >>> 1);
  assign range_back = POLAR_W'(range_down >>> 2);
  assign bearing_quarter = POLAR_W'(bearing_up >>> 2);
  assign bearing_half = POLAR_W'(bearing_up >>> 1);
  assign bearing_back = POLAR_W'(bearing_down >>> 2);

  always_comb begin
    next_range[0] = step_start_range;
    next_bearing[0] = step_start_bearing;
    if (step_exact) begin
      next_range[3:1] = step_exact_range;
      next_bearing[3:1] = step_exact_bearing;
    end else begin
      next_range[1] = step_start_range + range_quarter;
      next_range[2] = step_start_range + range_half;
      next_range[3] = step_end_range + range_back;
      next_bearing[1] = step_start_bearing + bearing_quarter;
      next_bearing[2] = step_start_bearing + bearing_half;
      next_bearing[3] = step_end_bearing + bearing_back;
    end
  end

  psc_clock_gate u_output_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (output_ready),
    .scan_en (scan_en),
    .gclk    (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= step_valid;
    end
  end

  always_ff @(posedge output_gclk) begin
    segment_range <= next_range;
    segment_bearing <= next_bearing;
  end

endmodule
