// Reference functions and route-table model shared by the Cartmel-LPM testbenches.
package lpm_ref_pkg;

  // UPDATE OPS AND STATUS CODES
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;

  localparam logic [2:0] STATUS_INSERTED    = 3'd0;
  localparam logic [2:0] STATUS_REPLACED    = 3'd1;
  localparam logic [2:0] STATUS_DELETED     = 3'd2;
  localparam logic [2:0] STATUS_REFUSED     = 3'd3;
  localparam logic [2:0] STATUS_NOT_FOUND   = 3'd4;
  localparam logic [2:0] STATUS_BAD_REQUEST = 3'd5;

  // LOOKUP RESULTS
  localparam int          HIT_LATENCY        = 6;
  localparam logic [15:0] NEXT_HOP_NO_ROUTE  = 16'h0000;
  localparam logic [15:0] NEXT_HOP_UNTRACKED = 16'hFFFF;

  // RESET TIMING
  localparam int RESET_CYCLES_MIN      = 8;    // clk cycles with rst_n low
  localparam int RING_RESET_CYCLES_MIN = 8;    // ring_clk cycles with ring_rst_n low
  localparam int FIRST_ACCEPT_CYCLE    = 263;  // after E, the first edge with rst_n high
  localparam int LAST_RESULT_CYCLE     = 3;    // after F, the first edge with rst_n low

  // TABLE GEOMETRY
  localparam int BANKS       = 4;
  localparam int WORDS       = 256;
  localparam int MAX_LENGTH  = 32;
  localparam logic [3:0]  EMPTY_CODE  = 4'd15;
  localparam logic [63:0] EMPTY_ENTRY = 64'h0000_0000_000F_0000;
  localparam logic [127:0] EMPTY_WORD = {EMPTY_ENTRY, EMPTY_ENTRY};

  // RING FRAME AND REGISTERS
  localparam logic [2:0] RING_OK    = 3'd0;
  localparam logic [2:0] RING_BAD   = 3'd1;
  localparam logic [2:0] RING_RESET = 3'd2;

  localparam logic [7:0]  REG_ID          = 8'h00;
  localparam logic [7:0]  REG_STATUS      = 8'h01;
  localparam logic [7:0]  REG_SCRATCH     = 8'h02;
  localparam logic [7:0]  REG_COUNT_BASE  = 8'h10;
  localparam logic [7:0]  REG_BITMAP_LOW  = 8'h38;
  localparam logic [7:0]  REG_BITMAP_HIGH = 8'h39;
  localparam logic [7:0]  REG_EVENT_BASE  = 8'h40;
  localparam logic [31:0] ID_VALUE        = 32'h4C50_4D01;

  localparam int EVT_HIT       = 0;
  localparam int EVT_MISS      = 1;
  localparam int EVT_MERGE     = 2;
  localparam int EVT_UNTRACKED = 3;
  localparam int EVT_FILL_DROP = 4;

  // KEYS AND PREFIXES
  function automatic logic [31:0] length_mask(int unsigned length);
    if (length == 0)
      return 32'h0;
    if (length >= 32)
      return 32'hFFFF_FFFF;
    return ~(32'hFFFF_FFFF >> length);
  endfunction

  function automatic logic [31:0] mask_prefix(logic [31:0] prefix, int unsigned length);
    return prefix & length_mask(length);
  endfunction

  function automatic logic [43:0] make_key(logic [11:0] vrf, logic [31:0] destination);
    return {vrf, destination};
  endfunction

  function automatic logic [11:0] key_vrf(logic [43:0] key);
    return key[43:32];
  endfunction

  function automatic logic [31:0] key_destination(logic [43:0] key);
    return key[31:0];
  endfunction

  function automatic bit covers(logic [11:0] vrf, logic [31:0] prefix, int unsigned length,
                                logic [43:0] key);
    return (key[43:32] == vrf) && (mask_prefix(key[31:0], length) == mask_prefix(prefix, length));
  endfunction

  // HASHES
  function automatic logic [49:0] hash_value(int unsigned length, logic [11:0] vrf,
                                             logic [31:0] prefix);
    logic [5:0] length_bits;
    length_bits = 6'(length);
    return {length_bits, vrf, mask_prefix(prefix, length)};
  endfunction

  function automatic logic [7:0] hash_a(logic [49:0] v);
    return v[7:0] ^ v[15:8] ^ v[23:16] ^ v[31:24] ^ v[39:32] ^ v[47:40] ^ {6'b0, v[49:48]};
  endfunction

  function automatic logic [7:0] hash_b(logic [49:0] v);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 49; i >= 0; i--) begin
      feedback = crc[7] ^ v[i];
      crc      = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic int unsigned bank_of(int unsigned length);
    return length % 4;
  endfunction

  function automatic logic [3:0] code_of(int unsigned length);
    return 4'(length / 4);
  endfunction

  // TABLE ENTRIES
  function automatic logic [63:0] make_entry(logic [11:0] vrf, logic [31:0] prefix,
                                             int unsigned length, logic [15:0] next_hop);
    return {vrf, mask_prefix(prefix, length), code_of(length), next_hop};
  endfunction

  function automatic logic [11:0] entry_vrf(logic [63:0] entry);
    return entry[63:52];
  endfunction

  function automatic logic [31:0] entry_prefix(logic [63:0] entry);
    return entry[51:20];
  endfunction

  function automatic logic [3:0] entry_code(logic [63:0] entry);
    return entry[19:16];
  endfunction

  function automatic logic [15:0] entry_next_hop(logic [63:0] entry);
    return entry[15:0];
  endfunction

  function automatic bit entry_is_empty(logic [63:0] entry);
    return entry[19:16] == EMPTY_CODE;
  endfunction

  function automatic bit entry_matches(logic [63:0] entry, logic [11:0] vrf, logic [31:0] prefix,
                                       int unsigned length);
    return (entry[19:16] == code_of(length)) && (entry[63:52] == vrf)
        && (entry[51:20] == mask_prefix(prefix, length));
  endfunction

  function automatic logic [63:0] word_entry(logic [127:0] word, int unsigned slot);
    return slot == 0 ? word[63:0] : word[127:64];
  endfunction

  function automatic int unsigned word_empty_entries(logic [127:0] word);
    return int'(entry_is_empty(word[63:0])) + int'(entry_is_empty(word[127:64]));
  endfunction

  // UPDATE WORD
  function automatic logic [71:0] make_update(logic [1:0] op, logic [3:0] id, logic [5:0] length,
                                              logic [11:0] vrf, logic [31:0] prefix,
                                              logic [15:0] next_hop);
    return {op, id, length, vrf, prefix, next_hop};
  endfunction

  function automatic logic [1:0] update_op(logic [71:0] update);
    return update[71:70];
  endfunction

  function automatic logic [3:0] update_id(logic [71:0] update);
    return update[69:66];
  endfunction

  function automatic logic [5:0] update_length(logic [71:0] update);
    return update[65:60];
  endfunction

  function automatic logic [11:0] update_vrf(logic [71:0] update);
    return update[59:48];
  endfunction

  function automatic logic [31:0] update_prefix(logic [71:0] update);
    return update[47:16];
  endfunction

  function automatic logic [15:0] update_next_hop(logic [71:0] update);
    return update[15:0];
  endfunction

  function automatic bit update_is_legal(logic [71:0] update);
    return (update[71:70] == OP_INSERT || update[71:70] == OP_DELETE) && (update[65:60] <= 6'd32);
  endfunction

  // An update that changes the table is followed by an invalidation of its prefix.
  function automatic bit status_changes_table(logic [2:0] status);
    return status == STATUS_INSERTED || status == STATUS_REPLACED || status == STATUS_DELETED;
  endfunction

  // RING FRAMES
  // Byte i of a frame is bits 8i+7:8i.
  function automatic logic [63:0] make_frame(logic [7:0] hop, bit write, logic [7:0] address,
                                             logic [31:0] data, logic [7:0] last_byte = 8'h00);
    return {last_byte, data, address, {7'b0, write}, hop};
  endfunction

  function automatic logic [7:0] frame_byte(logic [63:0] frame, int unsigned index);
    return frame[8*index +: 8];
  endfunction

  function automatic logic [7:0] frame_hop(logic [63:0] frame);
    return frame[7:0];
  endfunction

  function automatic bit frame_write(logic [63:0] frame);
    return frame[8];
  endfunction

  function automatic logic [2:0] frame_status(logic [63:0] frame);
    return frame[14:12];
  endfunction

  function automatic bit frame_done(logic [63:0] frame);
    return frame[15];
  endfunction

  function automatic logic [7:0] frame_address(logic [63:0] frame);
    return frame[23:16];
  endfunction

  function automatic logic [31:0] frame_data(logic [63:0] frame);
    return frame[55:24];
  endfunction

  // Frame that a node sends on for a frame that it does not serve.
  function automatic logic [63:0] passed_frame(logic [63:0] frame);
    logic [63:0] out;
    out = frame;
    if (!frame[15])
      out[7:0] = frame[7:0] - 8'd1;
    return out;
  endfunction

  // Frame that a node sends back after serving it. Data is replaced only on a read.
  function automatic logic [63:0] served_frame(logic [63:0] frame, logic [2:0] status,
                                               logic [31:0] read_data);
    logic [63:0] out;
    out        = frame;
    out[15]    = 1'b1;
    out[14:12] = status;
    if (!frame[8])
      out[55:24] = read_data;
    return out;
  endfunction

  function automatic bit frame_is_served_here(logic [63:0] frame);
    return !frame[15] && frame[7:0] == 8'd0;
  endfunction

  function automatic logic [7:0] event_address(int unsigned lane, int unsigned event_index);
    return REG_EVENT_BASE + 8'(8 * lane + event_index);
  endfunction

  function automatic bit address_is_mapped(logic [7:0] address);
    if (address <= REG_SCRATCH)
      return 1;
    if (address >= REG_COUNT_BASE && address <= REG_COUNT_BASE + 8'd32)
      return 1;
    if (address == REG_BITMAP_LOW || address == REG_BITMAP_HIGH)
      return 1;
    if (address >= REG_EVENT_BASE && address < REG_EVENT_BASE + 8'd32 && address[2:0] <= 3'd4)
      return 1;
    return 0;
  endfunction

  function automatic bit address_is_writable(logic [7:0] address);
    return address == REG_SCRATCH
        || (address >= REG_EVENT_BASE && address < REG_EVENT_BASE + 8'd32 && address[2:0] <= 3'd4);
  endfunction

  // ROUTE TABLE MODEL
  // Holds the words of both SRAMs of every bank, so that refusals follow the hardware exactly.
  class lpm_route_table;
    logic [127:0] word_a [BANKS][WORDS];
    logic [127:0] word_b [BANKS][WORDS];
    int unsigned  length_count [MAX_LENGTH + 1];

    function new();
      clear();
    endfunction

    function void clear();
      for (int bank = 0; bank < BANKS; bank++)
        for (int index = 0; index < WORDS; index++) begin
          word_a[bank][index] = EMPTY_WORD;
          word_b[bank][index] = EMPTY_WORD;
        end
      for (int length = 0; length <= MAX_LENGTH; length++)
        length_count[length] = 0;
    endfunction

    // Copied word by word, because Verilator expands a whole-array assignment
    // into one statement per element and the build then takes minutes.
    function void copy_from(lpm_route_table other);
      for (int bank = 0; bank < BANKS; bank++)
        for (int index = 0; index < WORDS; index++) begin
          word_a[bank][index] = other.word_a[bank][index];
          word_b[bank][index] = other.word_b[bank][index];
        end
      for (int length = 0; length <= MAX_LENGTH; length++)
        length_count[length] = other.length_count[length];
    endfunction

    // Returns 0 to 3 for (A, entry 0), (A, entry 1), (B, entry 0), (B, entry 1), else -1.
    function int find_slot(logic [11:0] vrf, logic [31:0] prefix, int unsigned length);
      int unsigned  bank;
      logic [49:0]  v;
      logic [127:0] a;
      logic [127:0] b;
      bank = bank_of(length);
      v    = hash_value(length, vrf, prefix);
      a    = word_a[bank][hash_a(v)];
      b    = word_b[bank][hash_b(v)];
      if (entry_matches(a[63:0], vrf, prefix, length))
        return 0;
      if (entry_matches(a[127:64], vrf, prefix, length))
        return 1;
      if (entry_matches(b[63:0], vrf, prefix, length))
        return 2;
      if (entry_matches(b[127:64], vrf, prefix, length))
        return 3;
      return -1;
    endfunction

    function void write_slot(logic [11:0] vrf, logic [31:0] prefix, int unsigned length,
                             int slot, logic [63:0] entry);
      int unsigned bank;
      logic [49:0] v;
      bank = bank_of(length);
      v    = hash_value(length, vrf, prefix);
      case (slot)
        0: word_a[bank][hash_a(v)][63:0]   = entry;
        1: word_a[bank][hash_a(v)][127:64] = entry;
        2: word_b[bank][hash_b(v)][63:0]   = entry;
        default: word_b[bank][hash_b(v)][127:64] = entry;
      endcase
    endfunction

    function logic [2:0] insert(logic [11:0] vrf, logic [31:0] prefix, int unsigned length,
                                logic [15:0] next_hop);
      int           slot;
      int unsigned  bank;
      logic [49:0]  v;
      logic [127:0] a;
      logic [127:0] b;
      int unsigned  free_a;
      int unsigned  free_b;
      slot = find_slot(vrf, prefix, length);
      if (slot >= 0) begin
        write_slot(vrf, prefix, length, slot, make_entry(vrf, prefix, length, next_hop));
        return STATUS_REPLACED;
      end
      bank   = bank_of(length);
      v      = hash_value(length, vrf, prefix);
      a      = word_a[bank][hash_a(v)];
      b      = word_b[bank][hash_b(v)];
      free_a = word_empty_entries(a);
      free_b = word_empty_entries(b);
      if (free_a == 0 && free_b == 0)
        return STATUS_REFUSED;
      if (free_a >= free_b)
        slot = entry_is_empty(a[63:0]) ? 0 : 1;
      else
        slot = entry_is_empty(b[63:0]) ? 2 : 3;
      write_slot(vrf, prefix, length, slot, make_entry(vrf, prefix, length, next_hop));
      length_count[length]++;
      return STATUS_INSERTED;
    endfunction

    function logic [2:0] delete_route(logic [11:0] vrf, logic [31:0] prefix, int unsigned length);
      int slot;
      slot = find_slot(vrf, prefix, length);
      if (slot < 0)
        return STATUS_NOT_FOUND;
      write_slot(vrf, prefix, length, slot, EMPTY_ENTRY);
      length_count[length]--;
      return STATUS_DELETED;
    endfunction

    // Applies one word from the update port and returns the status that the port acknowledges.
    function logic [2:0] apply(logic [71:0] update);
      if (!update_is_legal(update))
        return STATUS_BAD_REQUEST;
      if (update_op(update) == OP_INSERT)
        return insert(update_vrf(update), update_prefix(update), 32'(update_length(update)),
                      update_next_hop(update));
      return delete_route(update_vrf(update), update_prefix(update), 32'(update_length(update)));
    endfunction

    function bit contains(logic [11:0] vrf, logic [31:0] prefix, int unsigned length,
                          output logic [15:0] next_hop);
      int           slot;
      int unsigned  bank;
      logic [49:0]  v;
      logic [127:0] word;
      next_hop = 16'h0;
      slot = find_slot(vrf, prefix, length);
      if (slot < 0)
        return 0;
      bank = bank_of(length);
      v    = hash_value(length, vrf, prefix);
      word = slot < 2 ? word_a[bank][hash_a(v)] : word_b[bank][hash_b(v)];
      next_hop = entry_next_hop(word_entry(word, slot % 2));
      return 1;
    endfunction

    // Longest-prefix match. Returns 1 and the next hop when a route covers the key.
    function bit lookup(logic [43:0] key, output logic [15:0] next_hop, output int length);
      next_hop = NEXT_HOP_NO_ROUTE;
      length   = -1;
      for (int candidate = MAX_LENGTH; candidate >= 0; candidate--) begin
        if (length_count[candidate] == 0)
          continue;
        if (contains(key[43:32], key[31:0], candidate, next_hop)) begin
          length = candidate;
          return 1;
        end
      end
      next_hop = NEXT_HOP_NO_ROUTE;
      return 0;
    endfunction

    // Result that a lookup of the key must give in this table version, as {hit, next hop}.
    function logic [16:0] expected_result(logic [43:0] key);
      logic [15:0] next_hop;
      int          length;
      bit          found;
      found = lookup(key, next_hop, length);
      return {found, next_hop};
    endfunction

    function int unsigned routes(int unsigned length);
      return length_count[length];
    endfunction

    function int unsigned total_routes();
      int unsigned sum;
      sum = 0;
      for (int length = 0; length <= MAX_LENGTH; length++)
        sum += length_count[length];
      return sum;
    endfunction

    function logic [32:0] bitmap();
      logic [32:0] bits;
      for (int length = 0; length <= MAX_LENGTH; length++)
        bits[length] = length_count[length] != 0;
      return bits;
    endfunction

    // Register value for a route counter or bitmap address, for the ring checks.
    function logic [31:0] register_value(logic [7:0] address);
      logic [32:0] bits;
      int          length;
      bits = bitmap();
      if (address >= REG_COUNT_BASE && address <= REG_COUNT_BASE + 8'd32) begin
        length = int'(address) - int'(REG_COUNT_BASE);
        return length_count[length] & 32'hFFF;
      end
      if (address == REG_BITMAP_LOW)
        return bits[31:0];
      if (address == REG_BITMAP_HIGH)
        return {31'b0, bits[32]};
      return 32'h0;
    endfunction
  endclass

endpackage
