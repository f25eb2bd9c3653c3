--- a/rtl/top/top_desc_table.sv
+++ b/rtl/top/top_desc_table.sv
@@ -551,7 +551,7 @@
   logic [1:0][63:0] macro_rdata;
 
   function automatic logic macro_of(input logic [DESC_INDEX_BITS-1:0] index);
-    return index[0] ^ index[7];
+    return index[0] ^ index[6];
   endfunction
 
   assign b_read_go = b_valid && !(e_write && macro_of(e_index) == macro_of(b_op.index));
