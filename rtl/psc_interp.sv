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
  logic [11:0] near_spoke;
  logic [11:0] far_spoke;
  logic [4:0]  range_weight;
  logic [3:0]  bearing_held;
  logic        window_held;

  assign range_weight = 5'd16 - 5'(range_fraction);

  always_ff @(posedge clk) begin
    near_spoke <= 12'(samples[0]) * 12'(range_weight) + 12'(samples[1]) * 12'(range_fraction);
    far_spoke <= 12'(samples[2]) * 12'(range_weight) + 12'(samples[3]) * 12'(range_fraction);
    bearing_held <= bearing_fraction;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_held <= 1'b0;
    end else begin
      window_held <= in_window;
    end
  end

  // interpolate along bearing and round
  logic [4:0]  bearing_weight;
  logic [7:0]  blend;

  assign bearing_weight = 5'd16 - 5'(bearing_held);
  assign blend = 8'((16'(near_spoke) * 16'(bearing_weight) + 16'(far_spoke) * 16'(bearing_held) + 16'd128) >> 8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= window_held ? blend : 8'd0;
    end
  end

endmodule
