// Lane group former

module psc_group_former
  import psc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // segments from the polar step
  input  logic                            segment_valid,
  input  logic [SEED_STEP-1:0][POLAR_W-1:0] segment_range,
  input  logic [SEED_STEP-1:0][POLAR_W-1:0] segment_bearing,
  output logic                            segment_taken,

  // one credit for each tile word read ahead for the merge
  input  logic                            word_read,

  // lane groups to the fetch
  output logic                            group_valid,
  output logic [LANES-1:0][POLAR_W-1:0]   group_range,
  output logic [LANES-1:0][POLAR_W-1:0]   group_bearing,
  output logic [LANES-1:0]                group_mask,
  output logic [2:0]                      group_offset,
  output logic                            group_leave,
  output logic                            group_side,
  input  logic                            group_ready
);

  localparam int WINDOW = 2 * SEED_STEP;

  logic                               held_valid;
  logic [SEED_STEP-1:0][POLAR_W-1:0]  held_range;
  logic [SEED_STEP-1:0][POLAR_W-1:0]  held_bearing;
  logic [1:0]                         pointer;
  logic [5:0]                         column;
  logic [4:0]                         row;
  logic                               side;
  logic [7:0]                         ahead;

  // pixels of the row left in this group
  logic [6:0]                         row_left;
  logic [2:0]                         take;
  logic [3:0]                         reach;
  logic [6:0]                         column_end;
  logic [2:0]                         last_word;
  logic [2:0]                         previous_word;
  logic                               new_word;
  logic                               pixels_held;
  logic                               credit_ok;
  logic                               consume;

  assign row_left = 7'd64 - 7'(column);
  assign take = (row_left < 7'(LANES)) ? 3'(row_left) : 3'(LANES);
  assign reach = 4'(pointer) + 4'(take);
  assign column_end = 7'(column) + 7'(take);
  assign last_word = 3'((column_end - 7'd1) >> 3);
  assign previous_word = 3'((column - 6'd1) >> 3);
  assign new_word = (column == 6'd0) | (last_word != previous_word);
  assign pixels_held = held_valid & ((reach <= 4'(SEED_STEP)) | segment_valid);
  assign credit_ok = ~new_word | (ahead != 8'd0);
  assign group_valid = pixels_held & credit_ok;
  assign consume = group_valid & group_ready;

  // lane pixels from the held segment and the one behind it
  logic [WINDOW-1:0][POLAR_W-1:0]     window_range;
  logic [WINDOW-1:0][POLAR_W-1:0]     window_bearing;

  assign window_range = {segment_range, held_range};
  assign window_bearing = {segment_bearing, held_bearing};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_range[lane] = window_range[32'(pointer) + lane];
      group_bearing[lane] = window_bearing[32'(pointer) + lane];
      group_mask[lane] = 3'(lane) < take;
    end
  end

  assign group_offset = column[2:0];
  assign group_leave = column_end[6:3] != {1'b0, column[5:3]};
  assign group_side = side;

  // refill the held segment when it is used up or empty
  logic                               held_done;
  logic                               held_load;
  logic                               held_gclk;

  assign held_done = consume & (reach >= 4'(SEED_STEP));
  assign held_load = (~held_valid | held_done) & segment_valid;
  assign segment_taken = held_load;

  psc_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (held_load),
    .scan_en (scan_en),
    .gclk    (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_range <= segment_range;
    held_bearing <= segment_bearing;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= 1'b1;
    end else if (held_done) begin
      held_valid <= 1'b0;
    end
  end

  // walk position of the next group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      column <= '0;
      row <= '0;
      side <= 1'b0;
    end else if (consume) begin
      pointer <= 2'(reach);
      column <= 6'(column_end);
      if (column_end == 7'd64) begin
        row <= row + 5'd1;
        if (row == 5'(TILE_H - 1)) begin
          side <= ~side;
        end
      end
    end
  end

  // tile words read ahead of the groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      ahead <= ahead + 8'(word_read) - 8'(consume & new_word);
    end
  end

endmodule
