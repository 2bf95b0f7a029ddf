diff -ru a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -3,11 +3,12 @@
 // data phase holds HREADYOUT low while the request crosses. A bad size, an unaligned or unmapped
 // address and a clk-domain access while that domain is in reset get the two-cycle ERROR response
 // and change nothing. HREADYOUT comes from a register, high through the reset. An address phase
-// sampled at the last edge of our reset is kept and served once the reset has ended, with
-// HREADYOUT low meanwhile.
+// sampled after hresetn has risen but before our reset ends is kept and served once the reset has
+// ended, with HREADYOUT low meanwhile.
 module ahb_slave (
   input  logic         hclk,
   input  logic         hrst_n,
+  input  logic         hresetn_released,
   input  logic         scan_en,
 
   input  logic         ahb_hsel,
@@ -238,9 +239,9 @@
     end
   end
 
-  // HREADYOUT is the register alone. It is set at each hclk edge of our reset, so it stays high
-  // until the edge that ends the reset, and an address phase at that edge is held with one wait
-  // state whichever slave drives HREADY.
+  // HREADYOUT is the register alone. Each hclk edge of our reset sets it while the bus is idle, and
+  // an address phase held over the end of the reset keeps it low until the phase is served,
+  // whichever slave drives HREADY.
   assign ahb_hreadyout = hreadyout_q;
   assign write_staging = write_pending && slave_state == SLAVE_IDLE;
 
@@ -253,16 +254,19 @@
 
   always_ff @(posedge hclk) begin
     if (!slave_ready) begin
-      // While hresetn is low each edge takes a new sample, so only the address phase at the last
-      // edge of the reset is kept. While the reset waits for a crossing request, a kept phase
-      // stays until it is served.
+      // While hresetn is low each edge takes a new sample and drops what it held. Once the first
+      // synchronizer stage has seen hresetn high, a kept phase stays until the reset has ended
+      // and it is served, because the master may start at the first edge after the release.
+      // That flop is read here before the second stage has settled it. It matters only in the
+      // cycle after a phase held at the first edge, and a release that a master can time is
+      // synchronous to hclk, so the flop has nearly a whole cycle to resolve.
       write_pending <= 1'b0;
       ahb_hresp <= 1'b0;
       ahb_hrdata <= 32'd0;
       if (address_phase) begin
         hreadyout_q <= 1'b0;
         slave_state <= SLAVE_HELD;
-      end else if (!hrst_n || ahb_hready) begin
+      end else if ((!hrst_n && !hresetn_released) || ahb_hready) begin
         hreadyout_q <= 1'b1;
         slave_state <= SLAVE_IDLE;
       end
diff -ru a/rtl/clk_crossing.sv b/rtl/clk_crossing.sv
--- a/rtl/clk_crossing.sv
+++ b/rtl/clk_crossing.sv
@@ -48,7 +48,8 @@
     .clk         (hclk),
     .reset_in_n  (clk_reset_port_n),
     .test_mode   (test_mode),
-    .reset_out_n (clk_reset_seen_n)
+    .reset_out_n (clk_reset_seen_n),
+    .released    ()
   );
 
   sync_2ff u_clk_reset_settle (
diff -ru a/rtl/forcepipe.sv b/rtl/forcepipe.sv
--- a/rtl/forcepipe.sv
+++ b/rtl/forcepipe.sv
@@ -44,19 +44,22 @@
   // Resets
   logic clk_rst_n;
   logic hclk_rst_n;
+  logic hresetn_released;
 
   reset_sync u_clk_reset_sync (
     .clk         (clk),
     .reset_in_n  (rst_n),
     .test_mode   (test_mode),
-    .reset_out_n (clk_rst_n)
+    .reset_out_n (clk_rst_n),
+    .released    ()
   );
 
   reset_sync u_hclk_reset_sync (
     .clk         (hclk),
     .reset_in_n  (hresetn),
     .test_mode   (test_mode),
-    .reset_out_n (hclk_rst_n)
+    .reset_out_n (hclk_rst_n),
+    .released    (hresetn_released)
   );
 
   // AHB-Lite slave and the crossing
@@ -87,6 +90,7 @@
   ahb_slave u_ahb_slave (
     .hclk             (hclk),
     .hrst_n           (hclk_rst_n),
+    .hresetn_released (hresetn_released),
     .scan_en          (scan_en),
     .ahb_hsel         (ahb_hsel),
     .ahb_haddr        (ahb_haddr),
diff -ru a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -3,7 +3,8 @@
   input  logic clk,
   input  logic reset_in_n,
   input  logic test_mode,
-  output logic reset_out_n
+  output logic reset_out_n,
+  output logic released
 );
 
   logic stage1_n;
@@ -22,4 +23,7 @@
 
   assign reset_out_n = test_mode ? reset_in_n : stage2_n;
 
+  // The port has been high at a clock edge since it last fell; in test mode, the port itself
+  assign released = test_mode ? reset_in_n : stage1_n;
+
 endmodule
