Deliberate test bug for the bench, not a design change: the core keeps req_seen when
the APB side drops its link, so the handshake loses step after presetn.

--- a/rtl/eom_top_regs.v
+++ b/rtl/eom_top_regs.v
@@ -339,7 +339,6 @@
 
             // Drop the handshake while the APB side is in reset, but let a started access finish
             if (!link) begin
-                req_seen   <= 1'b0;
                 ack_toggle <= 1'b0;
                 if (state != IDLE) begin
                     cancelled <= 1'b1;
