--- a/rtl/port_channel.sv
+++ b/rtl/port_channel.sv
@@ -15,6 +15,7 @@
     output logic              queue_room,
     output logic [7:0]        queue_count,
     output logic              request_issued,
+    output logic              rule3_stall,
 
     // Transport register
     input  logic              transport_valid,
@@ -331,6 +332,23 @@
     assign issue = response_issue | request_issue;
     assign header_base = header_count + 8'(header_credit);
 
+    // Flag each cycle in which rule 3 alone keeps the head back, for the STALL_SNOOP count: a
+    // request is at the head, no response is ready ahead of it, it has the two header credits that
+    // it needs, and rule 3 holds it. The flag is registered here, next to the issue logic, so that
+    // the late hold decision reaches only this flop and the count in the control unit gets a
+    // whole cycle for the wire.
+    logic rule3_stall_next;
+
+    assign rule3_stall_next = present & ~response_ready & header_two & hold_now;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            rule3_stall <= 1'b0;
+        end else begin
+            rule3_stall <= rule3_stall_next;
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (rst) begin
             header_count <= 8'd0;
--- a/rtl/cfg_port.sv
+++ b/rtl/cfg_port.sv
@@ -34,11 +34,12 @@
     input  logic                     protocol_error,
     input  logic                     stale_response,
     input  logic [4:0]               tracker_used,
+    input  logic                     stall_snoop,
     input  logic                     link_in_reset
 );
 
     localparam int ENTRIES = WINDOWS + 8;
-    localparam logic [31:0] ID_VALUE = 32'h5844_0001 + 32'(WINDOWS) * 32'd256;
+    localparam logic [31:0] ID_VALUE = 32'h5844_0002 + 32'(WINDOWS) * 32'd256;
 
     // Register offsets inside a window or range
     localparam logic [2:0] OFFSET_BASE = 3'd0;
@@ -93,6 +94,8 @@
     logic        clear_miss;
     logic        clear_protocol;
     logic        clear_stale;
+    logic [15:0] stall_count;
+    logic        clear_stall;
     logic        decode_write;
 
     // Register the master's signals
@@ -360,6 +363,7 @@
     assign clear_miss = write_strobe & (access_address == 12'h004);
     assign clear_protocol = write_strobe & (access_address == 12'h007);
     assign clear_stale = write_strobe & (access_address == 12'h008);
+    assign clear_stall = write_strobe & (access_address == 12'h009);
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -385,6 +389,19 @@
         end
     end
 
+    // Count the cycles in which rule 3 held a port queue's head
+    // stall_snoop is the OR of the port channels' registered flags, so a stall cycle reaches the
+    // count two edges after it happened.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            stall_count <= '0;
+        end else if (clear_stall) begin
+            stall_count <= {15'd0, stall_snoop};
+        end else if (stall_snoop & (stall_count != 16'hffff)) begin
+            stall_count <= stall_count + 16'd1;
+        end
+    end
+
     // Select the read data
     always_comb begin
         read_value = '0;
@@ -397,6 +414,7 @@
             12'h006: read_value = {4'd0, miss_tag_capture, 6'd0, miss_address_hi};
             12'h007: read_value = {16'd0, protocol_count};
             12'h008: read_value = {16'd0, stale_count};
+            12'h009: read_value = {16'd0, stall_count};
             default: begin
                 for (int e = 0; e < ENTRIES; e++) begin
                     if (entry_read_hit[e]) begin
--- a/rtl/xdec.sv
+++ b/rtl/xdec.sv
@@ -328,6 +328,7 @@
     logic [3:0]        queue_room;
     logic [3:0][7:0]   queue_count;
     logic [3:0]        request_issued;
+    logic [3:0]        rule3_stall;
     logic [3:0]        match_a;
     logic [3:0]        match_b;
     logic [3:0]        slot_taken;
@@ -423,6 +424,7 @@
         .queue_room            (queue_room[0]),
         .queue_count           (queue_count[0]),
         .request_issued        (request_issued[0]),
+        .rule3_stall           (rule3_stall[0]),
         .transport_valid       (transport_valid[0]),
         .transport_upper       (transport_upper),
         .transport_hash        (transport_hash),
@@ -488,6 +490,7 @@
         .queue_room            (queue_room[1]),
         .queue_count           (queue_count[1]),
         .request_issued        (request_issued[1]),
+        .rule3_stall           (rule3_stall[1]),
         .transport_valid       (transport_valid[1]),
         .transport_upper       (transport_upper),
         .transport_hash        (transport_hash),
@@ -553,6 +556,7 @@
         .queue_room            (queue_room[2]),
         .queue_count           (queue_count[2]),
         .request_issued        (request_issued[2]),
+        .rule3_stall           (rule3_stall[2]),
         .transport_valid       (transport_valid[2]),
         .transport_upper       (transport_upper),
         .transport_hash        (transport_hash),
@@ -618,6 +622,7 @@
         .queue_room            (queue_room[3]),
         .queue_count           (queue_count[3]),
         .request_issued        (request_issued[3]),
+        .rule3_stall           (rule3_stall[3]),
         .transport_valid       (transport_valid[3]),
         .transport_upper       (transport_upper),
         .transport_hash        (transport_hash),
@@ -785,6 +790,7 @@
         .protocol_error (protocol_error),
         .stale_response (stale_response),
         .tracker_used   (tracker_used),
+        .stall_snoop    (|rule3_stall),
         .link_in_reset  (link_rst)
     );
 
