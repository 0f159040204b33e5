// Bilinear interpolation of one lane

module psc_interp (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0][7:0] samples,
  input  logic [3:0]      range_fraction,
  input  logic [3:0]      bearing_fraction,
  input  logic            in_window,
  output logic [7:0]      value
);

  // interpolate along range
  // Take 16 a + f (b - a), which equals a (16 - f) + b f with one product instead of two.
  logic [11:0] near_spoke;
  logic [11:0] far_spoke;
  logic [3:0]  bearing_held;
  logic        window_held;
  logic signed [8:0] near_step;
  logic signed [8:0] far_step;
  logic signed [13:0] near_sum;
  logic signed [13:0] far_sum;

  assign near_step = $signed({1'b0, samples[1]}) - $signed({1'b0, samples[0]});
  assign far_step = $signed({1'b0, samples[3]}) - $signed({1'b0, samples[2]});
  assign near_sum = $signed({2'b0, samples[0], 4'b0}) + near_step * $signed({1'b0, range_fraction});
  assign far_sum = $signed({2'b0, samples[2], 4'b0}) + far_step * $signed({1'b0, range_fraction});

  always_ff @(posedge clk) begin
    near_spoke <= near_sum[11:0];
    far_spoke <= far_sum[11:0];
    bearing_held <= bearing_fraction;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_held <= 1'b0;
    end else begin
      window_held <= in_window;
    end
  end

  // interpolate along bearing and round, in the same form
  logic signed [12:0] bearing_step;
  logic signed [17:0] blend_sum;
  logic [7:0]         blend;

  assign bearing_step = $signed({1'b0, far_spoke}) - $signed({1'b0, near_spoke});
  assign blend_sum = $signed({2'b0, near_spoke, 4'b0}) + bearing_step * $signed({1'b0, bearing_held}) + 18'sd128;
  assign blend = blend_sum[15:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= window_held ? blend : 8'd0;
    end
  end

endmodule
