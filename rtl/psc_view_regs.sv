// View registers

module psc_view_regs
  import psc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            cfg_valid,
  input  logic                            cfg_last,
  input  logic [2:0]                      cfg_view,
  input  logic [2:0]                      cfg_field,
  input  logic [31:0]                     cfg_data,

  input  logic                            load,
  output logic [15:0]                     next_pace,
  output logic [NUM_VIEWS-1:0]            work_enable,
  output logic [NUM_VIEWS-1:0][13:0]      work_origin_x,
  output logic [NUM_VIEWS-1:0][13:0]      work_origin_y,
  output logic [NUM_VIEWS-1:0][15:0]      work_scale,
  output logic [NUM_VIEWS-1:0][7:0]       work_decay,
  output logic [NUM_VIEWS-1:0][20:0]      work_base,
  output logic [15:0]                     work_expiry
);

  localparam int FIELDS = 4;

  logic         write_valid_q;
  logic         write_last_q;
  logic [2:0]   write_view_q;
  logic [2:0]   write_field_q;
  logic [31:0]  write_data_q;

  logic [FIELDS-1:0] field_write;
  logic [FIELDS-1:0] stage_clk;
  logic [FIELDS-1:0] written_q;
  logic [27:0]  stage_position_q;
  logic [24:0]  stage_render_q;
  logic [20:0]  stage_base_q;
  logic [31:0]  stage_global_q;

  logic         commit_q;
  logic [2:0]   commit_view_q;

  logic [NUM_VIEWS-1:0][27:0] position;
  logic [NUM_VIEWS-1:0][24:0] render;
  logic [NUM_VIEWS-1:0][20:0] base;
  logic [31:0]  global_q;
  logic         global_clk;
  logic         work_clk;

  // register the write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_last_q <= cfg_last;
    write_view_q <= cfg_view;
    write_field_q <= cfg_field;
    write_data_q <= cfg_data;
  end

  // stage each field until the packet ends
  assign field_write[0] = write_valid_q & (write_field_q == CFG_POSITION);
  assign field_write[1] = write_valid_q & (write_field_q == CFG_RENDER);
  assign field_write[2] = write_valid_q & (write_field_q == CFG_BASE);
  assign field_write[3] = write_valid_q & (write_field_q == CFG_GLOBAL);

  for (genvar field = 0; field < FIELDS; field++) begin : g_stage
    psc_clock_gate u_stage_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (field_write[field]),
      .scan_en (scan_en),
      .gclk    (stage_clk[field])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    stage_position_q <= {write_data_q[29:16], write_data_q[13:0]};
  end

  always_ff @(posedge stage_clk[1]) begin
    stage_render_q <= write_data_q[24:0];
  end

  always_ff @(posedge stage_clk[2]) begin
    stage_base_q <= write_data_q[31:11];
  end

  always_ff @(posedge stage_clk[3]) begin
    stage_global_q <= write_data_q;
  end

  // Commit one cycle after the last write, from the staging registers alone.
  // A write that arrives in the commit cycle sets its flag again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
      commit_q <= 1'b0;
    end else begin
      written_q <= (commit_q ? '0 : written_q) | field_write;
      commit_q <= write_valid_q & write_last_q;
    end
  end

  always_ff @(posedge clk) begin
    commit_view_q <= write_view_q;
  end

  // apply the fields to their view
  for (genvar view = 0; view < NUM_VIEWS; view++) begin : g_view
    logic        position_clk;
    logic        render_clk;
    logic        base_clk;
    logic        view_commit;
    logic [27:0] position_q;
    logic [24:0] render_q;
    logic [20:0] base_q;

    assign view_commit = commit_q & (commit_view_q == 3'(view));

    psc_clock_gate u_position_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (view_commit & written_q[0]),
      .scan_en (scan_en),
      .gclk    (position_clk)
    );

    psc_clock_gate u_render_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (view_commit & written_q[1]),
      .scan_en (scan_en),
      .gclk    (render_clk)
    );

    psc_clock_gate u_base_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (view_commit & written_q[2]),
      .scan_en (scan_en),
      .gclk    (base_clk)
    );

    always_ff @(posedge position_clk) begin
      if (!rst_n) begin
        position_q <= '0;
      end else begin
        position_q <= stage_position_q;
      end
    end

    always_ff @(posedge render_clk) begin
      if (!rst_n) begin
        render_q <= '0;
      end else begin
        render_q <= stage_render_q;
      end
    end

    always_ff @(posedge base_clk) begin
      if (!rst_n) begin
        base_q <= '0;
      end else begin
        base_q <= stage_base_q;
      end
    end

    assign position[view] = position_q;
    assign render[view] = render_q;
    assign base[view] = base_q;
  end

  // apply the global settings
  psc_clock_gate u_global_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (commit_q & written_q[3]),
    .scan_en (scan_en),
    .gclk    (global_clk)
  );

  always_ff @(posedge global_clk) begin
    if (!rst_n) begin
      global_q <= {EXPIRY_RESET, PACE_RESET};
    end else begin
      global_q <= stage_global_q;
    end
  end

  assign next_pace = global_q[15:0];

  // Copy to the working set at sweep start. The gate is open during reset,
  // so the working set follows the committed reset values without a reset of its own.
  psc_clock_gate u_work_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge work_clk) begin
    for (int view = 0; view < NUM_VIEWS; view++) begin
      work_origin_x[view] <= position[view][13:0];
      work_origin_y[view] <= position[view][27:14];
      work_scale[view] <= render[view][15:0];
      work_decay[view] <= render[view][23:16];
      work_enable[view] <= render[view][24];
      work_base[view] <= base[view];
    end
    work_expiry <= global_q[31:16];
  end

endmodule
