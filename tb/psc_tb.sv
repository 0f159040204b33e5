// Scan converter top-level testbench

module psc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // script commands
  localparam logic [7:0] CMD_WORD = 8'h01;
  localparam logic [7:0] CMD_TICK = 8'h02;
  localparam logic [7:0] CMD_IDLE = 8'h03;
  localparam logic [7:0] CMD_WAIT_TILES = 8'h04;
  localparam logic [7:0] CMD_LATENCY = 8'h05;
  localparam logic [7:0] CMD_STALLS = 8'h06;
  localparam logic [7:0] CMD_ERRORS = 8'h07;
  localparam logic [7:0] CMD_INTERLEAVE = 8'h08;
  localparam logic [7:0] CMD_RESET = 8'h09;
  localparam logic [7:0] CMD_RESET_ARM = 8'h0a;
  localparam logic [7:0] CMD_WAIT_RESET = 8'h0b;
  localparam logic [7:0] CMD_CHECK = 8'h0c;
  localparam logic [7:0] CMD_VIEW = 8'h0d;
  localparam logic [7:0] CMD_NO_AXI = 8'h0e;
  localparam logic [7:0] CMD_MARK = 8'h0f;
  localparam logic [7:0] CMD_PACE_CHECK = 8'h10;
  localparam logic [7:0] CMD_WAIT_AR = 8'h11;
  localparam logic [7:0] CMD_LATE_CHECK = 8'h12;
  localparam logic [7:0] CMD_MEASURE = 8'h13;
  localparam logic [7:0] CMD_LIMIT = 8'h14;
  localparam logic [7:0] CMD_NOTE = 8'h15;
  localparam logic [7:0] CMD_WAIT_DONE = 8'h16;
  localparam logic [7:0] CMD_WAIT_BUSY = 8'h17;
  localparam logic [7:0] CMD_PACE_VIEW = 8'h18;
  localparam logic [7:0] CMD_BUSY_HOLD = 8'h19;
  localparam logic [7:0] CMD_WRITE_LATENCY = 8'h1a;
  localparam logic [7:0] CMD_RLAST_FAULT = 8'h1b;
  localparam logic [7:0] CMD_WAIT_RLAST = 8'h1c;
  localparam logic [7:0] CMD_WINDOW = 8'h1d;
  localparam logic [7:0] CMD_END = 8'h1f;

  // word flags
  localparam int FLAG_LAST = 0;
  localparam int FLAG_WATCH = 1;

  // entry flags
  localparam int ENTRY_SECOND = 0;
  localparam int ENTRY_MEASURED = 1;
  localparam int ENTRY_OPTIONAL = 2;

  // status fields for CMD_CHECK
  localparam int FIELD_DROPPED = 0;
  localparam int FIELD_OVERRUN = 1;
  localparam int FIELD_LATE = 2;
  localparam int FIELD_AXI_ERROR = 3;
  localparam int FIELD_BUSY = 4;
  localparam int FIELD_FIRST_EDGE = 5;

  localparam int SCRIPT_LINES = 65536;
  localparam int ENTRY_LINES = 8192;
  localparam int SAMPLE_LINES = 262144;
  localparam int PACE_SWEEPS = 2;

  // clock and reset
  logic         clk;
  logic         rst_n;
  real          period_ns;

  // spoke stream
  logic         spoke_valid;
  logic         spoke_ready;
  logic         spoke_last;
  logic [63:0]  spoke_data;

  // frame and status
  logic         frame_tick;
  logic         status_busy;
  logic [15:0]  status_dropped;
  logic [15:0]  status_overrun;
  logic [15:0]  status_late;
  logic         status_axi_error;

  // scan, held off
  logic [23:0]  scan_out;

  // frame-memory port
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  // memory settings
  int unsigned  read_latency;
  int unsigned  write_latency;
  int unsigned  stall_percent;
  int unsigned  error_every;
  logic         interleave;

  // RLAST faults
  int unsigned  rlast_faults;
  logic [3:0]   rlast_fault_id;
  int unsigned  rlast_fault_beat;
  logic         rlast_fault_slverr;
  logic         rlast_fault_inside;
  int unsigned  rlast_faults_done;
  int unsigned  rlast_fault_crossed;

  // committed write beats
  logic         beat_valid;
  logic [31:0]  beat_addr;
  logic [3:0]   beat_id;
  logic [255:0] beat_old;
  logic [255:0] beat_new;

  psc_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (24'd0),
    .scan_out         (scan_out),
    .spoke_valid      (spoke_valid),
    .spoke_ready      (spoke_ready),
    .spoke_last       (spoke_last),
    .spoke_data       (spoke_data),
    .frame_tick       (frame_tick),
    .status_busy      (status_busy),
    .status_dropped   (status_dropped),
    .status_overrun   (status_overrun),
    .status_late      (status_late),
    .status_axi_error (status_axi_error),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast)
  );

  psc_axi_mem u_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_latency (read_latency),
    .write_latency(write_latency),
    .stall_percent(stall_percent),
    .error_every  (error_every),
    .interleave   (interleave),
    .rlast_faults (rlast_faults),
    .rlast_fault_id (rlast_fault_id),
    .rlast_fault_beat (rlast_fault_beat),
    .rlast_fault_slverr (rlast_fault_slverr),
    .rlast_fault_inside (rlast_fault_inside),
    .rlast_faults_done (rlast_faults_done),
    .rlast_fault_crossed (rlast_fault_crossed),
    .awvalid      (m_axi_awvalid),
    .awready      (m_axi_awready),
    .awid         (m_axi_awid),
    .awaddr       (m_axi_awaddr),
    .awlen        (m_axi_awlen),
    .awsize       (m_axi_awsize),
    .awburst      (m_axi_awburst),
    .wvalid       (m_axi_wvalid),
    .wready       (m_axi_wready),
    .wdata        (m_axi_wdata),
    .wstrb        (m_axi_wstrb),
    .wlast        (m_axi_wlast),
    .bvalid       (m_axi_bvalid),
    .bready       (m_axi_bready),
    .bid          (m_axi_bid),
    .bresp        (m_axi_bresp),
    .arvalid      (m_axi_arvalid),
    .arready      (m_axi_arready),
    .arid         (m_axi_arid),
    .araddr       (m_axi_araddr),
    .arlen        (m_axi_arlen),
    .arsize       (m_axi_arsize),
    .arburst      (m_axi_arburst),
    .rvalid       (m_axi_rvalid),
    .rready       (m_axi_rready),
    .rid          (m_axi_rid),
    .rdata        (m_axi_rdata),
    .rresp        (m_axi_rresp),
    .rlast        (m_axi_rlast),
    .beat_valid   (beat_valid),
    .beat_addr    (beat_addr),
    .beat_id      (beat_id),
    .beat_old     (beat_old),
    .beat_new     (beat_new)
  );

  psc_port_monitor u_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .spoke_valid (spoke_valid),
    .spoke_ready (spoke_ready),
    .awvalid     (m_axi_awvalid),
    .awready     (m_axi_awready),
    .wvalid      (m_axi_wvalid),
    .wready      (m_axi_wready),
    .bvalid      (m_axi_bvalid),
    .bready      (m_axi_bready),
    .arvalid     (m_axi_arvalid),
    .arready     (m_axi_arready),
    .rvalid      (m_axi_rvalid),
    .rready      (m_axi_rready)
  );

  // test data
  string        test_name;
  logic [79:0]  script [SCRIPT_LINES];
  logic [63:0]  entries [ENTRY_LINES];
  logic [255:0] samples [SAMPLE_LINES];
  int           entry_count;

  // tile check state
  int           entry_of [logic [39:0]];
  int           tile_occurrence [logic [31:0]];
  int           tile_beats [logic [31:0]];
  bit           consumed [int];
  logic [31:0]  view_base [logic [7:0]];
  logic [7:0]   view_decay [logic [7:0]];
  int           tiles_done;
  int           segment_tiles;
  int           mismatches;
  longint       sampled_pixels;
  longint       later_pixels;
  longint       cycle;
  longint       measured_done [4][$];

  // read request record
  longint       tile_reads [logic [31:0]][$];
  int           tile_bursts [logic [31:0]];
  int           segment_reads;
  int           reads_seen;

  // spoke latency record
  realtime      watched_time [logic [63:0]];

  // script state
  bit           no_axi;
  bit           quiet;
  bit           measure;
  int           measure_latency;
  real          rate_floor;
  bit           window_open;
  longint       window_start;
  longint       window_cycles;
  bit           pace_check;
  longint       pace_ticks [$];
  longint       pace_of [PACE_SWEEPS];
  int           pace_positions [PACE_SWEEPS];
  int           pace_sweeps;
  logic [31:0]  pace_view_base [$];
  int           pace_view_first [$];
  bit           busy_hold;
  int           required_left;
  realtime      released_at;
  bit           first_after_release;
  int           first_edge;
  bit           finished;
  int           arm_channel;
  int           arm_count;
  int           arm_edges;
  int           arm_phase;
  int           script_line;
  bit           reset_busy;
  longint       limit_cycles;

  // clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8417;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // wait for the drive point of the next cycle
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  // hold rst_n low for a number of edges, asserted and released between edges
  task automatic pulse_reset(int edges);
    rst_n = 1'b0;
    quiet = 1'b1;
    $display("bench: rst_n low at cycle %0d for %0d edges", cycle, edges);
    repeat (edges) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    released_at = $realtime;
    first_after_release = 1'b1;
  endtask

  // send one spoke-stream word, holding valid until the transfer
  task automatic send_word(logic [63:0] data, logic [7:0] flags);
    bit taken;
    realtime edge_time;
    spoke_valid = 1'b1;
    spoke_data = data;
    spoke_last = flags[FLAG_LAST];
    do begin
      #(period_ns * 0.8);
      taken = spoke_ready;
      @(posedge clk);
      edge_time = $realtime;
      #(period_ns * 0.1);
    end while (!taken);
    spoke_valid = 1'b0;
    if (first_after_release) begin
      first_after_release = 1'b0;
      first_edge = int'((edge_time - released_at) / period_ns);
      $display("bench: first spoke word taken on edge %0d after release", first_edge);
    end
    if (flags[FLAG_WATCH]) begin
      if (watched_time.exists(data)) begin
        psc_bench_pkg::fail($sformatf("script watches spoke word %016h twice", data));
      end
      watched_time[data] = edge_time;
      psc_probe::watch(data);
    end
  endtask

  // does the channel transfer in this cycle
  function automatic bit channel_fires(int channel);
    case (channel)
      0: return spoke_valid & spoke_ready;
      1: return m_axi_arvalid & m_axi_arready;
      2: return m_axi_rvalid & m_axi_rready;
      3: return m_axi_awvalid & m_axi_awready;
      4: return m_axi_wvalid & m_axi_wready;
      5: return m_axi_bvalid & m_axi_bready;
      default: return 1'b0;
    endcase
  endfunction

  // Assert rst_n in the cycle of a chosen transfer, before its edge, at a
  // phase in percent of the period after the previous edge (40 when 0).
  task automatic armed_reset(int channel, int count, int edges, int phase);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge clk);
      #(period_ns * 0.4);
      if (channel_fires(channel)) begin
        seen++;
      end
    end
    if (phase > 40) begin
      #(period_ns * real'(phase - 40) / 100.0);
    end
    $display("bench: reset in the cycle of transfer %0d on channel %0d (spoke, ar, r, aw, w, b), %0d%% into it",
             count, channel, phase > 40 ? phase : 40);
    pulse_reset(edges);
    reset_busy = 1'b0;
  endtask

  // read a status field
  function automatic longint status_field(int field);
    case (field)
      FIELD_DROPPED: return longint'(status_dropped);
      FIELD_OVERRUN: return longint'(status_overrun);
      FIELD_LATE: return longint'(status_late);
      FIELD_AXI_ERROR: return longint'(status_axi_error);
      FIELD_BUSY: return longint'(status_busy);
      FIELD_FIRST_EDGE: return longint'(first_edge);
      default: return -1;
    endcase
  endfunction

  // load the test's files
  function automatic bit load_test();
    int file;
    string stem;
    stem = {"tests/cases/", test_name};
    foreach (script[i]) begin
      script[i] = '0;
    end
    foreach (entries[i]) begin
      entries[i] = '0;
    end
    file = $fopen({stem, ".script"}, "r");
    if (file == 0) begin
      psc_bench_pkg::fail({"cannot read ", stem, ".script"});
      return 1'b0;
    end
    $fclose(file);
    file = $fopen({stem, ".tiles"}, "r");
    if (file == 0) begin
      psc_bench_pkg::fail({"cannot read ", stem, ".tiles"});
      return 1'b0;
    end
    $fclose(file);
    $readmemh({stem, ".script"}, script);
    $readmemh({stem, ".tiles"}, entries);
    entry_count = int'(entries[0]);
    if (entry_count > 0) begin
      file = $fopen({stem, ".samples"}, "r");
      if (file == 0) begin
        psc_bench_pkg::fail({"cannot read ", stem, ".samples"});
        return 1'b0;
      end
      $fclose(file);
      $readmemh({stem, ".samples"}, samples);
    end
    required_left = 0;
    for (int i = 1; i <= entry_count; i++) begin
      entry_of[{entries[i][63:56], entries[i][31:0]}] = i;
      if (!entries[i][48 + ENTRY_OPTIONAL]) begin
        required_left++;
      end
    end
    $display("bench: test %s, %0d expected tiles, LANES = %0d", test_name, entry_count, psc_pkg::LANES);
    return 1'b1;
  endfunction

  // record read requests, one time per tile visit
  always @(posedge clk) begin
    logic [31:0] tile;
    if (rst_n && m_axi_arvalid && m_axi_arready) begin
      tile = {m_axi_araddr[31:11], 11'd0};
      if (!tile_bursts.exists(tile)) begin
        tile_bursts[tile] = 0;
      end
      if (tile_bursts[tile] % 4 == 0) begin
        tile_reads[tile].push_back(cycle);
        segment_reads++;
      end
      tile_bursts[tile]++;
      reads_seen++;
    end
    if (rst_n && no_axi && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)) begin
      psc_bench_pkg::fail($sformatf("frame-memory request at cycle %0d while no view is enabled", cycle));
      no_axi = 1'b0;
    end

    // No sweep runs after reset, so the port stays idle until the next tick.
    if (rst_n && quiet && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)) begin
      psc_bench_pkg::fail($sformatf("frame-memory request at cycle %0d after reset and before any tick", cycle));
      quiet = 1'b0;
    end
  end

  // hold status_busy high while a sweep's tiles are outstanding
  always @(posedge clk) begin
    if (rst_n && busy_hold && !status_busy) begin
      psc_bench_pkg::fail($sformatf("status_busy fell at cycle %0d while tiles were outstanding", cycle));
      busy_hold = 1'b0;
    end
  end

  // Status counters only count up, by one at most in a cycle, between resets.
  logic [15:0] counter_last [3];
  bit          counter_known;

  always @(posedge clk) begin
    logic [15:0] counter_now [3];
    counter_now = '{status_dropped, status_overrun, status_late};
    if (rst_n && counter_known) begin
      for (int field = 0; field < 3; field++) begin
        if (counter_now[field] != counter_last[field] && counter_now[field] != counter_last[field] + 16'd1) begin
          psc_bench_pkg::fail($sformatf("status field %0d went from %0d to %0d at cycle %0d", field,
                                        counter_last[field], counter_now[field], cycle));
        end
      end
    end
    counter_last = counter_now;
    counter_known = rst_n;
  end

  // drop partial tiles and read counts at reset
  always @(negedge rst_n) begin
    foreach (tile_beats[tile]) begin
      tile_beats[tile] = 0;
    end
    foreach (tile_bursts[tile]) begin
      tile_bursts[tile] = 0;
    end
  end

  // check every committed write beat
  always @(posedge clk) begin
    logic [31:0] tile;
    logic [7:0]  region;
    logic [7:0]  decay;
    logic [7:0]  old_pixel;
    logic [7:0]  decayed;
    logic [7:0]  got;
    logic [7:0]  first;
    logic [7:0]  second;
    int          entry;
    int          occurrence;
    int          line;
    int          position;
    bit          has_second;
    if (rst_n && beat_valid) begin
      tile = {beat_addr[31:11], 11'd0};
      region = tile[31:24];
      occurrence = tile_occurrence.exists(tile) ? tile_occurrence[tile] : 0;
      entry = entry_of.exists({8'(occurrence), tile}) ? entry_of[{8'(occurrence), tile}] : 0;
      if (!view_base.exists(region)) begin
        psc_bench_pkg::fail($sformatf("write to %08h outside every view", beat_addr));
      end else begin
        position = int'((tile - view_base[region]) >> 11);
        if (tile < view_base[region] || position >= 4080) begin
          psc_bench_pkg::fail($sformatf("write to %08h outside the view at %08h", beat_addr, view_base[region]));
        end
        decay = view_decay[region];
        line = entry != 0 ? 64 * int'(entries[entry][47:32]) + int'(beat_addr[10:5]) : 0;
        has_second = entry != 0 && entries[entry][48 + ENTRY_SECOND];
        for (int i = 0; i < 32; i++) begin
          old_pixel = beat_old[8*i +: 8];
          got = beat_new[8*i +: 8];
          decayed = old_pixel > decay ? old_pixel - decay : 8'd0;
          first = decayed;
          second = decayed;
          if (entry != 0 && samples[line][8*i +: 8] > decayed) begin
            first = samples[line][8*i +: 8];
          end
          if (has_second && samples[line + 64][8*i +: 8] > decayed) begin
            second = samples[line + 64][8*i +: 8];
          end
          if (got != decayed && (got == first || (has_second && got == second))) begin
            sampled_pixels++;
          end
          if (has_second && got == second && got != first) begin
            later_pixels++;
          end
          if (got != first && !(has_second && got == second)) begin
            mismatches++;
            if (mismatches <= 20) begin
              psc_bench_pkg::fail($sformatf("tile %08h visit %0d pixel (%0d, %0d): got %0d, want %0d%s (old %0d, decay %0d)",
                                            tile, occurrence, (32 * int'(beat_addr[10:5]) + i) % 64,
                                            (32 * int'(beat_addr[10:5]) + i) / 64, got, first,
                                            has_second ? $sformatf(" or %0d", second) : "", old_pixel, decay));
            end
          end
        end
      end
      if (!tile_beats.exists(tile)) begin
        tile_beats[tile] = 0;
      end
      tile_beats[tile]++;
      if (tile_beats[tile] == 64) begin
        tile_beats[tile] = 0;
        tile_occurrence[tile] = occurrence + 1;
        tiles_done++;
        segment_tiles++;
        if (entry != 0) begin
          consumed[entry] = 1'b1;
          if (!entries[entry][48 + ENTRY_OPTIONAL]) begin
            required_left--;
          end
        end

        // A tile counts towards its slice's rate when it is flagged or
        // written back inside the measured window.
        if (window_open || (entry != 0 && entries[entry][48 + ENTRY_MEASURED])) begin
          measured_done[beat_id[1:0]].push_back(cycle);
        end
      end
    end
  end

  // print the spoke latency, the last of the four slices' writes of each word
  task automatic report_latency();
    int worst;
    int least;
    int words;
    realtime times [$];
    int edges;
    int latest;
    worst = 0;
    least = 1000;
    words = 0;
    foreach (watched_time[data]) begin
      words++;
      times.delete();
      if (psc_probe::writes.exists(data)) begin
        times = psc_probe::writes[data];
      end
      if (times.size() != 4) begin
        psc_bench_pkg::fail($sformatf("spoke word %016h was written %0d times into line banks, want 4",
                                      data, times.size()));
        continue;
      end
      latest = 0;
      foreach (times[i]) begin
        edges = int'((times[i] - watched_time[data]) / period_ns);
        if (edges > latest) begin
          latest = edges;
        end
      end
      worst = latest > worst ? latest : worst;
      least = latest < least ? latest : least;
    end
    if (words != 0) begin
      $display("bench: %0d spoke words reached all four slices in %0d to %0d cycles", words, least, worst);
      $display("FIGURE spoke_latency_cycles %0d", worst);
      if (worst > 5) begin
        psc_bench_pkg::fail($sformatf("spoke latency %0d cycles, the specification's limit is 5", worst));
      end
    end
  endtask

  // print the least write-back rate of the four slices over their measured tiles
  task automatic report_rate();
    real rate;
    real least;
    int count;
    longint first;
    longint last;
    least = 1.0e9;
    first = cycle;
    last = 0;
    if (window_open) begin
      window_cycles += cycle - window_start;
      window_open = 1'b0;
    end

    // A window's rate is its tiles over its length, so that a slice that
    // stalls after its last tile is not taken at its earlier pace.
    for (int slice = 0; slice < 4; slice++) begin
      count = measured_done[slice].size();
      if (window_cycles != 0) begin
        rate = real'(2048 * count) / real'(window_cycles);
      end else if (count >= 2) begin
        rate = real'(2048 * (count - 1)) / real'(measured_done[slice][$] - measured_done[slice][0]);
      end else begin
        rate = 0.0;
      end
      $display("bench: slice %0d wrote %0d measured tiles, %0.3f pixels per cycle", slice, count, rate);
      if (count < 8) begin
        psc_bench_pkg::fail($sformatf("slice %0d wrote back %0d measured tiles, want at least 8", slice, count));
      end
      if (rate < least) begin
        least = rate;
      end
      if (count != 0) begin
        first = measured_done[slice][0] < first ? measured_done[slice][0] : first;
        last = measured_done[slice][$] > last ? measured_done[slice][$] : last;
      end
    end
    if (rate_floor > 0.0) begin
      $display("bench: least slice rate %0.3f pixels per cycle, floor %0.3f", least, rate_floor);
      if (least < rate_floor) begin
        psc_bench_pkg::fail($sformatf("slice rate %0.3f pixels per cycle, below %0.3f", least, rate_floor));
      end
    end else if (measure_latency == 0) begin
      $display("FIGURE slice_pixels_per_cycle %0.3f", least);

      // Hold the workload to the rate that the specification states for it
      // (1.86), less 3%.
      if (least < 1.80) begin
        psc_bench_pkg::fail($sformatf("slice rate %0.3f pixels per cycle, below 1.80", least));
      end

      // the measured window, for the power activity
      $display("FIGURE steady_start_ns %0.1f", real'(first) * period_ns);
      $display("FIGURE steady_end_ns %0.1f", real'(last) * period_ns);
    end else begin
      $display("FIGURE slice_pixels_per_cycle_at_%0d %0.3f", measure_latency, least);
    end
  endtask

  // check pace slots and revisits from the first read request of each tile
  task automatic report_pace();
    longint first_read;
    longint lag;
    longint worst_lag;
    longint deviation;
    longint earliest;
    longint latest;
    int visit;
    int tiles;
    int revisits;
    int faults;
    logic [31:0] tile;
    if (pace_ticks.size() < pace_sweeps) begin
      psc_bench_pkg::fail($sformatf("pace check saw %0d ticks, want %0d", pace_ticks.size(), pace_sweeps));
      return;
    end

    // A tile is dealt before its first read request and no earlier than its
    // position's slot, so the read falls in the slot, give or take the few
    // cycles from tick to sweep start and from deal to AR.
    worst_lag = 0;
    earliest = 0;
    latest = 0;
    tiles = 0;
    revisits = 0;
    faults = 0;
    for (int sweep = 0; sweep < pace_sweeps; sweep++) begin
      foreach (pace_view_base[view]) begin
        if (pace_view_first[view] > sweep) begin
          continue;
        end
        visit = sweep - pace_view_first[view];
        for (int position = 0; position < pace_positions[sweep]; position++) begin
          tile = pace_view_base[view] + 32'(2048 * position);
          if (!tile_reads.exists(tile) || tile_reads[tile].size() <= visit) begin
            faults++;
            if (faults <= 10) begin
              psc_bench_pkg::fail($sformatf("sweep %0d did not read position %0d of the view at %08h",
                                            sweep, position, pace_view_base[view]));
            end
            continue;
          end
          first_read = tile_reads[tile][visit];
          lag = first_read - pace_ticks[sweep] - longint'(position) * pace_of[sweep];
          worst_lag = lag > worst_lag ? lag : worst_lag;
          tiles++;
          if (lag < 0 || lag >= pace_of[sweep] + 16) begin
            faults++;
            if (faults <= 10) begin
              psc_bench_pkg::fail($sformatf("sweep %0d position %0d of the view at %08h read %0d cycles into its slot, pace %0d",
                                            sweep, position, pace_view_base[view], lag, pace_of[sweep]));
            end
          end

          // The revisit interval is the interval of the two ticks, plus
          // position times the change of pace, within one pace either way.
          if (visit > 0 && position < pace_positions[sweep - 1]) begin
            deviation = first_read - tile_reads[tile][visit - 1] - (pace_ticks[sweep] - pace_ticks[sweep - 1]) -
                        longint'(position) * (pace_of[sweep] - pace_of[sweep - 1]);
            earliest = deviation < earliest ? deviation : earliest;
            latest = deviation > latest ? deviation : latest;
            revisits++;
            if (deviation <= -(pace_of[sweep - 1] + 16) || deviation >= pace_of[sweep] + 16) begin
              faults++;
              if (faults <= 10) begin
                psc_bench_pkg::fail($sformatf("position %0d of the view at %08h revisited %0d cycles off the bound's centre, paces %0d and %0d",
                                              position, pace_view_base[view], deviation, pace_of[sweep - 1],
                                              pace_of[sweep]));
              end
            end
          end
        end
      end
    end
    $display("bench: %0d paced tiles in %0d sweeps, first reads up to %0d cycles into their slots",
             tiles, pace_sweeps, worst_lag);
    $display("bench: %0d revisits, %0d to %0d cycles from the centre of the bound", revisits, earliest, latest);
    if (revisits == 0) begin
      psc_bench_pkg::fail("pace check saw no revisit");
    end
  endtask

  // finish the run, once
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    for (int i = 1; i <= entry_count; i++) begin
      if (!consumed.exists(i) && !entries[i][48 + ENTRY_OPTIONAL]) begin
        psc_bench_pkg::fail($sformatf("expected tile %08h visit %0d was never written",
                                      entries[i][31:0], entries[i][63:56]));
      end
    end
    report_latency();
    if (measure) begin
      report_rate();
    end
    if (pace_check) begin
      report_pace();
    end
    $display("bench: %0d tiles written, %0d pixels took a new sample, %0d matched only the later window",
             tiles_done, sampled_pixels, later_pixels);
    $display("bench: %0d pixel mismatches, %0d cycles", mismatches, cycle);
    if (psc_bench_pkg::failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", psc_bench_pkg::failures);
    end
    $finish;
  endtask

  // stop a run that hangs
  initial begin
    limit_cycles = 200000;
    @(posedge clk);
    forever begin
      @(posedge clk);
      if (cycle > limit_cycles && !finished) begin
        psc_bench_pkg::fail($sformatf("watchdog: no end after %0d cycles, script line %0d, %0d reads, %0d tiles since mark, status_busy %0d",
                                      limit_cycles, script_line, reads_seen, segment_tiles, status_busy));
        finish_run();
      end
    end
  end

  // run the script
  initial begin
    logic [7:0]  command;
    logic [7:0]  flags;
    logic [63:0] argument;
    longint      value;
    longint      want;
    int          sweep;
    string       fault_text;

    rst_n = 1'b1;
    spoke_valid = 1'b0;
    spoke_last = 1'b0;
    spoke_data = '0;
    frame_tick = 1'b0;
    read_latency = 256;
    write_latency = 0;
    stall_percent = 0;
    error_every = 0;
    interleave = 1'b0;
    rlast_faults = 0;
    rlast_fault_id = '0;
    rlast_fault_beat = 0;
    rlast_fault_slverr = 1'b0;
    rlast_fault_inside = 1'b0;
    cycle = 0;
    tiles_done = 0;
    segment_tiles = 0;
    segment_reads = 0;
    reads_seen = 0;
    mismatches = 0;
    sampled_pixels = 0;
    later_pixels = 0;
    no_axi = 1'b0;
    quiet = 1'b0;
    measure = 1'b0;
    pace_check = 1'b0;
    pace_sweeps = 0;
    busy_hold = 1'b0;
    reset_busy = 1'b0;
    first_after_release = 1'b0;
    first_edge = 0;
    measure_latency = 0;
    rate_floor = 0.0;
    window_open = 1'b0;
    window_start = 0;
    window_cycles = 0;
    finished = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!load_test()) begin
      finish_run();
    end

    // Reset at the minimum length from the start. The fall comes a moment
    // after time 0, so that asynchronous resets see an edge from any start.
    #0.001;
    pulse_reset(8);
    next_cycle();

    for (int pc = 0; pc < SCRIPT_LINES && !finished; pc++) begin
      script_line = pc;
      command = script[pc][79:72];
      flags = script[pc][71:64];
      argument = script[pc][63:0];
      case (command)
        CMD_WORD: begin
          send_word(argument, flags);
        end
        CMD_TICK: begin
          frame_tick = 1'b1;
          quiet = 1'b0;
          next_cycle();
          frame_tick = 1'b0;
          if (pace_check) begin
            pace_ticks.push_back(cycle - 1);
          end
        end
        CMD_IDLE: begin
          repeat (int'(argument)) next_cycle();
        end
        CMD_WAIT_TILES: begin
          while (segment_tiles < int'(argument)) begin
            next_cycle();
          end
        end
        CMD_LATENCY: begin
          read_latency = int'(argument);
          $display("bench: read latency %0d cycles", read_latency);
        end
        CMD_WRITE_LATENCY: begin
          write_latency = int'(argument);
          $display("bench: write response latency %0d cycles", write_latency);
        end
        CMD_STALLS: begin
          stall_percent = int'(argument);
        end
        CMD_ERRORS: begin
          error_every = int'(argument);
        end
        CMD_INTERLEAVE: begin
          interleave = argument[0];
        end
        CMD_RESET: begin

          // A phase moves the fall from the drive point to that percentage
          // of the period after the next edge.
          if (argument[31:16] != 0) begin
            @(posedge clk);
            #(period_ns * real'(argument[31:16]) / 100.0);
          end
          pulse_reset(int'(argument[15:0]));
          next_cycle();
        end
        CMD_RESET_ARM: begin

          // Pass the fields in variables of their own, since the script
          // moves on before the forked task reads them.
          reset_busy = 1'b1;
          arm_channel = int'(argument[63:56]);
          arm_count = int'(argument[55:32]);
          arm_edges = int'(argument[15:0]);
          arm_phase = int'(argument[31:16]);
          fork
            armed_reset(arm_channel, arm_count, arm_edges, arm_phase);
          join_none
        end
        CMD_WAIT_RESET: begin
          while (reset_busy) begin
            next_cycle();
          end
          next_cycle();
        end
        CMD_CHECK: begin
          value = status_field(int'(argument[63:56]));
          want = longint'(argument[31:0]);
          if (value != want) begin
            psc_bench_pkg::fail($sformatf("status field %0d is %0d, want %0d", argument[63:56], value, want));
          end else begin
            $display("bench: status field %0d is %0d as expected", argument[63:56], value);
          end
        end
        CMD_VIEW: begin
          view_base[argument[63:56]] = {argument[31:11], 11'd0};
          view_decay[argument[63:56]] = argument[55:48];
        end
        CMD_NO_AXI: begin
          no_axi = argument[0];
        end
        CMD_MARK: begin
          segment_tiles = 0;
          segment_reads = 0;
          $display("bench: mark at cycle %0d, %0d tiles written so far", cycle, tiles_done);
        end
        CMD_PACE_CHECK: begin
          sweep = int'(argument[63:56]);
          if (sweep >= PACE_SWEEPS) begin
            psc_bench_pkg::fail($sformatf("pace check of sweep %0d, the bench keeps %0d", sweep, PACE_SWEEPS));
          end else begin
            pace_check = 1'b1;
            pace_of[sweep] = longint'(argument[15:0]);
            pace_positions[sweep] = int'(argument[55:32]);
            pace_sweeps = sweep >= pace_sweeps ? sweep + 1 : pace_sweeps;
          end
        end
        CMD_PACE_VIEW: begin
          pace_view_base.push_back({argument[31:11], 11'd0});
          pace_view_first.push_back(int'(argument[63:56]));
        end
        CMD_BUSY_HOLD: begin
          busy_hold = argument[0];
        end
        CMD_WAIT_AR: begin
          while (!(tile_reads.exists(argument[31:0]) && tile_reads[argument[31:0]].size() > int'(argument[63:56]))) begin
            next_cycle();
          end
          $display("bench: visit %0d of tile %08h read at cycle %0d", argument[63:56], argument[31:0], cycle);
        end
        CMD_LATE_CHECK: begin
          // A dealt tile counts before its first read request, so the two
          // counts may differ by the tiles in flight either way.
          if (int'(status_late) > segment_reads + int'(argument) || int'(status_late) + int'(argument) < segment_reads) begin
            psc_bench_pkg::fail($sformatf("status_late %0d with %0d tiles read since the tick", status_late,
                                          segment_reads));
          end else begin
            $display("bench: status_late %0d with %0d tiles read since the tick", status_late, segment_reads);
          end
        end
        CMD_MEASURE: begin

          // A floor, in thousandths of a pixel per cycle, replaces the
          // workload's figure and limit.
          measure = 1'b1;
          measure_latency = int'(argument[31:0]);
          rate_floor = real'(argument[47:32]) / 1000.0;
        end
        CMD_WINDOW: begin
          if (argument[0] && !window_open) begin
            window_start = cycle;
          end else if (!argument[0] && window_open) begin
            window_cycles += cycle - window_start;
          end
          window_open = argument[0];
          $display("bench: measured window %s at cycle %0d, %0d tiles written so far",
                   window_open ? "opened" : "closed", cycle, tiles_done);
        end
        CMD_WAIT_DONE: begin
          while (required_left > 0) begin
            next_cycle();
          end
        end
        CMD_WAIT_BUSY: begin
          while (status_busy != argument[0]) begin
            next_cycle();
          end
          $display("bench: status_busy %0d at cycle %0d", argument[0], cycle);
        end
        CMD_RLAST_FAULT: begin
          rlast_fault_id = argument[59:56];
          rlast_fault_beat = int'(argument[55:48]);
          rlast_fault_slverr = argument[40];
          rlast_fault_inside = argument[41];
          rlast_faults++;
          fault_text = rlast_fault_beat == 16 ? "low" : "high";
          fault_text = $sformatf("RLAST %s on beat %0d of the next burst of ID %0d", fault_text, rlast_fault_beat,
                                 rlast_fault_id);
          if (rlast_fault_inside) begin
            fault_text = {fault_text, " that another ID has entered"};
          end
          if (rlast_fault_slverr) begin
            fault_text = {fault_text, ", with SLVERR"};
          end
          $display("bench: %s, at cycle %0d", fault_text, cycle);
        end
        CMD_WAIT_RLAST: begin

          // Wait until the faulty burst has ended, so that its last beat has
          // been taken before the status check.
          while (rlast_faults_done < rlast_faults) begin
            next_cycle();
          end
          $display("bench: faulty burst ended at cycle %0d, %0d beats of other IDs inside it", cycle,
                   rlast_fault_crossed);
          if (argument[0] && rlast_fault_crossed == 0) begin
            psc_bench_pkg::fail("no beat of another ID came inside the faulty burst");
          end
        end
        CMD_LIMIT: begin
          limit_cycles = longint'(argument);
        end
        CMD_NOTE: begin
          $display("bench: step %0d", argument);
        end
        CMD_END: begin
          finish_run();
        end
        default: begin
          psc_bench_pkg::fail($sformatf("unknown script command %02h at line %0d", command, pc));
          finish_run();
        end
      endcase
    end
    if (!finished) begin
      psc_bench_pkg::fail("script has no end");
      finish_run();
    end
  end

endmodule
