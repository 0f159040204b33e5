// Up link of one slice

module psc_link_up
  import psc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [20:0]  push_tile,
  output logic         queue_full,

  input  logic         up_valid,
  input  logic [127:0] up_data,
  output logic         up_ready,

  output logic         write_request,
  output logic [5:0]   write_entry,
  output logic [127:0] write_data,
  input  logic         write_grant,

  output logic         burst_ready,
  output logic [22:0]  burst_address,
  input  logic         burst_taken,
  input  logic         drained
);

  localparam int QUEUE_DEPTH = 4;

  logic         hold_valid_q;
  logic         hold_clk;
  logic [5:0]   written_q;
  logic [6:0]   used_q;
  logic [6:0]   ready_q;
  logic [1:0]   burst_q;

  logic [QUEUE_DEPTH-1:0][20:0] queue_q;
  logic [1:0]   head_q;
  logic [1:0]   tail_q;
  logic [2:0]   count_q;

  logic         accept;
  logic         pop;

  assign accept = up_valid & up_ready;

  // capture a beat at the pin
  psc_clock_gate u_hold_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_data <= up_data;
  end

  // Request from the cycle a beat is taken, one cycle before it is held,
  // because the staging arbiter picks a cycle ahead.
  assign write_request = hold_valid_q | accept;
  assign write_entry = written_q;

  // Take a beat only into an empty input register and only while the region
  // has room for it, counting entries not yet read out for W.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_ready <= 1'b0;
      hold_valid_q <= 1'b0;
      used_q <= '0;
    end else begin
      up_ready <= ~accept & (~hold_valid_q | write_grant) & (~used_q[6] | drained);

      if (accept) begin
        hold_valid_q <= 1'b1;
      end else if (write_grant) begin
        hold_valid_q <= 1'b0;
      end

      used_q <= used_q + 7'(accept) - (drained ? 7'd32 : 7'd0);
    end
  end

  // count staged entries and bursts
  assign burst_ready = (ready_q[6:5] != '0);
  assign burst_address = {queue_q[head_q], burst_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
      ready_q <= '0;
      burst_q <= '0;
    end else begin
      if (write_grant) begin
        written_q <= written_q + 6'd1;
      end

      ready_q <= ready_q + 7'(write_grant) - (burst_taken ? 7'd32 : 7'd0);

      if (burst_taken) begin
        burst_q <= burst_q + 2'd1;
      end
    end
  end

  // queue tile addresses in link order
  assign pop = burst_taken & (burst_q == 2'd3);
  assign queue_full = count_q[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end

      if (pop) begin
        head_q <= head_q + 2'd1;
      end

      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[tail_q] <= push_tile;
    end
  end

endmodule
