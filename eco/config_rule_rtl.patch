--- a/rtl/top/cqe_config_decoder.sv
+++ b/rtl/top/cqe_config_decoder.sv
@@ -21,13 +21,17 @@
   logic              error_flag;       // copy of resp_err that holds the flag
   logic              error_flag_next;
 
-  // Packets of one cycle apply in core order, so the highest core's masks stand
+  // Packets of one cycle apply in core order, so the highest core's nonzero
+  // field stands. A zero field leaves its mask as it is, so no packet can
+  // disable every slice or every core.
   always_comb begin
     dispatch_enable_next = dispatch_enable;
     slice_enable_next = slice_enable;
     for (int c = 0; c < CORES; c++) begin
-      if (config_valid[c]) begin
+      if (config_valid[c] && |config_dispatch_mask[c]) begin
         dispatch_enable_next = config_dispatch_mask[c];
+      end
+      if (config_valid[c] && |config_slice_mask[c]) begin
         slice_enable_next = config_slice_mask[c];
       end
     end
