--- a/rtl/qu_ring_client.sv
+++ b/rtl/qu_ring_client.sv
@@ -40,6 +40,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_SENSOR_CODE = 12'h010;
   localparam logic [11:0] ADDR_SENSOR_CFG = 12'h014;
+  localparam logic [11:0] ADDR_SENSOR_PEAK = 12'h018;
   localparam logic [11:0] ADDR_CLUSTER_ID = 12'h100;
 
   // ======================================================================
@@ -147,6 +148,7 @@
   logic select_status;
   logic select_code;
   logic select_cfg;
+  logic select_peak;
   logic select_cluster;
   logic select_counter;
   logic select_queue;
@@ -158,11 +160,12 @@
   assign select_status = address == ADDR_STATUS;
   assign select_code = address == ADDR_SENSOR_CODE;
   assign select_cfg = address == ADDR_SENSOR_CFG;
+  assign select_peak = address == ADDR_SENSOR_PEAK;
   assign select_cluster = address == ADDR_CLUSTER_ID;
   assign select_counter = address[11:5] == 7'h08 && address[1:0] == 2'd0;
   assign select_queue = address[11:7] == 5'h04 && address[1:0] == 2'd0;
   assign select_core = select_counter || select_queue;
-  assign select_ring = select_id || select_status || select_code || select_cfg;
+  assign select_ring = select_id || select_status || select_code || select_cfg || select_peak;
   assign permitted = write ? (select_cfg || select_cluster) : (select_ring || select_core);
 
   // Decision
@@ -197,6 +200,8 @@
   logic [11:0] last_code;
   logic [7:0]  reading_count;
   logic        reading_seen;
+  logic [11:0] peak_code;
+  logic [15:0] peak_count;
   logic [31:0] ring_read_data;
 
   always_comb begin
@@ -207,6 +212,8 @@
       ring_read_data = {8'd0, reading_count, 4'd0, last_code};
     end else if (select_cfg) begin
       ring_read_data = {24'd0, cfg_value};
+    end else if (select_peak) begin
+      ring_read_data = {peak_count, 4'd0, peak_code};
     end
   end
 
@@ -544,6 +551,35 @@
     end
   end
 
+  // SENSOR PEAK
+  // The peak follows last_code one cycle after it changes, so that it stays in the ring domain and
+  // adds no crossing. A reading that lands at the edge of a clearing read starts the new interval.
+  logic reading_taken;
+  logic peak_read;
+
+  assign peak_read = ring_read && select_peak;
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      reading_taken <= 1'b0;
+      peak_code <= 12'd0;
+      peak_count <= 16'd0;
+    end else begin
+      reading_taken <= new_reading;
+      if (peak_read) begin
+        peak_code <= reading_taken ? last_code : 12'd0;
+        peak_count <= {15'd0, reading_taken};
+      end else if (reading_taken) begin
+        if (last_code > peak_code) begin
+          peak_code <= last_code;
+        end
+        if (peak_count != 16'hFFFF) begin
+          peak_count <= peak_count + 16'd1;
+        end
+      end
+    end
+  end
+
   logic cfg_ack_sync;
   logic cfg_send;
 
