--- a/rtl/eom_top_port.v
+++ b/rtl/eom_top_port.v
@@ -27,9 +27,10 @@
 
     localparam [31:0] ID_VALUE = 32'h5345_4F4D;
 
-    localparam [1:0] IDLE = 2'd0;
-    localparam [1:0] WAIT = 2'd1;
-    localparam [1:0] DONE = 2'd2;
+    localparam [1:0] IDLE  = 2'd0;
+    localparam [1:0] WAIT  = 2'd1;
+    localparam [1:0] DONE  = 2'd2;
+    localparam [1:0] DRAIN = 2'd3;
 
     reg  [1:0] state;
     reg  [1:0] startup;
@@ -90,7 +91,7 @@
             busy_late2 <= busy_late1;
             if (link_last && !link && busy_late2) begin
                 core_lost <= 1'b1;
-            end else if (state == WAIT && link && ack_arrived && start_write && !ack_err) begin
+            end else if ((state == WAIT || state == DRAIN) && link && ack_arrived && start_write && !ack_err) begin
                 core_lost <= 1'b0;
             end
         end
@@ -151,26 +152,41 @@
                     end
                 end
 
+                // An access phase with penable low means that the master has
+                // abandoned the access: its answer is then drained, not given
                 WAIT: begin
                     if (!link) begin
                         prdata  <= 32'd0;
-                        pslverr <= 1'b1;
-                        pready  <= 1'b1;
-                        state   <= DONE;
+                        pslverr <= penable;
+                        pready  <= penable;
+                        state   <= penable ? DONE : IDLE;
                     end else if (ack_arrived) begin
                         prdata  <= core_rdata;
-                        pslverr <= ack_err;
-                        pready  <= 1'b1;
-                        state   <= DONE;
+                        if (penable) begin
+                            pslverr <= ack_err;
+                            pready  <= 1'b1;
+                            state   <= DONE;
+                        end else begin
+                            state   <= IDLE;
+                        end
+                    end else if (!penable) begin
+                        state   <= DRAIN;
                     end
                 end
 
-                // Hold the response until the master is in its access phase
+                // Hold the response for the access phase; leave it if the
+                // master has left the access
+                DONE: begin
+                    pready  <= 1'b0;
+                    pslverr <= 1'b0;
+                    state   <= IDLE;
+                end
+
+                // Wait for the answer to an abandoned access and discard it, so
+                // that at most one request is in flight
                 default: begin
-                    if (penable) begin
-                        pready  <= 1'b0;
-                        pslverr <= 1'b0;
-                        state   <= IDLE;
+                    if (!link || ack_arrived) begin
+                        state <= IDLE;
                     end
                 end
             endcase
--- a/rtl/eom_top_regs.v
+++ b/rtl/eom_top_regs.v
@@ -63,12 +63,17 @@
     wire        link;
     wire        req_sync;
 
-    // Stretch the core reset so that the pclk side always sees it
+    // Hold the core's alive level low after a reset until the core has seen,
+    // through its refilled link synchronizer, that the APB side has dropped the
+    // link: stages 0 and 1 wait for the synchronizer to refill, stage 2 waits
+    // for the link to be seen low, and the rest stretch the level
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             alive_stretch <= 8'd0;
         end else begin
