// Round-robin arbiter for the four slices

module psc_round_robin
  import psc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [NUM_SLICES-1:0] request,
  output logic [NUM_SLICES-1:0] grant,
  output logic [1:0]            grant_index
);

  logic [NUM_SLICES-1:0] above_q;
  logic [NUM_SLICES-1:0] masked;
  logic [NUM_SLICES-1:0] masked_lowest;
  logic [NUM_SLICES-1:0] request_lowest;

  // prefer the slices above the last grant, else the lowest request
  assign masked = request & above_q;
  assign masked_lowest = masked & (~masked + NUM_SLICES'(1));
  assign request_lowest = request & (~request + NUM_SLICES'(1));
  assign grant = enable ? ((|masked) ? masked_lowest : request_lowest) : '0;

  assign grant_index = {grant[3] | grant[2], grant[3] | grant[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (|grant) begin
      above_q <= ~(grant | (grant - NUM_SLICES'(1)));
    end
  end

endmodule
