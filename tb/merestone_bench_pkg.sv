package merestone_bench_pkg;

  localparam int PORTS = 8;
  localparam int CELL_WORDS = 15;
  localparam int SLOT_CYCLES = 16;
  localparam int CHECKING_DEPTH = 2;
  localparam int NEVER = 32'h3fff_ffff;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_QUEUE_LIMIT = 12'h004;
  localparam logic [11:0] ADDRESS_DELINEATION = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4D58_0001;
  localparam logic [31:0] QUEUE_LIMIT_RESET = 32'h0000_2020;
  localparam logic [31:0] DELINEATION_RESET = 32'h0000_0607;

  // counters of a port, CELLS_OUT last
  localparam int CELLS_IN = 0;
  localparam int DROP_HEC = 1;
  localparam int DROP_UNSYNC = 2;
  localparam int DROP_TABLE = 3;
  localparam int DROP_FULL = 4;
  localparam int DROP_TRUNCATED = 5;
  localparam int CELLS_OUT = 6;
  localparam int COUNTERS = 7;

  // responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // address kinds
  localparam int KIND_NONE = 0;
  localparam int KIND_ID = 1;
  localparam int KIND_QUEUE_LIMIT = 2;
  localparam int KIND_DELINEATION = 3;
  localparam int KIND_STATUS = 4;
  localparam int KIND_COUNTER = 5;
  localparam int KIND_TABLE = 6;

  // delineation states
  localparam int HUNT = 0;
  localparam int PRESYNC = 1;
  localparam int SYNC = 2;

  function automatic string counter_name(int counter);
    /* verilator no_inline_task */
    case (counter)
      CELLS_IN: return "CELLS_IN";
      DROP_HEC: return "DROP_HEC";
      DROP_UNSYNC: return "DROP_UNSYNC";
      DROP_TABLE: return "DROP_TABLE";
      DROP_FULL: return "DROP_FULL";
      DROP_TRUNCATED: return "DROP_TRUNCATED";
      default: return "CELLS_OUT";
    endcase
  endfunction

  function automatic logic [11:0] counter_address(int port, int counter);
    /* verilator no_inline_task */
    if (counter == CELLS_OUT) return 12'h200 + 12'(4 * port);
    return 12'h100 + 12'(32 * port + 4 * counter);
  endfunction

  function automatic logic [11:0] table_address(int port, int vcn);
    /* verilator no_inline_task */
    return 12'h800 + 12'(256 * port + 4 * vcn);
  endfunction

  function automatic int table_index(int port, int vcn);
    return 64 * port + vcn;
  endfunction

  // kind of an aligned address, with the counter or table index it names
  function automatic int address_kind(logic [11:0] address, output int port, output int item);
    /* verilator no_inline_task */
    int offset;
    port = 0;
    item = 0;
    if (address == ADDRESS_ID) return KIND_ID;
    if (address == ADDRESS_QUEUE_LIMIT) return KIND_QUEUE_LIMIT;
    if (address == ADDRESS_DELINEATION) return KIND_DELINEATION;
    if (address == ADDRESS_STATUS) return KIND_STATUS;
    if (address >= 12'h100 && address < 12'h200) begin
      offset = int'(address) - 'h100;
      port = offset / 32;
      item = (offset % 32) / 4;
      return (item < CELLS_OUT) ? KIND_COUNTER : KIND_NONE;
    end
    if (address >= 12'h200 && address < 12'h220) begin
      port = (int'(address) - 'h200) / 4;
      item = CELLS_OUT;
      return KIND_COUNTER;
    end
    if (address >= 12'h800) begin
      offset = int'(address) - 'h800;
      port = offset / 256;
      item = (offset % 256) / 4;
      return KIND_TABLE;
    end
    return KIND_NONE;
  endfunction

  // CRC-8, x^8 + x^2 + x + 1, initial 0, most significant bit first
  function automatic logic [7:0] header_check(logic [23:0] bytes);
    /* verilator no_inline_task */
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ bytes[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [31:0] with_header_check(logic [31:0] word);
    /* verilator no_inline_task */
    return {word[31:8], header_check(word[31:8])};
  endfunction

  function automatic logic [31:0] egress_header(logic [31:0] word, logic [5:0] vcn);
    /* verilator no_inline_task */
    return with_header_check({word[31:18], vcn, word[11:0]});
  endfunction

  // table entries
  function automatic logic [15:0] make_entry(logic valid, logic traffic_class, logic [7:0] bitmap, logic [5:0] vcn);
    return {valid, traffic_class, bitmap, vcn};
  endfunction

  function automatic logic entry_usable(logic [15:0] entry);
    return entry[15] && (entry[13:6] != 8'h00);
  endfunction

  function automatic int ones(logic [7:0] bits);
    /* verilator no_inline_task */
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += int'(bits[i]);
    return count;
  endfunction

  // payload words are a hash of the cell number, and word 1 carries the number itself
  function automatic logic [31:0] mix(logic [31:0] value);
    /* verilator no_inline_task */
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] payload_word(int id, int index);
    /* verilator no_inline_task */
    logic [31:0] hash;
    hash = mix(32'(id) * 32'd16 + 32'(index));
    if (index == 1) return {hash[31:24], 24'(id)};
    if (index == 14) return {hash[31:24], 24'h000000};
    return hash;
  endfunction

  function automatic logic [7:0] random_bitmap(int fanout);
    /* verilator no_inline_task */
    logic [7:0] bitmap;
    int chosen;
    int pick;
    bitmap = 8'h00;
    chosen = 0;
    while (chosen < fanout) begin
      pick = $urandom_range(7, 0);
      if (!bitmap[pick]) begin
        bitmap[pick] = 1'b1;
        chosen++;
      end
    end
    return bitmap;
  endfunction

endpackage