-            alive_stretch <= {alive_stretch[6:0], 1'b1};
+            alive_stretch <= {alive_stretch[6:2],
+                              alive_stretch[2] | (alive_stretch[1] & !link),
+                              alive_stretch[0], 1'b1};
         end
     end
 
@@ -89,11 +94,13 @@
         .q     (req_sync)
     );
 
-    // Delay the request one flop more so that a clear from the APB side acts first
+    // Delay the request one flop more so that a clear from the APB side acts
+    // first, and hold it while the core's alive level is low, so that the core
+    // takes no request then (req_seen is clear from the reset until a request)
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             req_late <= 1'b0;
-        end else if (!link) begin
+        end else if (!link || !core_alive) begin
             req_late <= 1'b0;
         end else begin
             req_late <= req_sync;
@@ -165,14 +172,66 @@
     wire [3:0] pending_next = pending & ~cb_ack;
     wire       bus_error_next = bus_error | (|(pending & cb_ack & cb_err));
 
+    // Which unit takes a new request
+    wire qtable_take = qtable_hit && !sweep_busy;
+    wire chbus_take  = (channel_hit || (broadcast_hit && req_write)) && !(req_write && sweep_busy) && (channel_set != 4'd0);
+
+    // The answer to a request, loaded only when the acknowledge toggles
+    reg         ack_load;
+    reg  [31:0] ack_rdata_next;
+    reg         ack_err_next;
+
+    always @(*) begin
+        ack_load       = 1'b0;
+        ack_rdata_next = 32'd0;
+        ack_err_next   = 1'b0;
+        case (state)
+            IDLE: begin
+                if (new_request) begin
+                    if (top_hit) begin
+                        ack_load       = 1'b1;
+                        ack_rdata_next = req_write ? 32'd0 : top_rdata;
+                        ack_err_next   = req_write ? !top_write_ok : !top_valid;
+                    end else if (!qtable_take && !chbus_take) begin
+                        ack_load       = 1'b1;
+                        ack_err_next   = 1'b1;
+                    end
+                end
+            end
+            QTABLE: begin
+                if (qtable_wait == 2'd2 && !cancelled) begin
+                    ack_load       = 1'b1;
+                    ack_rdata_next = exec_write ? 32'd0 : {16'd0, qtable_rdata};
+                end
+            end
+            default: begin
+                if (pending_next == 4'd0 && !cancelled) begin
+                    ack_load       = 1'b1;
+                    ack_rdata_next = (exec_write || bus_error_next) ? 32'd0 : channel_rdata;
+                    ack_err_next   = bus_error_next;
+                end
+            end
+        endcase
+        if (!link) begin
+            ack_load = 1'b0;
+        end
+    end
+
+    // No reset, so that a core reset while the APB side takes an answer
+    // changes neither the answer nor its stability
+    always @(posedge clk) begin
+        if (ack_load) begin
+            ack_rdata <= ack_rdata_next;
+            ack_err   <= ack_err_next;
+        end
+    end
+
     // Execute one request at a time and answer by toggle
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             link_last     <= 1'b0;
             req_seen      <= 1'b0;
             ack_toggle    <= 1'b0;
-            ack_rdata     <= 32'd0;
-            ack_err       <= 1'b0;
             state         <= IDLE;
             cancelled     <= 1'b0;
             qtable_wait   <= 2'd0;
@@ -215,8 +274,6 @@
                         cancelled  <= 1'b0;
                         if (top_hit) begin
                             ack_toggle <= ~ack_toggle;
-                            ack_rdata  <= req_write ? 32'd0 : top_rdata;
-                            ack_err    <= req_write ? !top_write_ok : !top_valid;
                             if (req_write && top_write_ok) begin
                                 case (top_word)
                                     4'd1: begin
@@ -233,14 +290,14 @@
                                     default: code_ref <= req_wdata[7:0];
                                 endcase
                             end
-                        end else if (qtable_hit && !sweep_busy) begin
+                        end else if (qtable_take) begin
                             qtable_enable <= 1'b1;
                             qtable_write  <= req_write;
                             qtable_addr   <= req_addr[7:0];
                             qtable_wdata  <= req_wdata[15:0];
                             qtable_wait   <= 2'd0;
                             state         <= QTABLE;
-                        end else if ((channel_hit || (broadcast_hit && req_write)) && !(req_write && sweep_busy) && (channel_set != 4'd0)) begin
+                        end else if (chbus_take) begin
                             cb_req    <= channel_set;
                             cb_write  <= req_write;
                             cb_addr   <= {2'b00, req_addr[5:0]};
@@ -251,8 +308,6 @@
                             state     <= CHBUS;
                         end else begin
                             ack_toggle <= ~ack_toggle;
-                            ack_rdata  <= 32'd0;
-                            ack_err    <= 1'b1;
                         end
                     end
                 end
@@ -264,8 +319,6 @@
                         if (!cancelled) begin
                             ack_toggle <= ~ack_toggle;
                         end
-                        ack_rdata <= exec_write ? 32'd0 : {16'd0, qtable_rdata};
-                        ack_err   <= 1'b0;
                         cancelled <= 1'b0;
                         state     <= IDLE;
                     end
@@ -278,8 +331,6 @@
                         if (!cancelled) begin
                             ack_toggle <= ~ack_toggle;
                         end
-                        ack_rdata <= (exec_write || bus_error_next) ? 32'd0 : channel_rdata;
-                        ack_err   <= bus_error_next;
                         cancelled <= 1'b0;
                         state     <= IDLE;
                     end
