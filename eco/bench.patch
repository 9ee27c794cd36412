diff -Naur a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -33,7 +33,7 @@
     "inc": ["tb"],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=latency+contention", "+test=errors", "+test=axi+counter_clear", "+test=core_reset+reset_mid_traffic", "+test=axi_reset", "+test=table_group+cell_slots", "+test=far_slot", "+test=scan_hold", "+test=short_reset", "+test=stuck_start", "+test=backlog_cut"]
+    "plusargs": ["+test=workload", "+test=latency+contention", "+test=errors", "+test=axi+counter_clear", "+test=core_reset+reset_mid_traffic", "+test=axi_reset+output_enable", "+test=table_group+cell_slots", "+test=far_slot", "+test=scan_hold", "+test=short_reset", "+test=stuck_start", "+test=backlog_cut"]
   },
   "spec": "doc/interface.rst",
   "model": "model/reference/switch_model.py",
diff -Naur a/tb/merestone_bench_pkg.sv b/tb/merestone_bench_pkg.sv
--- a/tb/merestone_bench_pkg.sv
+++ b/tb/merestone_bench_pkg.sv
@@ -11,9 +11,11 @@
   localparam logic [11:0] ADDRESS_QUEUE_LIMIT = 12'h004;
   localparam logic [11:0] ADDRESS_DELINEATION = 12'h008;
   localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
-  localparam logic [31:0] ID_VALUE = 32'h4D58_0001;
+  localparam logic [11:0] ADDRESS_OUTPUT_ENABLE = 12'h010;
+  localparam logic [31:0] ID_VALUE = 32'h4D58_0002;
   localparam logic [31:0] QUEUE_LIMIT_RESET = 32'h0000_2020;
   localparam logic [31:0] DELINEATION_RESET = 32'h0000_0607;
+  localparam logic [7:0] OUTPUT_ENABLE_RESET = 8'hFF;
 
   // counters of a port, CELLS_OUT last
   localparam int CELLS_IN = 0;
@@ -38,6 +40,7 @@
   localparam int KIND_STATUS = 4;
   localparam int KIND_COUNTER = 5;
   localparam int KIND_TABLE = 6;
+  localparam int KIND_OUTPUT_ENABLE = 7;
 
   // delineation states
   localparam int HUNT = 0;
@@ -82,6 +85,7 @@
     if (address == ADDRESS_QUEUE_LIMIT) return KIND_QUEUE_LIMIT;
     if (address == ADDRESS_DELINEATION) return KIND_DELINEATION;
     if (address == ADDRESS_STATUS) return KIND_STATUS;
+    if (address == ADDRESS_OUTPUT_ENABLE) return KIND_OUTPUT_ENABLE;
     if (address >= 12'h100 && address < 12'h200) begin
       offset = int'(address) - 'h100;
       port = offset / 32;
@@ -130,6 +134,11 @@
     return {valid, traffic_class, bitmap, vcn};
   endfunction
 
