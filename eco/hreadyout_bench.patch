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
@@ -928,7 +947,7 @@
     hclk_cycles(2);
 
     test_name = name;
-    load_case();
+    load_scenario();
     void'($urandom(seed));
     shift = phase - hclk_phase;
     shift = shift - $floor(shift / hclk_period) * hclk_period;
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
@@ -2278,6 +2297,92 @@
     finish_run(1'b0);
   endtask
 
+  // hresetn for five hclk cycles with the bus idle, released 10 ps after an hclk edge as a synchronous reset
+  // controller does. The master puts its first transfer on the bus at the release, so the first hclk edge after
+  // it samples the address phase. The slave may hold that transfer with wait states, or refuse it with ERROR
+  // and change nothing, but it must not end it OKAY with nothing done.
+  task automatic phase_at_release(input bit write, input logic [31:0] value);
+    realtime rise;
+    int first;
+    int readback;
+    int sample;
+    int waits;
+    logic [31:0] expected;
+    string kind;
+    string response;
+    kind = write ? "write" : "ID read";
+
+    // hresetn with the bus idle
+    ahb_sync();
+    @(posedge hclk);
+    #0.010;
+    hresetn = 1'b0;
+    repeat (5) @(posedge hclk);
+    #0.010;
+    hresetn = 1'b1;
+    rise = $realtime;
+
+    // first address phase on the bus before the next edge, read-backs behind it
+    if (write)
+      first = ahb_post(ADDR_EPS2, 1'b1, value, EXPECT_ANY);
+    else
+      first = ahb_post(ADDR_ID, 1'b0, '0, EXPECT_ANY);
+    present_next();
+    readback = ahb_post(ADDR_EPS2, 1'b0, '0, EXPECT_OKAY);
+    post_check(ADDR_COUNT, 32'hFFFF_FFFF, 32'h0);
+    post_check(ADDR_SCALE, 32'hFFFF_FFFF, 32'h0);
+    ahb_sync();
+
+    sample = hclk_edges_between(rise, ahb_sample_time_of[first % RING]);
+    waits = hclk_edges_between(ahb_sample_time_of[first % RING], ahb_done_time_of[first % RING]) - 1;
+    response = ahb_resp_of[first % RING] ? "ERROR" : "OKAY";
+    $display("%s: address phase taken at hclk edge %0d after the release, %0d wait states, %s", step, sample, waits,
+             response);
+    if (sample != 1)
+      fail($sformatf("the address phase was taken at hclk edge %0d after hresetn rose, not at the first", sample));
+
+    // data of the first transfer
+    if (!write && !ahb_resp_of[first % RING] && ahb_rdata_of[first % RING] !== ID_VALUE)
+      fail($sformatf("ID read at the first hclk edge after hresetn: %08h, expected %08h", ahb_rdata_of[first % RING],
+                     ID_VALUE));
+
+    // A write that got ERROR must leave EPS2 as hresetn cleared it
+    expected = write && !ahb_resp_of[first % RING] ? value : 32'h0;
+    if (!ahb_resp_of[readback % RING] && ahb_rdata_of[readback % RING] !== expected)
+      fail($sformatf("EPS2 reads %08h after the %s at the first hclk edge after hresetn, expected %08h",
+                     ahb_rdata_of[readback % RING], kind, expected));
+  endtask
+
+  // transfers whose address phase is sampled at the first hclk edge after hresetn rises
+  task automatic run_ahb_first_edge_after_release();
+    load_microcode();
+    ready_mode = READY_ALWAYS;
+    master_wait_after_reset = 0;
+    wait_limit = 64;
+
+    step = "EPS2 write at the first hclk edge after hresetn, HREADY from the interconnect";
+    default_slave = 1'b1;
+    phase_at_release(1'b1, 32'h3BF4_09CD);
+
+    step = "EPS2 write at the first hclk edge after hresetn, HREADY from this slave";
+    default_slave = 1'b0;
+    phase_at_release(1'b1, 32'h3C23_D70A);
+
+    step = "ID read at the first hclk edge after hresetn, HREADY from the interconnect";
+    default_slave = 1'b1;
+    phase_at_release(1'b0, '0);
+
+    step = "ID read at the first hclk edge after hresetn, HREADY from this slave";
+    default_slave = 1'b0;
+    phase_at_release(1'b0, '0);
+
+    step = "pass after hresetn";
+    stage_pass(0);
+    host_post(0, GAP_NONE);
+    start_pass(0, 1'b1, -1);
+    finish_run(1'b0);
+  endtask
+
   // hresetn falls offset ns after the START of pass p is put on the bus. The pass must be queued with the
   // descriptor as written, or not at all, and the staging registers must read 0 after the reset.
   task automatic cut_start(input int p, input real offset, output bit queued, output bit cut);
@@ -2451,6 +2556,16 @@
     cache_passes();
   endtask
 
+  // A scenario without a case file of its own runs on the vectors of another
+  task automatic load_scenario();
+    string name;
+    name = test_name;
+    if (name == "ahb_first_edge_after_release")
+      test_name = "ahb_first_cycle_after_reset";
+    load_case();
+    test_name = name;
+  endtask
+
   // One run holds one or more scenarios, named in +test. +seed and +hclk_phase_ps give one value for all
   // of them or one value each.
   initial begin
@@ -2489,7 +2604,7 @@
     void'($value$plusargs("cycles=%d", cycle_limit));
 
     test_name = tests[0];
-    load_case();
+    load_scenario();
     $display("test %s: %0d passes, PROG %08h, clk %0.3f ns, hclk %0.3f ns at %0.3f ns", test_name, pass_total,
              prog_value, clk_period, hclk_period, hclk_phase);
 
@@ -2538,6 +2653,7 @@
         "kernel_bubbles": run_kernel_bubbles();
         "start_after_reset_clk": run_start_after_reset_clk();
         "start_queue_full": run_start_queue_full();
+        "ahb_first_edge_after_release": run_ahb_first_edge_after_release();
         "ahb_first_cycle_after_reset": run_ahb_first_cycle_after_reset();
         "hresetn_start_sweep": run_hresetn_start_sweep();
         "custom_kernel": run_sequence(READY_RANDOM, GAP_WORD_2);
