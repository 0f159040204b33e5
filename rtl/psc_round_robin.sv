// Round-robin arbiter for the four slices

module psc_round_robin
  import psc_pkg::*;
#(
  parameter bit LOOKAHEAD = 1'b0
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [NUM_SLICES-1:0] request,
  output logic [NUM_SLICES-1:0] grant,
  output logic [1:0]            grant_index
);

  logic [NUM_SLICES-1:0] above_q;
  logic [NUM_SLICES-1:0] above_next;
  logic [NUM_SLICES-1:0] above;
  logic [NUM_SLICES-1:0] masked;
  logic [NUM_SLICES-1:0] masked_lowest;
  logic [NUM_SLICES-1:0] request_lowest;
  logic [NUM_SLICES-1:0] pick;

  // move past the last grant
  assign above_next = (|grant) ? ~(grant | (grant - NUM_SLICES'(1))) : above_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else begin
      above_q <= above_next;
    end
  end

  // prefer the slices above the last grant, else the lowest request
  assign masked = request & above;
  assign masked_lowest = masked & (~masked + NUM_SLICES'(1));
  assign request_lowest = request & (~request + NUM_SLICES'(1));
  assign pick = (|masked) ? masked_lowest : request_lowest;

  // With LOOKAHEAD the requests are those of the next cycle and the pick is
  // registered, so the index that drives a wide select comes from a flip-flop
  // and enable gates only the grant.
  if (LOOKAHEAD) begin : g_lookahead
    logic [NUM_SLICES-1:0] pick_q;
    logic [1:0]            index_q;

    assign above = above_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_q <= '0;
        index_q <= '0;
      end else begin
        pick_q <= pick;
        index_q <= {pick[3] | pick[2], pick[3] | pick[1]};
      end
    end

    assign grant = enable ? pick_q : '0;
    assign grant_index = index_q;
  end else begin : g_direct
    assign above = above_q;
    assign grant = enable ? pick : '0;
    assign grant_index = {grant[3] | grant[2], grant[3] | grant[1]};
  end

endmodule
