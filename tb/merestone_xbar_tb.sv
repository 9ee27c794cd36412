`timescale 1ns / 1ps

`include "merestone_bench_pkg.sv"

module merestone_xbar_tb;

  import merestone_bench_pkg::*;

  localparam int MAX_CELLS = 73728;

  // cell fates
  localparam int F_PLANNED = 0;
  localparam int F_VOID = 1;
  localparam int F_IGNORED = 2;
  localparam int F_REJECTED = 3;
  localparam int F_HEC = 4;
  localparam int F_UNSYNC = 5;
  localparam int F_TABLE = 6;
  localparam int F_TRUNCATED = 7;
  localparam int F_LOOKED = 8;
  localparam int F_TAKEN = 9;
  localparam int F_MAYBE = 10;
  localparam int F_FULL = 11;

  // ingress port windows around a core reset
  localparam int W_LIVE = 0;
  localparam int W_VOID = 1;
  localparam int W_IGNORED = 2;
  localparam int W_UNSURE = 3;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [7:0] ingress_valid = '0;
  logic [7:0] ingress_start = '0;
  logic [255:0] ingress_data = '0;
  wire [7:0] egress_valid;
  wire [7:0] egress_start;
  wire [255:0] egress_data;
  logic [127:0] bypass_in = '0;
  wire [127:0] bypass_out;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  merestone_xbar dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .ingress_valid(ingress_valid),
    .ingress_start(ingress_start),
    .ingress_data(ingress_data),
    .egress_valid(egress_valid),
    .egress_start(egress_start),
    .egress_data(egress_data),
    .bypass_in(bypass_in),
    .bypass_out(bypass_out),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int error_count = 0;
  int cycle_now = 0;
  int watchdog_cycles = 60000;
  real period_ns = 8.573;
  real high_ns = 4.286;
  real low_ns = 4.287;
  real drive_ns = 1.0;
  bit idle_noise = 1'b1;
  bit verbose = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 16) $display("BENCH ERROR %s cycle %0d: %s", test_name, cycle_now, message);
    if (error_count == 16) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  // clocks, with axi_clk rising on every second rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    drive_ns = period_ns / 8.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      #(drive_ns);
    end
  endtask

  task automatic wait_until(int cycle);
    while (cycle_now < cycle) wait_cycles(1);
  endtask

  // reset bookkeeping, in visible cycles
  int reset_low = 0;
  int reset_high = NEVER;
  int axi_reset_low = 0;
  int axi_reset_high = NEVER;
  bit phase_stale = 1'b1;

  // a reset takes up to 4 cycles to enter and to leave, and the sweep then takes 256, so the bench allows
  // either outcome in those cycles and offers no cell in the six around the end of the sweep
  function automatic int port_window(int k);
    if (k < reset_low) return W_LIVE;
    if (k <= reset_low + 4) return W_VOID;
    if (reset_high == NEVER || k <= reset_high + 255) return W_IGNORED;
    if (k <= reset_high + 261) return W_UNSURE;
    return W_LIVE;
  endfunction

  function automatic bit core_in_reset(int k);
    return k >= reset_low + 6 && k <= reset_high;
  endfunction

  function automatic bit axi_in_reset(int k);
    return k >= axi_reset_low + 11 && k <= axi_reset_high;
  endfunction

  // an AXI reset of any length has dropped every response by 12 cycles after it was driven low
  function automatic bit axi_reset_near(int k);
    return k >= axi_reset_low && k <= axi_reset_low + 12;
  endfunction

  // cell records
  int cell_count = 0;
  int cell_port [MAX_CELLS];
  logic [31:0] cell_header [MAX_CELLS];
  int cell_arrival [MAX_CELLS];
  int cell_fate [MAX_CELLS];
  logic [15:0] cell_entry [MAX_CELLS];
  logic [15:0] cell_other [MAX_CELLS];
  bit cell_either [MAX_CELLS];
  bit cell_exact [MAX_CELLS];
  bit cell_yields [MAX_CELLS];
  bit cell_void [MAX_CELLS];
  bit cell_pending [MAX_CELLS];
  bit cell_sure [MAX_CELLS];
  bit cell_ended [MAX_CELLS];
  int cell_epoch [MAX_CELLS];
  logic [7:0] cell_seen [MAX_CELLS];
  logic [7:0] cell_sent [MAX_CELLS];
  int maybe_cells [$];

  // occupancy that the bench can vouch for, per input and class
  int pending_class [8][2];
  int pending_total [8];
  int must_outstanding = 0;

  // configuration shadow
  logic [31:0] limit_now = QUEUE_LIMIT_RESET;
  logic [31:0] limit_before = QUEUE_LIMIT_RESET;
  bit limit_settled = 1'b1;
  logic [31:0] delineation_now = DELINEATION_RESET;
  logic [31:0] delineation_before = DELINEATION_RESET;
  bit delineation_settled = 1'b1;
  logic [15:0] table_now [512];
  logic [15:0] table_before [512];
  int table_accept [512];
  int table_answer [512];

  function automatic int class_limit(int traffic_class);
    int now_limit;
    int old_limit;
    now_limit = traffic_class ? int'(limit_now[14:8]) : int'(limit_now[6:0]);
    old_limit = traffic_class ? int'(limit_before[14:8]) : int'(limit_before[6:0]);
    if (!limit_settled && old_limit < now_limit) now_limit = old_limit;
    return (now_limit > 64) ? 64 : now_limit;
  endfunction

  function automatic int alpha_value();
    return (delineation_now[3:0] == 0) ? 1 : int'(delineation_now[3:0]);
  endfunction

  function automatic int delta_value();
    return (delineation_now[11:8] == 0) ? 1 : int'(delineation_now[11:8]);
  endfunction

  // counter model: a window of uncertainty follows each clear
  int count_low [8][COUNTERS];
  int count_high [8][COUNTERS];
  int clear_from [8][COUNTERS];
  int clear_to [8][COUNTERS];
  int recent_end [8][COUNTERS][8];
  int recent_next [8][COUNTERS];
  int clear_epoch [8];

  function automatic bit in_clear_window(int port, int counter, int first, int last);
    return first <= clear_to[port][counter] && last + 4 >= clear_from[port][counter];
  endfunction

  function automatic void count_event(int port, int counter, int first, int last);
    if (!in_clear_window(port, counter, first, last) && count_low[port][counter] < 65535) count_low[port][counter]++;
    if (count_high[port][counter] < 65535) count_high[port][counter]++;
    recent_end[port][counter][recent_next[port][counter]] = last;
    recent_next[port][counter] = (recent_next[port][counter] + 1) % 8;
  endfunction

  function automatic void counter_clear_start(int port, int counter, int handshake);
    int kept;
    kept = 0;
    for (int i = 0; i < 8; i++)
      if (recent_end[port][counter][i] >= handshake - 4) kept++;
    count_low[port][counter] = 0;
    count_high[port][counter] = kept;
    clear_from[port][counter] = handshake;
    clear_to[port][counter] = NEVER;
    if (counter == CELLS_IN || counter == DROP_FULL) clear_epoch[port]++;
  endfunction

  function automatic void counter_clear_done(int port, int counter, int answer);
    clear_to[port][counter] = answer;
  endfunction

  function automatic void counters_reset();
    for (int p = 0; p < 8; p++) begin
      clear_epoch[p]++;
      for (int c = 0; c < COUNTERS; c++) begin
        count_low[p][c] = 0;
        count_high[p][c] = 0;
        clear_from[p][c] = NEVER;
        clear_to[p][c] = -NEVER;
        recent_next[p][c] = 0;
        for (int i = 0; i < 8; i++) recent_end[p][c][i] = -NEVER;
      end
    end
  endfunction

  // ingress plan, by cycle and port: cell starts, whose words the driver makes, and single words
  int plan_cell [longint];
  int plan_length [longint];
  logic [33:0] plan_word [longint];
  int plan_last = 0;
  int sending_cell [8];
  int sending_word [8];
  int sending_length [8];
  logic [7:0] driven_valid = '0;
  logic [7:0] driven_start = '0;
  logic [31:0] driven_data [8];
  int driven_cell [8];
  logic [127:0] bypass_history [4];

  function automatic longint plan_key(int port, int cycle);
    return longint'(cycle) * 8 + longint'(port);
  endfunction

  function automatic void put_word(int port, int cycle, logic valid, logic start, logic [31:0] data);
    longint key;
    key = plan_key(port, cycle);
    if (cycle <= cycle_now) fail($sformatf("bench plans port %0d in the past (cycle %0d)", port, cycle));
    if (plan_word.exists(key)) fail($sformatf("bench plans port %0d twice in cycle %0d", port, cycle));
    plan_word[key] = {valid, start, data};
    if (cycle > plan_last) plan_last = cycle;
  endfunction

  function automatic int new_cell(int port, int vcn, bit bad_check);
    int id;
    logic [31:0] header;
    if (cell_count >= MAX_CELLS - 1) begin
      fail("bench ran out of cell records");
      return 0;
    end
    cell_count++;
    id = cell_count;
    header = $urandom;
    header[17:12] = 6'(vcn);
    header = with_header_check(header);
    if (bad_check) header[7:0] = header[7:0] ^ 8'($urandom_range(255, 1));
    cell_port[id] = port;
    cell_header[id] = header;
    cell_arrival[id] = -1;
    cell_fate[id] = F_PLANNED;
    cell_entry[id] = '0;
    cell_other[id] = '0;
    cell_either[id] = 1'b0;
    cell_exact[id] = 1'b0;
    cell_yields[id] = 1'b0;
    cell_void[id] = 1'b0;
    cell_pending[id] = 1'b0;
    cell_sure[id] = 1'b0;
    cell_ended[id] = 1'b0;
    cell_epoch[id] = 0;
    cell_seen[id] = '0;
    cell_sent[id] = '0;
    return id;
  endfunction

  // words beyond the given count are left idle, which truncates the cell
  function automatic void put_cell(int id, int start, int words);
    longint key;
    key = plan_key(cell_port[id], start);
    if (start <= cycle_now) fail($sformatf("bench plans cell %0d in the past (cycle %0d)", id, start));
    if (plan_cell.exists(key)) fail($sformatf("bench plans two cells on port %0d in cycle %0d", cell_port[id], start));
    plan_cell[key] = id;
    plan_length[key] = words;
    if (start + words - 1 > plan_last) plan_last = start + words - 1;
  endfunction

  function automatic logic [31:0] ingress_word(int id, int index);
    if (index == 0) return cell_header[id];
    if (index == 14) return {payload_word(id, 14)[31:24], 24'($urandom)};
    return payload_word(id, index);
  endfunction

  function automatic int send(int port, int start, int vcn);
    int id;
    id = new_cell(port, vcn, 1'b0);
    put_cell(id, start, 15);
    return id;
  endfunction

  function automatic int send_exact(int port, int start, int vcn);
    int id;
    id = send(port, start, vcn);
    cell_exact[id] = 1'b1;
    return id;
  endfunction

  // exact unless its input sends another cell in the slot that the cell would take
  function automatic int send_yielding(int port, int start, int vcn);
    int id;
    id = send_exact(port, start, vcn);
    cell_yields[id] = 1'b1;
    return id;
  endfunction

  function automatic int send_bad(int port, int start, int vcn, int words);
    int id;
    id = new_cell(port, vcn, 1'b1);
    put_cell(id, start, words);
    return id;
  endfunction

  function automatic int send_short(int port, int start, int vcn, int words);
    int id;
    id = new_cell(port, vcn, 1'b0);
    put_cell(id, start, words);
    return id;
  endfunction

  // inputs, driven a short time after the rising edge
  initial begin
    for (int p = 0; p < 8; p++) begin
      driven_data[p] = '0;
      driven_cell[p] = 0;
      sending_cell[p] = 0;
      sending_word[p] = 0;
      sending_length[p] = 0;
    end
    for (int i = 0; i < 4; i++) bypass_history[i] = '0;
    forever begin
      @(posedge clk);
      cycle_now = cycle_now + 1;
      if (cycle_now > watchdog_cycles) begin
        $display("BENCH FAIL: %s watchdog at cycle %0d", test_name, cycle_now);
        $finish;
      end
      #(drive_ns);
      drive_cycle();
    end
  end

  function automatic void drive_cycle();
    longint key;
    logic [33:0] word;
    for (int p = 0; p < 8; p++) begin
      key = plan_key(p, cycle_now);
      if (plan_cell.exists(key)) begin
        if (sending_word[p] < sending_length[p]) fail($sformatf("bench plans a start on port %0d inside a planned cell", p));
        sending_cell[p] = plan_cell[key];
        sending_length[p] = plan_length[key];
        sending_word[p] = 0;
        plan_cell.delete(key);
        plan_length.delete(key);
      end
      driven_cell[p] = 0;
      if (sending_word[p] < sending_length[p]) begin
        if (plan_word.exists(key)) fail($sformatf("bench plans a word on port %0d inside a planned cell", p));
        word = {1'b1, sending_word[p] == 0, ingress_word(sending_cell[p], sending_word[p])};
        driven_cell[p] = sending_cell[p];
        sending_word[p]++;
      end else if (plan_word.exists(key)) begin
        word = plan_word[key];
        plan_word.delete(key);
      end else begin
        word = {1'b0, idle_noise ? 1'($urandom) : 1'b0, idle_noise ? 32'($urandom) : 32'h0};
      end
      driven_valid[p] = word[33];
      driven_start[p] = word[32];
      driven_data[p] = word[31:0];
      ingress_valid[p] = word[33];
      ingress_start[p] = word[32];
      ingress_data[32*p +: 32] = word[31:0];
    end
    bypass_in = {$urandom, $urandom, $urandom, $urandom};
    bypass_history[cycle_now % 4] = bypass_in;
    scan_in = 8'($urandom);
  endfunction

  // ingress model
  int in_cell [8];
  int in_words [8];
  int last_accept [8];
  int delin_state [8];
  int delin_correct [8];
  int delin_errors [8];

  function automatic void ingress_reset_port(int p);
    in_cell[p] = 0;
    in_words[p] = 0;
    last_accept[p] = -NEVER;
    delin_state[p] = HUNT;
    delin_correct[p] = 0;
    delin_errors[p] = 0;
  endfunction

  function automatic void delineation_update(int p, bit correct);
    case (delin_state[p])
      HUNT:
        if (correct) begin
          delin_state[p] = PRESYNC;
          delin_correct[p] = 0;
        end
      PRESYNC:
        if (correct) begin
          delin_correct[p]++;
          if (delin_correct[p] >= delta_value()) begin
            delin_state[p] = SYNC;
            delin_errors[p] = 0;
          end
        end else begin
          delin_state[p] = HUNT;
        end
      default:
        if (correct) begin
          delin_errors[p] = 0;
        end else begin
          delin_errors[p]++;
          if (delin_errors[p] >= alpha_value()) delin_state[p] = HUNT;
        end
    endcase
  endfunction

  // the entry a cell uses, judged 8 cycles after its arrival, when every write that can reach it is known
  function automatic void table_lookup(int id);
    int index;
    int arrival;
    arrival = cell_arrival[id];
    index = table_index(cell_port[id], int'(cell_header[id][17:12]));
    cell_entry[id] = table_now[index];
    cell_other[id] = table_before[index];
    cell_either[id] = 1'b0;
    if (!(table_answer[index] != NEVER && arrival >= table_answer[index] + 1) && table_accept[index] < arrival + 8)
      cell_either[id] = table_now[index] != table_before[index];
    if (cell_either[id] && (!entry_usable(cell_entry[id]) || !entry_usable(cell_other[id])
                            || cell_entry[id][14] != cell_other[id][14]))
      fail($sformatf("bench offers cell %0d on port %0d while its entry changes validity or class", id, cell_port[id]));
    if (!entry_usable(cell_entry[id])) cell_fate[id] = F_TABLE;
  endfunction

  function automatic void accept_cell(int p, int k, int id);
    bit correct;
    bit was_sync;
    if (id == 0) begin
      fail($sformatf("bench drives a start on port %0d without a cell record", p));
      return;
    end
    cell_arrival[id] = k;
    correct = cell_header[id][7:0] == header_check(cell_header[id][31:8]);
    was_sync = delin_state[p] == SYNC;
    delineation_update(p, correct);
    if (!correct) begin
      cell_fate[id] = F_HEC;
    end else if (!was_sync) begin
      cell_fate[id] = F_UNSYNC;
    end else begin
      cell_fate[id] = F_LOOKED;
    end
    in_cell[p] = id;
    in_words[p] = 1;
    last_accept[p] = k;
  endfunction

  function automatic void reject_start(int p, int k, int id);
    count_event(p, DROP_TRUNCATED, k, k);
    if (id != 0) cell_fate[id] = F_REJECTED;
  endfunction

  function automatic void unpend(int id);
    int p;
    p = cell_port[id];
    if (cell_pending[id]) begin
      cell_pending[id] = 1'b0;
      pending_class[p][cell_entry[id][14]]--;
      pending_total[p]--;
    end
  endfunction

  function automatic void take_decision(int p, int id);
    int traffic_class;
    int limit;
    traffic_class = int'(cell_entry[id][14]);
    limit = class_limit(traffic_class);
    if (limit == 0 && (limit_settled || limit_before == limit_now)) begin
      cell_fate[id] = F_FULL;
      return;
    end
    if (pending_class[p][traffic_class] < limit && pending_total[p] < 64) begin
      cell_fate[id] = F_TAKEN;
      must_outstanding++;
    end else begin
      cell_fate[id] = F_MAYBE;
      maybe_cells.push_back(id);
    end
    cell_pending[id] = 1'b1;
    pending_class[p][traffic_class]++;
    pending_total[p]++;
  endfunction

  function automatic void finish_cell(int p, int last, bit complete);
    int id;
    id = in_cell[p];
    in_cell[p] = 0;
    if (id == 0) return;
    cell_ended[id] = 1'b1;
    case (cell_fate[id])
      F_HEC: count_event(p, DROP_HEC, cell_arrival[id], last);
      F_UNSYNC: count_event(p, DROP_UNSYNC, cell_arrival[id], last);
      F_TABLE: count_event(p, DROP_TABLE, cell_arrival[id], last);
      default: begin
        if (cell_fate[id] == F_LOOKED) table_lookup(id);
        if (cell_fate[id] == F_TABLE) begin
          count_event(p, DROP_TABLE, cell_arrival[id], last);
        end else if (!complete) begin
          if (cell_fate[id] == F_TAKEN) must_outstanding--;
          unpend(id);
          cell_fate[id] = F_TRUNCATED;
          count_event(p, DROP_TRUNCATED, cell_arrival[id], last);
        end else if (cell_fate[id] == F_TAKEN) begin
          count_event(p, CELLS_IN, cell_arrival[id], last);
        end else if (cell_fate[id] == F_FULL) begin
          count_event(p, DROP_FULL, cell_arrival[id], last);
        end else if (cell_fate[id] == F_MAYBE) begin
          cell_sure[id] = !in_clear_window(p, CELLS_IN, cell_arrival[id], last)
                          && !in_clear_window(p, DROP_FULL, cell_arrival[id], last);
          cell_epoch[id] = clear_epoch[p];
          if (count_high[p][CELLS_IN] < 65535) count_high[p][CELLS_IN]++;
          if (count_high[p][DROP_FULL] < 65535) count_high[p][DROP_FULL]++;
        end else begin
          fail($sformatf("bench lost the fate of cell %0d", id));
        end
      end
    endcase
  endfunction

  // a cell that may have been dropped for a full queue settles here
  function automatic void resolve_maybe(int id, bit delivered);
    int p;
    p = cell_port[id];
    if (cell_fate[id] != F_MAYBE) return;
    cell_fate[id] = delivered ? F_TAKEN : F_FULL;
    if (delivered && !cell_void[id]) must_outstanding++;
    if (!delivered) unpend(id);
    if (!cell_ended[id] || cell_epoch[id] != clear_epoch[p] || cell_void[id]) return;
    if (delivered) begin
      if (cell_sure[id]) count_low[p][CELLS_IN]++;
      count_high[p][DROP_FULL]--;
    end else begin
      if (cell_sure[id]) count_low[p][DROP_FULL]++;
      count_high[p][CELLS_IN]--;
    end
  endfunction

  function automatic void settle_maybe();
    while (maybe_cells.size() > 0) begin
      resolve_maybe(maybe_cells[0], 1'b0);
      void'(maybe_cells.pop_front());
    end
  endfunction

  function automatic void model_port(int p, int k);
    logic valid;
    logic start;
    int id;
    int window;
    valid = driven_valid[p];
    start = driven_start[p];
    id = driven_cell[p];
    window = port_window(k);
    if (window != W_LIVE) begin
      if (valid && start && id != 0) begin
        if (window == W_UNSURE) fail($sformatf("bench offers cell %0d on port %0d as the table sweep ends", id, p));
        cell_fate[id] = (window == W_VOID) ? F_VOID : F_IGNORED;
        cell_arrival[id] = k;
      end
      ingress_reset_port(p);
      return;
    end
    if (in_cell[p] != 0) begin
      if (valid && start) begin
        finish_cell(p, k - 1, 1'b0);
        reject_start(p, k, id);
      end else if (!valid) begin
        finish_cell(p, k - 1, 1'b0);
      end else begin
        in_words[p]++;
        if (in_words[p] == 9 && cell_fate[in_cell[p]] == F_LOOKED) begin
          table_lookup(in_cell[p]);
          if (cell_fate[in_cell[p]] == F_LOOKED) take_decision(p, in_cell[p]);
        end
        if (in_words[p] == CELL_WORDS) finish_cell(p, k, 1'b1);
      end
    end else if (valid && start) begin
      if (k - last_accept[p] >= SLOT_CYCLES) accept_cell(p, k, id);
      else reject_start(p, k, id);
    end
  endfunction

  // every cell that was in flight when a core reset came may or may not leave
  function automatic void void_in_flight();
    for (int id = 1; id <= cell_count; id++) begin
      if (cell_fate[id] == F_LOOKED || cell_fate[id] == F_TAKEN || cell_fate[id] == F_MAYBE) cell_void[id] = 1'b1;
      if (cell_fate[id] == F_LOOKED) cell_fate[id] = F_VOID;
      cell_pending[id] = 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      if (in_cell[p] != 0 && !cell_void[in_cell[p]]) cell_fate[in_cell[p]] = F_VOID;
      ingress_reset_port(p);
      pending_class[p][0] = 0;
      pending_class[p][1] = 0;
      pending_total[p] = 0;
    end
    must_outstanding = 0;
    maybe_cells.delete();
  endfunction

  // egress checker
  int egress_word [8];
  int egress_cell [8];
  logic [31:0] egress_head [8];
  int egress_began [8];
  int slot_phase = -1;
  int last_order [8][8][2];
  int last_egress_cycle = 0;
  int copies_done [8];
  int latency_worst = 0;
  int latency_checked = 0;
  int throughput_from = NEVER;
  int throughput_to = NEVER;
  int throughput_cells = 0;

  function automatic int first_boundary(int arrival);
    int earliest;
    earliest = arrival + 17;
    return earliest + ((slot_phase - earliest) % 16 + 16) % 16;
  endfunction

  int input_sent [longint];
  int cell_began [int];

  function automatic void egress_identify(int o, int k, logic [31:0] data);
    int id;
    int p;
    int traffic_class;
    int latency;
    int expected;
    longint key;
    logic [15:0] entry;
    logic [31:0] head;
    id = int'(data[23:0]);
    egress_cell[o] = 0;
    if (id < 1 || id > cell_count || data !== payload_word(id, 1)) begin
      fail($sformatf("output %0d carries an unknown cell (word 1 = %08h)", o, data));
      return;
    end
    p = cell_port[id];
    if (!(cell_fate[id] == F_TAKEN || cell_fate[id] == F_MAYBE)) begin
      fail($sformatf("output %0d carries cell %0d from port %0d, which must not leave (fate %0d)", o, id, p, cell_fate[id]));
      return;
    end
    if (cell_void[id] && egress_began[o] >= reset_low + 6) begin
      fail($sformatf("output %0d carries cell %0d, taken before the core reset, after it", o, id));
      return;
    end
    head = egress_head[o];
    if (cell_either[id]) begin
      if (head[17:12] == cell_other[id][5:0] && cell_other[id][6 + o]) begin
        entry = cell_other[id];
        cell_other[id] = cell_entry[id];
        cell_entry[id] = entry;
      end
      cell_either[id] = 1'b0;
    end
    entry = cell_entry[id];
    if (!entry[6 + o]) begin
      fail($sformatf("output %0d carries cell %0d from port %0d outside its bitmap %02h", o, id, p, entry[13:6]));
      return;
    end
    if (cell_seen[id][o]) begin
      fail($sformatf("output %0d carries cell %0d from port %0d a second time", o, id, p));
      return;
    end
    cell_seen[id][o] = 1'b1;
    if (!cell_began.exists(id)) cell_began[id] = egress_began[o];
    if (head !== egress_header(cell_header[id], entry[5:0]))
      fail($sformatf("output %0d header of cell %0d: %08h, expected %08h", o, id, head, egress_header(cell_header[id], entry[5:0])));
    traffic_class = int'(entry[14]);
    if (cell_arrival[id] <= last_order[o][p][traffic_class])
      fail($sformatf("output %0d carries cell %0d (port %0d, class %0d, arrival %0d) after a later one (arrival %0d)",
                     o, id, p, traffic_class, cell_arrival[id], last_order[o][p][traffic_class]));
    last_order[o][p][traffic_class] = cell_arrival[id];
    input_sent[plan_key(p, egress_began[o])] = id;
    latency = egress_began[o] - cell_arrival[id];
    if (verbose) $display("cycle %0d: cell %0d, port %0d class %0d, arrival %0d, output %0d, latency %0d", egress_began[o], id, p, traffic_class, cell_arrival[id], o, latency);
    if (latency < 24)
      fail($sformatf("output %0d starts cell %0d %0d cycles after its header arrived, before the first allowed slot", o, id, latency));
    if (cell_exact[id]) begin
      expected = first_boundary(cell_arrival[id]) + 7 - cell_arrival[id];
      key = plan_key(p, cell_arrival[id] + expected);
      if (cell_yields[id] && latency > expected && input_sent.exists(key) && input_sent[key] != id) begin
        if (verbose) $display("cycle %0d: cell %0d yields its slot to cell %0d of its input", egress_began[o], id, input_sent[key]);
      end else begin
        if (latency != expected)
          fail($sformatf("latency of cell %0d, port %0d to output %0d, arrival %0d: %0d cycles, expected 7 + d = %0d",
                         id, p, o, cell_arrival[id], latency, expected));
        if (latency > latency_worst) latency_worst = latency;
        latency_checked++;
      end
    end
    if (cell_fate[id] == F_MAYBE) resolve_maybe(id, 1'b1);
    egress_cell[o] = id;
  endfunction

  function automatic void egress_complete(int o, int k);
    int id;
    id = egress_cell[o];
    copies_done[o]++;
    if (k > reset_low + 6) count_event(o, CELLS_OUT, egress_began[o], k);
    if (id == 0) return;
    cell_sent[id][o] = 1'b1;
    if (cell_sent[id] == cell_entry[id][13:6]) begin
      if (!cell_void[id] && cell_fate[id] == F_TAKEN) must_outstanding--;
      unpend(id);
    end
  endfunction

  function automatic void check_egress(int k);
    logic valid;
    logic start;
    logic [31:0] data;
    for (int o = 0; o < 8; o++) begin
      valid = egress_valid[o];
      start = egress_start[o];
      data = egress_data[32*o +: 32];
      if (egress_word[o] >= 0 && valid !== 1'b1 && k >= reset_low && k <= reset_low + 6) egress_word[o] = -1;
      if (egress_word[o] < 0) begin
        if (valid === 1'b0) begin
          if (start !== 1'b0 || data !== 32'h0)
            fail($sformatf("output %0d idle with start %b and data %08h", o, start, data));
        end else if (valid === 1'b1) begin
          last_egress_cycle = k;
          if (start !== 1'b1) fail($sformatf("output %0d valid outside a cell without start", o));
          if (core_in_reset(k)) fail($sformatf("output %0d starts a cell during the core reset", o));
          if (phase_stale && k >= reset_low + 6) begin
            slot_phase = ((k - 7) % 16 + 16) % 16;
            phase_stale = 1'b0;
          end else if (slot_phase < 0) begin
            // a cell this close to a reset is on the old grid, which no earlier cell has shown, so it sets that grid
            // and the new one is still learned after the reset
            slot_phase = ((k - 7) % 16 + 16) % 16;
          end else if (((k - 7 - slot_phase) % 16 + 16) % 16 != 0) begin
            fail($sformatf("output %0d starts a cell in cycle %0d, off the slot grid (phase %0d)", o, k, slot_phase));
          end
          if (k >= throughput_from && k < throughput_to) throughput_cells++;
          egress_word[o] = 1;
          egress_head[o] = data;
          egress_began[o] = k;
          egress_cell[o] = 0;
        end else begin
          fail($sformatf("output %0d valid is unknown", o));
        end
      end else begin
        last_egress_cycle = k;
        if (valid !== 1'b1 || start !== 1'b0) begin
          fail($sformatf("output %0d breaks its cell at word %0d (valid %b, start %b)", o, egress_word[o], valid, start));
          egress_word[o] = -1;
        end else begin
          if (egress_word[o] == 1) egress_identify(o, k, data);
          else if (egress_cell[o] != 0 && data !== payload_word(egress_cell[o], egress_word[o]))
            fail($sformatf("output %0d word %0d of cell %0d: %08h, expected %08h", o, egress_word[o], egress_cell[o],
                           data, payload_word(egress_cell[o], egress_word[o])));
          egress_word[o]++;
          if (egress_word[o] == CELL_WORDS) begin
            egress_complete(o, k);
            egress_word[o] = -1;
          end
        end
      end
    end
  endfunction

  // bypass, with both stages held from the cycle after scan_en rises to the cycle it falls
  int scan_from = NEVER;
  int scan_to = NEVER;
  logic [127:0] scan_held_out = '0;
  logic [127:0] scan_held_west = '0;

  function automatic void check_bypass(int k);
    logic [127:0] expected;
    expected = bypass_history[(k + 2) % 4];
    if (k > scan_from && k <= scan_to) begin
      if (bypass_out !== scan_held_out)
        fail($sformatf("bypass_out %032h moved while scan_en is 1, held value %032h", bypass_out, scan_held_out));
    end else if (k == scan_to + 1) begin
      if (bypass_out !== scan_held_west)
        fail($sformatf("bypass_out %032h after scan_en fell, expected the held first stage %032h", bypass_out, scan_held_west));
    end else if (core_in_reset(k)) begin
      if (bypass_out !== 128'h0) fail("bypass_out is not 0 during the core reset");
    end else if ((k >= reset_low && k < reset_low + 6) || (k > reset_high && k <= reset_high + 7)) begin
      if (bypass_out !== expected && bypass_out !== 128'h0) fail("bypass_out is neither bypass_in two cycles earlier nor 0 near a reset");
    end else if (bypass_out !== expected) begin
      fail($sformatf("bypass_out %032h, expected %032h", bypass_out, expected));
    end
  endfunction

  // samples just before each rising edge
  bit judge_core = 1'b0;
  bit blackout = 1'b0;
  logic sampled_awready = 1'b0;
  logic sampled_wready = 1'b0;
  logic sampled_bvalid = 1'b0;
  logic [1:0] sampled_bresp = '0;
  logic sampled_arready = 1'b0;
  logic sampled_rvalid = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic [1:0] sampled_rresp = '0;
  int sampled_cycle = 0;

  always @(negedge clk) begin
    sampled_awready = s_axi_awready;
    sampled_wready = s_axi_wready;
    sampled_bvalid = s_axi_bvalid;
    sampled_bresp = s_axi_bresp;
    sampled_arready = s_axi_arready;
    sampled_rvalid = s_axi_rvalid;
    sampled_rdata = s_axi_rdata;
    sampled_rresp = s_axi_rresp;
    sampled_cycle = cycle_now;
    if (cycle_now >= 8) judge_core = 1'b1;
    if (judge_core) begin
      if (!blackout) check_egress(cycle_now);
      check_bypass(cycle_now);
    end
    for (int p = 0; p < 8; p++) model_port(p, cycle_now);
  end

  // AXI4-Lite protocol monitor
  int axi_busy = 0;
  logic [11:0] axi_busy_address = '0;
  int axi_busy_cycle = 0;
  bit axi_busy_hit = 1'b0;
  bit axi_busy_answered = 1'b0;
  bit last_bvalid = 1'b0;
  bit last_bready = 1'b0;
  logic [1:0] last_bresp = '0;
  bit last_rvalid = 1'b0;
  bit last_rready = 1'b0;
  logic [31:0] last_rdata = '0;
  logic [1:0] last_rresp = '0;

  bit axi_drop_due = 1'b0;

  // longest answers away from resets and the sweep, in cycles from the handshake
  int answer_worst_register = 0;
  int answer_worst_table = 0;

  function automatic void note_answer_time(int k);
    if (axi_busy_cycle <= reset_high + 262 || axi_busy_cycle <= axi_reset_high + 12) return;
    if (axi_busy_address >= 12'h800) begin
      if (k - axi_busy_cycle > answer_worst_table) answer_worst_table = k - axi_busy_cycle;
    end else if (k - axi_busy_cycle > answer_worst_register) begin
      answer_worst_register = k - axi_busy_cycle;
    end
  endfunction

  function automatic int answer_deadline();
    int deadline;
    deadline = axi_busy_cycle + ((axi_busy_address >= 12'h800) ? 24 : 16);
    if (axi_busy_address >= 12'h800 && axi_busy_cycle < reset_high + 262)
      if (deadline < reset_high + 262 + 24) deadline = reset_high + 262 + 24;
    if (axi_busy_hit) deadline = (reset_high == NEVER) ? NEVER : reset_high + 64;
    if (reset_low >= axi_busy_cycle && deadline < reset_low + 21) deadline = reset_low + 21;
    return deadline;
  endfunction

  always @(posedge axi_clk) begin
    int k;
    int busy_before;
    k = sampled_cycle;
    if (k >= 12 && !blackout) begin
      if (axi_in_reset(k)) axi_busy = 0;
      if (axi_drop_due && k >= axi_reset_low + 12) begin
        if (axi_busy != 0 && axi_busy_cycle <= axi_reset_low) axi_busy = 0;
        axi_drop_due = 1'b0;
      end
      // an answer launched while the reset is still entering may be either
      if (axi_busy != 0 && !axi_busy_answered && k >= reset_low + 8 && k <= reset_high) axi_busy_hit = 1'b1;
      busy_before = axi_busy;

      // write response
      if (sampled_bvalid === 1'b1) begin
        if (axi_busy != 1) begin
          fail("BVALID without a write in progress");
        end else begin
          if (!axi_busy_answered) begin
            axi_busy_answered = 1'b1;
            note_answer_time(k);
            if (axi_busy_hit && sampled_bresp !== SLVERR)
              fail($sformatf("write to %03h accepted before the core reset answered %b, expected SLVERR", axi_busy_address, sampled_bresp));
          end
          if (s_axi_bready) axi_busy = 0;
        end
        if (last_bvalid && !last_bready && sampled_bresp !== last_bresp) fail("BRESP changed before BREADY");
      end else if (sampled_bvalid !== 1'b0) begin
        fail("BVALID is unknown");
      end else if (last_bvalid && !last_bready && !axi_in_reset(k) && !axi_reset_near(k)) begin
        fail("BVALID fell before BREADY");
      end

      // read response
      if (sampled_rvalid === 1'b1) begin
        if (axi_busy != 2) begin
          fail("RVALID without a read in progress");
        end else begin
          if (!axi_busy_answered) begin
            axi_busy_answered = 1'b1;
            note_answer_time(k);
            if (axi_busy_hit && (sampled_rresp !== SLVERR || sampled_rdata !== 32'h0))
              fail($sformatf("read of %03h accepted before the core reset answered %b with %08h, expected SLVERR and 0",
                             axi_busy_address, sampled_rresp, sampled_rdata));
          end
          if (s_axi_rready) axi_busy = 0;
        end
        if (last_rvalid && !last_rready && (sampled_rresp !== last_rresp || sampled_rdata !== last_rdata))
          fail("RDATA or RRESP changed before RREADY");
      end else if (sampled_rvalid !== 1'b0) begin
        fail("RVALID is unknown");
      end else if (last_rvalid && !last_rready && !axi_in_reset(k) && !axi_reset_near(k)) begin
        fail("RVALID fell before RREADY");
      end

      if (axi_busy != 0 && !axi_busy_answered && k > answer_deadline()) begin
        fail($sformatf("no answer to the access of %03h accepted in cycle %0d", axi_busy_address, axi_busy_cycle));
        axi_busy_answered = 1'b1;
      end
      if (axi_in_reset(k) && (sampled_bvalid === 1'b1 || sampled_rvalid === 1'b1)) fail("response held during the AXI reset");

      // address and data channels
      if (sampled_awready !== sampled_wready) fail("AWREADY and WREADY differ");
      if (sampled_awready === 1'b1) begin
        if (!(s_axi_awvalid && s_axi_wvalid)) fail("AWREADY without both AWVALID and WVALID");
        if (busy_before != 0) fail("AWREADY while a transfer is in progress");
        if (core_in_reset(k) || axi_in_reset(k)) fail("AWREADY during a reset");
        if (sampled_arready === 1'b1) fail("AWREADY and ARREADY together");
        if (s_axi_awvalid && s_axi_wvalid) begin
          axi_busy = 1;
          axi_busy_address = s_axi_awaddr;
          axi_busy_cycle = k;
          axi_busy_hit = 1'b0;
          axi_busy_answered = 1'b0;
        end
      end else if (sampled_awready !== 1'b0) begin
        fail("AWREADY is unknown");
      end
      if (sampled_arready === 1'b1) begin
        if (!s_axi_arvalid) fail("ARREADY without ARVALID");
        if (busy_before != 0) fail("ARREADY while a transfer is in progress");
        if (s_axi_awvalid || s_axi_wvalid) fail("ARREADY while a write is waiting");
        if (core_in_reset(k) || axi_in_reset(k)) fail("ARREADY during a reset");
        if (s_axi_arvalid && sampled_awready !== 1'b1) begin
          axi_busy = 2;
          axi_busy_address = s_axi_araddr;
          axi_busy_cycle = k;
          axi_busy_hit = 1'b0;
          axi_busy_answered = 1'b0;
        end
      end else if (sampled_arready !== 1'b0) begin
        fail("ARREADY is unknown");
      end
    end
    last_bvalid = sampled_bvalid === 1'b1;
    last_bready = s_axi_bready;
    last_bresp = sampled_bresp;
    last_rvalid = sampled_rvalid === 1'b1;
    last_rready = s_axi_rready;
    last_rdata = sampled_rdata;
    last_rresp = sampled_rresp;
  end

  // AXI4-Lite master
  realtime axi_point = -1.0;
  bit axi_abort = 1'b0;
  bit axi_accepted = 1'b0;
  int axi_handshake = 0;
  int axi_answer = 0;
  int read_low = 0;
  int read_high = 0;
  logic [31:0] read_value_a = '0;
  logic [31:0] read_value_b = '0;
  logic [31:0] read_care = '0;
  bit read_range = 1'b0;

  task automatic axi_align();
    if ($realtime != axi_point) begin
      @(posedge axi_clk);
      #(drive_ns);
    end
  endtask

  function automatic void response_expected(logic [11:0] address, bit write, logic [3:0] strobe,
                                            output logic [1:0] first, output logic [1:0] second);
    int kind;
    int port;
    int item;
    kind = address_kind({address[11:2], 2'b00}, port, item);
    first = OKAY;
    second = OKAY;
    if (address[1:0] != 2'b00) begin
      first = SLVERR;
      second = (kind == KIND_NONE) ? DECERR : SLVERR;
    end else if (write && strobe != 4'hF) begin
      first = SLVERR;
      second = (kind == KIND_NONE) ? DECERR : SLVERR;
    end else if (kind == KIND_NONE) begin
      first = DECERR;
      second = DECERR;
    end
  endfunction

  // shadow updates at the write handshake and at its answer
  function automatic void write_accepted(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int k);
    int kind;
    int port;
    int item;
    int index;
    logic [1:0] first;
    logic [1:0] second;
    response_expected(address, 1'b1, strobe, first, second);
    if (first != OKAY) return;
    kind = address_kind(address, port, item);
    case (kind)
      KIND_QUEUE_LIMIT: begin
        limit_before = limit_now;
        limit_now = data & 32'h0000_7F7F;
        limit_settled = 1'b0;
      end
      KIND_DELINEATION: begin
        delineation_before = delineation_now;
        delineation_now = data & 32'h0000_0F0F;
        delineation_settled = 1'b0;
      end
      KIND_COUNTER: counter_clear_start(port, item, k);
      KIND_TABLE: begin
        index = table_index(port, item);
        table_before[index] = table_now[index];
        table_now[index] = data[15:0];
        table_accept[index] = k;
        table_answer[index] = NEVER;
      end
      default: ;
    endcase
  endfunction

  function automatic void write_answered(logic [11:0] address, logic [3:0] strobe, logic [1:0] response, int k);
    int kind;
    int port;
    int item;
    if (address[1:0] != 2'b00 || strobe != 4'hF) return;
    kind = address_kind(address, port, item);
    if (response != OKAY) begin
      if (kind == KIND_COUNTER) counter_clear_done(port, item, k);
      return;
    end
    case (kind)
      KIND_QUEUE_LIMIT: limit_settled = 1'b1;
      KIND_DELINEATION: delineation_settled = 1'b1;
      KIND_COUNTER: counter_clear_done(port, item, k);
      KIND_TABLE: table_answer[table_index(port, item)] = k;
      default: ;
    endcase
  endfunction

  function automatic bit port_busy(int port, int item);
    if (item == CELLS_OUT) return egress_word[port] >= 0;
    return in_cell[port] != 0;
  endfunction

  function automatic logic [31:0] status_value(int k);
    logic [31:0] value;
    value = '0;
    for (int p = 0; p < 8; p++) value[8 + p] = delin_state[p] == SYNC;
    value[0] = k >= reset_high + 262;
    return value;
  endfunction

  // expected read data, as a range for counters and two choices otherwise
  function automatic void read_accepted(logic [11:0] address, int k);
    int kind;
    int port;
    int item;
    int index;
    int recent;
    read_range = 1'b0;
    read_care = 32'hFFFF_FFFF;
    read_value_a = '0;
    read_value_b = '0;
    if (address[1:0] != 2'b00) return;
    kind = address_kind(address, port, item);
    case (kind)
      KIND_ID: begin
        read_value_a = ID_VALUE;
        read_value_b = ID_VALUE;
      end
      KIND_QUEUE_LIMIT: begin
        read_value_a = limit_now;
        read_value_b = limit_settled ? limit_now : limit_before;
      end
      KIND_DELINEATION: begin
        read_value_a = delineation_now;
        read_value_b = delineation_settled ? delineation_now : delineation_before;
      end
      KIND_STATUS: begin
        read_value_a = status_value(k);
        read_value_b = read_value_a;
        if (k >= reset_high + 250 && k < reset_high + 262 + 20) read_care[0] = 1'b0;
      end
      KIND_COUNTER: begin
        read_range = 1'b1;
        recent = 0;
        for (int i = 0; i < 8; i++)
          if (recent_end[port][item][i] >= k - 4) recent++;
        read_low = count_low[port][item] - recent;
        if (read_low < 0) read_low = 0;
      end
      KIND_TABLE: begin
        index = table_index(port, item);
        read_value_a = {16'h0, table_now[index]};
        read_value_b = (table_answer[index] == NEVER) ? {16'h0, table_before[index]} : read_value_a;
      end
      default: ;
    endcase
  endfunction

  function automatic void read_answered(logic [11:0] address, int k);
    int kind;
    int port;
    int item;
    if (address[1:0] != 2'b00) return;
    kind = address_kind(address, port, item);
    if (kind == KIND_COUNTER) begin
      read_high = count_high[port][item] + (port_busy(port, item) ? 1 : 0);
      if (read_high > 65535) read_high = 65535;
    end
  endfunction

  // lead > 0 offers the address that many cycles ahead of the data, lead < 0 the data ahead of the address
  task automatic master_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int lead, input int hold, output logic [1:0] response, output bit answered);
    int waited;
    bit taken;
    axi_align();
    answered = 1'b0;
    response = 2'bxx;
    taken = 1'b0;
    axi_accepted = 1'b0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = lead >= 0;
    s_axi_wvalid = lead <= 0;
    s_axi_bready = (hold == 0);
    repeat ((lead < 0) ? -lead : lead) begin
      @(posedge axi_clk);
      #(drive_ns);
    end
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (!axi_abort && waited < 1000) begin
      @(posedge axi_clk);
      if (axi_abort) break;
      if (sampled_awready === 1'b1 && sampled_wready === 1'b1) begin
        taken = 1'b1;
        axi_handshake = sampled_cycle;
        axi_accepted = 1'b1;
        write_accepted(address, data, strobe, sampled_cycle);
        break;
      end
      waited++;
    end
    if (!taken && !axi_abort) fail($sformatf("write to %03h never accepted", address));
    #(drive_ns);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    waited = 0;
    while (taken && !axi_abort && waited < 2000) begin
      @(posedge axi_clk);
      if (axi_abort) break;
      if (sampled_bvalid === 1'b1) begin
        if (!answered) begin
          answered = 1'b1;
          response = sampled_bresp;
          axi_answer = sampled_cycle - 1;
          write_answered(address, strobe, response, sampled_cycle - 1);
        end
        if (s_axi_bready) break;
        if (hold > 0) hold--;
        if (hold == 0) begin
          #(drive_ns);
          s_axi_bready = 1'b1;
        end
      end
      waited++;
    end
    if (taken && !answered && !axi_abort) fail($sformatf("write to %03h never answered", address));
    // an AXI reset leaves a held BREADY low, so that a response it should drop is not taken
    if (!axi_abort) begin
      #(drive_ns);
      s_axi_bready = 1'b1;
    end
    axi_point = $realtime;
  endtask

  task automatic master_read(input logic [11:0] address, input int hold, output logic [31:0] data,
                             output logic [1:0] response, output bit answered);
    int waited;
    bit taken;
    axi_align();
    answered = 1'b0;
    response = 2'bxx;
    data = 'x;
    taken = 1'b0;
    axi_accepted = 1'b0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (hold == 0);
    waited = 0;
    while (!axi_abort && waited < 1000) begin
      @(posedge axi_clk);
      if (axi_abort) break;
      if (sampled_arready === 1'b1) begin
        taken = 1'b1;
        axi_handshake = sampled_cycle;
        axi_accepted = 1'b1;
        read_accepted(address, sampled_cycle);
        break;
      end
      waited++;
    end
    if (!taken && !axi_abort) fail($sformatf("read of %03h never accepted", address));
    #(drive_ns);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    waited = 0;
    while (taken && !axi_abort && waited < 2000) begin
      @(posedge axi_clk);
      if (axi_abort) break;
      if (sampled_rvalid === 1'b1) begin
        if (!answered) begin
          answered = 1'b1;
          response = sampled_rresp;
          data = sampled_rdata;
          axi_answer = sampled_cycle - 1;
          read_answered(address, sampled_cycle - 1);
        end
        if (s_axi_rready) break;
        if (hold > 0) hold--;
        if (hold == 0) begin
          #(drive_ns);
          s_axi_rready = 1'b1;
        end
      end
      waited++;
    end
    if (taken && !answered && !axi_abort) fail($sformatf("read of %03h never answered", address));
    if (!axi_abort) begin
      #(drive_ns);
      s_axi_rready = 1'b1;
    end
    axi_point = $realtime;
  endtask

  // a read offered with a write, whose address or data may come first as in master_write
  task automatic master_together(input logic [11:0] address, input logic [31:0] value, input int lead,
                                 output logic [31:0] data, output logic [1:0] read_response,
                                 output logic [1:0] write_response);
    bit write_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    int write_edge;
    int read_edge;
    int edges;
    axi_align();
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = address;
    s_axi_awvalid = lead >= 0;
    s_axi_wvalid = lead <= 0;
    s_axi_arvalid = 1'b1;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    write_edge = 0;
    read_edge = 0;
    data = 'x;
    read_response = 2'bxx;
    write_response = 2'bxx;
    edges = 0;
    while (!(write_done && read_done) && edges < 200) begin
      @(posedge axi_clk);
      edges++;
      if (!write_taken && sampled_awready === 1'b1) begin
        write_taken = 1'b1;
        write_edge = edges;
        write_accepted(address, value, 4'hF, sampled_cycle);
      end
      if (!read_taken && sampled_arready === 1'b1) begin
        read_taken = 1'b1;
        read_edge = edges;
        read_accepted(address, sampled_cycle);
      end
      if (write_taken && !write_done && write_edge != edges && sampled_bvalid === 1'b1) begin
        write_done = 1'b1;
        write_response = sampled_bresp;
        write_answered(address, 4'hF, sampled_bresp, sampled_cycle - 1);
      end
      if (read_taken && !read_done && read_edge != edges && sampled_rvalid === 1'b1) begin
        read_done = 1'b1;
        read_response = sampled_rresp;
        data = sampled_rdata;
      end
      #(drive_ns);
      if (edges == ((lead < 0) ? -lead : lead)) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
      end
      if (write_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_taken) s_axi_arvalid = 1'b0;
    end
    if (!(write_done && read_done)) fail($sformatf("read and write of %03h together did not both finish", address));
    if (read_taken && write_taken && read_edge <= write_edge) fail($sformatf("read of %03h taken before the write offered with it", address));
    axi_point = $realtime;
  endtask

  // one process runs every access, so that the channel code exists once in the compiled bench
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_READ = 2;
  localparam int ACCESS_TOGETHER = 3;
  int request_kind [$];
  logic [11:0] request_address [$];
  logic [31:0] request_data [$];
  logic [3:0] request_strobe [$];
  int request_lead [$];
  int request_hold [$];
  int access_issued = 0;
  int access_done = 0;
  logic [31:0] result_data [64];
  logic [1:0] result_response [64];
  logic [1:0] result_second [64];
  bit result_answered [64];
  event access_requested;
  event access_finished;

  initial begin
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int lead;
    int hold;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] second;
    bit answered;
    forever begin
      while (request_kind.size() == 0) @(access_requested);
      kind = request_kind.pop_front();
      address = request_address.pop_front();
      data = request_data.pop_front();
      strobe = request_strobe.pop_front();
      lead = request_lead.pop_front();
      hold = request_hold.pop_front();
      read_data = '0;
      second = 2'b00;
      answered = 1'b1;
      case (kind)
        ACCESS_WRITE: master_write(address, data, strobe, lead, hold, response, answered);
        ACCESS_READ: master_read(address, hold, read_data, response, answered);
        default: master_together(address, data, lead, read_data, response, second);
      endcase
      result_data[access_done % 64] = read_data;
      result_response[access_done % 64] = response;
      result_second[access_done % 64] = second;
      result_answered[access_done % 64] = answered;
      access_done++;
      ->access_finished;
    end
  end

  task automatic axi_access(input int kind, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int lead, input int hold, output logic [31:0] read_data, output logic [1:0] response,
                            output logic [1:0] second, output bit answered);
    int ticket;
    ticket = access_issued;
    access_issued++;
    request_kind.push_back(kind);
    request_address.push_back(address);
    request_data.push_back(data);
    request_strobe.push_back(strobe);
    request_lead.push_back(lead);
    request_hold.push_back(hold);
    ->access_requested;
    while (access_done <= ticket) @(access_finished);
    read_data = result_data[ticket % 64];
    response = result_response[ticket % 64];
    second = result_second[ticket % 64];
    answered = result_answered[ticket % 64];
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int lead, input int hold, output logic [1:0] response, output bit answered);
    logic [31:0] unused;
    logic [1:0] second;
    axi_access(ACCESS_WRITE, address, data, strobe, lead, hold, unused, response, second, answered);
  endtask

  task automatic axi_read(input logic [11:0] address, input int hold, output logic [31:0] data,
                          output logic [1:0] response, output bit answered);
    logic [1:0] second;
    axi_access(ACCESS_READ, address, 32'h0, 4'h0, 0, hold, data, response, second, answered);
  endtask

  task automatic axi_together(input logic [11:0] address, input logic [31:0] value, input int lead, output logic [31:0] data,
                              output logic [1:0] read_response, output logic [1:0] write_response);
    bit answered;
    axi_access(ACCESS_TOGETHER, address, value, 4'hF, lead, 0, data, read_response, write_response, answered);
  endtask

  // a read against the model
  function automatic void judge_read(logic [11:0] address, logic [31:0] data, logic [1:0] response);
    logic [1:0] first;
    logic [1:0] second;
    response_expected(address, 1'b0, 4'hF, first, second);
    if (response !== first && response !== second) begin
      fail($sformatf("read of %03h answered %b, expected %b", address, response, first));
      return;
    end
    if (response != OKAY) begin
      if (data !== 32'h0) fail($sformatf("read of %03h answered %b with data %08h, expected 0", address, response, data));
      return;
    end
    if (read_range) begin
      if (data[31:16] !== 16'h0 || int'(data[15:0]) < read_low || int'(data[15:0]) > read_high)
        fail($sformatf("counter at %03h reads %08h, expected %0d to %0d", address, data, read_low, read_high));
    end else if (((data ^ read_value_a) & read_care) !== 32'h0 && ((data ^ read_value_b) & read_care) !== 32'h0) begin
      fail($sformatf("read of %03h gives %08h, expected %08h", address, data, read_value_a));
    end
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axi_read(address, 0, data, response, answered);
    if (answered) judge_read(address, data, response);
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    logic [1:0] first;
    logic [1:0] second;
    bit answered;
    axi_write(address, data, strobe, 0, 0, response, answered);
    response_expected(address, 1'b1, strobe, first, second);
    if (answered && response !== first && response !== second)
      fail($sformatf("write to %03h with strobe %h answered %b, expected %b", address, strobe, response, first));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_write_strobe(address, data, 4'hF);
  endtask

  task automatic table_write(input int port, input int vcn, input logic [15:0] entry);
    reg_write(table_address(port, vcn), {16'($urandom), entry});
  endtask

  // resets
  function automatic void model_core_reset();
    void_in_flight();
    counters_reset();
    limit_now = QUEUE_LIMIT_RESET;
    limit_before = QUEUE_LIMIT_RESET;
    limit_settled = 1'b1;
    delineation_now = DELINEATION_RESET;
    delineation_before = DELINEATION_RESET;
    delineation_settled = 1'b1;
    for (int i = 0; i < 512; i++) begin
      table_now[i] = '0;
      table_before[i] = '0;
      table_accept[i] = -NEVER;
      table_answer[i] = -NEVER;
    end
    phase_stale = 1'b1;
  endfunction

  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_low = cycle_now;
    reset_high = NEVER;
    if (verbose) $display("cycle %0d: rst_n low", cycle_now);
    model_core_reset();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    reset_high = cycle_now;
  endtask

  task automatic axi_edge_point();
    @(posedge axi_clk);
    #(drive_ns);
    axi_point = $realtime;
  endtask

  task automatic axi_reset_assert();
    axi_abort = 1'b1;
    axi_edge_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_rst_n = 1'b0;
    axi_reset_low = cycle_now;
    axi_reset_high = NEVER;
    axi_drop_due = 1'b1;
  endtask

  // valid may rise only after the first axi_clk edge that samples axi_rst_n high
  task automatic axi_reset_release();
    axi_edge_point();
    axi_rst_n = 1'b1;
    axi_reset_high = cycle_now;
    axi_abort = 1'b0;
    axi_point = -1.0;
  endtask

  task automatic power_on();
    for (int p = 0; p < 8; p++) begin
      egress_word[p] = -1;
      egress_cell[p] = 0;
      egress_began[p] = 0;
      copies_done[p] = 0;
      for (int i = 0; i < 8; i++) begin
        last_order[p][i][0] = -NEVER;
        last_order[p][i][1] = -NEVER;
      end
    end
    reset_low = 0;
    reset_high = NEVER;
    axi_reset_low = 0;
    axi_reset_high = NEVER;
    model_core_reset();
    wait_cycles(16);
    axi_edge_point();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reset_high = cycle_now;
    axi_reset_high = cycle_now;
    axi_point = -1.0;
  endtask

  task automatic wait_sweep();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && polls < 200) begin
      reg_read(ADDRESS_STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b1) fail("STATUS never shows the table sweep done");
    wait_until(reset_high + 262);
  endtask

  // traffic tasks

  // DELTA + 1 correct cells on each port, which are dropped outside SYNC
  function automatic int acquire(logic [7:0] ports, int vcn, int first);
    int count;
    count = delta_value() + 1;
    for (int p = 0; p < 8; p++)
      if (ports[p])
        for (int i = 0; i < count; i++) void'(send(p, first + 16 * i + p, vcn));
    return first + 16 * count + 16;
  endfunction

  // random arrivals at a given chance per slot, with random phase changes, some cut short after word 8
  function automatic int random_traffic(logic [7:0] ports, int first, int slots, int percent, int vcn_first, int vcn_count,
                                        int cut_percent);
    int cursor;
    int last;
    int vcn;
    last = first + 16 * slots;
    for (int p = 0; p < 8; p++) begin
      if (!ports[p]) continue;
      cursor = first + $urandom_range(15, 0);
      while (cursor < last) begin
        if ($urandom_range(99, 0) < percent) begin
          vcn = vcn_first + $urandom_range(vcn_count - 1, 0);
          if ($urandom_range(99, 0) < cut_percent) void'(send_short(p, cursor, vcn, $urandom_range(14, 9)));
          else void'(send(p, cursor, vcn));
        end
        cursor += 16;
        if ($urandom_range(7, 0) == 0) cursor += $urandom_range(16, 1);
      end
    end
    return last + 32;
  endfunction

  task automatic random_table(input logic [7:0] ports, input int vcn_first, input int vcn_count, input int max_fanout);
    for (int p = 0; p < 8; p++)
      if (ports[p])
        for (int v = vcn_first; v < vcn_first + vcn_count; v++)
          table_write(p, v, make_entry(1'b1, 1'($urandom), random_bitmap($urandom_range(max_fanout, 1)), 6'($urandom)));
  endtask

  // waits until the planned traffic has passed and every taken cell has left
  task automatic drain(int limit_cycles);
    int deadline;
    int shown;
    bit sending;
    wait_until(plan_last + 1);
    deadline = cycle_now + limit_cycles;

    // past the limit the wait goes on only while cells are owed and some output still sends, because an
    // oversubscribed output clears its backlog at one cell per slot and no latency bound applies under contention
    forever begin
      sending = cycle_now - last_egress_cycle < 96;
      if (cycle_now < deadline && must_outstanding == 0 && !sending) break;
      if (cycle_now >= deadline && (must_outstanding == 0 || !sending)) break;
      wait_cycles(4);
    end
    if (must_outstanding != 0) begin
      shown = 0;
      for (int id = 1; id <= cell_count && shown < 6; id++)
        if (cell_fate[id] == F_TAKEN && !cell_void[id] && cell_sent[id] != cell_entry[id][13:6]) begin
          fail($sformatf("cell %0d from port %0d (arrival %0d) reached outputs %02h of %02h", id, cell_port[id],
                         cell_arrival[id], cell_sent[id], cell_entry[id][13:6]));
          shown++;
        end
      must_outstanding = 0;
    end
    settle_maybe();
  endtask

  task automatic check_counters(bit clear);
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < COUNTERS; c++) reg_check(counter_address(p, c));
    if (clear)
      for (int p = 0; p < 8; p++)
        for (int c = 0; c < COUNTERS; c++) reg_write(counter_address(p, c), $urandom);
  endtask

  function automatic int total_count(int counter);
    int sum;
    sum = 0;
    for (int p = 0; p < 8; p++) sum += count_low[p][counter];
    return sum;
  endfunction

  // workload: full-rate permutation, then random multicast
  localparam int MEASURE_SLOTS = 256;
  localparam int MULTICAST_SLOTS = 400;
  logic [15:0] workload_table [512];
  logic [31:0] workload_cells [16384];
  logic [31:0] workload_expected [8];

  task automatic run_workload();
    int next;
    int first;
    int id;
    int fd;
    int cells;
    int slot;
    int port;
    int vcn;
    int shift;
    int lost;
    int copies_before [8];
    int expected [8];
    int last_start [8];
    bit used [512];
    bit from_files;
    real gbps;

    idle_noise = 1'b0;
    wait_sweep();

    // permutation
    shift = $urandom_range(7, 1);
    for (int p = 0; p < 8; p++) table_write(p, 1, make_entry(1'b1, 1'($urandom), 8'(1 << ((p + shift) % 8)), 6'($urandom)));
    next = acquire(8'hFF, 1, cycle_now + 8);
    first = next;
    for (int s = 0; s < MEASURE_SLOTS + 12; s++)
      for (int p = 0; p < 8; p++) void'(send_exact(p, first + 16 * s + 2 * p, 1));
    throughput_from = first + 16 * 6;
    throughput_to = throughput_from + 16 * MEASURE_SLOTS;
    drain(4000);
    gbps = real'(throughput_cells) * 456.0 / (real'(MEASURE_SLOTS) * 16.0 * period_ns);
    $display("FIGURE egress_gbps %0.3f", gbps);
    if (throughput_cells != 8 * MEASURE_SLOTS)
      fail($sformatf("the permutation carried %0d cells in %0d slots, expected %0d", throughput_cells, MEASURE_SLOTS, 8 * MEASURE_SLOTS));

    // multicast traffic, from the reference model's files when present
    from_files = 1'b0;
    fd = $fopen("tests/cases/workload_cells.hex", "r");
    if (fd != 0) begin
      $fclose(fd);
      from_files = 1'b1;
    end
    for (int i = 0; i < 16384; i++) workload_cells[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 512; i++) used[i] = 1'b0;
    if (from_files) begin
      $readmemh("tests/cases/workload_table.hex", workload_table);
      $readmemh("tests/cases/workload_cells.hex", workload_cells);
      $readmemh("tests/cases/workload_expected.hex", workload_expected);
    end else begin
      for (int p = 0; p < 8; p++)
        for (int v = 0; v < 64; v++)
          workload_table[64 * p + v] = make_entry(1'b1, 1'($urandom_range(3, 0) == 0), random_bitmap($urandom_range(5, 1)), 6'($urandom));
      cells = 0;
      for (int s = 0; s < MULTICAST_SLOTS; s++)
        for (int p = 0; p < 8; p++)
          if (s % 4 == p % 4) begin
            workload_cells[cells] = {20'(s), 3'(p), 6'($urandom_range(15, 0)), 3'b000};
            cells++;
          end
    end
    cells = 0;
    while (cells < 16384 && workload_cells[cells] !== 32'hFFFF_FFFF) cells++;
    $display("workload: %0d multicast cells from %0s", cells, from_files ? "tests/cases" : "the bench's generator");
    if (cells > 0) watchdog_cycles = cycle_now + 16 * int'(workload_cells[cells - 1][31:12]) + 30000;
    for (int i = 0; i < cells; i++) used[int'(workload_cells[i][11:3])] = 1'b1;
    for (int i = 0; i < 512; i++)
      if (used[i]) table_write(i / 64, i % 64, workload_table[i]);

    for (int o = 0; o < 8; o++) begin
      copies_before[o] = copies_done[o];
      expected[o] = 0;
    end
    for (int p = 0; p < 8; p++) last_start[p] = -NEVER;
    first = cycle_now + 16;
    for (int i = 0; i < cells; i++) begin
      slot = int'(workload_cells[i][31:12]);
      port = int'(workload_cells[i][11:9]);
      vcn = int'(workload_cells[i][8:3]);
      next = first + 16 * slot + 2 * port;
      if (next - last_start[port] < 16) fail($sformatf("workload cell %0d starts too soon after the previous on port %0d", i, port));
      last_start[port] = next;
      id = send(port, next, vcn);
      if (entry_usable(workload_table[64 * port + vcn]))
        for (int o = 0; o < 8; o++) expected[o] += int'(workload_table[64 * port + vcn][6 + o]);
    end
    drain(6000);
    lost = 0;
    for (int o = 0; o < 8; o++) begin
      if (from_files && int'(workload_expected[o]) != expected[o])
        fail($sformatf("reference copies for output %0d: %0d, the table and cells give %0d", o, workload_expected[o], expected[o]));
      if (from_files) expected[o] = int'(workload_expected[o]);
      if (copies_done[o] - copies_before[o] < expected[o]) lost += expected[o] - (copies_done[o] - copies_before[o]);
      if (copies_done[o] - copies_before[o] > expected[o])
        fail($sformatf("output %0d received %0d copies, expected %0d", o, copies_done[o] - copies_before[o], expected[o]));
    end
    $display("FIGURE copies_lost %0d", lost);
    check_counters(1'b0);
  endtask

  // latency: every input at every phase of the slot, no contention
  task automatic run_latency();
    int next;
    int first;
    wait_sweep();
    for (int p = 0; p < 8; p++)
      for (int j = 0; j < 8; j++) table_write(p, 16 + j, make_entry(1'b1, 1'(j % 2), 8'(1 << ((p + j) % 8)), 6'($urandom)));
    next = acquire(8'hFF, 16, cycle_now + 8);

    // offsets and outputs are paired so that any two cells for one output are at least 16 cycles apart
    for (int round = 0; round < 4; round++) begin
      first = next;
      for (int j = 0; j < 16; j++)
        for (int p = 0; p < 8; p++)
          case (round)
            0: void'(send_exact(p, first + 17 * j + p, 16 + j % 8));
            1: void'(send_exact(p, first + 17 * j, 16 + j % 8));
            2: void'(send_exact(p, first + 17 * j + 7 - p, 16 + (8 - j % 8) % 8));
            default: void'(send_exact(p, first + 17 * j + p % 4, 16 + j % 8));
          endcase
      next = first + 17 * 16 + 40;
    end
    drain(2000);
    if (latency_checked != 4 * 16 * 8) fail($sformatf("%0d latencies checked, expected %0d", latency_checked, 4 * 16 * 8));
    $display("FIGURE latency_cycles %0d", latency_worst);
    check_counters(1'b0);
  endtask

  // errors: delineation, header errors, truncation, rejected starts, overflow, table drops
  task automatic run_errors();
    int first;
    int w;

    wait_sweep();
    for (int p = 0; p < 8; p++) begin
      table_write(p, 20, make_entry(1'b1, 1'b0, 8'(1 << ((p + 1) % 8)), 6'($urandom)));
      table_write(p, 21, make_entry(1'b0, 1'b0, 8'hFF, 6'($urandom)));
    end
    reg_check(ADDRESS_STATUS);

    // hunt, presync and sync with the reset values of ALPHA and DELTA
    first = cycle_now + 8;
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < 3; s++) void'(send_bad(p, first + 16 * s + p, 20, 15));
      for (int s = 3; s < 5; s++) void'(send(p, first + 16 * s + p, 20));
      void'(send_bad(p, first + 16 * 5 + p, 20, 15));
      for (int s = 6; s < 13; s++) void'(send(p, first + 16 * s + p, 20));
      for (int s = 13; s < 16; s++) void'(send_exact(p, first + 16 * s + p, 20));
    end
    drain(1000);
    reg_check(ADDRESS_STATUS);
    check_counters(1'b1);

    // loss of delineation after ALPHA errors, and recovery
    reg_write(ADDRESS_DELINEATION, 32'hA5A5_F203);
    reg_check(ADDRESS_DELINEATION);
    first = cycle_now + 8;
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < 2; s++) void'(send_bad(p, first + 16 * s + p, 20, 15));
      void'(send_exact(p, first + 32 + p, 20));
      for (int s = 3; s < 6; s++) void'(send_bad(p, first + 16 * s + p, 20, 15));
    end
    drain(800);
    reg_check(ADDRESS_STATUS);
    first = cycle_now + 8;
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < 3; s++) void'(send(p, first + 16 * s + p, 20));
      for (int s = 3; s < 5; s++) void'(send_exact(p, first + 16 * s + p, 20));
    end
    drain(800);
    reg_check(ADDRESS_STATUS);

    // ALPHA and DELTA of 0 act as 1
    reg_write(ADDRESS_DELINEATION, 32'h0000_0000);
    first = cycle_now + 8;
    for (int p = 0; p < 8; p++) begin
      void'(send_bad(p, first + p, 20, 15));
      void'(send(p, first + 16 + p, 20));
      void'(send(p, first + 32 + p, 20));
      void'(send_exact(p, first + 48 + p, 20));
    end
    drain(800);
    reg_check(ADDRESS_STATUS);
    reg_write(ADDRESS_DELINEATION, DELINEATION_RESET);
    check_counters(1'b0);

    // truncation by a missing word at every position of every port, with a stray word after it
    first = cycle_now + 8;
    for (int k = 0; k < 14; k++)
      for (int p = 0; p < 8; p++) begin
        w = 1 + (k + p) % 14;
        void'(send_short(p, first + 32 * k + p, 20, w));
        put_word(p, first + 32 * k + p + w + 1, 1'b1, 1'b0, $urandom);
        void'(send_exact(p, first + 32 * k + p + 16, 20));
      end
    first += 32 * 14;
    for (int p = 0; p < 8; p++) begin
      void'(send_bad(p, first + p, 20, $urandom_range(14, 1)));
      void'(send_exact(p, first + 16 + p, 20));
      void'(send_short(p, first + 32 + p, 21, $urandom_range(14, 1)));
      void'(send_exact(p, first + 48 + p, 20));
    end
    drain(1000);
    check_counters(1'b0);

    // an early start at every position of every port truncates the cell and is rejected
    first = cycle_now + 8;
    for (int k = 0; k < 14; k++)
      for (int p = 0; p < 8; p++) begin
        w = 1 + (k + p) % 14;
        void'(send_short(p, first + 48 * k + p, 20, w));
        void'(send(p, first + 48 * k + p + w, 20));
        void'(send_exact(p, first + 48 * k + p + w + 15, 20));
      end
    first += 48 * 14;

    // a start 15 cycles after a complete cell
    for (int p = 0; p < 8; p++) begin
      void'(send_exact(p, first + p, 20));
      void'(send(p, first + 15 + p, 20));
      void'(send_exact(p, first + 30 + p, 20));
      void'(send_exact(p, first + 46 + p, 20));
    end
    drain(1000);
    check_counters(1'b0);

    // single header errors keep SYNC
    first = cycle_now + 8;
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 8; s++)
        if (s % 2 == 0) void'(send_bad(p, first + 16 * s + p, 20, 15));
        else void'(send_exact(p, first + 16 * s + p, 20));
    drain(800);
    reg_check(ADDRESS_STATUS);

    // an empty bitmap and an invalid entry must not block their class
    for (int p = 0; p < 8; p++) begin
      table_write(p, 24, make_entry(1'b1, 1'b0, 8'h00, 6'($urandom)));
      table_write(p, 25, make_entry(1'b1, 1'b1, 8'h00, 6'($urandom)));
      table_write(p, 26, make_entry(1'b1, 1'b1, 8'(1 << ((p + 3) % 8)), 6'($urandom)));
      table_write(p, 27, make_entry(1'b0, 1'b1, 8'(1 << ((p + 3) % 8)), 6'($urandom)));
    end
    first = cycle_now + 8;
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < 6; s++) void'(send(p, first + 16 * s + p, 24));
      for (int s = 6; s < 12; s++) void'(send(p, first + 16 * s + p, 25));
      for (int s = 12; s < 15; s++) void'(send(p, first + 16 * s + p, 27));
      for (int s = 15; s < 23; s++) void'(send_exact(p, first + 16 * s + p, (s % 2) ? 20 : 26));
    end
    drain(1000);
    check_counters(1'b1);

    // overflow of class 1 with a limit of 2, while class 0 flows
    for (int p = 0; p < 8; p++) begin
      table_write(p, 22, make_entry(1'b1, 1'b1, 8'h01, 6'($urandom)));
      table_write(p, 23, make_entry(1'b1, 1'b0, 8'(1 << p), 6'($urandom)));
    end
    reg_write(ADDRESS_QUEUE_LIMIT, 32'hFFFF_0220);
    reg_check(ADDRESS_QUEUE_LIMIT);
    first = cycle_now + 8;
    for (int p = 1; p < 8; p++)
      for (int s = 0; s < 24; s++) void'(send(p, first + 16 * s + p, (s % 3 == 2) ? 23 : 22));
    for (int s = 0; s < 24; s++) void'(send(0, first + 16 * s, 23));
    drain(3000);
    check_counters(1'b0);
    if (total_count(DROP_FULL) == 0) fail("a class limit of 2 under an eightfold load dropped nothing");

    // a limit of 0 drops every cell of its class
    reg_write(ADDRESS_QUEUE_LIMIT, 32'h0000_0020);
    first = cycle_now + 8;
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 6; s++) void'(send(p, first + 16 * s + p, (s % 2) ? 22 : 23));
    drain(1000);
    check_counters(1'b1);

    // limits above 64 act as 64, and every port fills its 64 cell slots with two-output cells,
    // some of them cut short after they were taken
    for (int p = 0; p < 8; p++) begin
      table_write(p, 28, make_entry(1'b1, 1'b0, 8'(1 << p) | 8'(1 << ((p + 1) % 8)), 6'($urandom)));
      table_write(p, 29, make_entry(1'b1, 1'b1, 8'(1 << p) | 8'(1 << ((p + 1) % 8)), 6'($urandom)));
    end
    reg_write(ADDRESS_QUEUE_LIMIT, 32'hFFFF_FFFF);
    reg_check(ADDRESS_QUEUE_LIMIT);
    first = cycle_now + 8;
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 200; s++)
        if (s % 9 == 4) void'(send_short(p, first + 16 * s + p, 28 + s % 2, $urandom_range(14, 9)));
        else void'(send(p, first + 16 * s + p, 28 + s % 2));
    drain(5000);
    reg_write(ADDRESS_QUEUE_LIMIT, QUEUE_LIMIT_RESET);
    check_counters(1'b0);
    for (int p = 0; p < 8; p++)
      if (count_low[p][DROP_FULL] == 0) fail($sformatf("two-output cells at twice the output rate never filled the queue of port %0d", p));
  endtask

  // registers, tables, responses and handshakes
  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] second_response;
    bit answered;
    int first;
    int port;
    int vcn;
    logic [11:0] unlisted [10];

    // reset values, STATUS while the sweep runs
    reg_check(ADDRESS_STATUS);
    reg_check(ADDRESS_ID);
    reg_check(ADDRESS_QUEUE_LIMIT);
    reg_check(ADDRESS_DELINEATION);
    reg_check(table_address(5, 17));
    wait_sweep();
    reg_check(ADDRESS_STATUS);
    check_counters(1'b0);
    for (int i = 0; i < 32; i++) reg_check(table_address(i % 8, (i * 13) % 64));

    // access types
    reg_write(ADDRESS_ID, 32'hFFFF_FFFF);
    reg_check(ADDRESS_ID);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDRESS_STATUS);
    reg_write(ADDRESS_QUEUE_LIMIT, 32'hFFFF_FFFF);
    reg_check(ADDRESS_QUEUE_LIMIT);
    reg_write(ADDRESS_QUEUE_LIMIT, 32'h1234_5678);
    reg_check(ADDRESS_QUEUE_LIMIT);
    reg_write(ADDRESS_DELINEATION, 32'hFFFF_FFFF);
    reg_check(ADDRESS_DELINEATION);
    reg_write(ADDRESS_DELINEATION, 32'h89AB_C5A3);
    reg_check(ADDRESS_DELINEATION);
    reg_write(ADDRESS_QUEUE_LIMIT, QUEUE_LIMIT_RESET);
    reg_write(ADDRESS_DELINEATION, DELINEATION_RESET);

    // tables: every address bit, upper data bits dropped
    for (int b = 0; b < 9; b++) begin
      port = (b < 6) ? 0 : (1 << (b - 6));
      vcn = (b < 6) ? (1 << b) : 0;
      table_write(port, vcn, 16'($urandom));
      table_write(7 - port, 63 - vcn, 16'($urandom));
    end
    for (int b = 0; b < 9; b++) begin
      port = (b < 6) ? 0 : (1 << (b - 6));
      vcn = (b < 6) ? (1 << b) : 0;
      reg_check(table_address(port, vcn));
      reg_check(table_address(7 - port, 63 - vcn));
    end
    reg_check(table_address(0, 0));
    reg_check(table_address(7, 63));

    // counters: every counter of every port counts, a read does not clear it, a write of any data clears it
    // and no other
    for (int p = 0; p < 8; p++) begin
      table_write(p, 9, make_entry(1'b1, 1'b0, 8'(1 << ((p + 5) % 8)), 6'($urandom)));
      table_write(p, 12, make_entry(1'b1, 1'b1, 8'(1 << ((p + 5) % 8)), 6'($urandom)));
    end
    reg_write(ADDRESS_QUEUE_LIMIT, 32'h0000_0020);
    first = acquire(8'hFF, 9, cycle_now + 8);
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < p + 1; s++) void'(send(p, first + 16 * s + 2 * p, 9));
      for (int s = 0; s < 1 + p % 3; s++) void'(send_bad(p, first + 160 + 16 * s + 2 * p, 9, 15));
      for (int s = 0; s < 1 + p % 2; s++) void'(send(p, first + 224 + 16 * s + 2 * p, 11));
      for (int s = 0; s < 2 - p % 2; s++) void'(send(p, first + 272 + 16 * s + 2 * p, 12));
      void'(send_short(p, first + 320 + 2 * p, 9, 1 + p));
    end
    drain(1000);
    reg_write(ADDRESS_QUEUE_LIMIT, QUEUE_LIMIT_RESET);
    check_counters(1'b0);
    check_counters(1'b0);
    for (int round = 0; round < COUNTERS; round++) begin
      for (int p = 0; p < 8; p++) reg_write(counter_address(p, (round + p) % COUNTERS), $urandom);
      for (int p = 0; p < 8; p++)
        for (int r = round; r < COUNTERS; r++) reg_check(counter_address(p, (r + p) % COUNTERS));
    end

    // misaligned and partial writes are refused and change nothing
    reg_write(ADDRESS_QUEUE_LIMIT, 32'h0000_1111);
    table_write(2, 5, 16'h9abc);
    for (int a = 1; a < 4; a++) begin
      reg_write_strobe(ADDRESS_QUEUE_LIMIT + 12'(a), 32'h0000_2222, 4'hF);
      reg_write_strobe(table_address(2, 5) + 12'(a), 32'h0000_1357, 4'hF);
      reg_check(ADDRESS_QUEUE_LIMIT + 12'(a));
      reg_check(table_address(2, 5) + 12'(a));
    end
    for (int s = 0; s < 15; s++) begin
      reg_write_strobe(ADDRESS_QUEUE_LIMIT, 32'h0000_3333, 4'(s));
      reg_write_strobe(table_address(2, 5), 32'h0000_2468, 4'(s));
      reg_write_strobe(counter_address(1, DROP_HEC), 32'h0, 4'(s));
    end
    reg_check(ADDRESS_QUEUE_LIMIT);
    reg_check(table_address(2, 5));
    reg_check(counter_address(1, DROP_HEC));

    // addresses that are not listed
    unlisted = '{12'h010, 12'h0FC, 12'h118, 12'h11C, 12'h1F8, 12'h1FC, 12'h220, 12'h400, 12'h7FC, 12'h3F0};
    for (int i = 0; i < 10; i++) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_check(unlisted[i]);
    end
    reg_check(ADDRESS_QUEUE_LIMIT);
    reg_check(ADDRESS_DELINEATION);
    check_counters(1'b0);

    // handshakes: a write waits for both channels, responses wait for the master
    axi_write(ADDRESS_QUEUE_LIMIT, 32'h0000_0505, 4'hF, 4, 0, response, answered);
    reg_check(ADDRESS_QUEUE_LIMIT);
    axi_write(table_address(2, 5), 32'h0000_9abc, 4'hF, -4, 0, response, answered);
    reg_check(table_address(2, 5));
    axi_write(ADDRESS_QUEUE_LIMIT, 32'h0000_0606, 4'hF, 0, 5, response, answered);
    if (response !== OKAY) fail("held write response is not OKAY");
    axi_read(ADDRESS_QUEUE_LIMIT, 5, data, response, answered);
    if (response !== OKAY || data !== 32'h0000_0606) fail($sformatf("held read gives %08h with %b", data, response));
    axi_read(table_address(2, 5), 3, data, response, answered);
    if (response !== OKAY || data !== 32'h0000_9abc) fail($sformatf("held table read gives %08h with %b", data, response));

    // a read and a write together: the write goes first
    axi_together(ADDRESS_QUEUE_LIMIT, 32'h0000_0707, 0, data, response, second_response);
    if (response !== OKAY || second_response !== OKAY || data !== 32'h0000_0707)
      fail($sformatf("read with a write to QUEUE_LIMIT gives %08h (%b, %b), expected the new value", data, response, second_response));
    axi_together(table_address(6, 33), 32'h0000_4321, 0, data, response, second_response);
    if (response !== OKAY || second_response !== OKAY || data !== 32'h0000_4321)
      fail($sformatf("read with a write to a table entry gives %08h (%b, %b), expected the new value", data, response, second_response));
    axi_together(ADDRESS_ID, 32'h0, 0, data, response, second_response);
    if (data !== ID_VALUE) fail("read of ID together with a write to it changed");

    // a write is waiting while either channel is valid, so a read offered with the data or the address
    // alone waits for the whole write
    axi_together(ADDRESS_QUEUE_LIMIT, 32'h0000_0909, -3, data, response, second_response);
    if (response !== OKAY || second_response !== OKAY || data !== 32'h0000_0909)
      fail($sformatf("read offered with write data alone gives %08h (%b, %b), expected the new value", data, response, second_response));
    axi_together(table_address(1, 50), 32'h0000_2468, 3, data, response, second_response);
    if (response !== OKAY || second_response !== OKAY || data !== 32'h0000_2468)
      fail($sformatf("read offered with a write address alone gives %08h (%b, %b), expected the new value", data, response, second_response));
    reg_write(ADDRESS_QUEUE_LIMIT, QUEUE_LIMIT_RESET);

    // a table write meets lookups of the same entry
    for (int p = 0; p < 8; p++) table_write(p, 10, make_entry(1'b1, 1'b0, 8'(1 << p), 6'h11));
    first = cycle_now + 8;
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 40; s++) void'(send(p, first + 16 * s + p, 10));
    wait_until(first + 16 * 10);
    for (int p = 0; p < 8; p++) begin
      table_write(p, 10, make_entry(1'b1, 1'b0, 8'(1 << ((p + 1) % 8)), 6'h22));
      wait_cycles($urandom_range(8, 0));
    end
    for (int p = 0; p < 8; p++) table_write(p, 10, make_entry(1'b1, 1'b0, 8'(1 << ((p + 2) % 8)), 6'h33));

    // a counter clear meets increments, and a counter is read while it counts
    wait_until(first + 16 * 26);
    reg_write(counter_address(3, CELLS_IN), 32'h0);
    reg_write(counter_address(4, CELLS_OUT), 32'h0);
    wait_cycles(40);
    for (int p = 0; p < 8; p++) begin
      reg_check(counter_address(p, CELLS_IN));
      reg_check(counter_address(p, CELLS_OUT));
    end
    drain(1500);
    check_counters(1'b0);

    // table accesses while every input looks up its table
    first = cycle_now + 8;
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 30; s++) void'(send(p, first + 16 * s, 10));
    wait_until(first + 20);
    for (int i = 0; i < 16; i++) begin
      table_write(i % 8, 40 + i, 16'($urandom));
      reg_check(table_address(i % 8, 40 + i));
    end
    drain(1500);
    check_counters(1'b0);
  endtask

  // clears that meet the events of other counters of their port
  task automatic counter_clear_table(logic [7:0] unsynced, bit all);
    int spare [2];
    int found;
    found = 0;
    for (int p = 0; p < 8; p++)
      if (unsynced[p] && found < 2) begin
        spare[found] = p;
        found++;
      end
    for (int p = 0; p < 8; p++) begin
      table_write(p, 41, make_entry(1'b1, 1'b0, 8'(1 << p) | 8'(1 << spare[p % 2]), 6'($urandom)));
      if (!all) continue;
      table_write(p, 40, make_entry(1'b1, 1'b0, 8'(1 << p), 6'($urandom)));
      table_write(p, 42, make_entry(1'b0, 1'b0, 8'(1 << p), 6'($urandom)));
      table_write(p, 43, make_entry(1'b1, 1'b0, 8'h00, 6'($urandom)));
      table_write(p, 44, make_entry(1'b1, 1'b1, 8'(1 << p), 6'($urandom)));
    end
  endtask

  // ports in sync mix every outcome, and the others keep out of sync with short runs of correct
  // headers. cells start 16 to 19 cycles apart, so each event moves through every cycle of the slot
  function automatic int counter_clear_traffic(logic [7:0] unsynced, int first, int slots);
    int cursor;
    int last;
    int pick;
    int bad_run;
    int run_left;
    bit tail;
    last = first + 16 * slots;
    for (int p = 0; p < 8; p++) begin
      cursor = first + p;

      // into HUNT with ALPHA errors, or into SYNC from any state
      if (unsynced[p]) begin
        for (int i = 0; i < 7; i++) void'(send_bad(p, cursor + 16 * i, 40, 15));
      end else begin
        void'(send_bad(p, cursor, 40, 15));
        for (int i = 1; i < 8; i++) void'(send(p, cursor + 16 * i, 40));
      end
      cursor += 16 * 8;

      bad_run = 0;
      run_left = $urandom_range(4, 1);
      while (cursor < last) begin
        pick = $urandom_range(99, 0);
        tail = 1'b0;
        if (unsynced[p]) begin
          if (run_left == 0) begin
            void'(send_bad(p, cursor, 40, 15));
            run_left = $urandom_range(4, 1);
          end else begin
            run_left--;
            tail = pick < 15 && pick % 2 == 1;
            if (pick < 15) cut_cell(p, cursor, 40, tail, $urandom_range(14, 1));
            else void'(send(p, cursor, 40));
          end
        end else if (pick < 14 && bad_run < 2) begin
          void'(send_bad(p, cursor, 40, (pick < 4) ? $urandom_range(14, 1) : 15));
          bad_run++;
        end else begin
          bad_run = 0;
          if (pick < 48) void'(send(p, cursor, 40 + int'(pick % 4 == 0)));
          else if (pick < 66) void'(send(p, cursor, 42 + pick % 2));
          else if (pick < 85) void'(send(p, cursor, 44));
          else begin
            tail = pick % 2 == 1;
            cut_cell(p, cursor, 40, tail, $urandom_range(14, 1));
          end
        end

        // a start 15 cycles after an accepted one is rejected
        if (!tail && $urandom_range(9, 0) == 0) put_word(p, cursor + 15, 1'b1, 1'b1, $urandom);
        cursor += 16 + (($urandom_range(3, 0) == 0) ? $urandom_range(3, 1) : 0);
      end
    end
    return last;
  endfunction

  task automatic run_counter_clear();
    int first;
    int last;
    int kinds [COUNTERS];
    int pick;
    int swap;
    int clears;
    logic [7:0] unsynced;

    wait_sweep();
    reg_write(ADDRESS_DELINEATION, DELINEATION_RESET);
    reg_write(ADDRESS_QUEUE_LIMIT, 32'h0000_0020);
    clears = 0;
    for (int phase = 0; phase < 2; phase++) begin
      unsynced = (phase == 0) ? 8'hC0 : 8'h12;
      counter_clear_table(unsynced, phase == 0);
      first = cycle_now + 8;
      last = counter_clear_traffic(unsynced, first, 340);
      wait_until(first + 16 * 9);

      // each kind of counter is read on every port before its own clears, so an event that a clear
      // of another counter took since then shows as a count one short
      for (int k = 0; k < COUNTERS; k++) kinds[k] = k;
      for (int k = COUNTERS - 1; k > 0; k--) begin
        pick = $urandom_range(k, 0);
        swap = kinds[k];
        kinds[k] = kinds[pick];
        kinds[pick] = swap;
      end
      for (int k = 0; k < COUNTERS; k++) begin
        for (int p = 0; p < 8; p++) reg_check(counter_address(p, kinds[k]));
        for (int round = 0; round < 3; round++)
          for (int p = 0; p < 8; p++) begin
            wait_cycles($urandom_range(3, 0));
            reg_write(counter_address(p, kinds[k]), $urandom);
            clears++;
          end
      end
      if (cycle_now > last - 32) fail("the clears outlasted the traffic");
      cancel_plan(cycle_now + 20);
      drain(1500);
    end
    check_counters(1'b0);
    $display("counter clear: %0d clears in traffic", clears);
    reg_write(ADDRESS_QUEUE_LIMIT, QUEUE_LIMIT_RESET);
  endtask

  // one broadcast cell per slot counts CELLS_OUT of every port past bits 13 to 15 and into saturation.
  // it takes over a million cycles, so sign-off does not run it
  task automatic run_counter_bits();
    int first;
    int planned;
    int mark;
    logic [31:0] data;

    wait_sweep();
    table_write(0, 2, make_entry(1'b1, 1'b0, 8'hFF, 6'h2A));
    first = acquire(8'h01, 2, cycle_now + 8);
    planned = 0;
    mark = 1;
    while (planned < 65540) begin
      for (int i = 0; i < 256; i++) void'(send_exact(0, first + 16 * i, 2));
      planned += 256;
      first += 16 * 256;
      while (cycle_now < first - 16 * 64) begin
        wait_cycles(16);
        if (count_low[7][CELLS_OUT] >= 4096 * mark + 3 && count_low[7][CELLS_OUT] < 65535) begin
          for (int p = 0; p < 8; p++) reg_check(counter_address(p, CELLS_OUT));
          reg_read(counter_address(0, CELLS_IN), data);
          $display("counter bits: CELLS_IN of port 0 reads %04h", data[15:0]);
          mark++;
        end
      end
    end
    drain(1000);
    check_counters(1'b0);
    for (int p = 0; p < 8; p++)
      if (count_low[p][CELLS_OUT] != 65535) fail($sformatf("CELLS_OUT of port %0d is modelled at %0d, not saturated", p, count_low[p][CELLS_OUT]));
  endtask

  // core reset alone, in mid-traffic and in mid-access
  function automatic void cancel_plan(int from);
    longint key;
    longint keys [$];
    if (plan_cell.first(key))
      do
        if (key / 8 >= longint'(from)) keys.push_back(key);
      while (plan_cell.next(key));
    foreach (keys[i]) begin
      plan_cell.delete(keys[i]);
      plan_length.delete(keys[i]);
    end
    keys.delete();
    if (plan_word.first(key))
      do
        if (key / 8 >= longint'(from)) keys.push_back(key);
      while (plan_word.next(key));
    foreach (keys[i]) plan_word.delete(keys[i]);
    for (int p = 0; p < 8; p++)
      if (sending_length[p] > sending_word[p] + (from - cycle_now - 1)) sending_length[p] = sending_word[p] + (from - cycle_now - 1);
  endfunction

  task automatic run_core_reset();
    int first;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int marks [8];
    int during;

    wait_sweep();
    reg_write(ADDRESS_QUEUE_LIMIT, 32'h0000_1010);
    reg_write(ADDRESS_DELINEATION, 32'h0000_0304);
    random_table(8'hFF, 0, 6, 4);
    marks = '{table_index(0, 0), table_index(3, 63), table_index(4, 0), table_index(7, 63),
              table_index(1, 21), table_index(2, 42), table_index(5, 10), table_index(6, 53)};
    for (int i = 0; i < 8; i++) table_write(marks[i] / 64, marks[i] % 64, 16'hFFFF - 16'(i));

    for (int round = 0; round < 2; round++) begin
      first = acquire(8'hFF, 1, cycle_now + 8);
      first = random_traffic(8'hFF, first, 40, 90, 0, 6, 0);

      // reset right after a table access is accepted, with cells on every port
      wait_until(first - 16 * 14);
      axi_accepted = 1'b0;
      fork
        begin
          if (round == 0) axi_read(table_address(2, 42), 0, data, response, answered);
          else axi_write(table_address(2, 42), 32'h0000_1234, 4'hF, 0, 0, response, answered);
        end
        begin
          while (!axi_accepted) wait_cycles(1);
          core_reset_assert();
        end
      join
      if (!answered || (axi_answer >= reset_low + 7 && (response !== SLVERR || (round == 0 && data !== 32'h0))))
        fail($sformatf("access accepted before the core reset answered %b with %08h in cycle %0d", response, data, axi_answer));

      // cells during the reset and across the sweep are ignored, and an access waits out the reset
      cancel_plan(cycle_now + 1);
      during = cycle_now + 2;
      for (int p = 0; p < 8; p++) void'(send(p, during + p % 2, 1));
      fork
        begin
          wait_until((during + 18 > reset_low + 24) ? during + 18 : reset_low + 24);
          while (axi_clk !== 1'b1) wait_cycles(1);
          core_reset_release();
          for (int p = 0; p < 8; p++) void'(send(p, reset_high + 1, 1));
          for (int p = 0; p < 8; p++)
            for (int c = reset_high + 17 + p; c < reset_high + 240; c += 16) void'(send(p, c, 2));
        end
        begin
          wait_until(reset_low + 8);
          reg_check(ADDRESS_DELINEATION);
        end
      join
      reg_check(ADDRESS_STATUS);
      reg_check(ADDRESS_QUEUE_LIMIT);

      // a table access held by the sweep cannot have been performed, so another core reset must fail it
      if (round == 1) begin
        axi_accepted = 1'b0;
        fork
          axi_read(table_address(6, 6), 0, data, response, answered);
          begin
            while (!axi_accepted) wait_cycles(1);
            wait_cycles(6);
            core_reset_assert();
          end
        join
        if (!answered || response !== SLVERR || data !== 32'h0)
          fail($sformatf("table read held by the sweep answered %b with %08h at a core reset", response, data));
        wait_until(reset_low + 10);
        core_reset_release();
        axi_accepted = 1'b0;
        fork
          axi_write(table_address(6, 6), 32'h0000_8765, 4'hF, 0, 0, response, answered);
          begin
            while (!axi_accepted) wait_cycles(1);
            wait_cycles(6);
            core_reset_assert();
          end
        join
        if (!answered || response !== SLVERR)
          fail($sformatf("table write held by the sweep answered %b at a core reset", response));
        wait_until(reset_low + 10);
        core_reset_release();
      end
      table_write(3, 63, 16'h8123);
      table_write(0, 0, 16'h8456);
      reg_check(table_address(7, 63));
      wait_sweep();
      for (int i = 0; i < 8; i++) reg_check(table_address(marks[i] / 64, marks[i] % 64));
      check_counters(1'b0);

      // the first DELTA + 1 cells after the reset are dropped outside SYNC
      random_table(8'hFF, 0, 6, 4);
      table_write(3, 63, 16'hFFFC);
      table_write(0, 0, 16'hFFFF);
      first = cycle_now + 8;
      for (int p = 0; p < 8; p++)
        for (int s = 0; s < 10; s++) void'(send(p, first + 16 * s + 3 * p, s % 6));
      drain(1500);
      check_counters(1'b0);
      reg_write(ADDRESS_DELINEATION, 32'h0000_0304);
    end
  endtask

  // core reset while every window is full, the ring holds bookings of future slots and the queues
  // hold cells, then a permutation that must run at full rate from its first slot
  task automatic run_reset_mid_traffic();
    int first;
    int shift;
    int queued;
    int offset [8];

    wait_sweep();
    for (int trial = 0; trial < 2; trial++) begin
      reg_write(ADDRESS_QUEUE_LIMIT, 32'h0000_2828);
      random_table(8'hFF, 0, 2, 8);
      first = acquire(8'hFF, 0, cycle_now + 8);
      first = random_traffic(8'hFF, first, 40, 100, 0, 2, 10);
      wait_until(first - 16 * 16 - 32 + $urandom_range(15, 0));
      queued = must_outstanding;
      if (queued < 64) fail($sformatf("only %0d cells wait in the queues when the core reset comes", queued));

      // a long reset, then a one-cycle reset
      core_reset_assert();
      if (trial == 0) begin
        cancel_plan(cycle_now + 1);
        for (int p = 0; p < 8; p++) void'(send(p, cycle_now + 2 + p, 0));
        wait_cycles(40);
        while (axi_clk !== 1'b1) wait_cycles(1);
        core_reset_release();
      end else begin
        wait_cycles(1);
        core_reset_release();
        cancel_plan(cycle_now + 1);
      end
      for (int p = 0; p < 8; p++)
        for (int c = reset_high + 12 + p; c < reset_high + 240; c += 16) void'(send(p, c, $urandom_range(1, 0)));
      if (verbose) $display("cycle %0d: core reset with %0d cells queued", reset_low, queued);
      wait_cycles(12);
      reg_check(ADDRESS_QUEUE_LIMIT);
      wait_sweep();

      // delineation comes back while the table is written, so the permutation starts right after
      shift = $urandom_range(7, 1);
      first = acquire(8'hFF, 1, cycle_now + 8);
      for (int p = 0; p < 8; p++) table_write(p, 1, make_entry(1'b1, 1'($urandom), 8'(1 << ((p + shift) % 8)), 6'($urandom)));
      if (first < cycle_now + 8) first = cycle_now + 8;
      for (int p = 0; p < 8; p++) offset[p] = $urandom_range(15, 0);
      for (int s = 0; s < 16; s++)
        for (int p = 0; p < 8; p++) void'(send_exact(p, first + 16 * s + offset[p], 1));

      // counts from before the reset would show here
      drain(1500);
      check_counters(1'b0);
    end
  endtask

  // AXI reset alone, in a table read, while cells flow
  task automatic run_axi_reset();
    int first;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;

    wait_sweep();
    reg_write(ADDRESS_QUEUE_LIMIT, 32'h0000_1818);
    reg_write(ADDRESS_DELINEATION, 32'h0000_0506);
    random_table(8'h7F, 0, 8, 4);
    table_write(5, 50, 16'hC3A5);
    table_write(7, 1, make_entry(1'b1, 1'b0, 8'h80, 6'h05));
    first = acquire(8'hFF, 1, cycle_now + 8);
    for (int s = 0; s < 5; s++) void'(send_bad(7, first + 16 * s, 1, 15));
    first = random_traffic(8'h7F, first, 60, 90, 0, 8, 0);

    for (int round = 0; round < 3; round++) begin
      wait_cycles(60);

      // reset in mid-access: a table read, a QUEUE_LIMIT write, a counter read
      axi_accepted = 1'b0;
      fork
        begin
          case (round)
            0: axi_read(table_address(5, 50), 0, data, response, answered);
            1: axi_write(ADDRESS_QUEUE_LIMIT, 32'h0000_2727, 4'hF, 0, 0, response, answered);
            default: axi_read(counter_address(7, DROP_HEC), 0, data, response, answered);
          endcase
        end
        begin
          while (!axi_accepted) wait_cycles(1);
          axi_reset_assert();
        end
      join
      repeat (5) axi_edge_point();
      axi_reset_release();

      // a counter read in the first cycle after the reset
      reg_check(counter_address(7, DROP_HEC));
      reg_read(ADDRESS_QUEUE_LIMIT, data);
      limit_now = data;
      limit_settled = 1'b1;
      reg_check(table_address(5, 50));
      reg_check(ADDRESS_DELINEATION);
    end

    // AXI reset while idle
    axi_reset_assert();
    repeat (4) axi_edge_point();
    axi_reset_release();
    reg_check(ADDRESS_ID);
    drain(3000);
    check_counters(1'b0);
    for (int p = 0; p < 7; p++) reg_check(table_address(p, 3));
  endtask

  // four inputs of one table group at full rate, aligned and staggered
  task automatic run_table_group();
    int first;
    int offsets [8];
    wait_sweep();
    for (int p = 0; p < 8; p++) begin
      table_write(p, 5, make_entry(1'b1, 1'b0, 8'(1 << ((p + 1) % 8)), 6'($urandom)));
      table_write(p, 6, make_entry(1'b1, 1'b1, 8'(1 << ((p + 5) % 8)), 6'($urandom)));
    end
    first = acquire(8'hFF, 5, cycle_now + 8);

    for (int segment = 0; segment < 6; segment++) begin
      for (int p = 0; p < 8; p++)
        case (segment)
          0: offsets[p] = 0;
          1: offsets[p] = p % 4;
          2: offsets[p] = 5 * (p % 4);
          3: offsets[p] = 3 - (p % 4);
          4: offsets[p] = $urandom_range(15, 0);
          default: offsets[p] = 0;
        endcase
      for (int s = 0; s < 24; s++)
        for (int p = 0; p < 8; p++)
          if (segment < 5 || (p % 4) == (s / 6) || s % 2 == 0)
            void'(send_exact(p, first + 16 * s + offsets[p], (segment % 2) ? 6 : 5));
      first += 16 * 24 + 32;
    end
    drain(1500);
    check_counters(1'b0);
  endtask

  // every input holds all 64 cell slots in class 0 while cells keep arriving, so each slot that is
  // freed is taken again at once and queued behind the window. consecutive cells alternate between
  // two bitmaps, so a queued cell whose stored bitmap follows a later lookup leaves on a wrong output.
  // two-output cells at one per slot load every output twice over, and the 272 slots hold each
  // queue full for more than 64 departures
  task automatic run_cell_slots();
    logic [7:0] hunting;
    int first;

    wait_sweep();
    reg_write(ADDRESS_QUEUE_LIMIT, 32'h0000_0040);
    for (int p = 0; p < 8; p++) begin
      table_write(p, 30, make_entry(1'b1, 1'b0, 8'(1 << p) | 8'(1 << ((p + 1) % 8)), 6'($urandom)));
      table_write(p, 31, make_entry(1'b1, 1'b0, 8'(1 << p) | 8'(1 << ((p + 2) % 8)), 6'($urandom)));
    end
    hunting = '0;
    for (int p = 0; p < 8; p++) hunting[p] = delin_state[p] != SYNC;
    first = cycle_now + 8;
    if (hunting != 0) first = acquire(hunting, 30, first);

    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 272; s++) void'(send(p, first + 16 * s + p, 30 + s % 2));
    drain(3000);
    reg_write(ADDRESS_QUEUE_LIMIT, QUEUE_LIMIT_RESET);
    check_counters(1'b0);
    for (int p = 0; p < 8; p++)
      if (count_low[p][DROP_FULL] < 64) fail($sformatf("port %0d dropped only %0d cells for a full queue", p, count_low[p][DROP_FULL]));
  endtask

  // multicast load that books far slots
  task automatic run_far_slot();
    int first;
    int offset;
    wait_sweep();
    for (int p = 0; p < 8; p++) begin
      table_write(p, 7, make_entry(1'b1, 1'b0, 8'hFF, 6'($urandom)));
      table_write(p, 8, make_entry(1'b1, 1'b1, 8'hFF, 6'($urandom)));
    end
    random_table(8'hFF, 10, 8, 6);
    first = acquire(8'hFF, 7, cycle_now + 8);

    // eight aligned broadcasts every eight slots
    for (int round = 0; round < 10; round++)
      for (int p = 0; p < 8; p++) void'(send(p, first + 128 * round, (round % 2) ? 8 : 7));
    first += 128 * 10;

    // four staggered broadcasts every four slots
    for (int round = 0; round < 12; round++)
      for (int p = 0; p < 8; p += 2) void'(send(p, first + 64 * round + 2 * p, 7));
    first += 64 * 12 + 16;

    // a full window and up to two cells more for a shared output, then one for a free output on a slot
    // boundary, which may wait outside the full window and move in before the next boundary, later cut short
    // at every word from 9 to 14
    for (int p = 0; p < 8; p++) begin
      table_write(p, 20, make_entry(1'b1, 1'b0, 8'(1 << (p % 2)), 6'($urandom)));
      table_write(p, 21, make_entry(1'b1, 1'b0, 8'(1 << (2 + p % 6)), 6'($urandom)));
    end
    while (phase_stale) wait_cycles(1);
    if (first < cycle_now + 8) first = cycle_now + 8;
    for (int burst = 0; burst < 14; burst++) begin
      offset = ((slot_phase - first) % 16 + 16) % 16;
      for (int p = 0; p < 8; p++) begin
        for (int j = 0; j < CHECKING_DEPTH + burst % 3; j++) void'(send(p, first + offset + 16 * j, 20));
        if (burst < 8) void'(send(p, first + offset + 16 * (CHECKING_DEPTH + burst % 3), 21));
        else void'(send_short(p, first + offset + 16 * (CHECKING_DEPTH + burst % 3), 21, 9 + (burst + p) % 6));
      end
      first += 16 * 22;
    end

    // random multicast near full output load, then a backlog of a few cells with truncations
    first = random_traffic(8'hFF, first, 60, 25, 10, 8, 0);
    first = random_traffic(8'hFF, first, 100, 40, 10, 4, 25);
    drain(3000);
    check_counters(1'b0);
  endtask

  // bypass held through scan shift, a core reset included
  task automatic scan_window(int length, int reset_at);
    scan_held_out = bypass_history[(cycle_now + 2) % 4];
    scan_held_west = bypass_history[(cycle_now + 3) % 4];
    scan_en = 1'b1;
    scan_from = cycle_now;
    scan_to = NEVER;
    for (int i = 0; i < length; i++) begin
      if (reset_at >= 0 && i == reset_at) core_reset_assert();
      if (reset_at >= 0 && i == reset_at + 1) core_reset_release();
      wait_cycles(1);
    end
    scan_en = 1'b0;
    scan_to = cycle_now;
    wait_cycles(24);
  endtask

  task automatic run_scan_hold();
    int first;

    wait_sweep();
    for (int p = 0; p < 8; p++) table_write(p, 3, make_entry(1'b1, 1'b0, 8'(1 << ((p + 3) % 8)), 6'($urandom)));
    first = acquire(8'hFF, 3, cycle_now + 8);
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 6; s++) void'(send_exact(p, first + 16 * s + p, 3));
    drain(800);
    check_counters(1'b0);

    // on a netlist scan_en shifts every other register, so nothing but bypass_out is judged
    // from the first window until a full core and AXI reset
    blackout = 1'b1;
    scan_window(40, -1);
    scan_window(64, 20);
    scan_window(12, 0);

    core_reset_assert();
    axi_reset_assert();
    repeat (4) axi_edge_point();
    axi_reset_release();
    while (axi_clk !== 1'b1) wait_cycles(1);
    core_reset_release();
    wait_cycles(12);
    for (int o = 0; o < 8; o++) egress_word[o] = -1;
    axi_busy = 0;
    axi_drop_due = 1'b0;
    blackout = 1'b0;

    // everything works again after the resets
    reg_check(ADDRESS_QUEUE_LIMIT);
    reg_check(ADDRESS_DELINEATION);
    reg_check(table_address(4, 3));
    wait_sweep();
    check_counters(1'b0);
    for (int p = 0; p < 8; p++) table_write(p, 3, make_entry(1'b1, 1'b1, 8'(1 << ((p + 5) % 8)), 6'($urandom)));
    first = acquire(8'hFF, 3, cycle_now + 8);
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 6; s++) void'(send_exact(p, first + 16 * s + p, 3));
    drain(800);
    check_counters(1'b0);
  endtask

  // single-cycle resets
  task automatic short_reset_traffic(int slots);
    int first;
    random_table(8'hFF, 0, 4, 3);
    first = acquire(8'hFF, 0, cycle_now + 8);
    void'(random_traffic(8'hFF, first, slots, 60, 0, 4, 0));
  endtask

  task automatic core_pulse_trial(int kind, bit between);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int handshake;
    int deadline;
    logic [11:0] address;
    string what;

    reg_write(ADDRESS_QUEUE_LIMIT, 32'h0000_1C1C);
    reg_write(counter_address(2, CELLS_IN), 32'h0);
    wait_cycles($urandom_range(120, 60));
    case (kind)
      0: address = ADDRESS_QUEUE_LIMIT;
      1: address = counter_address(2, CELLS_IN);
      default: address = table_address(1, 2);
    endcase
    what = $sformatf("read of %03h with a one-cycle core reset", address);
    if (kind == 1) what = $sformatf("write of %03h with a one-cycle core reset", address);
    if (between) what = {what, " between axi_clk edges"};
    else what = {what, " on an axi_clk edge"};

    // the clk edge that samples rst_n low is an axi_clk rising edge when axi_clk is low now
    axi_accepted = 1'b0;
    fork
      begin
        if (kind == 1) axi_write(address, $urandom, 4'hF, 0, 0, response, answered);
        else axi_read(address, 0, data, response, answered);
      end
      begin
        while (!axi_accepted) wait_cycles(1);
        handshake = axi_handshake;
        wait_cycles(1);
        while ((axi_clk === 1'b1) != between) wait_cycles(1);
        core_reset_assert();
        wait_cycles(1);
        core_reset_release();
        cancel_plan(cycle_now + 1);
      end
    join

    // the logic enters reset within 4 cycles, then the access gets the bound of a register access
    deadline = handshake + ((address >= 12'h800) ? 24 : 16);
    if (deadline < reset_low + 5 + 16) deadline = reset_low + 5 + 16;
    if (!answered)
      fail($sformatf("%s never answered", what));
    else if (axi_answer > deadline)
      fail($sformatf("%s answered in cycle %0d, past the bound of cycle %0d", what, axi_answer, deadline));
    else if (axi_answer >= reset_low + 7 && (response !== SLVERR || (kind != 1 && data !== 32'h0)))
      fail($sformatf("%s answered %b with %08h in cycle %0d, expected SLVERR and 0", what, response, data, axi_answer));
    else if (verbose)
      $display("cycle %0d: %s answered %b in cycle %0d (handshake %0d, reset %0d)", cycle_now, what, response, axi_answer,
               handshake, reset_low);

    // an access right after, then the sweep
    reg_check(ADDRESS_QUEUE_LIMIT);
    reg_check(table_address(1, 2));
    reg_check(ADDRESS_DELINEATION);
    wait_sweep();
    check_counters(1'b0);
  endtask

  // a read offered while rst_n is low for one cycle is refused or failed until the logic is out of reset
  task automatic core_pulse_offer(bit between);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    wait_cycles(30);
    while ((axi_clk === 1'b1) != between) wait_cycles(1);
    core_reset_assert();
    fork
      axi_read(ADDRESS_QUEUE_LIMIT, 0, data, response, answered);
      begin
        wait_cycles(1);
        core_reset_release();
      end
    join
    if (!answered || !((response === SLVERR && data === 32'h0) || (response === OKAY && data === QUEUE_LIMIT_RESET)))
      fail($sformatf("read offered at a one-cycle core reset answered %b with %08h", response, data));
    cancel_plan(cycle_now + 1);
    wait_sweep();
  endtask

  task automatic settle_table(int port, int vcn, logic [31:0] data);
    table_now[table_index(port, vcn)] = data[15:0];
    table_before[table_index(port, vcn)] = data[15:0];
    table_answer[table_index(port, vcn)] = cycle_now;
  endtask

  task automatic run_short_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    logic [15:0] entry;

    wait_sweep();
    reg_write(ADDRESS_DELINEATION, 32'h0000_0305);
    short_reset_traffic(40);

    // core reset in both phases, with a register read, a counter write and a table read waiting
    for (int trial = 0; trial < 6; trial++) begin
      core_pulse_trial(trial % 3, trial >= 3);
      short_reset_traffic(30);
    end
    core_pulse_offer(1'b0);
    core_pulse_offer(1'b1);
    short_reset_traffic(120);
    wait_cycles(200);

    // a held read response is dropped by a one-cycle AXI reset and never comes back
    fork
      axi_read(counter_address(5, CELLS_IN), 400, data, response, answered);
      begin
        wait_cycles(1);
        while (!(axi_busy == 2 && axi_busy_answered)) wait_cycles(1);
        wait_cycles(6);
        axi_reset_assert();
        axi_reset_release();
      end
    join
    wait_until(axi_reset_low + 16);
    s_axi_rready = 1'b1;
    reg_check(counter_address(5, CELLS_IN));

    // the same for a held write response
    fork
      axi_write(counter_address(6, DROP_HEC), 32'h0, 4'hF, 0, 400, response, answered);
      begin
        wait_cycles(1);
        while (!(axi_busy == 1 && axi_busy_answered)) wait_cycles(1);
        wait_cycles(4);
        axi_reset_assert();
        axi_reset_release();
      end
    join
    wait_until(axi_reset_low + 16);
    s_axi_bready = 1'b1;

    // writes accepted just before a one-cycle AXI reset may or may not take effect
    axi_accepted = 1'b0;
    fork
      axi_write(ADDRESS_QUEUE_LIMIT, 32'h0000_1919, 4'hF, 0, 0, response, answered);
      begin
        while (!axi_accepted) wait_cycles(1);
        wait_cycles(1);
        axi_reset_assert();
        axi_reset_release();
      end
    join
    reg_read(ADDRESS_QUEUE_LIMIT, data);
    limit_now = data;
    limit_before = data;
    limit_settled = 1'b1;

    entry = table_now[table_index(3, 1)];
    entry[13:0] = {8'($urandom_range(255, 1)), 6'($urandom)};
    axi_accepted = 1'b0;
    fork
      axi_write(table_address(3, 1), {16'h0, entry}, 4'hF, 0, 0, response, answered);
      begin
        while (!axi_accepted) wait_cycles(1);
        wait_cycles(3);
        axi_reset_assert();
        axi_reset_release();
      end
    join
    reg_read(table_address(3, 1), data);
    settle_table(3, 1, data);

    // idle, then an access in the first cycle after it
    axi_reset_assert();
    axi_reset_release();
    reg_check(counter_address(7, CELLS_OUT));
    drain(2000);
    check_counters(1'b0);
    for (int p = 0; p < 8; p++) reg_check(table_address(p, 2));
  endtask

  // a deframer stuck with valid and start at 1 and zero data gives one accepted start every 16 cycles,
  // each truncated by the next start, and 15 rejected starts between them
  function automatic int stuck_start(int port, int first, int slots);
    int id;
    for (int s = 0; s < slots; s++) begin
      id = new_cell(port, 0, 1'b0);
      cell_header[id] = 32'h0;
      put_cell(id, first + 16 * s, 1);
      for (int j = 1; j < 16; j++) put_word(port, first + 16 * s + j, 1'b1, 1'b1, 32'h0);
    end
    return first + 16 * slots;
  endfunction

  // a table write that keeps validity and class, so cells in flight may use either entry
  task automatic table_rewrite(int port, int vcn);
    logic [15:0] entry;
    entry = table_now[table_index(port, vcn)];
    table_write(port, vcn, make_entry(entry[15], entry[14], random_bitmap((port == 0) ? 8 : 1), 6'($urandom)));
  endtask

  task automatic stuck_axi_step();
    int port;
    case ($urandom_range(5, 0))
      0, 1: reg_check(table_address($urandom_range(7, 0), $urandom_range(63, 0)));
      2: table_write($urandom_range(7, 0), $urandom_range(63, 8), 16'($urandom));
      3: begin
        port = $urandom_range(7, 0);
        table_rewrite(port, (port == 0) ? 0 : $urandom_range(3, 0));
      end
      4: reg_check(counter_address(0, $urandom_range(COUNTERS - 1, 0)));
      default: reg_check(ADDRESS_QUEUE_LIMIT);
    endcase
  endtask

  task automatic run_stuck_start();
    int first;
    int stuck_next;
    int traffic_next;
    int cleared_at;
    bit saturated;

    wait_sweep();
    table_write(0, 0, make_entry(1'b1, 1'b0, 8'hFF, 6'h3F));
    for (int p = 1; p < 8; p++)
      for (int v = 0; v < 4; v++)
        table_write(p, v, make_entry(1'b1, 1'(v == 3), (v == 0) ? 8'(1 << p) : random_bitmap(1), 6'(8 * p + v)));

    // port 0 sticks while the others acquire delineation
    stuck_next = stuck_start(0, cycle_now + 8, 64);
    first = acquire(8'hFE, 0, cycle_now + 8);
    traffic_next = random_traffic(8'hFE, first, 56, 40, 0, 4, 0);

    // table accesses and counter reads run throughout, and DROP_TRUNCATED is cleared once and then
    // left to saturate at one count per cycle
    cleared_at = NEVER;
    saturated = 1'b0;
    while (!saturated || cycle_now < stuck_next + 64) begin
      if (!saturated && stuck_next - cycle_now < 1200) begin
        stuck_next = stuck_start(0, stuck_next, 64);
        traffic_next = random_traffic(8'hFE, traffic_next, 62, (stuck_next < 16000) ? 40 : 15, 0, 4, 0);
      end
      stuck_axi_step();
      if (cleared_at == NEVER && cycle_now > 3000) begin
        reg_write(counter_address(0, DROP_TRUNCATED), $urandom);
        reg_write(counter_address(0, DROP_UNSYNC), $urandom);
        cleared_at = cycle_now;
        reg_check(counter_address(0, DROP_TRUNCATED));
        reg_check(counter_address(0, DROP_UNSYNC));
      end
      if (cleared_at != NEVER && count_low[0][DROP_TRUNCATED] == 65535) saturated = 1'b1;
    end
    $display("stuck start: DROP_TRUNCATED of port 0 saturated by cycle %0d, longest register answer %0d cycles, longest table answer %0d cycles",
             cycle_now, answer_worst_register, answer_worst_table);
    if (answer_worst_table == 0) fail("no table access was timed while port 0 was stuck");
    drain(2000);
    check_counters(1'b0);

    // the counter counts again from 0 after a clear, and port 0 carries cells again
    reg_write(counter_address(0, DROP_TRUNCATED), 32'h0);
    reg_check(counter_address(0, DROP_TRUNCATED));
    first = stuck_start(0, cycle_now + 8, 50);
    for (int s = 0; s < 8; s++) void'(send_exact(0, first + 16 + 16 * s, 0));
    drain(1000);
    check_counters(1'b0);
    if (count_low[0][DROP_TRUNCATED] != 800 || count_low[0][CELLS_IN] != 8)
      fail($sformatf("port 0 after the clear: model counts %0d truncated and %0d in, expected 800 and 8",
                     count_low[0][DROP_TRUNCATED], count_low[0][CELLS_IN]));
    for (int id = 1; id <= cell_count; id++)
      if (cell_fate[id] == F_FULL) begin
        fail($sformatf("cell %0d of port %0d was dropped for a full queue at a load that never fills one", id, cell_port[id]));
        break;
      end
  endtask

  // cells cut short behind a backlog of their class, and alone
  function automatic void cut_cell(int port, int start, int vcn, bit early_start, int words);
    void'(send_short(port, start, vcn, words));
    if (early_start) void'(send_short(port, start + words, vcn, 16 - words));
  endfunction

  // a cut cell waits alone in its queue behind a full window. the input before it in ring order
  // keeps their shared output booked, so the window frees an entry only in the slot in which the
  // ring starts at this input, at its visit in phase p, and the cut cell moves up two cycles later.
  // each cancel is aimed at that cycle, and the triples move through the eight start stops
  task automatic backlog_cut_alone(int traffic_class, int parity);
    int first;
    int boundary;
    int words;
    int start;
    bit saturator;

    for (int q = 0; q < 8; q++) begin
      saturator = q % 2 == parity;
      table_write(q, 8, make_entry(1'b1, 1'(traffic_class), 8'(1 << (saturator ? q : (q + 7) % 8)), 6'($urandom)));
      table_write(q, 9, make_entry(1'b1, 1'(traffic_class), 8'(1 << q), 6'($urandom)));
    end
    first = cycle_now + 32 - ((cycle_now - slot_phase) % 16 + 16) % 16;
    for (int q = 0; q < 8; q++) begin
      if (q % 2 != parity) continue;
      for (int s = 0; s < 19 * 8 + 6; s++) void'(send(q, first + 16 * s + q, 8));
    end
    for (int k = 0; k < 8; k++) begin
      boundary = first + 16 * (6 + 19 * k);
      for (int p = 0; p < 8; p++) begin
        if (p % 2 == parity) continue;
        words = 7 + (3 * k + p) % 8;
        start = boundary + p - words;
        void'(send(p, start - 32, 8));
        void'(send(p, start - 16, 8));
        cut_cell(p, start, 9, 1'((k + p) % 2), words);
      end
    end
    drain(2000);
  endtask

  task automatic run_backlog_cut();
    int first;
    int hot;
    int offset;
    int free_output;
    int taken [8];
    int full;
    int shift;

    wait_sweep();
    reg_write(ADDRESS_QUEUE_LIMIT, 32'h0000_100E);
    for (int p = 0; p < 8; p++) begin
      hot = (p < 4) ? 0 : 4;
      free_output = hot + 1 + (p % 4) % 3;
      table_write(p, 1, make_entry(1'b1, 1'b0, 8'(1 << hot), 6'($urandom)));
      table_write(p, 2, make_entry(1'b1, 1'b0, 8'(1 << hot), 6'($urandom)));
      table_write(p, 3, make_entry(1'b1, 1'b0, 8'(1 << hot) | 8'(1 << (hot + 2)), 6'($urandom)));
      table_write(p, 4, make_entry(1'b1, 1'b1, 8'(1 << free_output), 6'($urandom)));
      table_write(p, 5, make_entry(1'b1, 1'b0, 8'(1 << free_output), 6'($urandom)));
    end
    first = acquire(8'hFF, 1, cycle_now + 8);

    // four inputs send class 0 cells to one output at one cell per slot, so each input holds a
    // full window with more cells behind it when cells 9, 11, 13 and 15 are cut at word 7 to 14.
    // lone cells are then cut the same way once the queues are empty
    for (int round = 0; round < 14; round++) begin
      for (int p = 0; p < 8; p++) begin
        offset = (5 * p + 3 * round) % 16;
        for (int s = 0; s < 16; s++) begin
          if (s == 4) void'(send(p, first + 16 * s + offset, 4));
          else if (s % 2 == 1 && s >= 9) cut_cell(p, first + 16 * s + offset, (s == 13) ? 3 : 2, 1'((s + round + p) % 2),
                                                   7 + (round + p + s) % 8);
          else void'(send(p, first + 16 * s + offset, 1));
        end
        cut_cell(p, first + 16 * 50 + offset, 5, 1'((round + p) % 2), 7 + (round + 3 * p) % 8);
        void'(send(p, first + 16 * 51 + offset, 5));
        cut_cell(p, first + 16 * 52 + offset, 2, 1'((round + p + 1) % 2), 7 + (round + 3 * p + 4) % 8);
        void'(send(p, first + 16 * 53 + offset, 1));
      end
      first += 16 * 55;
    end
    drain(3000);
    check_counters(1'b0);

    // neighbouring inputs share an output and the ring serves the lower one first, so the upper
    // one holds the backlog while the pair alternates real and cut cells. every 32 slots both send a
    // real cell, and slots booked by cut cells of the lower input go out idle, so the backlog grows
    // through every depth of the window up to the class limit of 32, where cells may be dropped.
    // the cut length and phase move each cancel through the claim period, in both classes
    reg_write(ADDRESS_QUEUE_LIMIT, QUEUE_LIMIT_RESET);
    for (int pass = 0; pass < 4; pass++) begin
      shift = pass % 2;
      for (int p = 0; p < 8; p++)
        table_write(p, 7, make_entry(1'b1, 1'(pass / 2), 8'(1 << ((p + 8 - shift) % 8 & 6)), 6'($urandom)));
      first = cycle_now + 8;
      for (int p = 0; p < 8; p++)
        for (int s = 0; s < 164; s++)
          if (s >= 4 && (s - 4) % 32 != 0 && (s + p + shift) % 2 == 1)
            cut_cell(p, first + 16 * s + 8 * (s / 16) + p % 2, 7, 1'((s / 16) % 2), 7 + (s / 2) % 8);
          else void'(send(p, first + 16 * s + 8 * (s / 16) + p % 2, 7));
      drain(2000);
    end
    check_counters(1'b0);

    backlog_cut_alone(0, 0);
    backlog_cut_alone(1, 1);
    check_counters(1'b0);

    // pairs of inputs fill their queues to 64 cells, so a cell slot lost to a cut would drop a cell
    // that the bench vouches for
    reg_write(ADDRESS_QUEUE_LIMIT, 32'h0000_4040);
    for (int p = 0; p < 8; p++) table_write(p, 6, make_entry(1'b1, 1'b0, 8'(1 << (p & 6)), 6'($urandom)));
    first = cycle_now + 8;
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 136; s++) void'(send(p, first + 16 * s + p, 6));
    drain(6000);
    check_counters(1'b0);

    for (int p = 0; p < 8; p++) taken[p] = 0;
    full = 0;
    for (int id = 1; id <= cell_count; id++) begin
      if (cell_fate[id] == F_TAKEN || cell_fate[id] == F_TRUNCATED) taken[cell_port[id]]++;
      if (cell_fate[id] == F_FULL && cell_header[id][17:12] < 6'd6) begin
        if (full == 0) $display("first cell dropped for a full queue: %0d, port %0d, VCN %0d, arrival %0d", id,
                                cell_port[id], cell_header[id][17:12], cell_arrival[id]);
        full++;
      end
    end
    $display("backlog cut: cells taken or cut per input %0d %0d %0d %0d %0d %0d %0d %0d", taken[0], taken[1], taken[2],
             taken[3], taken[4], taken[5], taken[6], taken[7]);
    if (full != 0) fail($sformatf("%0d cells were dropped for a full queue before the shared outputs", full));
  endtask

  // contention: adjacent inputs send one class to one output, and each input must get the output
  // at least once in every eight slots once its oldest waiting cell is eight slots old
  localparam int WAIT_SLOTS = 8;
  localparam int WATCHED_MAX = 64;

  logic [7:0] watched_inputs [8] = '{default: '0};
  bit watched_start [8];
  int watched_due_slots [8];
  int watched_cells [8][WATCHED_MAX];
  int watched_count [8];
  int watched_next [8];
  int watched_since [8];
  int watched_gap [8];
  int watched_gap_worst [8];
  int watched_got [8];
  int watched_wait_sum [8];
  int watched_wait_worst [8];

  function automatic void watch_reset(int o, logic [7:0] inputs);
    watched_inputs[o] = inputs;
    watched_start[o] = 1'b0;
    watched_due_slots[o] = 0;
    for (int p = 0; p < 8; p++) begin
      if (!inputs[p]) continue;
      watched_count[p] = 0;
      watched_next[p] = 0;
      watched_since[p] = NEVER;
      watched_gap[p] = 0;
      watched_gap_worst[p] = 0;
      watched_got[p] = 0;
      watched_wait_sum[p] = 0;
      watched_wait_worst[p] = 0;
    end
  endfunction

  function automatic int watched_head(int p);
    if (watched_next[p] >= watched_count[p]) return 0;
    return watched_cells[p][watched_next[p]];
  endfunction

  // a cell has arrived complete 14 cycles after its first word, and its first claimable slot is the
  // one it takes with no contention
  function automatic bit arrived_complete(int id, int t);
    return id != 0 && cell_arrival[id] >= 0 && cell_arrival[id] + 14 <= t;
  endfunction

  function automatic bit past_first_slot(int id, int t);
    return id != 0 && cell_arrival[id] >= 0 && first_boundary(cell_arrival[id]) + 7 <= t;
  endfunction

  // slot t of output o, judged from word 1 of the cell that starts in it
  function automatic void judge_slot(int o, int t, bit started, logic [31:0] word);
    int id;
    int carried;
    int head;
    int wait_cycles_now;
    bit all_due;
    carried = -1;
    all_due = 1'b1;
    if (started) begin
      id = int'(word[23:0]);
      if (id < 1 || id > cell_count || !watched_inputs[o][cell_port[id]]) begin
        fail($sformatf("output %0d carries cell %0d in slot %0d, which no contending input sent", o, id, t));
      end else if (watched_head(cell_port[id]) != id) begin
        fail($sformatf("output %0d carries cell %0d of input %0d in slot %0d, expected cell %0d next", o, id,
                       cell_port[id], t, watched_head(cell_port[id])));
      end else begin
        carried = cell_port[id];
      end
    end

    for (int p = 0; p < 8; p++) begin
      if (!watched_inputs[o][p]) continue;
      head = watched_head(p);
      if (!past_first_slot(head, t)) all_due = 1'b0;
      else if (!started)
        fail($sformatf("output %0d idle in slot %0d while cell %0d of input %0d waits past its first slot", o, t, head, p));

      if (!arrived_complete(head, t)) begin
        watched_since[p] = NEVER;
        watched_gap[p] = 0;
      end else if (watched_since[p] == NEVER) begin
        watched_since[p] = cell_arrival[head] + 14;
      end

      if (p == carried) begin
        wait_cycles_now = t - (cell_arrival[head] + 14);
        watched_wait_sum[p] += wait_cycles_now;
        if (wait_cycles_now > watched_wait_worst[p]) watched_wait_worst[p] = wait_cycles_now;
        watched_gap[p] = 0;
        watched_next[p]++;
        if (!arrived_complete(watched_head(p), t)) watched_since[p] = NEVER;
      end else if (watched_since[p] != NEVER && t >= watched_since[p] + WAIT_SLOTS * SLOT_CYCLES) begin
        watched_gap[p]++;
        if (watched_gap[p] > watched_gap_worst[p]) watched_gap_worst[p] = watched_gap[p];
        if (watched_gap[p] == WAIT_SLOTS)
          fail($sformatf("output %0d carried no cell of input %0d in the %0d slots up to slot %0d, while its cells wait since cycle %0d",
                         o, p, WAIT_SLOTS, t, watched_since[p]));
      end
    end

    if (all_due) begin
      watched_due_slots[o]++;
      if (carried >= 0) watched_got[carried]++;
    end
  endfunction

  always @(negedge clk) begin
    if (slot_phase >= 0)
      for (int o = 0; o < 8; o++) begin
        if (watched_inputs[o] == 0) continue;
        if (((cycle_now - 8 - slot_phase) % 16 + 16) % 16 == 0)
          judge_slot(o, cycle_now - 1, watched_start[o], egress_data[32*o +: 32]);
        watched_start[o] = egress_valid[o] === 1'b1 && egress_start[o] === 1'b1;
      end
  end

  function automatic void watch_report(int round, int traffic_class, int o);
    int due;
    due = watched_due_slots[o];
    for (int p = 0; p < 8; p++) begin
      if (!watched_inputs[o][p]) continue;
      if (watched_next[p] != watched_count[p])
        fail($sformatf("input %0d delivered %0d of its %0d cells to output %0d", p, watched_next[p], watched_count[p], o));
      for (int i = 0; i < watched_count[p]; i++)
        if (cell_fate[watched_cells[p][i]] != F_TAKEN)
          fail($sformatf("cell %0d of input %0d was not taken into the queue (fate %0d)", watched_cells[p][i], p,
                         cell_fate[watched_cells[p][i]]));
      $display("contention round %0d class %0d output %0d input %0d: share %0d of %0d slots (%0.3f), wait mean %0.1f longest %0.1f slots, longest gap %0d slots",
               round, traffic_class, o, p, watched_got[p], due, (due == 0) ? 0.0 : real'(watched_got[p]) / real'(due),
               real'(watched_wait_sum[p]) / real'(16 * ((watched_count[p] == 0) ? 1 : watched_count[p])),
               real'(watched_wait_worst[p]) / 16.0, watched_gap_worst[p]);
    end
    if (due < 4 * WAIT_SLOTS) fail($sformatf("output %0d saw only %0d slots in which every contending input waited", o, due));
    watched_inputs[o] = '0;
  endfunction

  function automatic logic [7:0] adjacent_inputs(int first, int size);
    logic [7:0] inputs;
    inputs = '0;
    for (int i = 0; i < size; i++) inputs[(first + i) % 8] = 1'b1;
    return inputs;
  endfunction

  // two groups of adjacent inputs, each on its own output, with the other inputs sending the
  // other class to free outputs at exact latency
  task automatic contention_round(int round, int traffic_class, int size, int first_a, int output_a, int first_b,
                                  int output_b, int cells);
    logic [7:0] inputs_a;
    logic [7:0] inputs_b;
    logic [7:0] taken_outputs;
    int target [8];
    int free_output;
    int vcn;
    int first;
    int id;

    inputs_a = adjacent_inputs(first_a, size);
    inputs_b = adjacent_inputs(first_b, size);
    taken_outputs = 8'(1 << output_a) | 8'(1 << output_b);
    vcn = 40 + round;
    for (int p = 0; p < 8; p++) begin
      if (inputs_a[p]) target[p] = output_a;
      else if (inputs_b[p]) target[p] = output_b;
      else begin
        free_output = (p + 1) % 8;
        while (taken_outputs[free_output]) free_output = (free_output + 1) % 8;
        taken_outputs[free_output] = 1'b1;
        target[p] = free_output;
      end
      table_write(p, vcn, make_entry(1'b1, 1'(traffic_class ^ int'(!(inputs_a[p] || inputs_b[p]))), 8'(1 << target[p]),
                                     6'($urandom)));
    end
    watch_reset(output_a, inputs_a);
    watch_reset(output_b, inputs_b);

    first = cycle_now + 8;
    for (int s = 0; s < cells; s++)
      for (int p = 0; p < 8; p++) begin
        if ((inputs_a[p] || inputs_b[p]) && watched_count[p] < WATCHED_MAX) begin
          id = send(p, first + 16 * s + (5 * p + 7 * round) % 16, vcn);
          watched_cells[p][watched_count[p]] = id;
          watched_count[p]++;
        end else if (inputs_a[p] || inputs_b[p]) begin
          fail($sformatf("bench watches more than %0d cells of input %0d", WATCHED_MAX, p));
        end else begin
          void'(send_exact(p, first + 16 * s + (5 * p + 7 * round) % 16, vcn));
        end
      end
    drain(3000);
    watch_report(round, traffic_class, output_a);
    watch_report(round, traffic_class, output_b);
  endtask

  int rotation_votes [8] = '{default: 0};

  function automatic int slot_index(int k);
    return (k - slot_phase) / SLOT_CYCLES;
  endfunction

  // two inputs keep an output busy, and each other input sends one cell for it and then a cell
  // every other slot for a free output of its own. the later cells are among the two oldest of
  // their class, so each leaves at 7 + d unless the blocked cell of its input takes that slot.
  // from round 4 on, the inputs alternate classes and the later cells arrive in the first two
  // cycles of a slot, so they enter the second window entry with the nearest slot still closed to
  // them while their input has a visit left in that slot. the two rounds of one class start the
  // later cells in slots of opposite parity, but how many of them meet the blocked cell depends on
  // where the round falls in the rotation of the start stop
  task automatic blocked_head_round(int round);
    int busy_output;
    int first;
    int offset;
    bit traffic_class;
    int blocked [8];

    busy_output = (round < 4) ? 2 * round : 2 * (round - 4) + 1;
    for (int p = 0; p < 8; p++) begin
      traffic_class = (round < 4) ? 1'b0 : 1'((p + round) % 2);
      table_write(p, 45, make_entry(1'b1, traffic_class, 8'(1 << busy_output), 6'($urandom)));
      table_write(p, 46, make_entry(1'b1, traffic_class, 8'(1 << p), 6'($urandom)));
    end
    first = cycle_now + 8;
    if (round >= 4) first = cycle_now + 32 - ((cycle_now - slot_phase) % 16 + 16) % 16;
    for (int p = 0; p < 8; p++) begin
      offset = (round < 4) ? (5 * p + 7 * round) % 16 : round % 2;
      blocked[p] = 0;
      if (p / 2 == round % 4) begin
        for (int s = 0; s < 10; s++) void'(send(p, first + 16 * s + offset, 45));
      end else begin
        blocked[p] = send(p, first + offset, 45);
        for (int s = (round < 4) ? 1 : 1 + (round / 2) % 2; s < 16; s += 2)
          void'(send_yielding(p, first + 16 * s + offset, 46));
      end
    end
    drain(1500);

    // the slot in which each blocked cell left gives the turn of the start stop
    if (round >= 4)
      for (int p = 0; p < 8; p++)
        if (blocked[p] != 0 && cell_began.exists(blocked[p]))
          rotation_votes[((slot_index(cell_began[blocked[p]] - 7) - p) % 8 + 8) % 8]++;
  endtask

  // the blocked cells arrive one slot apart in ring order from the input after the busy pair, each two
  // slots after the slot whose booking the start stop at its input made, so each waits six slots for
  // its next turn and none is reached from a start stop before its own. its later cells in those six
  // slots are then the second cell of the window, and the two parities of a pair of rounds give their
  // nearest slot all four positions of the token
  task automatic aligned_blocked_round(int round, int vcn, bit traffic_class, int busy_input, int busy_output, int shift,
                                       int parity);
    int rotation;
    int first;
    int start;
    int port;
    int offset;

    rotation = 0;
    for (int r = 1; r < 8; r++)
      if (rotation_votes[r] > rotation_votes[rotation]) rotation = r;
    $display("contention round %0d: start stop turn %0d from the blocked cells of rounds 4 to 7 (%0d of %0d)", round, rotation,
             rotation_votes[rotation], rotation_votes.sum());
    if (parity == 0)
      for (int p = 0; p < 8; p++) begin
        table_write(p, vcn, make_entry(1'b1, traffic_class, 8'(1 << busy_output), 6'($urandom)));
        table_write(p, vcn + 1, make_entry(1'b1, traffic_class, 8'(1 << ((p + shift) % 8)), 6'($urandom)));
      end
    first = cycle_now + 7 * SLOT_CYCLES - ((cycle_now - slot_phase) % 16 + 16) % 16;
    first += SLOT_CYCLES * (((rotation + busy_input - slot_index(first)) % 8 + 8) % 8);
    offset = round % 2;

    // the busy pair books the output ahead of the blocked cells
    for (int s = 0; s < 10; s++)
      for (int p = busy_input; p < busy_input + 2; p++) void'(send(p % 8, first + 16 * (s - 5) + offset, vcn));
    for (int i = 0; i < 6; i++) begin
      port = (busy_input + 2 + i) % 8;
      start = first + 16 * i + offset;
      void'(send(port, start, vcn));
      for (int s = 1 + parity; s < 6; s += 2) void'(send_yielding(port, start + 16 * s, vcn + 1));
    end
    drain(1500);
  endtask

  task automatic run_contention();
    logic [7:0] hunting;
    int first;

    wait_sweep();
    for (int o = 0; o < 8; o++) watched_inputs[o] = '0;
    reg_write(ADDRESS_QUEUE_LIMIT, 32'h0000_4040);

    // delineation and the slot grid, when no earlier run has set them
    hunting = '0;
    for (int p = 0; p < 8; p++) hunting[p] = delin_state[p] != SYNC;
    if (hunting != 0) begin
      first = acquire(hunting, 39, cycle_now + 8);
      wait_until(first);
    end
    if (phase_stale) begin
      table_write(0, 39, make_entry(1'b1, 1'b0, 8'h01, 6'($urandom)));
      void'(send(0, cycle_now + 8, 39));
      drain(500);
    end

    // pairs, then fours, in class 0 and then in class 1
    contention_round(1, 0, 2, 7, 2, 3, 6, 40);
    contention_round(2, 0, 4, 0, 0, 4, 5, 32);
    contention_round(3, 1, 2, 0, 4, 5, 1, 40);
    contention_round(4, 1, 4, 6, 3, 2, 7, 32);
    for (int o = 0; o < 8; o++) watched_inputs[o] = '0;
    for (int round = 0; round < 8; round++) blocked_head_round(round);

    // later cells one output down in class 0, and on their own output in class 1
    aligned_blocked_round(8, 47, 1'b0, 0, 0, 7, 0);
    aligned_blocked_round(9, 47, 1'b0, 0, 0, 7, 1);
    aligned_blocked_round(10, 49, 1'b1, 2, 3, 0, 0);
    aligned_blocked_round(11, 49, 1'b1, 2, 3, 0, 1);
    check_counters(1'b0);
  endtask

  function automatic void report_summary();
    int fates [12];
    int copies;
    for (int f = 0; f < 12; f++) fates[f] = 0;
    for (int id = 1; id <= cell_count; id++) fates[cell_fate[id]]++;
    copies = 0;
    for (int o = 0; o < 8; o++) copies += copies_done[o];
    $display("summary: %0d cells, %0d copies out, %0d accesses, %0d exact latencies", cell_count, copies, access_done, latency_checked);
    $display("summary: taken %0d, full %0d, hec %0d, unsync %0d, table %0d, truncated %0d, rejected %0d, ignored %0d, void %0d",
             fates[F_TAKEN], fates[F_FULL], fates[F_HEC], fates[F_UNSYNC], fates[F_TABLE], fates[F_TRUNCATED],
             fates[F_REJECTED], fates[F_IGNORED], fates[F_VOID]);
  endfunction

  initial begin
    int seed;
    string follow_name;
    void'($value$plusargs("test=%s", test_name));

    // sign-off allows twelve runs, so a run may name a second test after a plus sign, which follows the
    // first in the same simulation
    follow_name = "";
    for (int i = 0; i < test_name.len(); i++)
      if (test_name.getc(i) == "+") begin
        follow_name = test_name.substr(i + 1, test_name.len() - 1);
        test_name = test_name.substr(0, i - 1);
        break;
      end

    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (header_check(24'h5A42B7) != 8'hDE || egress_header(32'h5A42B7DE, 6'h15) != 32'h5A41574F)
      fail("header check arithmetic disagrees with the specification's examples");
    for (int p = 0; p < 8; p++) ingress_reset_port(p);
    power_on();
    case (test_name)
      "workload": begin
        watchdog_cycles = 40000;
        run_workload();
      end
      "latency": run_latency();
      "errors": run_errors();
      "axi": run_axi();
      "counter_clear": run_counter_clear();
      "counter_bits": begin
        watchdog_cycles = 1200000;
        run_counter_bits();
      end
      "core_reset": run_core_reset();
      "reset_mid_traffic": run_reset_mid_traffic();
      "axi_reset": run_axi_reset();
      "table_group": run_table_group();
      "far_slot": run_far_slot();
      "stuck_start": begin
        watchdog_cycles = 100000;
        run_stuck_start();
      end
      "backlog_cut": run_backlog_cut();
      "scan_hold": run_scan_hold();
      "short_reset": run_short_reset();
      "contention": run_contention();
      "cell_slots": run_cell_slots();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (follow_name != "") begin
      test_name = follow_name;
      watchdog_cycles = cycle_now + 60000;
      case (test_name)
        "counter_clear": run_counter_clear();
        "reset_mid_traffic": run_reset_mid_traffic();
        "contention": run_contention();
        "cell_slots": run_cell_slots();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    wait_cycles(4);
    if (plan_word.num() != 0 || plan_cell.num() != 0) fail("planned ingress words were left unsent");
    report_summary();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s found %0d errors", test_name, error_count);
    $finish;
  end

endmodule
