--- a/tb/forcepipe_tb.sv
+++ b/tb/forcepipe_tb.sv
@@ -269,7 +269,7 @@
   realtime ahb_sample_time_of [0:RING-1];
 
   // With default_slave set, HREADY comes from the slave selected in the last address phase, as in an AHB-Lite
-  // interconnect, so after hresetn the default slave drives it high even while this slave holds HREADYOUT low.
+  // interconnect, so after hresetn the default slave drives it high until this slave is selected.
   bit default_slave = 1'b0;
   bit slave_selected = 1'b0;
 
@@ -642,6 +642,9 @@
   bit slave_idle_phase = 1'b0;
   bit error_first = 1'b0;
   int hresetn_low_edges = 0;
+  // An address phase offered during hresetn breaks AHB-Lite. The slave cannot tell that edge from the one that
+  // ends its reset, so it answers with one cycle of HREADYOUT low, and nothing else.
+  bit offered_in_reset = 1'b0;
   int edges_since_release = 0;
   logic ready_after_release [0:3];
 
@@ -652,10 +655,12 @@
       error_first = 1'b0;
       edges_since_release = 0;
       hresetn_low_edges = hresetn_low_edges + 1;
-      if (judge && hresetn_low_edges > 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
+      if (judge && hresetn_low_edges > 2 && ((ahb_hreadyout !== 1'b1 && !offered_in_reset) || ahb_hresp !== 1'b0))
         fail("AHB slave not idle (HREADYOUT high, OKAY) during hresetn");
+      offered_in_reset = ahb_hsel && ahb_htrans[1] && ahb_hready;
     end else begin
       hresetn_low_edges = 0;
+      offered_in_reset = 1'b0;
       if (edges_since_release < 4)
         ready_after_release[edges_since_release] = ahb_hreadyout;
       edges_since_release = edges_since_release + 1;
@@ -681,6 +686,20 @@
     end
   end
 
+  // HREADYOUT only at hclk edges
+  // A netlist's HREADYOUT follows the edge by its clock tree and output delay, so a change up to a quarter of an
+  // hclk period after a rising edge counts as made at that edge.
+  realtime hclk_rise = 0.0;
+
+  always @(posedge hclk)
+    hclk_rise = $realtime;
+
+  always @(ahb_hreadyout) begin
+    if (judge && $realtime - hclk_rise > hclk_period / 4.0)
+      fail($sformatf("HREADYOUT changed to %b %0.3f ns after the last rising hclk edge, with hresetn %b", ahb_hreadyout,
+                     $realtime - hclk_rise, hresetn));
+  end
+
   // passes
   // The staging writes are posted by a process of their own, so that their code exists once and not at
   // every call site, which keeps the bench quick to compile.
@@ -2158,8 +2177,8 @@
       fail($sformatf("the address phase was taken at hclk edge %0d after hresetn rose, not %0d", sample, taken_at));
     if (edges - 1 != waits)
       fail($sformatf("the write got %0d wait states, expected %0d", edges - 1, waits));
-    if (ready_after_release[0] !== 1'b0 || ready_after_release[1] !== 1'b0)
-      fail($sformatf("HREADYOUT at the first two hclk edges after hresetn: %b %b, expected low", ready_after_release[0],
+    if (ready_after_release[0] !== 1'b1 || ready_after_release[1] !== 1'b1)
+      fail($sformatf("HREADYOUT at the first two hclk edges after hresetn: %b %b, expected high", ready_after_release[0],
                      ready_after_release[1]));
   endtask
 
@@ -2257,7 +2276,7 @@
 
     step = "staging write in the first hclk cycle after hresetn, HREADY from this slave";
     present_while_waited = 1'b1;
-    write_after_hresetn(32'h0000_0321, 3, 0);
+    write_after_hresetn(32'h0000_0321, 2, 1);
     present_while_waited = 1'b0;
 
     step = "pass after hresetn";
