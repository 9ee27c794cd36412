deliberate test bug: the empty-bitmap test reads the entry's bitmap before the mask

--- a/build/eco/src/rtl/ingress.sv
+++ b/build/eco/src/rtl/ingress.sv
@@ -229,7 +229,18 @@
 
   // the entry is judged at age 6, either just arriving or held from an earlier cycle
   assign entry_now = lookup_valid ? entry_masked : entry;
-  assign table_good_now = entry_now.valid & (|entry_now.bitmap);
+  table_entry_t entry_unmasked;
+  logic [PORTS-1:0] bitmap_stored;
+
+  assign entry_unmasked = table_entry_t'(lookup_entry);
+
+  always_ff @(posedge clk) begin
+    if (lookup_valid) begin
+      bitmap_stored <= entry_unmasked.bitmap;
+    end
+  end
+
+  assign table_good_now = entry_now.valid & (|(lookup_valid ? entry_unmasked.bitmap : bitmap_stored));
   assign take_class = entry.traffic_class;
   assign take_bitmap = entry.bitmap;
 
