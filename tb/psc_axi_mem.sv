// Frame-memory model

module psc_axi_mem (
  input  logic         clk,
  input  logic         rst_n,

  // settings
  input  int unsigned  read_latency,
  input  int unsigned  write_latency,
  input  int unsigned  stall_percent,
  input  int unsigned  error_every,
  input  logic         interleave,

  // RLAST faults, one more each time the bench raises rlast_faults
  input  int unsigned  rlast_faults,
  input  logic [3:0]   rlast_fault_id,
  input  int unsigned  rlast_fault_beat,
  input  logic         rlast_fault_slverr,
  input  logic         rlast_fault_inside,
  output int unsigned  rlast_faults_done,
  output int unsigned  rlast_fault_crossed,

  // write address
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,

  // write data
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,

  // write response
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  // read address
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  // read data
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  // committed write beats, one cycle after the commit
  output logic         beat_valid,
  output logic [31:0]  beat_addr,
  output logic [3:0]   beat_id,
  output logic [255:0] beat_old,
  output logic [255:0] beat_new
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [31:0] addr;
    logic [3:0]  id;
    longint      due;
    int          beats;
    logic [1:0]  resp;
    bit          faulty;
    int          crossed;
  } burst_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [255:0] lines [logic [26:0]];
  burst_t       reads [$];
  burst_t       writes [$];
  burst_t       responses [$];
  logic [255:0] write_data [$];
  int           outstanding [logic [31:0]];
  longint       cycle;
  int           bursts;
  int           write_beats;
  logic [3:0]   last_rid;
  logic         r_taken;
  logic         w_taken;
  int unsigned  rlast_faults_sent;
  bit           fault_beat;

  // previous cycle, for the stability checks
  logic         ar_wait;
  logic         aw_wait;
  logic         w_wait;
  logic [48:0]  ar_held;
  logic [48:0]  aw_held;
  logic [256:0] w_held;

  // Unwritten frame memory reads as a fixed pattern of the byte address,
  // kept below 128 so that new samples often win the merge.
  function automatic logic [255:0] pattern(logic [31:0] address);
    logic [255:0] line;
    logic [31:0] hash;
    for (int i = 0; i < 32; i++) begin
      hash = (address + 32'(i)) * 32'h9E37_79B1;
      line[8*i +: 8] = {1'b0, hash[31:25]};
    end
    return line;
  endfunction

  function automatic logic [255:0] read_line(logic [31:0] address);
    if (lines.exists(address[31:5])) begin
      return lines[address[31:5]];
    end
    return pattern({address[31:5], 5'd0});
  endfunction

  function automatic bit stalled();
    return stall_percent != 0 && $urandom_range(99) < stall_percent;
  endfunction

  function automatic logic [1:0] next_response();
    bursts++;
    if (error_every != 0 && bursts % error_every == 0) begin
      return SLVERR;
    end
    return OKAY;
  endfunction

  // check one burst request
  function automatic void check_request(string channel, logic [3:0] id, logic [31:0] address,
                                        logic [7:0] length, logic [2:0] size, logic [1:0] burst);
    if (length != 8'd15 || size != 3'd5 || burst != 2'b01) begin
      psc_bench_pkg::fail($sformatf("axi %s burst len %0d size %0d type %0d, want 15, 5, INCR",
                                    channel, length, size, burst));
    end
    if (address[8:0] != 9'd0) begin
      psc_bench_pkg::fail($sformatf("axi %s address %08h is not 512-byte aligned", channel, address));
    end
    if (id > 4'd3) begin
      psc_bench_pkg::fail($sformatf("axi %s id %0d is not a slice number", channel, id));
    end
  endfunction

  // pick the next read beat, oldest burst first within each ID
  function automatic int next_read();
    int chosen;
    bit older [logic [3:0]];
    chosen = -1;
    for (int i = 0; i < reads.size(); i++) begin
      if (older.exists(reads[i].id)) begin
        continue;
      end
      older[reads[i].id] = 1'b1;
      if (reads[i].due > cycle + 1) begin
        continue;
      end
      if (!interleave && reads[i].beats != 0) begin
        return i;
      end
      if (chosen < 0 || (interleave && reads[chosen].id == last_rid && reads[i].id != last_rid)) begin
        chosen = i;
      end
    end
    return chosen;
  endfunction

  // The fault counts run from time 0 through every reset, since the bench
  // asks for faults by raising its own count.
  initial begin
    rlast_faults_sent = 0;
    rlast_faults_done = 0;
    rlast_fault_crossed = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    int pick;
    logic [31:0] address;
    logic [31:0] tile;

    if (!rst_n) begin

      // drop every outstanding transaction
      reads.delete();
      writes.delete();
      responses.delete();
      write_data.delete();
      outstanding.delete();
      write_beats = 0;
      ar_wait = 1'b0;
      aw_wait = 1'b0;
      w_wait = 1'b0;
      r_taken = 1'b0;
      w_taken = 1'b0;

      // Keep the ready signals high in reset, so that the port monitor's
      // handshake check means something there.
      awready <= 1'b1;
      wready <= 1'b1;
      arready <= 1'b1;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      cycle++;

      // check that a waiting request holds still
      if (ar_wait && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_held)) begin
        psc_bench_pkg::fail("axi AR changed before its handshake");
      end
      if (aw_wait && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_held)) begin
        psc_bench_pkg::fail("axi AW changed before its handshake");
      end
      if (w_wait && (!wvalid || {wlast, wdata} != w_held)) begin
        psc_bench_pkg::fail("axi W changed before its handshake");
      end
      ar_wait = arvalid && !arready;
      aw_wait = awvalid && !awready;
      w_wait = wvalid && !wready;
      ar_held = {arid, araddr, arlen, arsize, arburst};
      aw_held = {awid, awaddr, awlen, awsize, awburst};
      w_held = {wlast, wdata};

      // Each beat takes two staging accesses, so the port pauses a cycle after each.
      if (r_taken && rready) begin
        psc_bench_pkg::fail($sformatf("axi rready high in the cycle after an R transfer, at %0.1f ns", $realtime));
      end
      if (w_taken && wvalid) begin
        psc_bench_pkg::fail($sformatf("axi wvalid high in the cycle after a W transfer, at %0.1f ns", $realtime));
      end
      r_taken = rvalid && rready;
      w_taken = wvalid && wready;

      // accept a read request
      if (arvalid && arready) begin
        check_request("AR", arid, araddr, arlen, arsize, arburst);
        tile = {araddr[31:11], 11'd0};
        if (outstanding.exists(tile) && outstanding[tile] > 0) begin
          psc_bench_pkg::fail($sformatf("axi AR %08h reads a tile whose write is still outstanding", araddr));
        end
        reads.push_back('{addr: araddr, id: arid, due: cycle + longint'(read_latency), beats: 0,
                          resp: next_response(), faulty: 1'b0, crossed: 0});
      end

      // accept a write request
      if (awvalid && awready) begin
        check_request("AW", awid, awaddr, awlen, awsize, awburst);
        tile = {awaddr[31:11], 11'd0};
        if (outstanding.exists(tile)) begin
          outstanding[tile]++;
        end else begin
          outstanding[tile] = 1;
        end
        writes.push_back('{addr: awaddr, id: awid, due: 0, beats: 0, resp: next_response(), faulty: 1'b0,
                           crossed: 0});
      end

      // accept write data
      if (wvalid && wready) begin
        if (wstrb != '1) begin
          psc_bench_pkg::fail($sformatf("axi W strobes %08h, want all ones", wstrb));
        end
        write_beats++;
        if (wlast != (write_beats == 16)) begin
          psc_bench_pkg::fail($sformatf("axi W last %0d on beat %0d of a 16-beat burst", wlast, write_beats));
        end
        if (write_beats == 16) begin
          write_beats = 0;
        end
        write_data.push_back(wdata);
      end

      // commit one write beat
      beat_valid <= 1'b0;
      if (writes.size() != 0 && write_data.size() != 0) begin
        address = writes[0].addr + 32'(32 * writes[0].beats);
        beat_valid <= 1'b1;
        beat_addr <= address;
        beat_id <= writes[0].id;
        beat_old <= read_line(address);
        beat_new <= write_data[0];
        lines[address[31:5]] = write_data.pop_front();
        writes[0].beats++;
        if (writes[0].beats == 16) begin
          writes[0].due = cycle + 1 + longint'(write_latency) + (stall_percent != 0 ? longint'($urandom_range(6)) : 0);
          responses.push_back(writes.pop_front());
        end
      end

      // write response
      if (bvalid && bready) begin
        tile = {responses[0].addr[31:11], 11'd0};
        outstanding[tile]--;
        void'(responses.pop_front());
        bvalid <= 1'b0;
      end
      if ((!bvalid || bready) && responses.size() != 0 && responses[0].due <= cycle && !stalled()) begin
        bvalid <= 1'b1;
        bid <= responses[0].id;
        bresp <= responses[0].resp;
      end

      // read data, back to back across IDs
      if (rvalid && rready) begin
        pick = -1;
        foreach (reads[i]) begin
          if (pick < 0 && reads[i].id == rid) begin
            pick = i;
          end
        end

        // count this beat inside the started bursts of other IDs
        foreach (reads[i]) begin
          if (reads[i].id != rid && reads[i].beats != 0) begin
            reads[i].crossed++;
          end
        end

        if (pick >= 0) begin
          reads[pick].beats++;
          if (reads[pick].beats == 16) begin
            if (reads[pick].faulty) begin
              rlast_fault_crossed <= reads[pick].crossed;
              rlast_faults_done <= rlast_faults_done + 1;
            end
            reads.delete(pick);
          end
        end
        rvalid <= 1'b0;
      end
      if (!rvalid || rready) begin
        pick = next_read();
        if (pick >= 0 && !stalled()) begin
          address = reads[pick].addr + 32'(32 * reads[pick].beats);
          rvalid <= 1'b1;
          rid <= reads[pick].id;
          rdata <= read_line(address);
          last_rid = reads[pick].id;

          // Invert RLAST on the chosen beat of the chosen ID, once for each
          // fault asked for. Beat 16 loses its RLAST, an earlier one gains it.
          // When asked, wait for a burst that another ID's beat has entered.
          fault_beat = rlast_faults_sent < rlast_faults && reads[pick].id == rlast_fault_id &&
                       reads[pick].beats + 1 == int'(rlast_fault_beat) &&
                       (!rlast_fault_inside || reads[pick].crossed != 0);
          rlast <= (reads[pick].beats == 15) ^ fault_beat;
          rresp <= fault_beat && rlast_fault_slverr ? SLVERR : reads[pick].resp;
          if (fault_beat) begin
            rlast_faults_sent++;
            reads[pick].faulty = 1'b1;
          end
        end
      end

      // ready signals, stalled at random when asked
      arready <= !stalled();
      awready <= !stalled();
      wready <= !stalled();
    end
  end

endmodule
