// Sample fetch from the line banks

module psc_fetch
  import psc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // lane groups
  input  logic                            group_valid,
  input  logic [LANES-1:0][POLAR_W-1:0]   group_range,
  input  logic [LANES-1:0][POLAR_W-1:0]   group_bearing,
  input  logic [LANES-1:0]                group_mask,
  input  logic [2:0]                      group_offset,
  input  logic                            group_leave,
  input  logic                            group_side,
  output logic                            group_ready,

  // spoke window
  input  logic [WINDOW_SLOTS-1:0][6:0]    tag_azimuth,
  input  logic [WINDOW_SLOTS-1:0]         tag_complete,
  input  logic                            announce_valid,
  input  logic [2:0]                      announce_bank,

  // line bank reads
  output logic [7:0]                      read_req,
  output logic [7:0][7:0]                 read_addr,
  input  logic [7:0][63:0]                read_data,

  // samples of a group, four for each lane
  output logic                            sample_valid,
  output logic [LANES-1:0][3:0][7:0]      sample_data,
  output logic [LANES-1:0][3:0]           sample_range_fraction,
  output logic [LANES-1:0][3:0]           sample_bearing_fraction,
  output logic [LANES-1:0]                sample_inside,
  output logic [LANES-1:0]                sample_mask,
  output logic [2:0]                      sample_offset,
  output logic                            sample_leave,
  output logic                            sample_side
);

  localparam int GROUP_W = LANES * (2 * POLAR_W + 1) + 5;
  localparam int DATA_DELAY = 4;
  localparam int GROUP_DELAY = 5;

  // input skid register, so that the upstream stall is a register
  logic                 main_valid;
  logic                 skid_valid;
  logic [GROUP_W-1:0]   main_group;
  logic [GROUP_W-1:0]   skid_group;
  logic [GROUP_W-1:0]   incoming;
  logic                 push;
  logic                 take;
  logic                 issue_ready;

  assign incoming = {group_range, group_bearing, group_mask, group_offset, group_leave, group_side};
  assign group_ready = ~skid_valid;
  assign push = group_valid & ~skid_valid;
  assign take = main_valid & issue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take) begin
        main_valid <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        main_valid <= 1'b1;
        skid_valid <= main_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      main_group <= skid_valid ? skid_group : incoming;
    end else if (push & ~main_valid) begin
      main_group <= incoming;
    end
    if (push & main_valid & ~take) begin
      skid_group <= incoming;
    end
  end

  // split the held group
  logic [LANES-1:0][POLAR_W-1:0] main_range;
  logic [LANES-1:0][POLAR_W-1:0] main_bearing;
  logic [LANES-1:0]     main_mask;
  logic [2:0]           main_offset;
  logic                 main_leave;
  logic                 main_side;

  assign {main_range, main_bearing, main_mask, main_offset, main_leave, main_side} = main_group;

  // bank requests of each lane: spokes b and b+1, words of cells c and c+1
  logic [LANES-1:0]             lane_need;
  logic [LANES-1:0][7:0]        lane_banks;
  logic [LANES-1:0][7:0][7:0]   lane_addr;
  logic [LANES-1:0][11:0]       lane_spoke;
  logic [LANES-1:0][11:0]       lane_next_spoke;
  logic [LANES-1:0][5:0]        lane_word;
  logic [LANES-1:0][2:0]        lane_cell;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [11:0] range_cell;
      logic [5:0]  next_word;
      logic        straddle;

      range_cell = main_range[lane][17:6];
      next_word = 6'((range_cell[8:0] + 9'd1) >> 3);
      straddle = range_cell[2:0] == 3'd7;
      lane_need[lane] = main_mask[lane] & (range_cell <= 12'(MAX_RANGE_CELL));
      lane_spoke[lane] = main_bearing[lane][17:6];
      lane_next_spoke[lane] = main_bearing[lane][17:6] + 12'd1;
      lane_word[lane] = range_cell[8:3];
      lane_cell[lane] = range_cell[2:0];
      for (int bank = 0; bank < 8; bank++) begin
        logic        use_spoke;
        logic        use_next;
        logic        use_word;
        logic        use_next_word;
        logic [2:0]  spoke_high;
        logic [4:0]  word_high;

        use_spoke = 2'(bank >> 1) == lane_spoke[lane][1:0];
        use_next = 2'(bank >> 1) == lane_next_spoke[lane][1:0];
        use_word = bank[0] == range_cell[3];
        use_next_word = straddle & (bank[0] == next_word[0]);
        spoke_high = use_spoke ? lane_spoke[lane][4:2] : lane_next_spoke[lane][4:2];
        word_high = use_word ? range_cell[8:4] : next_word[5:1];
        lane_banks[lane][bank] = lane_need[lane] & (use_spoke | use_next) & (use_word | use_next_word);
        lane_addr[lane][bank] = {spoke_high, word_high};
      end
    end
  end

  // issue stage
  logic                         issue_valid;
  logic [LANES-1:0]             issue_mask;
  logic [2:0]                   issue_offset;
  logic                         issue_leave;
  logic                         issue_side;
  logic [LANES-1:0]             issue_need;
  logic [LANES-1:0][7:0]        issue_banks;
  logic [LANES-1:0][7:0][7:0]   issue_addr;
  logic [LANES-1:0][11:0]       issue_spoke;
  logic [LANES-1:0][11:0]       issue_next_spoke;
  logic [LANES-1:0]             issue_word_parity;
  logic [LANES-1:0][2:0]        issue_cell;
  logic [LANES-1:0][3:0]        issue_range_fraction;
  logic [LANES-1:0][3:0]        issue_bearing_fraction;
  logic [LANES-1:0]             pending;
  logic [LANES-1:0]             inside_held;
  logic [LANES-1:0]             conflict;
  logic [LANES-1:0]             free;
  logic [LANES-1:0]             announced;
  logic [LANES-1:0]             blocked;
  logic [LANES-1:0]             issue;
  logic [LANES-1:0]             inside_now;
  logic                         issue_done;
  logic                         done_announced;
  logic                         done_free;
  logic                         issue_gclk;

  // window test against the tags of this cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] slot;
      logic [4:0] next_slot;

      slot = issue_spoke[lane][4:0];
      next_slot = issue_next_spoke[lane][4:0];
      inside_now[lane] = tag_complete[slot] & (tag_azimuth[slot] == issue_spoke[lane][11:5])
                       & tag_complete[next_slot] & (tag_azimuth[next_slot] == issue_next_spoke[lane][11:5]);
    end
  end

  // a later lane waits for an earlier pending lane that needs one of its banks at another address
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      conflict[lane] = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        for (int bank = 0; bank < 8; bank++) begin
          conflict[lane] = conflict[lane]
                         | (pending[earlier] & issue_banks[earlier][bank] & issue_banks[lane][bank]
                            & (issue_addr[earlier][bank] != issue_addr[lane][bank]));
        end
      end
      free[lane] = pending[lane] & ~conflict[lane];
      announced[lane] = issue_banks[lane][announce_bank];
      blocked[lane] = announce_valid & announced[lane];
      issue[lane] = free[lane] & ~blocked[lane];
    end
  end

  // Select the group's completion by the announce last, because the announce
  // comes late in the cycle from the slice's spoke pins
  assign done_announced = (pending & ~(free & ~announced)) == '0;
  assign done_free = (pending & ~free) == '0;
  assign issue_done = announce_valid ? done_announced : done_free;
  assign issue_ready = ~issue_valid | issue_done;

  psc_clock_gate u_issue_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    issue_mask <= main_mask;
    issue_offset <= main_offset;
    issue_leave <= main_leave;
    issue_side <= main_side;
    issue_need <= lane_need;
    issue_banks <= lane_banks;
    issue_addr <= lane_addr;
    issue_spoke <= lane_spoke;
    issue_next_spoke <= lane_next_spoke;
    for (int lane = 0; lane < LANES; lane++) begin
      issue_word_parity[lane] <= lane_word[lane][0];
      issue_range_fraction[lane] <= main_range[lane][5:2];
      issue_bearing_fraction[lane] <= main_bearing[lane][5:2];
    end
    issue_cell <= lane_cell;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      pending <= '0;
    end else if (issue_ready) begin
      issue_valid <= take;
      pending <= take ? main_mask : '0;
    end else begin
      pending <= pending & ~issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue[lane]) begin
        inside_held[lane] <= inside_now[lane];
      end
    end
  end

  // bank request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_req <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        logic any;

        any = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          any = any | (issue[lane] & issue_banks[lane][bank]);
        end
        read_req[bank] <= any;
      end
    end
  end

  // requests that share a bank share its address
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [7:0] addr;

      addr = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        addr = addr | ({8{issue[lane] & issue_banks[lane][bank]}} & issue_addr[lane][bank]);
      end
      read_addr[bank] <= addr;
    end
  end

  // crossbar controls, delayed to the cycle the bank data returns
  logic [DATA_DELAY-1:0][LANES-1:0]       delay_issue;
  logic [DATA_DELAY-1:0][LANES-1:0][1:0]  delay_spoke;
  logic [DATA_DELAY-1:0][LANES-1:0]       delay_word;
  logic [DATA_DELAY-1:0][LANES-1:0][2:0]  delay_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_issue <= '0;
    end else begin
      delay_issue <= {delay_issue[DATA_DELAY-2:0], issue & issue_need};
    end
  end

  always_ff @(posedge clk) begin
    delay_word <= {delay_word[DATA_DELAY-2:0], issue_word_parity};
    delay_cell <= {delay_cell[DATA_DELAY-2:0], issue_cell};
    for (int lane = 0; lane < LANES; lane++) begin
      delay_spoke[0][lane] <= issue_spoke[lane][1:0];
    end
    delay_spoke[DATA_DELAY-1:1] <= delay_spoke[DATA_DELAY-2:0];
  end

  // pick each sample byte from the eight banks
  logic [7:0][7:0][7:0]       bank_bytes;
  logic [LANES-1:0][7:0][7:0] cell_byte;
  logic [LANES-1:0][7:0][7:0] next_byte;

  assign bank_bytes = read_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] range_cell;

      range_cell = delay_cell[DATA_DELAY-1][lane];
      for (int bank = 0; bank < 8; bank++) begin
        cell_byte[lane][bank] = bank_bytes[bank][range_cell];
        next_byte[lane][bank] = bank_bytes[bank][range_cell + 3'd1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (delay_issue[DATA_DELAY-1][lane]) begin
        logic [1:0] spoke;
        logic [1:0] next_spoke;
        logic       word;
        logic       next_word;

        spoke = delay_spoke[DATA_DELAY-1][lane];
        next_spoke = spoke + 2'd1;
        word = delay_word[DATA_DELAY-1][lane];
        next_word = word ^ (delay_cell[DATA_DELAY-1][lane] == 3'd7);
        sample_data[lane][0] <= cell_byte[lane][{spoke, word}];
        sample_data[lane][1] <= next_byte[lane][{spoke, next_word}];
        sample_data[lane][2] <= cell_byte[lane][{next_spoke, word}];
        sample_data[lane][3] <= next_byte[lane][{next_spoke, next_word}];
      end
    end
  end

  // group fields, delayed to the captured samples
  logic [LANES-1:0]             exit_inside;
  logic [GROUP_DELAY-1:0]       group_delay_valid;
  logic [GROUP_DELAY-1:0][LANES-1:0] group_delay_mask;
  logic [GROUP_DELAY-1:0][LANES-1:0] group_delay_inside;
  logic [GROUP_DELAY-1:0][LANES-1:0][3:0] group_delay_range;
  logic [GROUP_DELAY-1:0][LANES-1:0][3:0] group_delay_bearing;
  logic [GROUP_DELAY-1:0][2:0]  group_delay_offset;
  logic [GROUP_DELAY-1:0]       group_delay_leave;
  logic [GROUP_DELAY-1:0]       group_delay_side;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      exit_inside[lane] = issue_need[lane] & (issue[lane] ? inside_now[lane] : inside_held[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_delay_valid <= '0;
    end else begin
      group_delay_valid <= {group_delay_valid[GROUP_DELAY-2:0], issue_valid & issue_done};
    end
  end

  always_ff @(posedge clk) begin
    group_delay_mask <= {group_delay_mask[GROUP_DELAY-2:0], issue_mask};
    group_delay_inside <= {group_delay_inside[GROUP_DELAY-2:0], exit_inside};
    group_delay_range <= {group_delay_range[GROUP_DELAY-2:0], issue_range_fraction};
    group_delay_bearing <= {group_delay_bearing[GROUP_DELAY-2:0], issue_bearing_fraction};
    group_delay_offset <= {group_delay_offset[GROUP_DELAY-2:0], issue_offset};
    group_delay_leave <= {group_delay_leave[GROUP_DELAY-2:0], issue_leave};
    group_delay_side <= {group_delay_side[GROUP_DELAY-2:0], issue_side};
  end

  assign sample_valid = group_delay_valid[GROUP_DELAY-1];
  assign sample_mask = group_delay_mask[GROUP_DELAY-1];
  assign sample_inside = group_delay_inside[GROUP_DELAY-1];
  assign sample_range_fraction = group_delay_range[GROUP_DELAY-1];
  assign sample_bearing_fraction = group_delay_bearing[GROUP_DELAY-1];
  assign sample_offset = group_delay_offset[GROUP_DELAY-1];
  assign sample_leave = group_delay_leave[GROUP_DELAY-1];
  assign sample_side = group_delay_side[GROUP_DELAY-1];

endmodule
