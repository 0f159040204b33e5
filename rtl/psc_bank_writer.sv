// Line bank writer and spoke tags

module psc_bank_writer
  import psc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // spoke broadcast pins
  input  logic                            bc_valid,
  input  logic                            bc_first,
  input  logic                            bc_last,
  input  logic [63:0]                     bc_data,

  // expiry from the latest tile header
  input  logic                            expiry_load,
  input  logic [15:0]                     expiry_value,

  // line bank writes, straight from the input register
  output logic [7:0]                      write_bank,
  output logic [7:0]                      write_addr,
  output logic [63:0]                     write_data,

  // bank of the write in the next cycle
  output logic                            announce_valid,
  output logic [2:0]                      announce_bank,

  // spoke window
  output logic [WINDOW_SLOTS-1:0][6:0]    tag_azimuth,
  output logic [WINDOW_SLOTS-1:0]         tag_complete
);

  // input register
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [63:0] word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_first <= bc_first;
    word_last <= bc_last;
    word_data <= bc_data;
  end

  // spoke being written
  logic        active;
  logic [4:0]  slot;
  logic [5:0]  count;
  logic        header;
  logic        write;
  logic [11:0] azimuth;

  assign header = word_valid & word_first;
  assign write = word_valid & ~word_first & active;
  assign azimuth = word_data[11:0];

  // Drive the line banks straight from the input register. The pin register inside
  // the line bank is the last edge that the five-cycle spoke bound allows.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_bank[bank] = write & ({slot[1:0], count[0]} == 3'(bank));
    end
  end

  assign write_addr = {slot[4:2], count[5:1]};
  assign write_data = word_data;

  // state after this cycle
  // Keep next_active as a net of its own, so that synthesis leaves the late
  // spoke pins at the end of the announce instead of folding them into it
  (* keep *) logic        next_active;
  logic [4:0]  next_slot;
  logic [5:0]  next_count;
  logic        finished;

  assign finished = write & (count == 6'(SPOKE_WORDS - 1));

  always_comb begin
    next_active = active;
    next_slot = slot;
    next_count = count;
    if (header) begin
      next_active = ~word_last;
      next_slot = azimuth[4:0];
      next_count = '0;
    end else if (write) begin
      next_count = count + 6'd1;
      if (finished | word_last) begin
        next_active = 1'b0;
      end
    end
  end

  // A bank is announced only in the cycle before a payload word is written:
  // a word of this packet at the pins, with the packet still open
  assign announce_valid = next_active & bc_valid & ~bc_first;
  assign announce_bank = {next_slot[1:0], next_count[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= next_active;
    end
  end

  always_ff @(posedge clk) begin
    slot <= next_slot;
    count <= next_count;
  end

  // expiry counter since the latest spoke header
  logic [15:0] expiry;
  logic [15:0] prescale;
  logic [15:0] units;
  logic        expired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry <= EXPIRY_RESET;
    end else if (expiry_load) begin
      expiry <= expiry_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | header) begin
      prescale <= '0;
      units <= '0;
      expired <= 1'b0;
    end else if (~expired) begin
      prescale <= prescale + 16'd1;
      if (prescale == 16'hffff) begin
        units <= units + 16'd1;
      end
      if (units >= expiry) begin
        expired <= 1'b1;
      end
    end
  end

  // tag table, where the slot index holds azimuth bits 4:0
  logic        tag_gclk;

  psc_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (header),
    .scan_en (scan_en),
    .gclk    (tag_gclk)
  );

  always_ff @(posedge tag_gclk) begin
    if (header) begin
      tag_azimuth[azimuth[4:0]] <= azimuth[11:5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | expired) begin
      tag_complete <= '0;
    end else if (header) begin
      tag_complete[azimuth[4:0]] <= 1'b0;
    end else if (finished & word_last) begin
      tag_complete[slot] <= 1'b1;
    end
  end

endmodule
