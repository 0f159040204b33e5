// Configuration write pipe

module psc_cfg_pipe
  import psc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // committed packet from the ingest
  input  logic         commit_view,
  input  logic         commit_global,
  input  logic [2:0]   held_view,
  input  logic [13:0]  held_origin_x,
  input  logic [13:0]  held_origin_y,
  input  logic [15:0]  held_scale,
  input  logic [7:0]   held_decay,
  input  logic         held_enable,
  input  logic [31:11] held_base,
  input  logic [31:0]  held_settings,

  // writes to the tile manager
  output logic         cfg_valid,
  output logic         cfg_last,
  output logic [2:0]   cfg_view,
  output logic [2:0]   cfg_field,
  output logic [31:0]  cfg_data
);

  logic         view_pending;
  logic [1:0]   view_step;
  logic [2:0]   entry_view;
  logic [13:0]  entry_origin_x;
  logic [13:0]  entry_origin_y;
  logic [15:0]  entry_scale;
  logic [7:0]   entry_decay;
  logic         entry_enable;
  logic [31:11] entry_base;
  logic         global_pending;
  logic [31:0]  entry_settings;

  // A view entry is always free again by the time the next view packet
  // commits, and a settings packet waits at most one cycle behind the last
  // field of a view, so one entry of each kind keeps up with back-to-back
  // packets.
  logic view_done;
  logic send_global;
  assign view_done = view_pending & ({1'b0, view_step} == CFG_BASE);
  assign send_global = global_pending & ~view_pending;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_pending <= 1'b0;
      global_pending <= 1'b0;
    end else begin
      view_pending <= commit_view | (view_pending & ~view_done);
      global_pending <= commit_global | (global_pending & ~send_global);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_view) begin
      view_step <= CFG_POSITION[1:0];
    end else if (view_pending) begin
      view_step <= view_step + 2'd1;
    end
  end

  // load entries
  always_ff @(posedge clk) begin
    if (commit_view) begin
      entry_view <= held_view;
      entry_origin_x <= held_origin_x;
      entry_origin_y <= held_origin_y;
      entry_scale <= held_scale;
      entry_decay <= held_decay;
      entry_enable <= held_enable;
      entry_base <= held_base;
    end
    if (commit_global) begin
      entry_settings <= held_settings;
    end
  end

  // select the next field
  logic [31:0] next_data;
  always_comb begin
    if (!view_pending) begin
      next_data = entry_settings;
    end else if ({1'b0, view_step} == CFG_POSITION) begin
      next_data = {2'b00, entry_origin_y, 2'b00, entry_origin_x};
    end else if ({1'b0, view_step} == CFG_RENDER) begin
      next_data = {7'd0, entry_enable, entry_decay, entry_scale};
    end else begin
      next_data = {entry_base, 11'd0};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_last <= 1'b0;
    end else begin
      cfg_valid <= view_pending | global_pending;
      cfg_last <= view_done | send_global;
    end
  end

  always_ff @(posedge clk) begin
    cfg_view <= view_pending ? entry_view : 3'd0;
    cfg_field <= view_pending ? {1'b0, view_step} : CFG_GLOBAL;
    cfg_data <= next_data;
  end

endmodule
