RLAST check of release 1.1: the tile manager's two changed files against release 1.0's

--- a/rtl/psc_axi_reader.sv
+++ b/rtl/psc_axi_reader.sv
@@ -24,6 +24,7 @@
   input  logic [1:0]                       m_axi_rid,
   input  logic [255:0]                     m_axi_rdata,
   input  logic [1:0]                       m_axi_rresp,
+  input  logic                             m_axi_rlast,
 
   output logic                             stage_write,
   output logic [7:0]                       stage_address,
@@ -44,6 +45,8 @@
   logic [255:0] beat_data_q;
   logic [1:0]   beat_slice_q;
   logic [1:0]   beat_resp_q;
+  logic         beat_last_q;
+  logic         last_expected;
   logic         low_q;
   logic         high_q;
   logic [NUM_SLICES-1:0][4:0] fill_q;
@@ -129,6 +132,7 @@
     beat_data_q <= m_axi_rdata;
     beat_slice_q <= m_axi_rid;
     beat_resp_q <= m_axi_rresp;
+    beat_last_q <= m_axi_rlast;
   end
 
   // write the lower half, then the upper half
@@ -155,6 +159,11 @@
     staged[beat_slice_q] = high_q;
   end
 
-  assign read_error = low_q & (beat_resp_q != 2'b00);
+  // A beat's place in its burst is its ID's fill count, since fill_q counts
+  // every beat and a burst is 16 beats. RLAST must be high on the 16th beat
+  // and low on the others. A mismatch is an error like a response other
+  // than OKAY, and the count still frames the burst.
+  assign last_expected = fill_q[beat_slice_q][3:0] == 4'(BURST_BEATS - 1);
+  assign read_error = low_q & ((beat_resp_q != 2'b00) | (beat_last_q != last_expected));
 
 endmodule
--- a/rtl/psc_tile_mgr.sv
+++ b/rtl/psc_tile_mgr.sv
@@ -1,7 +1,8 @@
 // Tile manager
 
 // Scan insertion connects scan_in and scan_mode. Every tile and burst has a
-// fixed beat count, so up_last, rlast and the upper ID bits go unread.
+// fixed beat count, so up_last and the upper ID bits go unread. The read
+// engine checks rlast against its beat count.
 /* verilator lint_off UNUSEDSIGNAL */
 module psc_tile_mgr
   import psc_pkg::*;
@@ -357,6 +358,7 @@
     .m_axi_rid     (m_axi_rid[1:0]),
     .m_axi_rdata   (m_axi_rdata),
     .m_axi_rresp   (m_axi_rresp),
+    .m_axi_rlast   (m_axi_rlast),
     .stage_write   (r_write),
     .stage_address (r_address),
     .stage_data    (r_data),
@@ -403,7 +405,7 @@
   assign m_axi_arsize = 3'd5;
   assign m_axi_arburst = 2'b01;
 
-  // Keep a non-OKAY response until reset.
+  // Keep a non-OKAY response or a misplaced RLAST until reset.
   always_ff @(posedge clk) begin
     if (!reset_n_q) begin
       status_axi_error <= 1'b0;
