deliberate test bug: the axi reset clears OUTPUT_ENABLE

--- a/build/eco/src/rtl/csr.sv
+++ b/build/eco/src/rtl/csr.sv
@@ -219,6 +219,8 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       output_enable <= '1;
+    end else if (!axi_reset_n) begin
+      output_enable <= '0;
     end else if (execute && access_write && access_response_code == RESPONSE_OKAY && is_enable) begin
       output_enable <= access_write_data[PORTS-1:0];
     end
