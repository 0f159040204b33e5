// Tile buffer and tile links

module psc_tile_buffer
  import psc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // down link pins
  input  logic                  dn_valid,
  input  logic                  dn_last,
  input  logic [LINK_W-1:0]     dn_data,
  output logic                  dn_ready,

  // up link pins
  output logic                  up_valid,
  output logic                  up_last,
  output logic [LINK_W-1:0]     up_data,
  input  logic                  up_ready,

  // tile header of each side
  output logic [1:0][15:0]      tile_dx,
  output logic [1:0][15:0]      tile_dy,
  output logic [1:0][15:0]      tile_scale,
  output logic [1:0][7:0]       tile_decay,
  output logic                  expiry_load,
  output logic [15:0]           expiry_value,

  // walker
  output logic [1:0]            side_ready,
  input  logic                  walk_start,
  input  logic                  walk_side,

  // merge reads
  input  logic                  read_allow,
  output logic                  read_issue,
  output logic                  read_return,
  output logic [63:0]           read_word,

  // merge writes
  input  logic                  write_valid,
  input  logic                  write_side,
  input  logic [7:0]            write_addr,
  input  logic [63:0]           write_data
);

  typedef enum logic [1:0] {
    SIDE_EMPTY,
    SIDE_LOADING,
    SIDE_READY,
    SIDE_BUSY
  } side_state_t;

  side_state_t  state [2];
  logic [1:0]   unsent;

  // down link FIFO, written straight from the pins
  logic [1:0][LINK_W-1:0] down_data;
  logic [1:0]   down_last;
  logic [1:0]   down_header;
  logic [1:0]   down_count;
  logic         down_write;
  logic         down_read;
  logic         expect_header;
  logic         transfer;
  logic         down_pop;
  logic [1:0]   next_down_count;
  logic         next_expect_header;
  logic         header_ok;

  assign transfer = dn_valid & dn_ready;

  always_ff @(posedge clk) begin
    if (transfer) begin
      down_data[down_write] <= dn_data;
      down_last[down_write] <= dn_last;
      down_header[down_write] <= expect_header;
    end
  end

  assign next_down_count = down_count + 2'(transfer) - 2'(down_pop);
  assign next_expect_header = transfer ? (~expect_header & dn_last) : expect_header;

  // the next side must be free and every beat of the previous tile stored
  logic         load_side;

  assign header_ok = (down_count == 2'd0) & ~transfer & (state[load_side] == SIDE_EMPTY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_count <= '0;
      down_write <= 1'b0;
      down_read <= 1'b0;
      expect_header <= 1'b1;
      dn_ready <= 1'b0;
    end else begin
      down_count <= next_down_count;
      down_write <= down_write ^ transfer;
      down_read <= down_read ^ down_pop;
      expect_header <= next_expect_header;
      dn_ready <= next_expect_header ? header_ok : (next_down_count != 2'd2);
    end
  end

  // loader
  logic [LINK_W-1:0] head_data;
  logic         head_valid;
  logic         head_header;
  logic         head_last;
  logic [7:0]   load_word;
  logic         load_want;
  logic         load_go;
  logic         header_take;
  logic         send_side;
  logic [8:0]   send_count;

  assign head_data = down_data[down_read];
  assign head_valid = down_count != 2'd0;
  assign head_header = down_header[down_read];
  assign head_last = down_last[down_read];
  assign header_take = head_valid & head_header;

  // a load may only overwrite words that the up link has already read
  assign load_want = head_valid & ~head_header
                   & (~unsent[load_side] | ((send_side == load_side) & (send_count > 9'(load_word))));
  assign down_pop = header_take | (load_go & load_word[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_side <= 1'b0;
      load_word <= '0;
    end else if (load_go) begin
      if (load_word[0] & head_last) begin
        load_side <= ~load_side;
        load_word <= '0;
      end else begin
        load_word <= load_word + 8'd1;
      end
    end
  end

  // tile header fields
  always_ff @(posedge clk) begin
    if (header_take) begin
      tile_dx[load_side] <= head_data[31:16];
      tile_dy[load_side] <= head_data[47:32];
      tile_scale[load_side] <= head_data[63:48];
      tile_decay[load_side] <= head_data[71:64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_load <= 1'b0;
    end else begin
      expiry_load <= header_take;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      expiry_value <= head_data[87:72];
    end
  end

  // merge reader
  logic         read_side;
  logic [7:0]   read_count;
  logic         read_want;
  logic [1:0]   merge_write;
  logic [1:0]   port_taken;

  assign merge_write[0] = write_valid & ~write_side;
  assign merge_write[1] = write_valid & write_side;
  assign read_want = read_allow & ((state[read_side] == SIDE_READY) | (state[read_side] == SIDE_BUSY));
  assign read_issue = read_want & ~merge_write[read_side];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_side <= 1'b0;
      read_count <= '0;
    end else if (read_issue) begin
      read_count <= read_count + 8'd1;
      if (read_count == 8'(TILE_WORDS - 1)) begin
        read_side <= ~read_side;
      end
    end
  end

  assign port_taken[0] = merge_write[0] | (read_issue & ~read_side);
  assign port_taken[1] = merge_write[1] | (read_issue & read_side);

  // up link sender, two beats in flight or held at most
  logic [1:0]   credit;
  logic         send_want;
  logic         send_go;
  logic         send_ok;
  logic         load_ok;
  logic         shared;
  logic         prefer_load;

  assign send_want = unsent[send_side] & (send_count[0] | (credit != 2'd0));
  assign send_ok = send_want & ~port_taken[send_side];
  assign load_ok = load_want & ~port_taken[load_side];
  assign shared = send_side == load_side;
  assign send_go = send_ok & ~(shared & load_ok & prefer_load);
  assign load_go = load_ok & ~(shared & send_ok & ~prefer_load);

  // alternate the up reads and down writes of one side word by word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_load <= 1'b0;
    end else if (send_go) begin
      prefer_load <= 1'b1;
    end else if (load_go) begin
      prefer_load <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_side <= 1'b0;
      send_count <= '0;
    end else if (send_go) begin
      if (send_count == 9'(TILE_WORDS - 1)) begin
        send_side <= ~send_side;
        send_count <= '0;
      end else begin
        send_count <= send_count + 9'd1;
      end
    end
  end

  // side states
  logic         merge_done;

  assign merge_done = write_valid & (write_addr == 8'(TILE_WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= SIDE_EMPTY;
      state[1] <= SIDE_EMPTY;
      unsent <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (header_take & (load_side == 1'(side))) begin
          state[side] <= SIDE_LOADING;
        end else if (load_go & load_word[0] & head_last & (load_side == 1'(side))) begin
          state[side] <= SIDE_READY;
        end else if (walk_start & (walk_side == 1'(side))) begin
          state[side] <= SIDE_BUSY;
        end else if (merge_done & (write_side == 1'(side))) begin
          state[side] <= SIDE_EMPTY;
        end
        if (merge_done & (write_side == 1'(side))) begin
          unsent[side] <= 1'b1;
        end else if (send_go & (send_count == 9'(TILE_WORDS - 1)) & (send_side == 1'(side))) begin
          unsent[side] <= 1'b0;
        end
      end
    end
  end

  assign side_ready[0] = state[0] == SIDE_READY;
  assign side_ready[1] = state[1] == SIDE_READY;

  // bank requests, merge writes first
  logic [1:0]        bank_req;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][63:0]  bank_wdata;
  logic [1:0]        bank_rvalid;
  logic [1:0][63:0]  bank_rdata;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      bank_req[side] = 1'b1;
      bank_write[side] = 1'b0;
      bank_addr[side] = load_word;
      bank_wdata[side] = load_word[0] ? head_data[127:64] : head_data[63:0];
      if (merge_write[side]) begin
        bank_write[side] = 1'b1;
        bank_addr[side] = write_addr;
        bank_wdata[side] = write_data;
      end else if (read_issue & (read_side == 1'(side))) begin
        bank_addr[side] = read_count;
      end else if (send_go & (send_side == 1'(side))) begin
        bank_addr[side] = send_count[7:0];
      end else if (load_go & (load_side == 1'(side))) begin
        bank_write[side] = 1'b1;
      end else begin
        bank_req[side] = 1'b0;
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_side
    psc_tile_bank u_bank (
      .clk    (clk),
      .rst_n  (rst_n),
      .req    (bank_req[side]),
      .write  (bank_write[side]),
      .addr   (bank_addr[side]),
      .wdata  (bank_wdata[side]),
      .rvalid (bank_rvalid[side]),
      .rdata  (bank_rdata[side])
    );
  end

  // owner of each read, aligned with the returned data
  logic [2:0][1:0]   owner_merge;
  logic [2:0][1:0]   owner_send;
  logic [2:0]        owner_odd;
  logic [2:0]        owner_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_merge <= '0;
      owner_send <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        owner_merge[0][side] <= read_issue & (read_side == 1'(side)) & ~merge_write[side];
        owner_send[0][side] <= send_go & (send_side == 1'(side));
      end
      owner_merge[2:1] <= owner_merge[1:0];
      owner_send[2:1] <= owner_send[1:0];
    end
  end

  always_ff @(posedge clk) begin
    owner_odd <= {owner_odd[1:0], send_count[0]};
    owner_last <= {owner_last[1:0], send_count == 9'(TILE_WORDS - 1)};
  end

  logic              merge_side_return;

  assign merge_side_return = owner_merge[2][1];
  assign read_return = (owner_merge[2][0] & bank_rvalid[0]) | (owner_merge[2][1] & bank_rvalid[1]);
  assign read_word = bank_rdata[merge_side_return];

  // assemble up beats
  logic              send_return;
  logic              returned_side;
  logic              beat_ready;
  logic              beat_last;
  logic [63:0]       low_word;
  logic              spare_valid;
  logic              spare_last;
  logic [LINK_W-1:0] spare_data;
  logic              out_free;

  assign returned_side = owner_send[2][1];
  assign send_return = (owner_send[2][0] & bank_rvalid[0]) | (owner_send[2][1] & bank_rvalid[1]);
  assign beat_ready = send_return & owner_odd[2];
  assign beat_last = owner_last[2];

  always_ff @(posedge clk) begin
    if (send_return & ~owner_odd[2]) begin
      low_word <= bank_rdata[returned_side];
    end
  end

  assign out_free = ~up_valid | up_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      up_valid <= spare_valid | beat_ready;
      spare_valid <= spare_valid & beat_ready;
    end else if (beat_ready) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid) begin
        up_data <= spare_data;
        up_last <= spare_last;
      end else begin
        up_data <= {bank_rdata[returned_side], low_word};
        up_last <= beat_last;
      end
    end
    if (beat_ready & (spare_valid | ~out_free)) begin
      spare_data <= {bank_rdata[returned_side], low_word};
      spare_last <= beat_last;
    end
  end

  logic              beat_start;
  logic              beat_leave;

  assign beat_start = send_go & ~send_count[0];
  assign beat_leave = up_valid & up_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'd2;
    end else begin
      credit <= credit - 2'(beat_start) + 2'(beat_leave);
    end
  end

endmodule
