--- a/rtl/cfg_port.sv
+++ b/rtl/cfg_port.sv
@@ -42,9 +42,10 @@
     // ID: "XD", the number of windows built, the base revision and the metal revision. The base
     // revision is a constant of the logic and steps with each new base. The metal revision comes
     // from tie cells beside the read data registers (metal_revision), so that a metal-only change
-    // can step it; the base's first metal revision is 0.
+    // can step it; the base's first metal revision is 0, and the metal-only change that adds
+    // CONTROL.MISS_FIRST is metal revision 1.
     localparam logic [3:0] BASE_REVISION = 4'd1;
-    localparam logic [3:0] METAL_REVISION = 4'd0;
+    localparam logic [3:0] METAL_REVISION = 4'd1;
     localparam logic [23:0] ID_HIGH = 24'h58_4400 + 24'(WINDOWS);
 
     logic [3:0] metal_revision_value;
@@ -93,6 +94,9 @@
     logic        control_clk;
     logic        miss_clk;
     logic        control_enable;
+    logic        miss_first;
+    logic        miss_counted;
+    logic        miss_capture;
     logic [15:0] miss_count;
     logic [31:0] miss_address_lo;
     logic [9:0]  miss_address_hi;
@@ -336,6 +340,17 @@
 
     assign ctrl_enable = control_enable;
 
+    // CONTROL.MISS_FIRST
+    // The layout builds this register from a spare flop on an ungated core clock leaf. A spare flop
+    // has no reset pin, so the reset is a synchronous term of its data input.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            miss_first <= 1'b0;
+        end else if (write_strobe & (access_address == 12'h001)) begin
+            miss_first <= access_wdata[1];
+        end
+    end
+
     // Flag a change of the decode tables
     assign decode_write = write_strobe & ((access_address[11:8] == 4'h1) | (access_address[11:8] == 4'h2));
 
@@ -347,10 +362,27 @@
         end
     end
 
-    // Capture the last miss
+    // A miss was counted in ERR_MISS since reset or the last clearing write
+    // The count saturates and never wraps, so the flag equals a count that is not 0. A miss in the
+    // cycle of the clearing write is the first of the new count. The layout builds this register
+    // from a spare flop, with its reset as a synchronous term like MISS_FIRST.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            miss_counted <= 1'b0;
+        end else if (clear_miss) begin
+            miss_counted <= miss_event;
+        end else begin
+            miss_counted <= miss_counted | miss_event;
+        end
+    end
+
+    // Capture the last miss, or with MISS_FIRST the first one of the count
+    // A miss in the cycle of the clearing write is captured, since it is the first of the new count.
+    assign miss_capture = miss_event & (~miss_first | clear_miss | ~miss_counted);
+
     clock_gate u_miss_gate (
         .clk_in      (clk),
-        .enable      (rst | miss_event),
+        .enable      (rst | miss_capture),
         .test_enable (scan_en),
         .clk_out     (miss_clk)
     );
@@ -420,7 +452,7 @@
         read_value = '0;
         case (access_address)
             12'h000: read_value = {ID_HIGH, BASE_REVISION, metal_revision_value};
-            12'h001: read_value = {31'd0, control_enable};
+            12'h001: read_value = {30'd0, miss_first, control_enable};
             12'h002: read_value = {23'd0, link_in_reset, 3'd0, tracker_used};
             12'h004: read_value = {16'd0, miss_count};
             12'h005: read_value = miss_address_lo;
