# ----------------------------------------------------------------------------
# tb.patch : METER checked against out_data, release 1.4
# ----------------------------------------------------------------------------
diff -ruN a/tb/mix_engine_tb.sv b/tb/mix_engine_tb.sv
--- a/tb/mix_engine_tb.sv
+++ b/tb/mix_engine_tb.sv
@@ -247,6 +247,92 @@
   end
 
   // ==========================================================================
+  // Meters as the bus outputs show them
+  // ==========================================================================
+
+  // From release 1.4 the meter sees each bus as it leaves, so the codes of
+  // METER follow from the out_data seen since the last reset or clear, and
+  // a set saturation flag needs a full-scale sample among them. Buses seen
+  // under scan_mode are unknown until the next functional reset.
+  localparam int BUSES      = 32;
+  localparam int CODE_LIMIT = 15;
+
+  int      seen_latest  [BUSES];
+  int      seen_peak    [BUSES];
+  bit      latest_known [BUSES];
+  bit      peak_known   [BUSES];
+  realtime last_sample_time = 0.0;
+  realtime request_time     = 0.0;
+  int      meter_reads      = 0;
+
+  function automatic int meter_code(input logic [23:0] sample);
+    logic [22:0] magnitude;
+    int          code;
+    magnitude = sample[23] ? ~sample[22:0] : sample[22:0];
+    code = 0;
+    while (code < CODE_LIMIT && !magnitude[22 - code])
+      code++;
+    return code;
+  endfunction
+
+  always @(posedge clk) begin
+    if (scan_mode !== 1'b0 || rst_n !== 1'b1) begin
+      for (int bus = 0; bus < BUSES; bus++) begin
+        seen_latest[bus]  = CODE_LIMIT;
+        seen_peak[bus]    = CODE_LIMIT;
+        latest_known[bus] = scan_mode === 1'b0;
+        peak_known[bus]   = scan_mode === 1'b0;
+      end
+    end else if (out_valid === 1'b1 && !$isunknown(out_bus)) begin
+      int bus;
+      int code;
+      bus = int'(out_bus);
+      last_sample_time = $realtime;
+      if ($isunknown(out_data)) begin
+        latest_known[bus] = 1'b0;
+        peak_known[bus]   = 1'b0;
+      end else begin
+        code = meter_code(out_data);
+        seen_latest[bus]  = code;
+        latest_known[bus] = 1'b1;
+        if (code < seen_peak[bus])
+          seen_peak[bus] = code;
+      end
+    end
+  end
+
+  function automatic bit meter_address(input logic [31:0] addr);
+    return addr[31:12] == 20'h0 && addr[11:5] == 7'h04;
+  endfunction
+
+  // A METER access is ordered against the bus samples when none came from
+  // shortly before its request to its acknowledge
+  function automatic void meter_access(input bit write, input logic [31:0] addr,
+                                       input logic [31:0] rdata);
+    int bus;
+    bit ordered;
+    if (!meter_address(addr))
+      return;
+    bus     = int'(addr[4:0]);
+    ordered = last_sample_time < request_time - 2.0 * period_ns;
+    if (write) begin
+      seen_peak[bus]  = CODE_LIMIT;
+      peak_known[bus] = ordered;
+    end else if (ordered) begin
+      meter_reads++;
+      if (latest_known[bus] && rdata[3:0] !== 4'(seen_latest[bus]))
+        fail($sformatf("METER of bus %0d reads latest %0d, out_data gives %0d",
+                       bus, rdata[3:0], seen_latest[bus]));
+      if (peak_known[bus] && rdata[7:4] !== 4'(seen_peak[bus]))
+        fail($sformatf("METER of bus %0d reads peak %0d, out_data gives %0d",
+                       bus, rdata[7:4], seen_peak[bus]));
+      if (peak_known[bus] && rdata[8] === 1'b1 && seen_peak[bus] != 0)
+        fail($sformatf("METER of bus %0d saturated with no full-scale out_data, peak %0d",
+                       bus, seen_peak[bus]));
+    end
+  endfunction
+
+  // ==========================================================================
   // Sample beats
   // ==========================================================================
 
@@ -327,6 +413,7 @@
 
   // Called at a falling edge of reg_clk
   task automatic raise_request(input bit write, input logic [31:0] addr, input logic [31:0] data);
+    request_time = $realtime;
     reg_req   = 1'b1;
     reg_write = write;
     reg_addr  = addr;
@@ -362,6 +449,8 @@
     rdata = reg_rdata;
     seg   = seg_now;
     cycle = cycle_now;
+    if (!timed_out)
+      meter_access(reg_write, reg_addr, rdata);
     @(negedge reg_clk);
     reg_req   = 1'b0;
     reg_phase = 2;
@@ -618,6 +707,8 @@
           reg_rst_n = 1'b0;
           reg_req   = 1'b0;
           reg_phase = 0;
+          if (meter_address(addr))
+            peak_known[addr[4:0]] = 1'b0;
           repeat (length)
             @(negedge reg_clk);
           reg_rst_n = 1'b1;
@@ -717,8 +808,8 @@
       fail($sformatf("%0d of %0d beats taken", beats_done, beat_count));
     if (out_next != out_count)
       fail($sformatf("%0d of %0d bus samples seen", out_next, out_count));
-    $display("%0d bus samples checked, %0d wrong; %0d beats; %0d cycles of back-pressure",
-             out_next, out_errors, beats_done, stall_cycles);
+    $display("%0d bus samples checked, %0d wrong; %0d beats; %0d cycles of back-pressure; %0d METER reads against out_data",
+             out_next, out_errors, beats_done, stall_cycles, meter_reads);
     if (figure_busy >= 0)
       $display("FIGURE busy_cycles %0d", figure_busy);
     if (figure_overruns >= 0)
