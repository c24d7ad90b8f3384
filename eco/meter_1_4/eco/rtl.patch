# ----------------------------------------------------------------------------
# rtl.patch : meters after the mute of release 1.4, against the frozen RTL
# ----------------------------------------------------------------------------
diff -ruN a/rtl/spine/bus_adder.sv b/rtl/spine/bus_adder.sv
--- a/rtl/spine/bus_adder.sv
+++ b/rtl/spine/bus_adder.sv
@@ -23,6 +23,7 @@
   output logic [4:0]               bus_number,
   output logic [23:0]              bus_sample,
   output logic                     bus_saturated,
+  output logic                     bus_muted,
 
   output logic                     out_valid,
   output logic [4:0]               out_bus,
@@ -229,6 +230,8 @@
     out_mute <= transfer_mute[limit_bus];
   end
 
+  assign bus_muted = out_mute;
+
   // Bus number held between transfers, so that it is never unknown
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/spine/mix_spine.sv b/rtl/spine/mix_spine.sv
--- a/rtl/spine/mix_spine.sv
+++ b/rtl/spine/mix_spine.sv
@@ -77,6 +77,7 @@
   logic [4:0]            bus_number;
   logic [23:0]           bus_sample;
   logic                  bus_saturated;
+  logic                  bus_muted;
   logic [NUM_BUSES-1:0]  mute;
 
   // Chains are stitched in the layout
@@ -164,6 +165,7 @@
     .bus_number    (bus_number),
     .bus_sample    (bus_sample),
     .bus_saturated (bus_saturated),
+    .bus_muted     (bus_muted),
     .out_valid     (out_valid),
     .out_bus       (out_bus),
     .out_data      (out_data)
@@ -177,6 +179,7 @@
     .sample_bus       (bus_number),
     .sample_data      (bus_sample),
     .sample_saturated (bus_saturated),
+    .sample_muted     (bus_muted),
     .reg_valid        (unit_valid),
     .reg_write        (unit_write),
     .reg_offset       (unit_offset),
diff -ruN a/rtl/spine/peak_meter.sv b/rtl/spine/peak_meter.sv
--- a/rtl/spine/peak_meter.sv
+++ b/rtl/spine/peak_meter.sv
@@ -12,6 +12,7 @@
   input  logic [4:0]  sample_bus,
   input  logic [23:0] sample_data,
   input  logic        sample_saturated,
+  input  logic        sample_muted,
 
   input  logic        reg_valid,
   input  logic        reg_write,
@@ -54,10 +55,12 @@
     end
   end
 
+  // A muted bus is metered as the zero that leaves the engine, with the
+  // same mute bit as its out_data
   always_ff @(posedge clk) begin
     level_bus       <= sample_bus;
-    level_code      <= code;
-    level_saturated <= sample_saturated;
+    level_code      <= sample_muted ? 4'd15 : code;
+    level_saturated <= sample_saturated & ~sample_muted;
   end
 
   // --------------------------------------------------------------------------
