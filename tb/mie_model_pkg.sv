// ============================================================================
// mie_model_pkg.sv  Reference model and scoreboard for the bench
// ============================================================================

package mie_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Codes and offsets
  // ==========================================================================

  localparam logic [2:0] STATUS_OK         = 3'd0;
  localparam logic [2:0] STATUS_MISMATCH   = 3'd1;
  localparam logic [2:0] STATUS_KEY        = 3'd2;
  localparam logic [2:0] STATUS_CONFLICT   = 3'd3;
  localparam logic [2:0] STATUS_DUPLICATE  = 3'd4;
  localparam logic [2:0] STATUS_INCOMPLETE = 3'd5;
  localparam logic [2:0] STATUS_PAD        = 3'd6;
  localparam logic [2:0] STATUS_EXPECTED   = 3'd7;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_MAP_BASE       = 12'h010;
  localparam logic [11:0] REG_MAP_DEFAULT    = 12'h014;
  localparam logic [11:0] REG_MAP_INDEX      = 12'h018;
  localparam logic [11:0] REG_MAP_CLASS      = 12'h01C;
  localparam logic [11:0] REG_KEY_CTRL       = 12'h020;
  localparam logic [11:0] REG_KEY_INDEX      = 12'h024;
  localparam logic [11:0] REG_KEY_DATA_LO    = 12'h028;
  localparam logic [11:0] REG_KEY_DATA_HI    = 12'h02C;
  localparam logic [11:0] REG_SWEEP_INTERVAL = 12'h030;
  localparam logic [11:0] REG_SWEEP_AGE      = 12'h034;

  localparam logic [31:0] ID_BASE            = 32'h4D49_4501;
  localparam logic [31:0] STATUS_IDLE_BIT    = 32'h0000_0002;

  localparam int          LINE_LIMIT         = 7;
  localparam int          CHUNK_LIMIT        = 10;

  localparam bit          WRITE              = 1'b0;
  localparam bit          READ               = 1'b1;

  // ==========================================================================
  // Error count
  // ==========================================================================

  int error_count;
  int error_limit = 20;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR %0t %s", $realtime, message);
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same stimulus for a seed
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == '0) begin
      random_state = 64'd1;
    end
  endfunction

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Field arithmetic
  // ==========================================================================

  // The loops run on data-dependent bounds, so Verilator does not unroll them
  // into every caller.
  function automatic logic [63:0] gf_multiply(logic [63:0] a, logic [63:0] b);
    logic [63:0] product;
    logic [63:0] shifted;
    logic [63:0] rest;
    product = '0;
    shifted = a;
    rest    = b;
    while (rest != '0) begin
      if (rest[0]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[62:0], 1'b0} ^ (shifted[63] ? 64'h1B : 64'h0);
      rest    = rest >> 1;
    end
    return product;
  endfunction

  function automatic logic [63:0] gf_power(logic [63:0] base, int exponent);
    logic [63:0] result;
    logic [63:0] square;
    int          rest;
    result = 64'd1;
    square = base;
    rest   = exponent;
    while (rest > 0) begin
      if (rest % 2 == 1) begin
        result = gf_multiply(result, square);
      end
      square = gf_multiply(square, square);
      rest   = rest / 2;
    end
    return result;
  endfunction

  function automatic logic [63:0] line_hash(logic [7:0][63:0] words, logic [7:0][63:0] powers);
    logic [63:0] hash;
    int          i;
    hash = '0;
    i    = 0;
    while (i < 8) begin
      hash = hash ^ gf_multiply(words[i], powers[i]);
      i++;
    end
    return hash;
  endfunction

  function automatic logic [7:0] slot_of(logic [33:0] chunk);
    return chunk[7:0] ^ chunk[15:8] ^ chunk[23:16] ^ chunk[31:24] ^ {6'b0, chunk[33:32]};
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    logic [39:0]      addr;
    logic             key_id;
    logic             partial;
    logic [7:0][63:0] words;
    int               beats;
    logic [1:0]       line_class;
    longint           accepted;
    longint           number;
  } line_t;

  typedef struct {
    logic [39:0] addr;
    logic [63:0] data;
    longint      accepted;
  } entry_t;

  typedef struct {
    logic        key_id;
    logic [39:0] addr;
    logic [63:0] data;
    longint      accepted;
    longint      lines_before;
  } chunk_mac_t;

  typedef struct {
    bit          open;
    logic [33:0] chunk;
    logic [63:0] acc;
    logic [63:0] bitmap;
    bit          exp_received;
  } context_t;

  typedef struct {
    logic        kind;
    logic [2:0]  status;
    logic [39:0] addr;
    logic [63:0] data;
    longint      cause;
    longint      serial;
    longint      after;
  } result_t;

  function automatic string status_name(logic [2:0] status);
    case (status)
      STATUS_OK:         return "ok";
      STATUS_MISMATCH:   return "mismatch";
      STATUS_KEY:        return "key";
      STATUS_CONFLICT:   return "conflict";
      STATUS_DUPLICATE:  return "duplicate";
      STATUS_INCOMPLETE: return "incomplete";
      STATUS_PAD:        return "pad";
      default:           return "expected";
    endcase
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("%s %s addr %010h data %016h",
                     result.kind ? "chunk" : "line", status_name(result.status), result.addr, result.data);
  endfunction

  // ==========================================================================
  // Engine model
  // ==========================================================================

  class mie_model;

    // Registers
    bit          enable;
    logic [19:0] map_base;
    logic [1:0]  map_default;
    logic [13:0] map_index;
    logic        key_active;
    logic [5:0]  key_index;
    logic        key_table;
    logic        key_slot;
    logic [31:0] key_low;
    logic [15:0] sweep_interval;
    logic [3:0]  sweep_age;

    // Retained and cleared tables
    logic [63:0] word_power [8];
    logic [63:0] position_power [2][64];
    bit          position_known [2][64];
    logic [1:0]  map_class [16384];
    bit          map_known [16384];

    // Per direction state
    line_t       pending_lines [2][$];
    entry_t      pads [2][$];
    entry_t      expected_lines [$];
    context_t    contexts [2][256];
    result_t     expected [2][$];

    // Lines numbered in the order of their first beats, and expected chunk
    // MACs that wait for the read lines numbered up to lines_before
    longint      lines_numbered [2];
    chunk_mac_t  chunk_macs_held [$];

    // Chunk results seen, for the generators' slot bookkeeping
    logic [33:0] finished [2][$];

    // Held lines and deferred results, for cases whose order the bench learns afterwards
    bit          hold [2];
    result_t     deferred [2][$];

    // Serial number of each expected result, for results whose order is fixed
    longint      serial_next = 1;

    // Checking options
    bit          check_latency;
    bit          sweep_on;
    int          sweep_closed [2];
    int          results_seen [2];
    int          status_seen [2][2][8];

    function new();
      for (int slot = 0; slot < 2; slot++) begin
        for (int j = 0; j < 64; j++) begin
          position_known[slot][j] = 1'b0;
        end
      end
      for (int i = 0; i < 16384; i++) begin
        map_known[i] = 1'b0;
      end
      reset_core();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void reset_core();
      enable         = 1'b0;
      map_base       = '0;
      map_default    = '0;
      map_index      = '0;
      key_active     = 1'b0;
      key_index      = '0;
      key_table      = 1'b0;
      key_slot       = 1'b0;
      key_low        = '0;
      sweep_interval = '0;
      sweep_age      = '0;
      for (int i = 0; i < 8; i++) begin
        word_power[i] = '0;
      end
      for (int dir = 0; dir < 2; dir++) begin
        pending_lines[dir].delete();
        pads[dir].delete();
        for (int slot = 0; slot < 256; slot++) begin
          contexts[dir][slot].open = 1'b0;
        end
      end
      expected_lines.delete();
      chunk_macs_held.delete();
    endfunction

    // Results still owed after a reset are dropped once the outputs are cleared
    function void drop_expected();
      expected[0].delete();
      expected[1].delete();
    endfunction

    // ------------------------------------------------------------------------
    // Map
    // ------------------------------------------------------------------------

    function logic [1:0] class_of(logic [39:0] addr);
      if (addr[39:20] != map_base) begin
        return map_default;
      end
      if (!map_known[addr[19:6]]) begin
        bench_error($sformatf("model: line %010h uses a map entry the bench never wrote", addr));
      end
      return map_class[addr[19:6]];
    endfunction

    function bit chunk_open(int dir, logic [33:0] chunk);
      context_t entry;
      entry = contexts[dir][slot_of(chunk)];
      return entry.open && entry.chunk == chunk;
    endfunction

    // ------------------------------------------------------------------------
    // Expected results
    // ------------------------------------------------------------------------

    function void expect_result(int dir, logic kind, logic [2:0] status, logic [39:0] addr,
                                logic [63:0] data, longint cause);
      result_t result;
      result.kind   = kind;
      result.status = status;
      result.addr   = addr;
      result.data   = (status == STATUS_OK && dir == WRITE) ? data : 64'h0;
      result.cause  = cause;
      result.serial = serial_next;
      result.after  = 0;
      serial_next++;
      expected[dir].push_back(result);
    endfunction

    // The last result expected must leave after the one expected before it
    function void keep_order(int dir);
      int last;
      last = expected[dir].size() - 1;
      expected[dir][last].after = expected[dir][last - 1].serial;
    endfunction

    function void expect_chunk(int dir, logic [2:0] status, logic [33:0] chunk, logic [63:0] data,
                               longint cause);
      expect_result(dir, 1'b1, status, {chunk, 6'b0}, data, cause);
    endfunction

    function int outstanding();
      return expected[0].size() + expected[1].size();
    endfunction

    function int held();
      return pending_lines[0].size() + pending_lines[1].size() + pads[0].size() + pads[1].size() +
             expected_lines.size();
    endfunction

    // ------------------------------------------------------------------------
    // Port events
    // ------------------------------------------------------------------------

    function void push_line(int dir, line_t line);
      line.line_class = class_of(line.addr);
      lines_numbered[dir]++;
      line.number     = lines_numbered[dir];
      pending_lines[dir].push_back(line);
      drain(dir);
    endfunction

    function void push_pad(int dir, entry_t pad);
      pads[dir].push_back(pad);
      drain(dir);
    endfunction

    function void push_expected_line(entry_t entry);
      expected_lines.push_back(entry);
      drain(READ);
    endfunction

    function void push_expected_chunk(logic key_id, logic [39:0] addr, logic [63:0] data, longint accepted);
      logic [33:0] chunk;
      chunk = addr[39:6];
      if (key_id != key_active) begin
        expect_chunk(READ, STATUS_KEY, chunk, '0, accepted);
      end else begin
        context_expected(chunk, data, accepted);
      end
    endfunction

    // An expected chunk MAC acts after every read line whose first beat was
    // taken before it or on the same edge, and before every later one. It
    // waits here until those lines are processed. line_started marks a read
    // line whose first beat is taken and whose last beat is not.
    function void hold_expected_chunk(logic key_id, logic [39:0] addr, logic [63:0] data, longint accepted,
                                      bit line_started);
      chunk_macs_held.push_back('{key_id: key_id, addr: addr, data: data, accepted: accepted,
                                  lines_before: lines_numbered[READ] + (line_started ? 1 : 0)});
      release_chunk_macs();
    endfunction

    // Called between read lines, so that no line taken after a held MAC is
    // processed ahead of it
    function void release_chunk_macs();
      chunk_mac_t mac;
      while (chunk_macs_held.size() != 0 && lines_numbered[READ] >= chunk_macs_held[0].lines_before &&
             (pending_lines[READ].size() == 0 ||
              pending_lines[READ][0].number > chunk_macs_held[0].lines_before)) begin
        mac = chunk_macs_held.pop_front();
        push_expected_chunk(mac.key_id, mac.addr, mac.data, mac.accepted);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Line processing
    // ------------------------------------------------------------------------

    function bit is_fine(int dir, line_t line);
      if (dir == WRITE && line.partial) begin
        return 1'b1;
      end
      return line.line_class != 2'd1;
    endfunction

    function void drain(int dir);
      line_t  line;
      entry_t pad;
      entry_t entry;
      bit     needs_entry;
      while (pending_lines[dir].size() != 0 && !hold[dir]) begin
        if (dir == READ) begin
          release_chunk_macs();
        end
        line        = pending_lines[dir][0];
        needs_entry = (dir == READ) && is_fine(dir, line);
        if (pads[dir].size() == 0) begin
          break;
        end
        if (needs_entry && expected_lines.size() == 0) begin
          break;
        end
        void'(pending_lines[dir].pop_front());
        pad   = pads[dir].pop_front();
        entry = '{addr: '0, data: '0, accepted: 0};
        if (needs_entry) begin
          entry = expected_lines.pop_front();
        end
        process_line(dir, line, pad, needs_entry, entry);
      end
      if (dir == READ) begin
        release_chunk_macs();
      end
    endfunction

    // A refused coarse write line may have changed memory the context covers
    function void close_refused(int dir, line_t line, longint cause);
      logic [33:0] chunk;
      chunk = line.addr[39:6];
      if (dir == WRITE && line.line_class == 2'd1 && chunk_open(dir, chunk)) begin
        expect_chunk(dir, STATUS_INCOMPLETE, chunk, '0, cause);
        contexts[dir][slot_of(chunk)].open = 1'b0;
      end
    endfunction

    function void process_line(int dir, line_t line, entry_t pad, bit fine_read, entry_t entry);
      longint      cause;
      logic [63:0] hash;
      logic [63:0] value;
      logic [55:0] line_mac;
      logic [33:0] chunk;
      logic [5:0]  index;
      cause = line.accepted;
      if (pad.accepted > cause) begin
        cause = pad.accepted;
      end
      if (fine_read && entry.accepted > cause) begin
        cause = entry.accepted;
      end
      chunk = line.addr[39:6];
      index = line.addr[5:0];
      if (line.beats != 2) begin
        expect_result(dir, 1'b0, STATUS_INCOMPLETE, line.addr, '0, cause);
        close_refused(dir, line, cause);
        return;
      end
      if (line.key_id != key_active) begin
        expect_result(dir, 1'b0, STATUS_KEY, line.addr, '0, cause);
        close_refused(dir, line, cause);
        return;
      end
      if (pad.addr != line.addr) begin
        expect_result(dir, 1'b0, STATUS_PAD, line.addr, '0, cause);
        close_refused(dir, line, cause);
        return;
      end
      if (fine_read && entry.addr != line.addr) begin
        expect_result(dir, 1'b0, STATUS_EXPECTED, line.addr, '0, cause);
        return;
      end
      hash     = line_hash(line.words, {word_power[7], word_power[6], word_power[5], word_power[4],
                                        word_power[3], word_power[2], word_power[1], word_power[0]});
      line_mac = hash[55:0] ^ pad.data[55:0];
      if (is_fine(dir, line)) begin
        if (dir == WRITE) begin
          expect_result(dir, 1'b0, STATUS_OK, line.addr, {8'h0, line_mac}, cause);
          if (line.partial && line.line_class == 2'd1 && chunk_open(dir, chunk)) begin
            expect_chunk(dir, STATUS_INCOMPLETE, chunk, '0, cause);
            contexts[dir][slot_of(chunk)].open = 1'b0;
          end
        end else begin
          expect_result(dir, 1'b0, line_mac == entry.data[55:0] ? STATUS_OK : STATUS_MISMATCH,
                        line.addr, '0, cause);
        end
        return;
      end
      if (!position_known[key_active][index]) begin
        bench_error($sformatf("model: position power %0d of slot %0d never loaded", index, key_active));
      end
      value = gf_multiply(hash, position_power[key_active][index]) ^ pad.data;
      context_line(dir, line.addr, value, cause);
    endfunction

    // ------------------------------------------------------------------------
    // Contexts
    // ------------------------------------------------------------------------

    function void complete(int dir, logic [7:0] slot, longint cause);
      context_t entry;
      entry = contexts[dir][slot];
      if (entry.bitmap != '1) begin
        return;
      end
      if (dir == WRITE) begin
        expect_chunk(dir, STATUS_OK, entry.chunk, entry.acc, cause);
        contexts[dir][slot].open = 1'b0;
      end else if (entry.exp_received) begin
        expect_chunk(dir, entry.acc == '0 ? STATUS_OK : STATUS_MISMATCH, entry.chunk, '0, cause);
        contexts[dir][slot].open = 1'b0;
      end
    endfunction

    function void context_line(int dir, logic [39:0] addr, logic [63:0] value, longint cause);
      logic [33:0] chunk;
      logic [7:0]  slot;
      logic [5:0]  index;
      chunk = addr[39:6];
      index = addr[5:0];
      slot  = slot_of(chunk);
      if (!contexts[dir][slot].open) begin
        contexts[dir][slot] = '{open: 1'b1, chunk: chunk, acc: value, bitmap: 64'd1 << index,
                                exp_received: 1'b0};
      end else if (contexts[dir][slot].chunk != chunk) begin
        expect_result(dir, 1'b0, STATUS_CONFLICT, addr, '0, cause);
      end else if (!contexts[dir][slot].bitmap[index]) begin
        contexts[dir][slot].acc           ^= value;
        contexts[dir][slot].bitmap[index]  = 1'b1;
        complete(dir, slot, cause);
      end else if (dir == WRITE) begin
        expect_result(dir, 1'b0, STATUS_DUPLICATE, addr, '0, cause);
        expect_chunk(dir, STATUS_INCOMPLETE, chunk, '0, cause);
        keep_order(dir);
        contexts[dir][slot].open = 1'b0;
      end else begin
        expect_result(dir, 1'b0, STATUS_DUPLICATE, addr, '0, cause);
      end
    endfunction

    function void context_expected(logic [33:0] chunk, logic [63:0] data, longint cause);
      logic [7:0] slot;
      slot = slot_of(chunk);
      if (!contexts[READ][slot].open) begin
        contexts[READ][slot] = '{open: 1'b1, chunk: chunk, acc: data, bitmap: '0, exp_received: 1'b1};
      end else if (contexts[READ][slot].chunk != chunk) begin
        expect_chunk(READ, STATUS_CONFLICT, chunk, '0, cause);
      end else if (!contexts[READ][slot].exp_received) begin
        contexts[READ][slot].acc          ^= data;
        contexts[READ][slot].exp_received  = 1'b1;
        complete(READ, slot, cause);
      end else begin
        expect_chunk(READ, STATUS_DUPLICATE, chunk, '0, cause);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Result check
    // ------------------------------------------------------------------------

    function void check_result(int dir, logic kind, logic [2:0] status, logic [39:0] addr,
                               logic [63:0] data, longint edge_now);
      result_t seen;
      result_t want;
      int      found;
      int      limit;
      string   port;
      port        = dir == WRITE ? "mac" : "vfy";
      seen.kind   = kind;
      seen.status = status;
      seen.addr   = addr;
      seen.data   = dir == WRITE ? data : 64'h0;
      seen.cause  = edge_now;
      if (hold[dir]) begin
        deferred[dir].push_back(seen);
        return;
      end
      results_seen[dir]++;
      if (!$isunknown(status)) begin
        status_seen[dir][kind][status]++;
      end
      if (kind === 1'b1) begin
        finished[dir].push_back(addr[39:6]);
      end
      found = -1;
      for (int i = 0; i < expected[dir].size(); i++) begin
        if (expected[dir][i].kind === kind && expected[dir][i].addr === addr) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        if (sweep_on && kind === 1'b1 && status === STATUS_INCOMPLETE && chunk_open(dir, addr[39:6])) begin
          contexts[dir][slot_of(addr[39:6])].open = 1'b0;
          sweep_closed[dir]++;
          return;
        end
        bench_error($sformatf("%s_ result not expected: %s", port, result_text(seen)));
        return;
      end
      want = expected[dir][found];
      expected[dir].delete(found);

      // Results whose order is fixed
      foreach (expected[dir][i]) begin
        if (want.after != 0 && expected[dir][i].serial == want.after) begin
          bench_error($sformatf("%s_ result %s left ahead of %s, which must leave first", port, result_text(seen),
                                result_text(expected[dir][i])));
        end
      end

      if (want.status !== status || want.data !== seen.data) begin
        bench_error($sformatf("%s_ result differs: seen %s, expected %s", port, result_text(seen),
                              result_text(want)));
      end
      limit = kind ? CHUNK_LIMIT : LINE_LIMIT;
      if (check_latency && edge_now - want.cause > limit) begin
        bench_error($sformatf("%s_ %s result %010h after %0d cycles, limit %0d", port,
                              kind ? "chunk" : "line", addr, edge_now - want.cause, limit));
      end
    endfunction

    // Releases held lines once the bench has learnt where the cut fell, then
    // checks the results that arrived meanwhile. With split_classes the first
    // lines took the fine class and the rest the coarse one; without it the
    // lines after the cut, and their pads and expected MACs, were discarded.
    function void release_hold(int dir, int keep, bit split_classes);
      result_t seen [$];
      line_t   kept [$];
      line_t   line;
      for (int i = 0; i < pending_lines[dir].size(); i++) begin
        line = pending_lines[dir][i];
        if (split_classes) begin
          line.line_class = i < keep ? 2'd0 : 2'd1;
          kept.push_back(line);
        end else if (i < keep) begin
          kept.push_back(line);
        end
      end
      pending_lines[dir] = kept;
      if (!split_classes) begin
        while (pads[dir].size() > keep) begin
          void'(pads[dir].pop_back());
        end
        if (dir == READ) begin
          while (expected_lines.size() > keep) begin
            void'(expected_lines.pop_back());
          end
        end
      end
      hold[dir] = 1'b0;
      seen      = deferred[dir];
      deferred[dir].delete();
      drain(dir);
      foreach (seen[i]) begin
        check_result(dir, seen[i].kind, seen[i].status, seen[i].addr, seen[i].data, seen[i].cause);
      end
    endfunction

    function int deferred_lines(int dir);
      int count;
      count = 0;
      foreach (deferred[dir][i]) begin
        if (deferred[dir][i].kind === 1'b0) begin
          count++;
        end
      end
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Returns the expected PSLVERR and applies the write
    function bit write_register(logic [11:0] addr, logic [31:0] data);
      logic [33:0] chunk;
      case ({addr[11:2], 2'b00})
        REG_ID, REG_STATUS: begin
          return 1'b0;
        end
        REG_CTRL: begin
          enable = data[0];
        end
        REG_MAP_BASE: begin
          map_base = data[19:0];
        end
        REG_MAP_DEFAULT: begin
          map_default = data[1:0];
        end
        REG_MAP_INDEX: begin
          map_index = data[13:0];
        end
        REG_MAP_CLASS: begin
          chunk = {map_base, map_index};
          if (chunk_open(WRITE, chunk) || chunk_open(READ, chunk)) begin
            return 1'b1;
          end
          map_class[map_index] = data[1:0];
          map_known[map_index] = 1'b1;
        end
        REG_KEY_CTRL: begin
          key_active = data[0];
        end
        REG_KEY_INDEX: begin
          key_index = data[5:0];
          key_table = data[8];
          key_slot  = data[12];
        end
        REG_KEY_DATA_LO: begin
          key_low = data;
        end
        REG_KEY_DATA_HI: begin
          if (!key_table) begin
            if (key_index > 6'd7) begin
              return 1'b1;
            end
            word_power[key_index[2:0]] = {data, key_low};
          end else begin
            position_power[key_slot][key_index] = {data, key_low};
            position_known[key_slot][key_index] = 1'b1;
          end
        end
        REG_SWEEP_INTERVAL: begin
          sweep_interval = data[15:0];
        end
        REG_SWEEP_AGE: begin
          sweep_age = data[3:0];
        end
        default: begin
          return 1'b1;
        end
      endcase
      return 1'b0;
    endfunction

    // Returns the expected PSLVERR, the read data and the bits that are known
    function bit read_register(logic [11:0] addr, output logic [31:0] data, output logic [31:0] known);
      data  = '0;
      known = '1;
      case ({addr[11:2], 2'b00})
        REG_ID:             data = ID_BASE;
        REG_CTRL:           data = {31'b0, enable};
        REG_STATUS: begin
          data  = {30'b0, 1'b0, enable};
          known = 32'hFFFF_FFFD;
        end
        REG_MAP_BASE:       data = {12'b0, map_base};
        REG_MAP_DEFAULT:    data = {30'b0, map_default};
        REG_MAP_INDEX:      data = {18'b0, map_index};
        REG_MAP_CLASS: begin
          data = {30'b0, map_class[map_index]};
          if (!map_known[map_index]) begin
            known = 32'hFFFF_FFFC;
            data  = '0;
          end
        end
        REG_KEY_CTRL:       data = {31'b0, key_active};
        REG_KEY_INDEX:      data = {19'b0, key_slot, 3'b0, key_table, 2'b0, key_index};
        REG_KEY_DATA_LO:    data = '0;
        REG_KEY_DATA_HI:    data = '0;
        REG_SWEEP_INTERVAL: data = {16'b0, sweep_interval};
        REG_SWEEP_AGE:      data = {28'b0, sweep_age};
        default: begin
          return 1'b1;
        end
      endcase
      return 1'b0;
    endfunction

  endclass

endpackage
