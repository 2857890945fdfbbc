--- a/rtl/baghlan_bf.sv
+++ b/rtl/baghlan_bf.sv
@@ -54,6 +54,7 @@
     logic [11:0] access_address;
     logic [31:0] access_write_data;
     logic        access_done;
+    logic        access_done_echo;
     logic [31:0] access_read_data;
     logic [7:0]  antenna_count;
     logic [3:0]  requant_shift;
@@ -265,6 +266,7 @@
         .access_address    (access_address),
         .access_write_data (access_write_data),
         .access_done       (access_done),
+        .access_done_echo  (access_done_echo),
         .access_read_data  (access_read_data)
     );
 
@@ -278,6 +280,7 @@
         .access_address         (access_address),
         .access_write_data      (access_write_data),
         .access_done            (access_done),
+        .access_done_echo       (access_done_echo),
         .access_read_data       (access_read_data),
         .antenna_count          (antenna_count),
         .requant_shift          (requant_shift),
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -1,7 +1,9 @@
 // Configuration, swap requests, status and counters, and the host's path into both tables.
-// Each access from register_port is performed once per request level: a register access in the
-// cycle after the request is seen, a table access once the table's owner reports it done. The
-// done level and read data are then held until the request falls.
+// Each access from register_port is performed at most once per request level: a register access
+// in the cycle after the request is seen, a table access once the table's owner reports it done.
+// The done level and read data are then held until the request falls. No access starts while the
+// port's echo of the done level is high, and a table access whose request fell while it waited
+// ends without a done level.
 module control_registers #(
     parameter int BEAMS = 128
 ) (
@@ -12,6 +14,7 @@
     input  logic [11:0] access_address,
     input  logic [31:0] access_write_data,
     output logic        access_done,
+    input  logic        access_done_echo,
     output logic [31:0] access_read_data,
     output logic [7:0]  antenna_count,
     output logic [3:0]  requant_shift,
@@ -58,7 +61,12 @@
     localparam logic [7:0]  ID_VERSION = 8'h01;
 
     logic        request_seen;
+    logic        echo_seen;
     logic        table_wait;
+    logic        request_live;
+    logic        request_dropped;
+    logic        table_reply;
+    logic        reply_dropped;
     logic        start;
     logic        cal_access;
     logic        beam_access;
@@ -80,8 +88,24 @@
         .data_out (request_seen)
     );
 
+    // The echo counts as high after a core reset until it has been seen low. While it is high the
+    // port may still be taking a done level, from before the reset too, so the request counts as
+    // absent and the read data stays as it is.
+    synchronizer #(
+        .RESET_VALUE (1'b1),
+        .ASYNC_RESET (1'b1)
+    ) u_echo_sync (
+        .clock    (clock),
+        .reset_n  (reset_n),
+        .data_in  (access_done_echo),
+        .data_out (echo_seen)
+    );
+
     // Decode
-    assign start = request_seen & ~access_done & ~table_wait;
+    assign request_live = request_seen & ~echo_seen;
+    assign start = request_live & ~access_done & ~table_wait;
+    assign table_reply = request_live & ~request_dropped;
+    assign reply_dropped = table_wait & ~table_reply;
     assign cal_access = access_address[11:8] == 4'h1;
     assign beam_access = access_address[11:9] == 3'b001;
     assign register_write = start & access_write & ~cal_access & ~beam_access;
@@ -137,9 +161,24 @@
                 table_wait <= 1'b0;
                 beam_host_request <= 1'b0;
                 access_done <= 1'b1;
-            end else if (access_done && !request_seen) begin
+            end else if (access_done && !request_live) begin
                 access_done <= 1'b0;
             end
+
+            // A table access whose request fell while it waited is performed without a reply,
+            // since its done level would answer the port's next request
+            if (reply_dropped) begin
+                access_done <= 1'b0;
+            end
+        end
+    end
+
+    // Dropped request
+    always_ff @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            request_dropped <= 1'b0;
+        end else begin
+            request_dropped <= reply_dropped;
         end
     end
 
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -1,5 +1,6 @@
 // Request/acknowledge register port on clk_reg, handing each access to the core by a four-phase
-// handshake with held address and data.
+// handshake with held address and data. The port echoes its view of the core's done level back to
+// the core, which starts no access while that echo is high.
 module register_port (
     input  logic        reg_clock,
     input  logic        reg_reset_n,
@@ -14,10 +15,13 @@
     output logic [11:0] access_address,
     output logic [31:0] access_write_data,
     input  logic        access_done,
+    output logic        access_done_echo,
     input  logic [31:0] access_read_data
 );
 
     logic done_seen;
+    logic done_level;
+    logic take_request;
 
     // The done level counts as high after a reset until the core has been seen to drop it, so a
     // reset in mid-access never starts a new one while the core still finishes the old.
@@ -31,27 +35,49 @@
         .data_out (done_seen)
     );
 
+    // Done level and echo
+    // The handshake uses the synchronized done level one cycle late. The echo rises with the
+    // synchronizer's output and falls a cycle after the handshake's view, so the core sees it high
+    // from a cycle before the port can take the read data until a cycle after the request level
+    // has fallen. While the core sees it high, it writes no read data and starts no access.
+    always_ff @(posedge reg_clock or negedge reg_reset_n) begin
+        if (!reg_reset_n) begin
+            done_level <= 1'b1;
+            access_done_echo <= 1'b1;
+        end else begin
+            done_level <= done_seen;
+            access_done_echo <= done_seen | done_level;
+        end
+    end
+
     // Handshake
+    assign take_request = !access_request && !reg_ack && reg_req && !done_level;
+
     always_ff @(posedge reg_clock or negedge reg_reset_n) begin
         if (!reg_reset_n) begin
             access_request <= 1'b0;
-            access_write <= 1'b0;
-            access_address <= 12'd0;
-            access_write_data <= 32'd0;
             reg_ack <= 1'b0;
             reg_rdata <= 32'd0;
         end else if (access_request) begin
-            if (done_seen) begin
+            if (done_level) begin
                 access_request <= 1'b0;
                 reg_ack <= 1'b1;
                 reg_rdata <= access_read_data;
             end
         end else if (reg_ack) begin
-            if (!reg_req && !done_seen) begin
+            if (!reg_req && !done_level) begin
                 reg_ack <= 1'b0;
             end
-        end else if (reg_req && !done_seen) begin
+        end else if (take_request) begin
             access_request <= 1'b1;
+        end
+    end
+
+    // Held access
+    // No reset: the core may still take a request that a port reset cut, and it samples these at
+    // its start edge. They change only where a new request level rises.
+    always_ff @(posedge reg_clock) begin
+        if (take_request) begin
             access_write <= reg_we;
             access_address <= reg_addr;
             access_write_data <= reg_wdata;
