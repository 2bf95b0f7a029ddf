diff -ru a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -2,12 +2,12 @@
 // from registered outputs. STATUS, a START and the microcode window are in the clk domain, so their
 // data phase holds HREADYOUT low while the request crosses. A bad size, an unaligned or unmapped
 // address and a clk-domain access while that domain is in reset get the two-cycle ERROR response
-// and change nothing. An address phase sampled at the last edge of our reset is kept and served
-// once the reset has ended, with HREADYOUT low meanwhile.
+// and change nothing. HREADYOUT comes from a register, high through the reset. An address phase
+// sampled at the last edge of our reset is kept and served once the reset has ended, with
+// HREADYOUT low meanwhile.
 module ahb_slave (
   input  logic         hclk,
   input  logic         hrst_n,
-  input  logic         hresetn_port,
   input  logic         scan_en,
 
   input  logic         ahb_hsel,
@@ -238,10 +238,10 @@
     end
   end
 
-  // HREADYOUT is high while hresetn is asserted, as AHB-Lite asks. Between the release of the port
-  // and the release of our synchronized reset it is held low, so a transfer that the master starts
-  // in the first cycle after the reset waits instead of being lost.
-  assign ahb_hreadyout = hrst_n ? hreadyout_q : !hresetn_port;
+  // HREADYOUT is the register alone. It is set at each hclk edge of our reset, so it stays high
+  // until the edge that ends the reset, and an address phase at that edge is held with one wait
+  // state whichever slave drives HREADY.
+  assign ahb_hreadyout = hreadyout_q;
   assign write_staging = write_pending && slave_state == SLAVE_IDLE;
 
   // A START waits in its data phase for HWDATA, the other clk-domain accesses go straight out.
diff -ru a/rtl/forcepipe.sv b/rtl/forcepipe.sv
--- a/rtl/forcepipe.sv
+++ b/rtl/forcepipe.sv
@@ -87,7 +87,6 @@
   ahb_slave u_ahb_slave (
     .hclk             (hclk),
     .hrst_n           (hclk_rst_n),
-    .hresetn_port     (hresetn),
     .scan_en          (scan_en),
     .ahb_hsel         (ahb_hsel),
     .ahb_haddr        (ahb_haddr),
