diff -Naur pa/rtl/csr.sv pb/rtl/csr.sv
--- pa/rtl/csr.sv
+++ pb/rtl/csr.sv
@@ -18,6 +18,7 @@
   output logic [CLASSES-1:0][6:0] class_limit,
   output logic [3:0] alpha,
   output logic [3:0] delta,
+  output logic [PORTS-1:0] output_enable,
 
   output logic [1:0] table_request,
   output logic table_write,
@@ -50,6 +51,7 @@
   logic aligned;
   logic strobe_good;
   logic is_register;
+  logic is_enable;
   logic is_counter;
   logic is_cells_out;
   logic is_table;
@@ -59,6 +61,7 @@
   assign aligned = access_address[1:0] == 2'd0;
   assign strobe_good = !access_write | access_strobe_full;
   assign is_register = access_address[11:4] == 8'h00;
+  assign is_enable = access_address[11:2] == 10'h004;
   assign is_counter = (access_address[11:8] == 4'h1) & (access_address[4:2] < 3'd6);
   assign is_cells_out = access_address[11:5] == 7'h10;
   assign is_table = access_address[11];
@@ -93,11 +96,14 @@
 
   always_comb begin
     case (access_address[3:2])
-      2'd0: register_data = 32'h4D580001;
+      2'd0: register_data = 32'h4D580002;
       2'd1: register_data = {17'd0, class_limit[1], 1'b0, class_limit[0]};
       2'd2: register_data = {20'd0, delta, 4'd0, alpha};
       default: register_data = {16'd0, in_sync, 7'd0, &sweep_done};
     endcase
+    if (is_enable) begin
+      register_data = {24'd0, output_enable};
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -117,7 +123,7 @@
             access_read_data <= '0;
             if (!aligned || !strobe_good) begin
               access_response_code <= RESPONSE_SLVERR;
-            end else if (!(is_register || is_counter || is_cells_out || is_table)) begin
+            end else if (!(is_register || is_enable || is_counter || is_cells_out || is_table)) begin
               access_response_code <= RESPONSE_DECERR;
             end else begin
               access_response_code <= RESPONSE_OKAY;
@@ -134,7 +140,7 @@
             state <= DONE;
             access_response <= 1'b1;
             if (access_response_code == RESPONSE_OKAY && !access_write) begin
-              if (is_register) begin
+              if (is_register || is_enable) begin
                 access_read_data <= register_data;
               end else begin
                 access_read_data <= {16'd0, counter_data};
@@ -208,6 +214,16 @@
     end
   end
 
+  // output enables
+  // a core reset sets them with the rest of the configuration; the axi reset leaves them
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      output_enable <= '1;
+    end else if (execute && access_write && access_response_code == RESPONSE_OKAY && is_enable) begin
+      output_enable <= access_write_data[PORTS-1:0];
+    end
+  end
+
   // counter events are registered here, since they come from both edges of the die
   logic [PORTS-1:0] cell_counted;
   cell_outcome_t [PORTS-1:0] cell_outcome;
diff -Naur pa/rtl/ingress.sv pb/rtl/ingress.sv
--- pa/rtl/ingress.sv
+++ pb/rtl/ingress.sv
@@ -6,6 +6,7 @@
   input  logic sweep_done,
   input  logic [3:0] alpha,
   input  logic [3:0] delta,
+  input  logic [PORTS-1:0] output_enable,
 
   input  logic port_valid,
   input  logic port_start,
@@ -194,6 +195,7 @@
   // table lookup
   table_entry_t entry;
   table_entry_t entry_now;
+  table_entry_t entry_masked;
   logic table_good_now;
   logic table_good;
 
@@ -213,14 +215,20 @@
     end
   end
 
+  // outputs that are not enabled are taken out of the bitmap as the entry arrives
+  always_comb begin
+    entry_masked = table_entry_t'(lookup_entry);
+    entry_masked.bitmap = entry_masked.bitmap & output_enable;
+  end
+
   always_ff @(posedge clk) begin
     if (lookup_valid) begin
-      entry <= lookup_entry;
+      entry <= entry_masked;
     end
   end
 
   // the entry is judged at age 6, either just arriving or held from an earlier cycle
-  assign entry_now = lookup_valid ? table_entry_t'(lookup_entry) : entry;
+  assign entry_now = lookup_valid ? entry_masked : entry;
   assign table_good_now = entry_now.valid & (|entry_now.bitmap);
   assign take_class = entry.traffic_class;
   assign take_bitmap = entry.bitmap;
diff -Naur pa/rtl/merestone_xbar.sv pb/rtl/merestone_xbar.sv
--- pa/rtl/merestone_xbar.sv
+++ pb/rtl/merestone_xbar.sv
@@ -113,6 +113,7 @@
   logic [CLASSES-1:0][6:0] class_limit;
   logic [3:0] alpha;
   logic [3:0] delta;
+  logic [PORTS-1:0] output_enable;
   logic [GROUPS-1:0] sweep_done;
   logic [PORTS-1:0] in_sync;
 
@@ -161,6 +162,7 @@
       .sweep_done(sweep_done[n / GROUP_PORTS]),
       .alpha(alpha),
       .delta(delta),
+      .output_enable(output_enable),
       .port_valid(ingress_valid[n]),
       .port_start(ingress_start[n]),
       .port_data(ingress_data[WORD_BITS*n +: WORD_BITS]),
@@ -316,6 +318,7 @@
     .class_limit(class_limit),
     .alpha(alpha),
     .delta(delta),
+    .output_enable(output_enable),
     .table_request(table_request),
     .table_write(table_write),
     .table_index(table_index),
