// Decay and max merge

module psc_merge
  import psc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // interpolated lane group
  input  logic                      group_valid,
  input  logic [LANES-1:0][7:0]     group_value,
  input  logic [LANES-1:0]          group_mask,
  input  logic [2:0]                group_offset,
  input  logic                      group_leave,
  input  logic                      group_side,
  input  logic [1:0][7:0]           decay,

  // old tile words read ahead
  output logic                      read_allow,
  input  logic                      read_issue,
  input  logic                      read_return,
  input  logic [63:0]               read_word,

  // merged words written back
  output logic                      write_valid,
  output logic                      write_side,
  output logic [7:0]                write_addr,
  output logic [63:0]               write_data
);

  localparam int DEPTH = 2 * LANES + 2;
  localparam int COUNT_W = 4;
  localparam int REACH = 8 + LANES - 1;

  // Keep the walk's current words in the first two queue entries. A word leaves for the
  // write register only after the last group that touches it, so no group reads it back.
  logic [DEPTH-1:0][63:0]   queue;
  logic [COUNT_W-1:0]       count;
  logic [COUNT_W-1:0]       in_flight;
  logic                     pop;
  logic [COUNT_W-1:0]       fill;

  assign pop = group_valid & group_leave;
  assign fill = count - COUNT_W'(pop);
  assign read_allow = (count + in_flight) < COUNT_W'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      in_flight <= '0;
    end else begin
      count <= fill + COUNT_W'(read_return);
      in_flight <= in_flight + COUNT_W'(read_issue) - COUNT_W'(read_return);
    end
  end

  // decay and max every pixel that a lane lands on
  logic [15:0][7:0]         window;
  logic [15:0][7:0]         merged;
  logic [7:0]               side_decay;

  assign window = {queue[1], queue[0]};
  assign side_decay = decay[group_side];

  always_comb begin
    merged = window;
    for (int position = 0; position < REACH; position++) begin
      logic [7:0] faded;

      faded = (window[position] > side_decay) ? window[position] - side_decay : 8'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (group_valid & group_mask[lane] & (32'(group_offset) + lane == position)) begin
          merged[position] = (group_value[lane] > faded) ? group_value[lane] : faded;
        end
      end
    end
  end

  // shift the queue when the walk leaves its first word
  logic                     queue_gclk;

  psc_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (group_valid | read_return),
    .scan_en (scan_en),
    .gclk    (queue_gclk)
  );

  always_ff @(posedge queue_gclk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_return & (fill == COUNT_W'(entry))) begin
        queue[entry] <= read_word;
      end else if (pop) begin
        if (entry == 0) begin
          queue[entry] <= merged[15:8];
        end else if (entry < DEPTH - 1) begin
          queue[entry] <= queue[entry+1];
        end
      end else if (entry < 2) begin
        queue[entry] <= entry == 0 ? merged[7:0] : merged[15:8];
      end
    end
  end

  // write register, taken by the tile buffer in the next cycle
  logic [7:0]               next_addr;
  logic                     next_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      next_addr <= '0;
      next_side <= 1'b0;
    end else begin
      write_valid <= pop;
      if (pop) begin
        next_addr <= next_addr + 8'd1;
        if (next_addr == 8'(TILE_WORDS - 1)) begin
          next_side <= ~next_side;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      write_data <= merged[7:0];
      write_addr <= next_addr;
      write_side <= next_side;
    end
  end

endmodule
