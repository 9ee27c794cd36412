package merestone_pkg;

  // switch size
  localparam int PORTS = 8;
  localparam int CLASSES = 2;
  localparam int CHECKING_DEPTH = 2;

  // cell and slot
  localparam int WORD_BITS = 32;
  localparam int CELL_WORDS = 15;
  localparam int SLOT_CYCLES = 16;
  localparam int FUTURE_SLOTS = 4;

  // queue memory
  localparam int CELL_SLOTS = 64;
  localparam int SLOT_INDEX_BITS = 6;
  localparam int PAIRS_PER_CELL = 8;
  localparam int QUEUE_ADDRESS_BITS = 9;
  localparam int QUEUE_DATA_BITS = 64;

  // routing-tag table
  localparam int TABLE_ADDRESS_BITS = 8;
  localparam int TABLE_ENTRY_BITS = 16;
  localparam int VCN_BITS = 6;

  // fixed ingress timing, in cycles after the first word was sampled
  localparam int TAKE_CYCLE = 8;
  localparam int FIRST_CLAIM_CYCLE = 17;

  // egress header leaves this many cycles after its slot boundary
  localparam int EGRESS_OFFSET = 7;

  typedef struct packed {
    logic valid;
    logic traffic_class;
    logic [PORTS-1:0] bitmap;
    logic [VCN_BITS-1:0] downlink_vcn;
  } table_entry_t;

  // ingress counter events, numbered as the counters of a port
  typedef enum logic [2:0] {
    OUTCOME_CELLS_IN = 3'd0,
    OUTCOME_DROP_HEC = 3'd1,
    OUTCOME_DROP_UNSYNC = 3'd2,
    OUTCOME_DROP_TABLE = 3'd3,
    OUTCOME_DROP_FULL = 3'd4,
    OUTCOME_DROP_TRUNCATED = 3'd5
  } cell_outcome_t;

  // axi4-lite responses
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  // header check, crc-8 over bytes 0 to 2 with x^8 + x^2 + x + 1, most significant bit first
  function automatic logic [7:0] header_check(input logic [23:0] header);
    logic [7:0] remainder;
    remainder = 8'd0;
    for (int i = 23; i >= 0; i--) begin
      remainder = {remainder[6:0], 1'b0} ^ ({8{remainder[7] ^ header[i]}} & 8'h07);
    end
    return remainder;
  endfunction

endpackage
