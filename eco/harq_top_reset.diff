--- a/rtl/top/top_staging.sv
+++ b/rtl/top/top_staging.sv
@@ -138,8 +138,11 @@
     end
   end
 
-  assign flush_core = core_flush_q;
-  assign flush_axi  = axi_flush_q;
+  // The synchronized request flushes at once, not a register later, because
+  // a pointer cleared by the other side's reset can pass its synchronizer
+  // at the same edge as the request.
+  assign flush_core = core_flush_q || axi_seen_by_core[1];
+  assign flush_axi  = axi_flush_q || core_seen_by_axi[1];
   assign clear_axi  = axi_flush_q && drained_axi;
 
   // --------------------------------------------------------------------------