+  // the entry as a lookup sees it, with the outputs that are not enabled taken out of its bitmap
+  function automatic logic [15:0] masked_entry(logic [15:0] entry, logic [7:0] enable);
+    return {entry[15:14], entry[13:6] & enable, entry[5:0]};
+  endfunction
+
   function automatic logic entry_usable(logic [15:0] entry);
     return entry[15] && (entry[13:6] != 8'h00);
   endfunction
diff -Naur a/tb/merestone_xbar_tb.sv b/tb/merestone_xbar_tb.sv
--- a/tb/merestone_xbar_tb.sv
+++ b/tb/merestone_xbar_tb.sv
@@ -209,6 +209,10 @@
   logic [15:0] table_before [512];
   int table_accept [512];
   int table_answer [512];
+  logic [7:0] enable_now = OUTPUT_ENABLE_RESET;
+  logic [7:0] enable_before = OUTPUT_ENABLE_RESET;
+  int enable_accept = -NEVER;
+  int enable_answer = -NEVER;
 
   function automatic int class_limit(int traffic_class);
     int now_limit;
@@ -496,13 +500,19 @@
   function automatic void table_lookup(int id);
     int index;
     int arrival;
+    bit table_open;
+    bit enable_open;
     arrival = cell_arrival[id];
     index = table_index(cell_port[id], int'(cell_header[id][17:12]));
-    cell_entry[id] = table_now[index];
-    cell_other[id] = table_before[index];
-    cell_either[id] = 1'b0;
-    if (!(table_answer[index] != NEVER && arrival >= table_answer[index] + 1) && table_accept[index] < arrival + 8)
-      cell_either[id] = table_now[index] != table_before[index];
+    table_open = !(table_answer[index] != NEVER && arrival >= table_answer[index] + 1) && table_accept[index] < arrival + 8
+                 && table_now[index] != table_before[index];
+    enable_open = !(enable_answer != NEVER && arrival >= enable_answer + 1) && enable_accept < arrival + 8
+                  && enable_now != enable_before;
+    if (table_open && enable_open)
+      fail($sformatf("bench offers cell %0d on port %0d while its entry and OUTPUT_ENABLE both change", id, cell_port[id]));
+    cell_entry[id] = masked_entry(table_now[index], enable_now);
+    cell_other[id] = masked_entry(table_open ? table_before[index] : table_now[index], enable_open ? enable_before : enable_now);
+    cell_either[id] = cell_entry[id] != cell_other[id];
     if (cell_either[id] && (!entry_usable(cell_entry[id]) || !entry_usable(cell_other[id])
                             || cell_entry[id][14] != cell_other[id][14]))
       fail($sformatf("bench offers cell %0d on port %0d while its entry changes validity or class", id, cell_port[id]));
@@ -1118,6 +1128,12 @@
         table_accept[index] = k;
         table_answer[index] = NEVER;
       end
+      KIND_OUTPUT_ENABLE: begin
+        enable_before = enable_now;
+        enable_now = data[7:0];
+        enable_accept = k;
+        enable_answer = NEVER;
+      end
       default: ;
     endcase
   endfunction
@@ -1130,6 +1146,7 @@
     kind = address_kind(address, port, item);
     if (response != OKAY) begin
       if (kind == KIND_COUNTER) counter_clear_done(port, item, k);
+      if (kind == KIND_OUTPUT_ENABLE) enable_answer = k;
       return;
     end
     case (kind)
@@ -1137,6 +1154,7 @@
       KIND_DELINEATION: delineation_settled = 1'b1;
       KIND_COUNTER: counter_clear_done(port, item, k);
       KIND_TABLE: table_answer[table_index(port, item)] = k;
+      KIND_OUTPUT_ENABLE: enable_answer = k;
       default: ;
     endcase
   endfunction
@@ -1193,6 +1211,10 @@
         read_low = count_low[port][item] - recent;
         if (read_low < 0) read_low = 0;
       end
+      KIND_OUTPUT_ENABLE: begin
+        read_value_a = {24'h0, enable_now};
+        read_value_b = (enable_answer == NEVER) ? {24'h0, enable_before} : read_value_a;
+      end
       KIND_TABLE: begin
         index = table_index(port, item);
         read_value_a = {16'h0, table_now[index]};
@@ -1568,6 +1590,10 @@
     delineation_now = DELINEATION_RESET;
     delineation_before = DELINEATION_RESET;
     delineation_settled = 1'b1;
+    enable_now = OUTPUT_ENABLE_RESET;
+    enable_before = OUTPUT_ENABLE_RESET;
+    enable_accept = -NEVER;
+    enable_answer = -NEVER;
     for (int i = 0; i < 512; i++) begin
       table_now[i] = '0;
       table_before[i] = '0;
@@ -2059,6 +2085,7 @@
     reg_check(ADDRESS_ID);
     reg_check(ADDRESS_QUEUE_LIMIT);
     reg_check(ADDRESS_DELINEATION);
+    reg_check(ADDRESS_OUTPUT_ENABLE);
     reg_check(table_address(5, 17));
     wait_sweep();
     reg_check(ADDRESS_STATUS);
@@ -2078,8 +2105,13 @@
     reg_check(ADDRESS_DELINEATION);
     reg_write(ADDRESS_DELINEATION, 32'h89AB_C5A3);
     reg_check(ADDRESS_DELINEATION);
+    reg_write(ADDRESS_OUTPUT_ENABLE, 32'h1234_5678);
+    reg_check(ADDRESS_OUTPUT_ENABLE);
+    reg_write(ADDRESS_OUTPUT_ENABLE, 32'hFFFF_FF00);
+    reg_check(ADDRESS_OUTPUT_ENABLE);
     reg_write(ADDRESS_QUEUE_LIMIT, QUEUE_LIMIT_RESET);
     reg_write(ADDRESS_DELINEATION, DELINEATION_RESET);
+    reg_write(ADDRESS_OUTPUT_ENABLE, 32'(OUTPUT_ENABLE_RESET));
 
     // tables: every address bit, upper data bits dropped
     for (int b = 0; b < 9; b++) begin
@@ -2141,7 +2173,7 @@
     reg_check(counter_address(1, DROP_HEC));
 
     // addresses that are not listed
-    unlisted = '{12'h010, 12'h0FC, 12'h118, 12'h11C, 12'h1F8, 12'h1FC, 12'h220, 12'h400, 12'h7FC, 12'h3F0};
+    unlisted = '{12'h014, 12'h0FC, 12'h118, 12'h11C, 12'h1F8, 12'h1FC, 12'h220, 12'h400, 12'h7FC, 12'h3F0};
     for (int i = 0; i < 10; i++) begin
       reg_write(unlisted[i], 32'hFFFF_FFFF);
       reg_check(unlisted[i]);
@@ -2616,6 +2648,308 @@
     for (int p = 0; p < 7; p++) reg_check(table_address(p, 3));
   endtask
 
+  // output enables
+  localparam int SWEEP_ROUNDS = 16;
+  localparam int SWEEP_FIRST = -12;
+  localparam int SWEEP_SPAN = 32;
+  localparam int SWEEP_PERIOD = 96;
+  int sweep_id [SWEEP_ROUNDS * 16];
+  int sweep_offset [SWEEP_ROUNDS * 16];
+  int sweep_answer [SWEEP_ROUNDS * 16];
+  logic [7:0] sweep_bitmap_of [SWEEP_ROUNDS * 16];
+  logic [7:0] sweep_old [SWEEP_ROUNDS * 16];
+  logic [7:0] sweep_new [SWEEP_ROUNDS * 16];
+
+  task automatic enable_write(logic [7:0] value);
+    reg_write(ADDRESS_OUTPUT_ENABLE, {24'($urandom), value});
+  endtask
+
+  task automatic enable_expect(logic [7:0] value, string when);
+    logic [31:0] data;
+    reg_read(ADDRESS_OUTPUT_ENABLE, data);
+    if (data !== {24'h0, value}) fail($sformatf("OUTPUT_ENABLE reads %08h %s, expected %08h", data, when, {24'h0, value}));
+  endtask
+
+  // two outputs of the enabled set and two of the others, turning with the port
+  function automatic logic [7:0] sweep_bitmap(logic [7:0] enable, int port);
+    int on [$];
+    int off [$];
+    for (int o = 0; o < 8; o++)
+      if (enable[o]) on.push_back(o);
+      else off.push_back(o);
+    return 8'(1 << on[port % 4]) | 8'(1 << on[(port + 1) % 4]) | 8'(1 << off[(port + 2) % 4]) | 8'(1 << off[(port + 3) % 4]);
+  endfunction
+
+  // with outputs 0 to 3 on, four ports send fully masked cells of both classes among cells of the same
+  // classes that leave at 7 + d, and the other four send only fully masked cells
+  function automatic void masked_cells(int first, logic [7:0] active);
+    for (int p = 0; p < 8; p++)
+      if (!active[p]) begin
+        for (int s = 0; s < 10; s++)
+          if (s == 7) void'(send_short(p, first + 16 * s + p, 50, 1 + p));
+          else void'(send(p, first + 16 * s + p, (s % 2) ? 52 : 50));
+      end else begin
+        void'(send(p, first + p, 50));
+        void'(send(p, first + 16 + p, 52));
+        void'(send_exact(p, first + 32 + p, 51));
+        void'(send_exact(p, first + 48 + p, 53));
+        void'(send_short(p, first + 64 + p, 50, 9 + p % 6));
+        void'(send_exact(p, first + 80 + p, 51));
+        void'(send(p, first + 96 + p, 52));
+        void'(send_exact(p, first + 112 + p, 53));
+        void'(send_exact(p, first + 128 + p, 51));
+        void'(send_exact(p, first + 144 + p, 53));
+      end
+  endfunction
+
+  // register: reset value, read-back, access types, ID and the address after it
+  task automatic enable_register();
+    enable_expect(OUTPUT_ENABLE_RESET, "before any write");
+    reg_check(ADDRESS_ID);
+    enable_write(8'h5A);
+    enable_expect(8'h5A, "after a write of 5a");
+    reg_check(ADDRESS_OUTPUT_ENABLE);
+    for (int a = 1; a < 4; a++) begin
+      reg_write_strobe(ADDRESS_OUTPUT_ENABLE + 12'(a), 32'h0000_00C3, 4'hF);
+      reg_check(ADDRESS_OUTPUT_ENABLE + 12'(a));
+    end
+    for (int s = 0; s < 15; s++) reg_write_strobe(ADDRESS_OUTPUT_ENABLE, 32'h0000_00C3, 4'(s));
+    enable_expect(8'h5A, "after misaligned and partial writes");
+    reg_check(12'h014);
+  endtask
+
+  // fully masked cells count in DROP_TABLE, with an AXI reset in mid-traffic that keeps the written value
+  task automatic enable_masked();
+    logic [31:0] data;
+    int first;
+    int dropped [8];
+    int taken [8];
+    for (int p = 0; p < 8; p++) begin
+      table_write(p, 50, make_entry(1'b1, 1'b0, 8'hF0, 6'($urandom)));
+      table_write(p, 52, make_entry(1'b1, 1'b1, 8'hF0, 6'($urandom)));
+      table_write(p, 51, make_entry(1'b1, 1'b0, 8'h80 | 8'(1 << ((p + 1) % 4)), 6'($urandom)));
+      table_write(p, 53, make_entry(1'b1, 1'b1, 8'h40 | 8'(1 << ((p + 1) % 4)), 6'($urandom)));
+    end
+    enable_write(8'h0F);
+    for (int p = 0; p < 8; p++) reg_check(table_address(p, 50 + p % 4));
+    void'(acquire(8'hFF, 50, cycle_now + 8));
+    drain(600);
+    for (int p = 0; p < 8; p++) begin
+      reg_read(counter_address(p, DROP_TABLE), data);
+      dropped[p] = int'(data);
+      reg_read(counter_address(p, CELLS_IN), data);
+      taken[p] = int'(data);
+    end
+
+    first = cycle_now + 8;
+    masked_cells(first, 8'h0F);
+    wait_until(first + 16 * 4);
+    axi_reset_assert();
+    repeat (3) axi_edge_point();
+    axi_reset_release();
+    enable_expect(8'h0F, "after an AXI reset");
+    reg_check(table_address(1, 51));
+    drain(800);
+    masked_cells(cycle_now + 8, 8'hF0);
+    drain(800);
+    for (int p = 0; p < 8; p++) begin
+      reg_read(counter_address(p, DROP_TABLE), data);
+      if (int'(data) != dropped[p] + 14)
+        fail($sformatf("DROP_TABLE of port %0d went from %0d to %0d with 14 fully masked cells", p, dropped[p], data));
+      reg_read(counter_address(p, CELLS_IN), data);
+      if (int'(data) != taken[p] + 6)
+        fail($sformatf("CELLS_IN of port %0d went from %0d to %0d with 6 cells to enabled outputs", p, taken[p], data));
+    end
+  endtask
+
+  // a write swept across the lookups of every port, with cells at each offset from its acceptance, two
+  // per port and round. each write turns every output over, and each entry holds two outputs of either
+  // set, so the first copy of a cell tells which value it took
+  task automatic enable_sweep();
+    int lead;
+    int issue;
+    int accept;
+    int answer;
+    int answer_latest;
+    int offset;
+    int found;
+    int id;
+    int old_latest;
+    int new_earliest;
+    int between;
+    logic [7:0] value;
+    logic [7:0] bitmap;
+    logic [7:0] seen;
+    int covered [8][SWEEP_SPAN];
+
+    for (int p = 0; p < 8; p++) begin
+      table_write(p, 57, make_entry(1'b1, 1'b0, sweep_bitmap(8'h0F, p), 6'($urandom)));
+      table_write(p, 48, make_entry(1'b1, 1'b0, sweep_bitmap(8'h55, p), 6'($urandom)));
+      for (int i = 0; i < SWEEP_SPAN; i++) covered[p][i] = 0;
+    end
+    value = 8'h0F;
+    enable_write(value);
+    issue = cycle_now + 8;
+    wait_until(issue);
+    enable_write(~value);
+    value = ~value;
+    lead = axi_handshake - issue;
+    found = 0;
+    answer_latest = 0;
+    accept = cycle_now;
+    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
+      if (round == SWEEP_ROUNDS / 2) begin
+        wait_until(accept + SWEEP_FIRST + SWEEP_SPAN + 10);
+        value = 8'h55;
+        enable_write(value);
+      end
+      issue += SWEEP_PERIOD;
+      accept = issue + lead;
+      for (int p = 0; p < 8; p++)
+        for (int j = 0; j < 2; j++) begin
+          offset = SWEEP_FIRST + (round + 2 * p) % 16 + 16 * j;
+          sweep_id[found] = send(p, accept + offset, (round < SWEEP_ROUNDS / 2) ? 57 : 48);
+          sweep_bitmap_of[found] = sweep_bitmap((round < SWEEP_ROUNDS / 2) ? 8'h0F : 8'h55, p);
+          sweep_old[found] = value;
+          sweep_new[found] = ~value;
+          sweep_offset[found] = offset + accept;
+          found++;
+        end
+      wait_until(issue);
+      enable_write(~value);
+      value = ~value;
+      answer = axi_answer - axi_handshake;
+      if (answer > answer_latest) answer_latest = answer;
+      for (int i = found - 16; i < found; i++) begin
+        sweep_offset[i] -= axi_handshake;
+        sweep_answer[i] = answer;
+      end
+    end
+    drain(2000);
+
+    // one value for the whole bitmap, the old one up to 8 cycles before acceptance and the new one
+    // after the response
+    old_latest = -NEVER;
+    new_earliest = NEVER;
+    between = 0;
+    for (int i = 0; i < found; i++) begin
+      id = sweep_id[i];
+      offset = sweep_offset[i];
+      bitmap = sweep_bitmap_of[i];
+      seen = cell_seen[id];
+      if (offset >= SWEEP_FIRST && offset < SWEEP_FIRST + SWEEP_SPAN) covered[cell_port[id]][offset - SWEEP_FIRST]++;
+      if (seen == (bitmap & sweep_old[i])) begin
+        if (offset > sweep_answer[i])
+          fail($sformatf("cell %0d of port %0d arrived %0d cycles after the enable write, after its response, and took the old value",
+                         id, cell_port[id], offset));
+        if (offset > old_latest) old_latest = offset;
+        if (offset > -8) between++;
+      end else if (seen == (bitmap & sweep_new[i])) begin
+        if (offset <= -8)
+          fail($sformatf("cell %0d of port %0d arrived %0d cycles before the enable write and took the new value",
+                         id, cell_port[id], -offset));
+        if (offset < new_earliest) new_earliest = offset;
+        if (offset <= sweep_answer[i]) between++;
+      end else begin
+        fail($sformatf("cell %0d of port %0d at offset %0d reached outputs %02h, neither %02h nor %02h", id, cell_port[id],
+                       offset, seen, bitmap & sweep_old[i], bitmap & sweep_new[i]));
+      end
+    end
+    for (int p = 0; p < 8; p++)
+      for (int i = -10; i <= answer_latest + 2; i++)
+        if (i - SWEEP_FIRST >= SWEEP_SPAN || covered[p][i - SWEEP_FIRST] == 0)
+          fail($sformatf("no cell of port %0d arrived %0d cycles from an enable write", p, i));
+    $display("output_enable sweep: %0d cells, old value up to offset %0d, new from %0d, responses by %0d, %0d cells between",
+             found, old_latest, new_earliest, answer_latest, between);
+  endtask
+
+  // a backlog of multicast cells meets a write that turns three outputs off, and later cells reach only
+  // the outputs left on
+  task automatic enable_backlog();
+    int first;
+    int count;
+    int backlog_first;
+    int later_first;
+    int later_last;
+    int copies_at_change [8];
+    logic [7:0] disabled;
+    logic [7:0] bitmap;
+    logic [15:0] entry;
+
+    enable_write(OUTPUT_ENABLE_RESET);
+    for (int p = 0; p < 8; p++)
+      for (int v = 58; v < 61; v++)
+        table_write(p, v, make_entry(1'b1, v == 60, random_bitmap($urandom_range(5, 2)), 6'($urandom)));
+    disabled = random_bitmap(3);
+    backlog_first = cell_count + 1;
+    first = cycle_now + 8;
+    for (int p = 0; p < 8; p++)
+      for (int s = 0; s < 8; s++) void'(send(p, first + 16 * s + 2 * p, 58 + $urandom_range(2, 0)));
+    wait_until(plan_last + 2);
+    if (must_outstanding < 32) fail($sformatf("only %0d multicast cells wait when the outputs are turned off", must_outstanding));
+    enable_write(~disabled);
+    for (int o = 0; o < 8; o++) copies_at_change[o] = copies_done[o];
+    later_first = cell_count + 1;
+    first = cycle_now + 4;
+    for (int p = 0; p < 8; p++)
+      for (int s = 0; s < 8; s++) void'(send(p, first + 16 * s + 2 * p, 58 + $urandom_range(2, 0)));
+    later_last = cell_count;
+    wait_until(plan_last + 2);
+    enable_write(OUTPUT_ENABLE_RESET);
+    first = cycle_now + 4;
+    for (int p = 0; p < 8; p++)
+      for (int s = 0; s < 4; s++) void'(send(p, first + 16 * s + 2 * p, 58 + $urandom_range(2, 0)));
+    drain(3000);
+
+    count = 0;
+    for (int o = 0; o < 8; o++)
+      if (disabled[o]) count += copies_done[o] - copies_at_change[o];
+    if (count == 0) fail("no copy of a queued cell reached an output after it was turned off");
+    for (int id = backlog_first; id <= cell_count; id++) begin
+      entry = table_now[table_index(cell_port[id], int'(cell_header[id][17:12]))];
+      bitmap = entry[13:6];
+      if (id >= later_first && id <= later_last) bitmap &= ~disabled;
+      if (cell_seen[id] != bitmap)
+        fail($sformatf("cell %0d of port %0d reached outputs %02h, expected %02h with outputs %02h %s", id, cell_port[id],
+                       cell_seen[id], bitmap, disabled, (id >= later_first && id <= later_last) ? "off" : "on"));
+    end
+    $display("output_enable backlog: outputs %02h off, %0d copies of queued cells sent on them after the change", disabled, count);
+  endtask
+
+  // a core reset in mid-traffic turns every output on again
+  task automatic enable_core_reset();
+    int first;
+    enable_write(8'h42);
+    first = cycle_now + 8;
+    for (int p = 0; p < 8; p++)
+      for (int s = 0; s < 8; s++) void'(send(p, first + 16 * s + p, 58 + $urandom_range(2, 0)));
+    wait_until(first + 16 * 5);
+    core_reset_assert();
+    cancel_plan(cycle_now + 1);
+    wait_cycles(8);
+    while (axi_clk !== 1'b1) wait_cycles(1);
+    core_reset_release();
+    reg_check(ADDRESS_OUTPUT_ENABLE);
+    wait_sweep();
+    enable_expect(OUTPUT_ENABLE_RESET, "after a core reset");
+    for (int p = 0; p < 8; p++) table_write(p, 62, make_entry(1'b1, 1'(p % 2), 8'hFF, 6'($urandom)));
+    first = acquire(8'hFF, 63, cycle_now + 8);
+    for (int p = 0; p < 8; p++) void'(send_exact(p, first + 16 * p, 62));
+    drain(1000);
+  endtask
+
+  task automatic run_output_enable();
+    wait_sweep();
+    reg_write(ADDRESS_QUEUE_LIMIT, QUEUE_LIMIT_RESET);
+    reg_write(ADDRESS_DELINEATION, DELINEATION_RESET);
+    enable_register();
+    enable_masked();
+    enable_sweep();
+    enable_backlog();
+    check_counters(1'b0);
+    enable_core_reset();
+  endtask
+
   // four inputs of one table group at full rate, aligned and staggered
   task automatic run_table_group();
     int first;
@@ -3568,6 +3902,7 @@
       "core_reset": run_core_reset();
       "reset_mid_traffic": run_reset_mid_traffic();
       "axi_reset": run_axi_reset();
+      "output_enable": run_output_enable();
       "table_group": run_table_group();
       "far_slot": run_far_slot();
       "stuck_start": begin
@@ -3590,6 +3925,7 @@
         "reset_mid_traffic": run_reset_mid_traffic();
         "contention": run_contention();
         "cell_slots": run_cell_slots();
+        "output_enable": run_output_enable();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
