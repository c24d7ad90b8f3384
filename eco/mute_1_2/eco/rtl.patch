# ----------------------------------------------------------------------------
# rtl.patch : bus mute of release 1.2, against the frozen RTL
# ----------------------------------------------------------------------------
diff -ruN a/rtl/spine/bus_adder.sv b/rtl/spine/bus_adder.sv
--- a/rtl/spine/bus_adder.sv
+++ b/rtl/spine/bus_adder.sv
@@ -17,6 +17,8 @@
   output logic                     reg_ack,
   output logic [2:0]               reg_rdata,
 
+  input  logic [NUM_BUSES-1:0]     mute,
+
   output logic                     bus_valid,
   output logic [4:0]               bus_number,
   output logic [23:0]              bus_sample,
@@ -63,6 +65,10 @@
   logic [23:0]                      limit_data;
   logic                             limit_saturated;
 
+  // Mute of the transfer, taken as bus 0 enters cycle 5
+  logic [NUM_BUSES-1:0]             transfer_mute;
+  logic                             out_mute;
+
   // Shift of every bus
   logic [NUM_BUSES-1:0][2:0]        shift;
   logic                             shift_select;
@@ -190,6 +196,13 @@
     end
   end
 
+  // One MUTE value serves all 32 buses of a transfer
+  always_ff @(posedge clk) begin
+    if (total_valid && (total_bus == 5'd0)) begin
+      transfer_mute <= mute;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Cycle 6 (retiming) and cycle 7 (output register)
   // --------------------------------------------------------------------------
@@ -210,6 +223,12 @@
     end
   end
 
+  // The mute follows the bus into cycle 6, so that cycle 7 adds only a gate
+  // to the long path north
+  always_ff @(posedge clk) begin
+    out_mute <= transfer_mute[limit_bus];
+  end
+
   // Bus number held between transfers, so that it is never unknown
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -220,7 +239,7 @@
   end
 
   always_ff @(posedge clk) begin
-    out_data <= bus_sample;
+    out_data <= bus_sample & {24{~out_mute}};
   end
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/spine/mix_spine.sv b/rtl/spine/mix_spine.sv
--- a/rtl/spine/mix_spine.sv
+++ b/rtl/spine/mix_spine.sv
@@ -77,6 +77,7 @@
   logic [4:0]            bus_number;
   logic [23:0]           bus_sample;
   logic                  bus_saturated;
+  logic [NUM_BUSES-1:0]  mute;
 
   // Chains are stitched in the layout
   assign scan_out = '0;
@@ -143,7 +144,8 @@
     .unit_offset (unit_offset),
     .unit_wdata  (unit_wdata),
     .unit_ack    (shift_ack | meter_ack),
-    .unit_rdata  ({6'd0, shift_rdata} | meter_rdata)
+    .unit_rdata  ({6'd0, shift_rdata} | meter_rdata),
+    .mute        (mute)
   );
 
   bus_adder u_bus_adder (
@@ -157,6 +159,7 @@
     .reg_wdata     (unit_wdata),
     .reg_ack       (shift_ack),
     .reg_rdata     (shift_rdata),
+    .mute          (mute),
     .bus_valid     (bus_valid),
     .bus_number    (bus_number),
     .bus_sample    (bus_sample),
diff -ruN a/rtl/spine/reg_bridge.sv b/rtl/spine/reg_bridge.sv
--- a/rtl/spine/reg_bridge.sv
+++ b/rtl/spine/reg_bridge.sv
@@ -35,7 +35,10 @@
   output logic [7:0]               unit_offset,
   output logic [2:0]               unit_wdata,
   input  logic                     unit_ack,
-  input  logic [8:0]               unit_rdata
+  input  logic [8:0]               unit_rdata,
+
+  // Bus mute, to the bus adder
+  output logic [NUM_BUSES-1:0]     mute
 );
 
   localparam int CFG_WIDTH        = 45;
@@ -87,6 +90,7 @@
   logic [NUM_SLICES-1:0] pending_next;
   logic [31:0]           gathered;
   logic [31:0]           rdata_hold;
+  logic                  mute_write;
 
   logic [NUM_SLICES-1:0] issue_valid;
   logic                  issue_unit;
@@ -187,6 +191,7 @@
           12'h000: local_rdata = ENGINE_ID;
           12'h001: local_rdata = {23'd0, all_ready, slice_ready};
           12'h002: local_rdata = frame_count;
+          12'h003: local_rdata = mute;
           default: local_rdata = '0;
         endcase
       end else if ((capture_region >= 4'd1) && (capture_region <= 4'd8)) begin
@@ -255,6 +260,18 @@
     end
   end
 
+  // MUTE, written as the request leaves decode, the edge that raises ack_level
+  assign mute_write = (engine_state == ENG_DECODE) & capture_write & capture_mapped
+                    & (capture_region == 4'd0) & (capture_offset == 12'h003);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mute <= '0;
+    end else if (mute_write) begin
+      mute <= capture_wdata;
+    end
+  end
+
   // Held crossing: the port side's fields have been stable since before
   // req_level rose, so they are taken without a synchronizer
   always_ff @(posedge clk) begin
