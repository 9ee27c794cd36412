module csr import merestone_pkg::*; (
  input  logic clk,
  input  logic reset_n,
  input  logic axi_reset_n,
  input  logic scan_en,

  input  logic access_request,
  input  logic access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  input  logic access_strobe_full,
  output logic access_response,
  output logic [1:0] access_response_code,
  output logic [31:0] access_read_data,
  output logic access_busy,
  output logic core_ready,

  output logic [CLASSES-1:0][6:0] class_limit,
  output logic [3:0] alpha,
  output logic [3:0] delta,

  output logic [1:0] table_request,
  output logic table_write,
  output logic [TABLE_ADDRESS_BITS-1:0] table_index,
  output logic [TABLE_ENTRY_BITS-1:0] table_write_data,
  input  logic [1:0] table_grant,
  input  logic [1:0] table_read_valid,
  input  logic [1:0][TABLE_ENTRY_BITS-1:0] table_read_data,

  input  logic [1:0] sweep_done,
  input  logic [PORTS-1:0] in_sync,
  input  logic [PORTS-1:0] cell_counted_event,
  input  cell_outcome_t [PORTS-1:0] cell_outcome_event,
  input  logic [PORTS-1:0] start_rejected_event,
  input  logic [PORTS-1:0] cell_sent_event
);

  localparam int KINDS = 7;
  localparam int CELLS_OUT_KIND = 6;

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    WAIT = 3'd1,
    TABLE = 3'd2,
    TABLE_READ = 3'd3,
    DONE = 3'd4
  } access_state_t;

  // address decode
  logic aligned;
  logic strobe_good;
  logic is_register;
  logic is_counter;
  logic is_cells_out;
  logic is_table;
  logic [2:0] counter_port;
  logic [2:0] counter_kind;

  assign aligned = access_address[1:0] == 2'd0;
  assign strobe_good = !access_write | access_strobe_full;
  assign is_register = access_address[11:4] == 8'h00;
  assign is_counter = (access_address[11:8] == 4'h1) & (access_address[4:2] < 3'd6);
  assign is_cells_out = access_address[11:5] == 7'h10;
  assign is_table = access_address[11];
  assign counter_port = is_cells_out ? access_address[4:2] : access_address[7:5];
  assign counter_kind = is_cells_out ? 3'(CELLS_OUT_KIND) : access_address[4:2];

  // access sequence
  // every access waits ten cycles before it acts, so that a counter clear comes after
  // the events of every cell that ended before the write was accepted
  access_state_t state;
  logic [3:0] countdown;
  logic start;
  logic execute;
  logic clear_now;
  logic [31:0] register_data;
  logic [15:0] counter_data;
  logic [PORTS-1:0][KINDS-1:0][15:0] counter;

  assign start = (state == IDLE) & access_request & core_ready;
  assign execute = (state == WAIT) & (countdown == 4'd0);
  assign clear_now = execute & access_write & (access_response_code == RESPONSE_OKAY) & (is_counter | is_cells_out);
  assign access_busy = state != IDLE;

  always_comb begin
    counter_data = counter[counter_port][0];
    for (int k = 1; k < KINDS; k++) begin
      if (counter_kind == 3'(k)) begin
        counter_data = counter[counter_port][k];
      end
    end
  end

  always_comb begin
    case (access_address[3:2])
      2'd0: register_data = 32'h4D580001;
      2'd1: register_data = {17'd0, class_limit[1], 1'b0, class_limit[0]};
      2'd2: register_data = {20'd0, delta, 4'd0, alpha};
      default: register_data = {16'd0, in_sync, 7'd0, &sweep_done};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !axi_reset_n) begin
      state <= IDLE;
      countdown <= 4'd0;
      access_response <= 1'b0;
      access_response_code <= RESPONSE_OKAY;
      access_read_data <= '0;
      table_request <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            countdown <= 4'd9;
            access_read_data <= '0;
            if (!aligned || !strobe_good) begin
              access_response_code <= RESPONSE_SLVERR;
            end else if (!(is_register || is_counter || is_cells_out || is_table)) begin
              access_response_code <= RESPONSE_DECERR;
            end else begin
              access_response_code <= RESPONSE_OKAY;
            end
          end
        end
        WAIT: begin
          if (countdown != 4'd0) begin
            countdown <= countdown - 4'd1;
          end else if (access_response_code == RESPONSE_OKAY && is_table) begin
            state <= TABLE;
            table_request[access_address[10]] <= 1'b1;
          end else begin
            state <= DONE;
            access_response <= 1'b1;
            if (access_response_code == RESPONSE_OKAY && !access_write) begin
              if (is_register) begin
                access_read_data <= register_data;
              end else begin
                access_read_data <= {16'd0, counter_data};
              end
            end
          end
        end
        TABLE: begin
          if (|(table_grant & table_request)) begin
            table_request <= 2'd0;
            if (access_write) begin
              state <= DONE;
              access_response <= 1'b1;
            end else begin
              state <= TABLE_READ;
            end
          end
        end
        TABLE_READ: begin
          if (table_read_valid[access_address[10]]) begin
            state <= DONE;
            access_response <= 1'b1;
            access_read_data <= {16'd0, table_read_data[access_address[10]]};
          end
        end
        default: begin
          if (!access_request) begin
            state <= IDLE;
            access_response <= 1'b0;
          end
        end
      endcase
    end
  end

  // table access fields are registered here, away from the axi side
  always_ff @(posedge clk) begin
    if (execute) begin
      table_write <= access_write;
      table_index <= access_address[9:2];
      table_write_data <= access_write_data[TABLE_ENTRY_BITS-1:0];
    end
  end

  // the reset pipeline output tells the axi side, one cycle ahead of the state here. It is
  // held low one cycle longer, so that a one-cycle reset still meets an axi_clk edge
  logic reset_n_last;

  always_ff @(posedge clk) begin
    reset_n_last <= reset_n;
  end

  assign core_ready = reset_n & reset_n_last;

  // configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      class_limit[0] <= 7'h20;
      class_limit[1] <= 7'h20;
      alpha <= 4'd7;
      delta <= 4'd6;
    end else if (execute && access_write && access_response_code == RESPONSE_OKAY && is_register) begin
      if (access_address[3:2] == 2'd1) begin
        class_limit[0] <= access_write_data[6:0];
        class_limit[1] <= access_write_data[14:8];
      end
      if (access_address[3:2] == 2'd2) begin
        alpha <= access_write_data[3:0];
        delta <= access_write_data[11:8];
      end
    end
  end

  // counter events are registered here, since they come from both edges of the die
  logic [PORTS-1:0] cell_counted;
  cell_outcome_t [PORTS-1:0] cell_outcome;
  logic [PORTS-1:0] start_rejected;
  logic [PORTS-1:0] cell_sent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_counted <= '0;
      cell_outcome <= '{default: OUTCOME_CELLS_IN};
      start_rejected <= '0;
      cell_sent <= '0;
    end else begin
      cell_counted <= cell_counted_event;
      cell_outcome <= cell_outcome_event;
      start_rejected <= start_rejected_event;
      cell_sent <= cell_sent_event;
    end
  end

  // counters
  // every counter has its own clock gate, which stays closed once the counter is full.
  // the five cell outcomes of a port never count in the same cycle, so they share one adder.
  // a clear touches only the addressed counter: an outcome of another counter of the port
  // in the same cycle still takes the adder's sum
  for (genvar n = 0; n < PORTS; n++) begin : g_port
    logic [15:0] selected;
    logic [15:0] cell_next;
    logic port_clear;
    logic [15:0] truncated_count;
    logic [16:0] truncated_sum;
    logic [1:0] truncated_increment;
    logic truncated_clear;
    logic truncated_clock;
    logic [15:0] sent_count;
    logic sent_clear;
    logic sent_clock;

    assign port_clear = clear_now & (counter_port == 3'(n)) & (counter_kind < 3'(OUTCOME_DROP_TRUNCATED));

    always_comb begin
      case (cell_outcome[n])
        OUTCOME_CELLS_IN: selected = counter[n][0];
        OUTCOME_DROP_HEC: selected = counter[n][1];
        OUTCOME_DROP_UNSYNC: selected = counter[n][2];
        OUTCOME_DROP_TABLE: selected = counter[n][3];
        default: selected = counter[n][4];
      endcase
    end

    assign cell_next = selected + 16'd1;

    for (genvar k = 0; k < OUTCOME_DROP_TRUNCATED; k++) begin : g_outcome
      logic clear;
      logic enable;
      logic counter_clock;
      logic [15:0] count;

      assign clear = port_clear & (counter_kind == 3'(k));
      assign enable = !reset_n | clear | (cell_counted[n] & (cell_outcome[n] == cell_outcome_t'(k)) & !(&selected));

      clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .scan_en(scan_en),
        .gated_clk(counter_clock)
      );

      always_ff @(posedge counter_clock) begin
        if (!reset_n || clear) begin
          count <= 16'd0;
        end else begin
          count <= cell_next;
        end
      end

      assign counter[n][k] = count;
    end

    // truncated cells and rejected starts can count twice in one cycle
    assign truncated_increment = 2'(cell_counted[n] && cell_outcome[n] == OUTCOME_DROP_TRUNCATED) + 2'(start_rejected[n]);
    assign truncated_clear = clear_now & (counter_port == 3'(n)) & (counter_kind == 3'(OUTCOME_DROP_TRUNCATED));
    assign truncated_sum = {1'b0, truncated_count} + {15'd0, truncated_increment};

    clock_gate u_truncated_gate (
      .clk(clk),
      .enable(!reset_n | truncated_clear | ((|truncated_increment) & !(&truncated_count))),
      .scan_en(scan_en),
      .gated_clk(truncated_clock)
    );

    always_ff @(posedge truncated_clock) begin
      if (!reset_n || truncated_clear) begin
        truncated_count <= 16'd0;
      end else begin
        truncated_count <= truncated_sum[15:0] | {16{truncated_sum[16]}};
      end
    end

    assign counter[n][OUTCOME_DROP_TRUNCATED] = truncated_count;

    // cells sent
    assign sent_clear = clear_now & (counter_port == 3'(n)) & (counter_kind == 3'(CELLS_OUT_KIND));

    clock_gate u_sent_gate (
      .clk(clk),
      .enable(!reset_n | sent_clear | (cell_sent[n] & !(&sent_count))),
      .scan_en(scan_en),
      .gated_clk(sent_clock)
    );

    always_ff @(posedge sent_clock) begin
      if (!reset_n || sent_clear) begin
        sent_count <= 16'd0;
      end else begin
        sent_count <= sent_count + 16'd1;
      end
    end

    assign counter[n][CELLS_OUT_KIND] = sent_count;
  end

endmodule
