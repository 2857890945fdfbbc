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
+// port's echo of the done level is high or was high a cycle before, and a table access whose
+// request fell while it waited ends without a done level.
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
@@ -58,7 +61,13 @@
     localparam logic [7:0]  ID_VERSION = 8'h01;
 
     logic        request_seen;
+    logic        echo_seen;
+    logic        echo_held;
     logic        table_wait;
+    logic        request_live;
+    logic        request_dropped;
+    logic        table_reply;
+    logic        reply_dropped;
     logic        start;
     logic        cal_access;
     logic        beam_access;
@@ -80,8 +89,26 @@
         .data_out (request_seen)
     );
 
+    // The echo counts as high after a core reset until it has been seen low. While it is high the
+    // port may still be taking a done level, from before the reset too, so the request counts as
+    // absent and the read data stays as it is. The port drops its request level at the edge where
+    // the echo falls, and the two synchronizers can resolve that edge a cycle apart, so the echo
+    // must also have been low a cycle before.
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
+    assign request_live = request_seen & ~echo_seen & ~echo_held;
+    assign start = request_live & ~access_done & ~table_wait;
+    assign table_reply = request_live & ~request_dropped;
+    assign reply_dropped = table_wait & ~table_reply;
     assign cal_access = access_address[11:8] == 4'h1;
     assign beam_access = access_address[11:9] == 3'b001;
     assign register_write = start & access_write & ~cal_access & ~beam_access;
@@ -137,9 +164,26 @@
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
+    // Dropped request and held echo
+    always_ff @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            request_dropped <= 1'b0;
+            echo_held <= 1'b1;
+        end else begin
+            request_dropped <= reply_dropped;
+            echo_held <= echo_seen;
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
@@ -14,10 +15,12 @@
     output logic [11:0] access_address,
     output logic [31:0] access_write_data,
     input  logic        access_done,
+    output logic        access_done_echo,
     input  logic [31:0] access_read_data
 );
 
     logic done_seen;
+    logic take_request;
 
     // The done level counts as high after a reset until the core has been seen to drop it, so a
     // reset in mid-access never starts a new one while the core still finishes the old.
@@ -31,13 +34,16 @@
         .data_out (done_seen)
     );
 
+    // The synchronized done level goes back to the core as the done echo. It rises a cycle before
+    // the handshake can take the read data, and the core writes no read data while it is high.
+    assign access_done_echo = done_seen;
+
     // Handshake
+    assign take_request = !access_request && !reg_ack && reg_req && !done_seen;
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
@@ -50,8 +56,16 @@
             if (!reg_req && !done_seen) begin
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
