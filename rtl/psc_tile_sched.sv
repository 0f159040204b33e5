// Tile scheduler

module psc_tile_sched
  import psc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            frame_tick,

  output logic                            load,
  input  logic [15:0]                     next_pace,
  input  logic [NUM_VIEWS-1:0]            work_enable,
  input  logic [NUM_VIEWS-1:0][13:0]      work_origin_x,
  input  logic [NUM_VIEWS-1:0][13:0]      work_origin_y,
  input  logic [NUM_VIEWS-1:0][15:0]      work_scale,
  input  logic [NUM_VIEWS-1:0][7:0]       work_decay,
  input  logic [NUM_VIEWS-1:0][20:0]      work_base,
  input  logic [15:0]                     work_expiry,

  input  logic [NUM_SLICES-1:0]           slice_free,
  input  logic                            tile_done,
  output logic                            deal_valid,
  output logic [1:0]                      deal_slice,
  output logic [87:0]                     deal_header,
  output logic [20:0]                     deal_tile,

  output logic                            status_busy,
  output logic [15:0]                     status_overrun,
  output logic [15:0]                     status_late
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    SELECT,
    COMPUTE,
    READY,
    NEXT
  } state_t;

  localparam logic [5:0] LAST_TX = 6'(VIEW_TILES_X - 1);
  localparam logic [6:0] LAST_TY = 7'(VIEW_TILES_Y - 1);

  state_t       state_q;
  logic         tick_q;
  logic         pending_q;
  logic         dealing_q;
  logic [5:0]   in_flight_q;

  logic [2:0]   view_q;
  logic [5:0]   tx_q;
  logic [6:0]   ty_q;
  logic [11:0]  index_q;

  logic [13:0]  origin_x_q;
  logic [13:0]  origin_y_q;
  logic [15:0]  scale_q;
  logic [7:0]   decay_q;
  logic [20:0]  base_q;
  logic [12:0]  tile_low_q;
  logic         restart_q;
  logic         more_views_q;
  logic [2:0]   more_view_q;
  logic         final_q;

  logic         pace_zero_q;
  logic [15:0]  pace_early_q;
  logic         pace_one_q;
  logic         wrap_q;
  logic [15:0]  phase_q;
  logic [15:0]  slots_q;
  logic         eligible_q;
  logic         late_q;
  logic         position_done;
  logic         slot_up;
  logic         slot_down;
  logic [15:0]  slots_above;
  logic [15:0]  slots_below;

  logic [2:0]   first_view;
  logic [NUM_VIEWS-1:0] above_mask;
  logic         more_views;
  logic [2:0]   more_view;
  logic         eligible;
  logic         late;
  logic         deal;
  logic [1:0]   free_slice;
  logic [NUM_SLICES-1:0] free_q;
  logic         sweep_end;
  logic         start;
  logic         slot_wrap;

  // register the tick at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= frame_tick;
    end
  end

  // find the first and the next enabled view
  always_comb begin
    first_view = '0;
    for (int view = NUM_VIEWS - 1; view >= 0; view--) begin
      if (work_enable[view]) begin
        first_view = 3'(view);
      end
    end
  end

  assign above_mask = work_enable & ~((NUM_VIEWS'(2) << view_q) - NUM_VIEWS'(1));
  assign more_views = |above_mask;

  always_comb begin
    more_view = '0;
    for (int view = NUM_VIEWS - 1; view >= 0; view--) begin
      if (above_mask[view]) begin
        more_view = 3'(view);
      end
    end
  end

  // Pick the lowest-numbered free slice. The flags are registered here; a
  // slice turns busy only through a deal, and the next deal is at least four
  // cycles later, after the flag has caught up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
    end else begin
      free_q <= slice_free;
    end
  end

  always_comb begin
    free_slice = '0;
    for (int slice = NUM_SLICES - 1; slice >= 0; slice--) begin
      if (free_q[slice]) begin
        free_slice = 2'(slice);
      end
    end
  end

  // The tiles of position p may be dealt once p * pace cycles have passed since
  // the sweep start, and are late when dealt at or after (p + 1) * pace. slots_q
  // holds the number of pace periods passed minus the positions finished, plus
  // one, and the two flags hold slots_q >= 1 and slots_q >= 2 so that the deal
  // waits on no compare.
  assign eligible = pace_zero_q | eligible_q;
  assign late = ~pace_zero_q & late_q;

  // A tile is dealt in the cycle that it is assigned to a slice. Its header
  // reaches sN_dn_valid three or more cycles later, its first AR four or more.
  assign deal = (state_q == READY) & eligible & (|free_q);

  assign sweep_end = (deal & final_q) | ((state_q == FIRST) & ~(|work_enable));
  assign start = ((state_q == IDLE) & tick_q) | (sweep_end & (pending_q | tick_q));
  assign load = start;

  // step the sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= FIRST;
          end
        end
        FIRST: begin
          if (start) begin
            state_q <= FIRST;
          end else if (sweep_end) begin
            state_q <= IDLE;
          end else begin
            state_q <= SELECT;
          end
        end
        SELECT: begin
          state_q <= COMPUTE;
        end
        COMPUTE: begin
          state_q <= READY;
        end
        READY: begin
          if (start) begin
            state_q <= FIRST;
          end else if (sweep_end) begin
            state_q <= IDLE;
          end else if (deal) begin
            state_q <= NEXT;
          end
        end
        NEXT: begin
          state_q <= SELECT;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // advance the tile position and view
  always_ff @(posedge clk) begin
    if (state_q == FIRST) begin
      view_q <= first_view;
      tx_q <= '0;
      ty_q <= '0;
      index_q <= '0;
    end else if (state_q == NEXT) begin
      if (more_views_q) begin
        view_q <= more_view_q;
      end else begin
        view_q <= first_view;
        index_q <= index_q + 12'd1;
        if (tx_q == LAST_TX) begin
          tx_q <= '0;
          ty_q <= ty_q + 7'd1;
        end else begin
          tx_q <= tx_q + 6'd1;
        end
      end
    end
  end

  // select the view's fields
  always_ff @(posedge clk) begin
    if (state_q == SELECT) begin
      origin_x_q <= work_origin_x[view_q];
      origin_y_q <= work_origin_y[view_q];
      scale_q <= work_scale[view_q];
      decay_q <= work_decay[view_q];
      base_q <= work_base[view_q];
      more_views_q <= more_views;
      more_view_q <= more_view;
      final_q <= ~more_views & (tx_q == LAST_TX) & (ty_q == LAST_TY);
    end
  end

  // form the header and the tile address
  always_ff @(posedge clk) begin
    if (state_q == COMPUTE) begin
      deal_header[2:0] <= view_q;
      deal_header[8:3] <= tx_q;
      deal_header[15:9] <= ty_q;
      deal_header[31:16] <= {4'd0, tx_q, 6'd0} - {{2{origin_x_q[13]}}, origin_x_q};
      deal_header[47:32] <= {4'd0, ty_q, 5'd0} - {{2{origin_y_q[13]}}, origin_y_q};
      deal_header[63:48] <= scale_q;
      deal_header[71:64] <= decay_q;
      deal_header[87:72] <= work_expiry;
      tile_low_q <= {1'b0, base_q[11:0]} + {1'b0, index_q};
    end
  end

  // finish the tile address while the tile waits to be dealt
  always_ff @(posedge clk) begin
    if (state_q == READY) begin
      deal_tile <= {base_q[20:12] + {8'd0, tile_low_q[12]}, tile_low_q[11:0]};
    end
  end

  // deal to a slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_valid <= 1'b0;
    end else begin
      deal_valid <= deal;
    end
  end

  always_ff @(posedge clk) begin
    if (deal) begin
      deal_slice <= free_slice;
    end
  end

  // Count pace periods since the sweep start. wrap_q marks the last cycle of a
  // period and is found one cycle ahead, from the phase before it.
  assign slot_wrap = wrap_q;

  always_ff @(posedge clk) begin
    if (start) begin
      pace_zero_q <= (next_pace == '0);
      pace_one_q <= (next_pace == 16'd1);
      pace_early_q <= next_pace - 16'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase_q <= '0;
      wrap_q <= (next_pace == 16'd1);
    end else if (wrap_q) begin
      phase_q <= '0;
      wrap_q <= pace_one_q;
    end else begin
      phase_q <= phase_q + 16'd1;
      wrap_q <= (phase_q == pace_early_q);
    end
  end

  // Count a position as finished one cycle late, from deal_valid on its last
  // view, but not the last deal of the previous sweep when the next one starts
  // in the same cycle. more_views_q still belongs to the dealt tile then.
  always_ff @(posedge clk) begin
    restart_q <= start;
  end

  assign position_done = deal_valid & ~more_views_q & ~restart_q;

  // Form both neighbours as increments, since one shared adder with a
  // selected operand is a long carry chain behind the deal.
  assign slots_above = slots_q + 16'd1;
  assign slots_below = ~(~slots_q + 16'd1);

  assign slot_up = slot_wrap & ~position_done & (slots_q != '1);
  assign slot_down = ~slot_wrap & position_done;

  always_ff @(posedge clk) begin
    if (start) begin
      slots_q <= 16'd1;
      eligible_q <= 1'b1;
      late_q <= 1'b0;
    end else if (slot_up) begin
      slots_q <= slots_above;
      eligible_q <= 1'b1;
      late_q <= (slots_q != '0);
    end else if (slot_down) begin
      slots_q <= slots_below;
      eligible_q <= (slots_q[15:1] != '0);
      late_q <= (slots_q[15:2] != '0) | (slots_q[1:0] == 2'd3);
    end
  end

  // A sweep deals from its start to its last tile, and stays busy until the
  // last tile that it dealt is answered on B.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      dealing_q <= 1'b0;
      in_flight_q <= '0;
      status_busy <= 1'b0;
      status_overrun <= '0;
      status_late <= '0;
    end else begin
      if (start) begin
        pending_q <= 1'b0;
      end else if (tick_q & dealing_q) begin
        pending_q <= 1'b1;
      end

      dealing_q <= start | (dealing_q & ~sweep_end);
      in_flight_q <= in_flight_q + 6'(deal) - 6'(tile_done);
      status_busy <= start | (dealing_q & ~sweep_end) | deal | (in_flight_q != '0);

      // count deferred ticks and late tiles: a tick that starts the next
      // sweep at once is not deferred
      if (tick_q & dealing_q & ~start & (status_overrun != '1)) begin
        status_overrun <= status_overrun + 16'd1;
      end

      if (deal & late & (status_late != '1)) begin
        status_late <= status_late + 16'd1;
      end
    end
  end

endmodule
