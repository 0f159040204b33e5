// Staging buffer and its arbiters

module psc_stage_buf
  import psc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              r_write,
  input  logic [7:0]                        r_address,
  input  logic [127:0]                      r_data,
  input  logic [NUM_SLICES-1:0]             dn_request,
  input  logic [NUM_SLICES-1:0][5:0]        dn_entry,
  input  logic [NUM_SLICES-1:0]             dn_last,
  output logic [NUM_SLICES-1:0]             dn_grant,
  output logic [NUM_SLICES-1:0]             dn_return,
  output logic                              dn_return_last,
  output logic [127:0]                      dn_return_data,

  input  logic                              w_read,
  input  logic [7:0]                        w_address,
  input  logic [NUM_SLICES-1:0]             up_request,
  input  logic [NUM_SLICES-1:0][5:0]        up_entry,
  input  logic [NUM_SLICES-1:0][127:0]      up_data,
  output logic [NUM_SLICES-1:0]             up_grant,
  output logic                              w_return,
  output logic [127:0]                      w_return_data
);

  localparam int LATENCY = 3;

  logic [1:0]   dn_index;
  logic         read_request;
  logic [7:0]   read_address;
  logic [LATENCY-1:0][1:0] tag_slice_q;
  logic [LATENCY-1:0] tag_last_q;
  logic         read_valid;

  logic [NUM_SLICES-1:0] up_pending;
  logic [1:0]   up_index;
  logic         write_request;
  logic [7:0]   write_address;

  // Read staging: R writes come first, the down links share what is left.
  psc_round_robin u_dn_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (~r_write),
    .request     (dn_request),
    .grant       (dn_grant),
    .grant_index (dn_index)
  );

  assign read_request = r_write | (|dn_grant);
  assign read_address = r_write ? r_address : {dn_index, dn_entry[dn_index]};

  psc_stage_bank u_read_bank (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (read_request),
    .write  (r_write),
    .addr   (read_address),
    .wdata  (r_data),
    .rvalid (read_valid),
    .rdata  (dn_return_data)
  );

  // follow each link read to its return, three cycles later
  always_ff @(posedge clk) begin
    tag_slice_q <= {tag_slice_q[LATENCY-2:0], dn_index};
    tag_last_q <= {tag_last_q[LATENCY-2:0], dn_last[dn_index]};
  end

  always_comb begin
    dn_return = '0;
    dn_return[tag_slice_q[LATENCY-1]] = read_valid;
  end

  assign dn_return_last = tag_last_q[LATENCY-1];

  // Write staging: W reads come first, the up links share what is left.
  // Next cycle's requests are the beats taken now and those held and not
  // granted, so the arbiter can register its pick.
  assign up_pending = up_request & ~up_grant;

  psc_round_robin #(
    .LOOKAHEAD (1'b1)
  ) u_up_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (~w_read),
    .request     (up_pending),
    .grant       (up_grant),
    .grant_index (up_index)
  );

  assign write_request = w_read | (|up_grant);
  assign write_address = w_read ? w_address : {up_index, up_entry[up_index]};

  psc_stage_bank u_write_bank (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (write_request),
    .write  (~w_read),
    .addr   (write_address),
    .wdata  (up_data[up_index]),
    .rvalid (w_return),
    .rdata  (w_return_data)
  );

endmodule
