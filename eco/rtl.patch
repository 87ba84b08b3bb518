--- a/rtl/top/sca_ahb_regs.sv
+++ b/rtl/top/sca_ahb_regs.sv
@@ -298,7 +298,7 @@
       start_pending <= start_pending_next;
       start_request <= start_request_next;
       done_acknowledge <= done_request_seen;
-      irq <= irq_en_next && (done_next || aborted_next || settings_error_next);
+      irq <= irq_en_next && (done_next || aborted_next || settings_error_next || write_ignored_next);
     end
   end
 
