deliberate test bug: the lookup keeps the entry's bitmap unmasked

--- a/build/eco/src/rtl/ingress.sv
+++ b/build/eco/src/rtl/ingress.sv
@@ -218,7 +218,7 @@
   // outputs that are not enabled are taken out of the bitmap as the entry arrives
   always_comb begin
     entry_masked = table_entry_t'(lookup_entry);
-    entry_masked.bitmap = entry_masked.bitmap & output_enable;
+    entry_masked.bitmap = entry_masked.bitmap;
   end
 
   always_ff @(posedge clk) begin
