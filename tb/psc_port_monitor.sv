// Port monitor for reset

module psc_port_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic spoke_valid,
  input  logic spoke_ready,
  input  logic awvalid,
  input  logic awready,
  input  logic wvalid,
  input  logic wready,
  input  logic bvalid,
  input  logic bready,
  input  logic arvalid,
  input  logic arready,
  input  logic rvalid,
  input  logic rready
);

  timeunit 1ns;
  timeprecision 1ps;

  function automatic void check(string when);
    logic [5:0] handshakes;
    logic [5:0] offers;
    handshakes = {spoke_valid & spoke_ready, awvalid & awready, wvalid & wready,
                  bvalid & bready, arvalid & arready, rvalid & rready};
    offers = {spoke_ready, awvalid, wvalid, bready, arvalid, rready};
    if (handshakes != 6'd0) begin
      psc_bench_pkg::fail($sformatf("reset: handshake %06b (spoke, aw, w, b, ar, r) %s", handshakes, when));
    end else if (offers != 6'd0) begin
      psc_bench_pkg::fail($sformatf("reset: port signal %06b (spoke_ready, awvalid, wvalid, bready, arvalid, rready) high %s",
                                    offers, when));
    end
  endfunction

  // check every edge in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      check($sformatf("at %0.3f ns", $realtime));
    end
  end

  // check just after the fall, before any edge
  always @(negedge rst_n) begin
    #0.005;
    if (!rst_n) begin
      check($sformatf("5 ps after rst_n fell at %0.3f ns", $realtime - 0.005));
    end
  end

endmodule
