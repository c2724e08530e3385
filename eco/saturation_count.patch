diff --git a/rtl/nbic_cdc.sv b/rtl/nbic_cdc.sv
index a75e68e..7884336 100644
--- a/rtl/nbic_cdc.sv
+++ b/rtl/nbic_cdc.sv
@@ -59,6 +59,7 @@ module nbic_cdc #(
   localparam logic [3:0] SELECT_NLMS_STEP      = 4'd3;
   localparam logic [3:0] SELECT_LOCK_THRESHOLD = 4'd4;
   localparam logic [3:0] SELECT_CORE_STATUS    = 4'd5;
+  localparam logic [3:0] SELECT_SATURATION_COUNT = 4'd6;
   localparam logic [3:0] SELECT_FREQ           = 4'd8;
   localparam logic [3:0] SELECT_CORRECTION     = 4'd12;
 
@@ -109,6 +110,8 @@ module nbic_cdc #(
   logic        apply;
   logic [31:0] register_value;
   logic [31:0] freq_word [TRACKERS];
+  logic [15:0] saturation_count;
+  logic        count_read;
 
   // Address decode
   always_comb begin
@@ -144,6 +147,11 @@ module nbic_cdc #(
         decode_writable = 1'b0;
         decode_select   = SELECT_CORE_STATUS;
       end
+      12'h118: begin
+        decode_valid    = 1'b1;
+        decode_writable = 1'b0;
+        decode_select   = SELECT_SATURATION_COUNT;
+      end
       default: begin
         for (int k = 0; k < TRACKERS; k++) begin
           if (request_address == 12'h200 + 12'(32 * k)) begin
@@ -346,6 +354,7 @@ module nbic_cdc #(
         register_value[8]            = separation;
         register_value[16]           = output_valid;
       end
+      SELECT_SATURATION_COUNT: register_value[15:0] = saturation_count;
       default: begin
         for (int k = 0; k < TRACKERS; k++) begin
           if (bundle_select == SELECT_FREQ + 4'(k))       register_value = freq_word[k];
@@ -451,6 +460,21 @@ module nbic_cdc #(
     end
   end
 
+  // Saturated output samples since the last read, held at 65,535. The cycle that applies a read of
+  // SATURATION_COUNT takes the count into read_data and restarts it at this cycle's sample, so that no sample is
+  // lost between two reads. The register is read-only, so every transfer that reaches it is a read.
+  assign count_read = apply && bundle_select == SELECT_SATURATION_COUNT;
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      saturation_count <= '0;
+    end else if (count_read) begin
+      saturation_count <= {15'd0, saturation};
+    end else if (saturation && saturation_count != 16'hFFFF) begin
+      saturation_count <= saturation_count + 16'd1;
+    end
+  end
+
   // Once the time-out has answered SLVERR, the cancel has reached the core.
   always_ff @(posedge clk_core) begin
     if (apply) assert (!recovering) else $error("transfer applied after its time-out");
