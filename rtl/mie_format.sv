// ============================================================================
// mie_format.sv  Expected-MAC queues, result queues and output registers
// ============================================================================

module mie_format
  import mie_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_async,
  input  logic             scan_en,

  input  logic             cfg_enable,
  input  logic             cfg_key_active,

  input  logic             exp_valid,
  output logic             exp_ready,
  input  logic             exp_kind,
  input  logic             exp_key_id,
  input  logic [39:0]      exp_addr,
  input  logic [63:0]      exp_data,

  output logic             mac_valid,
  input  logic             mac_ready,
  output logic             mac_kind,
  output logic [2:0]       mac_status,
  output logic [39:0]      mac_addr,
  output logic [63:0]      mac_data,

  output logic             vfy_valid,
  input  logic             vfy_ready,
  output logic             vfy_kind,
  output logic [2:0]       vfy_status,
  output logic [39:0]      vfy_addr,

  input  logic             start_valid,
  input  logic             start_dir,
  input  logic             read_line_waiting,
  input  logic             read_line_accept,
  output logic [1:0]       line_credit,
  output logic [2:0]       read_flight,

  input  logic             result_valid,
  input  logic             result_dir,
  input  logic [39:0]      result_addr,
  input  logic [2:0]       result_status,
  input  logic             result_needs_expected,
  input  logic             result_merge,
  input  logic             result_close,
  input  logic [55:0]      result_hash,
  input  logic [1:0][63:0] pad_head,
  output logic [1:0]       pad_pop,

  input  logic [1:0]       context_valid,
  input  logic [1:0]       context_kind,
  input  logic [1:0][2:0]  context_status,
  input  logic [1:0][39:0] context_addr,
  input  logic [63:0]      context_data,
  input  logic             context_paired,
  input  logic [1:0]       context_reserve,
  input  logic [1:0]       context_release,
  output logic [1:0]       context_room,

  output logic             chunk_valid,
  output logic [1:0]       chunk_clear,
  output logic             chunk_key_bad,
  output logic             chunk_key_id,
  output logic [33:0]      chunk_addr,
  output logic [7:0]       chunk_slot,
  output logic [63:0]      chunk_mac,
  input  logic             chunk_skip,
  input  logic             chunk_pop,

  output logic             idle
);

  localparam int LINE_RESULT_DEPTH  = line_result_depth(LANES);
  localparam int EXPECTED_DEPTH     = expected_depth(LANES);
  localparam int LINE_POINTER     = $clog2(LINE_RESULT_DEPTH);
  localparam int CHUNK_POINTER    = $clog2(CHUNK_RESULT_DEPTH);
  localparam int READ_POINTER     = $clog2(READ_RESULT_DEPTH);
  localparam int EXPECTED_POINTER = $clog2(EXPECTED_DEPTH);
  localparam int MAC_POINTER      = $clog2(CHUNK_DEPTH);

  typedef struct packed {
    logic [2:0]  status;
    logic [39:0] addr;
    logic [55:0] mac;
  } mac_line_t;

  typedef struct packed {
    logic        kind;
    logic [2:0]  status;
    logic        paired;
    logic [39:0] addr;
    logic [63:0] data;
  } mac_chunk_t;

  typedef struct packed {
    logic [2:0]  status;
    logic        needs_expected;
    logic [39:0] addr;
    logic [55:0] mac;
  } vfy_line_t;

  typedef struct packed {
    logic        kind;
    logic [2:0]  status;
    logic [39:0] addr;
  } vfy_chunk_t;

  typedef struct packed {
    logic [39:0] addr;
    logic [55:0] mac;
  } expected_t;

  typedef struct packed {
    logic        key_id;
    logic [33:0] chunk;
    logic [7:0]  slot;
    logic [63:0] mac;
  } chunk_mac_t;

  // Queue pointers wrap at the queue depth
  function automatic logic [LINE_POINTER-1:0] line_pointer_next(input logic [LINE_POINTER-1:0] pointer);
    return (pointer == LINE_POINTER'(LINE_RESULT_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [CHUNK_POINTER-1:0] chunk_pointer_next(input logic [CHUNK_POINTER-1:0] pointer);
    return (pointer == CHUNK_POINTER'(CHUNK_RESULT_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [READ_POINTER-1:0] read_pointer_next(input logic [READ_POINTER-1:0] pointer);
    return (pointer == READ_POINTER'(READ_RESULT_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [EXPECTED_POINTER-1:0] expected_pointer_next(
      input logic [EXPECTED_POINTER-1:0] pointer);
    return (pointer == EXPECTED_POINTER'(EXPECTED_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ==========================================================================
  // Line results
  // ==========================================================================

  logic [1:0]  start_of;
  logic [1:0]  result_of;
  logic [1:0]  line_result;
  logic [1:0]  context_free;
  logic [55:0] line_mac;

  for (genvar d = 0; d < 2; d++) begin : g_result
    assign start_of[d]     = start_valid & (start_dir == d[0]);
    assign result_of[d]    = result_valid & (result_dir == d[0]);
    assign line_result[d]  = result_of[d] & ~result_merge;
    assign context_free[d] = result_of[d] & ~(result_merge | result_close);
  end

  assign pad_pop  = result_of;
  assign line_mac = result_hash ^ pad_head[result_dir][55:0];

  // ==========================================================================
  // Reservations
  // ==========================================================================

  // Every started line holds one line-result entry until its result stage and
  // one chunk-result entry until it is known to need none, so a stalled port
  // never drops a result of a line already in the pipeline.
  logic [1:0][LINE_POINTER:0]  line_reserved;
  logic [1:0][CHUNK_POINTER:0] chunk_reserved;
  logic [1:0][LINE_POINTER:0]  line_count;
  logic [1:0][CHUNK_POINTER:0] chunk_count;
  logic [1:0][LINE_POINTER:0]  line_reserved_next;
  logic [1:0][CHUNK_POINTER:0] chunk_reserved_next;
  logic [1:0][LINE_POINTER:0]  line_count_next;
  logic [1:0][CHUNK_POINTER:0] chunk_count_next;

  for (genvar d = 0; d < 2; d++) begin : g_reserve
    assign line_reserved_next[d]  = line_reserved[d] + {{LINE_POINTER{1'b0}}, start_of[d]}
                                    - {{LINE_POINTER{1'b0}}, result_of[d]};
    assign chunk_reserved_next[d] = chunk_reserved[d]
                                    + {{CHUNK_POINTER{1'b0}}, start_of[d]}
                                    + {{CHUNK_POINTER{1'b0}}, context_reserve[d]}
                                    - {{CHUNK_POINTER{1'b0}}, context_free[d]}
                                    - {{CHUNK_POINTER{1'b0}}, context_release[d]};

    // Credit for the next cycle's line start, registered off the arbiter's path
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_reserved[d]  <= '0;
        chunk_reserved[d] <= '0;
        line_credit[d]    <= 1'b1;
      end else begin
        line_reserved[d]  <= line_reserved_next[d];
        chunk_reserved[d] <= chunk_reserved_next[d];
        line_credit[d]    <= (line_count_next[d] + line_reserved_next[d] < LINE_RESULT_DEPTH[LINE_POINTER:0])
                             & (chunk_count_next[d] + chunk_reserved_next[d]
                                < CHUNK_RESULT_DEPTH[CHUNK_POINTER:0]);
      end
    end

    // Two free entries, so a line start in the same cycle still fits
    assign context_room[d] = chunk_count[d] + chunk_reserved[d]
                             < CHUNK_RESULT_DEPTH[CHUNK_POINTER:0] - 1'b1;
  end

  assign read_flight = 3'(line_reserved_next[1]);

  // ==========================================================================
  // Expected MAC queues
  // ==========================================================================

  expected_t  [EXPECTED_DEPTH-1:0] expected_entry;
  logic [EXPECTED_POINTER-1:0]     expected_write_pointer;
  logic [EXPECTED_POINTER-1:0]     expected_read_pointer;
  logic [EXPECTED_POINTER:0]       expected_count;
  logic [EXPECTED_POINTER:0]       expected_count_next;
  logic                            expected_push;
  logic                            expected_pop;
  logic                            expected_keep;
  logic                            expected_valid;
  expected_t                       expected_head;

  chunk_mac_t [CHUNK_DEPTH-1:0]    chunk_entry;
  logic [MAC_POINTER-1:0]          chunk_write_pointer;
  logic [MAC_POINTER-1:0]          chunk_read_pointer;
  logic [MAC_POINTER:0]            chunk_mac_count;
  logic [MAC_POINTER:0]            chunk_mac_count_next;
  logic                            chunk_push;
  logic                            exp_ready_q;
  logic                            exp_take;
  /* verilator lint_off UNUSEDSIGNAL */
  chunk_mac_t                      chunk_head;
  /* verilator lint_on UNUSEDSIGNAL */

  assign exp_take = exp_valid & exp_ready_q;

  // While disabled, line MACs are kept only for read lines that wait for them
  assign expected_keep = cfg_enable | read_line_waiting | (line_reserved[1] != '0) | (line_count[1] != '0);
  assign expected_push = exp_take & ~exp_kind & expected_keep;
  assign chunk_push    = exp_take & exp_kind & cfg_enable;

  assign expected_valid = expected_count != '0;
  assign expected_head  = expected_entry[expected_read_pointer];

  assign expected_count_next = ~expected_keep ? '0
                               : expected_count + {{EXPECTED_POINTER{1'b0}}, expected_push}
                                 - {{EXPECTED_POINTER{1'b0}}, expected_pop};
  assign chunk_mac_count_next = chunk_mac_count + {{MAC_POINTER{1'b0}}, chunk_push}
                                - {{MAC_POINTER{1'b0}}, chunk_pop};

  // Every chunk MAC holds a read-result entry from its transfer to stage C,
  // so it never waits for room and the read lines behind it never pass it.
  // A transfer is taken only with one entry free after this cycle.
  logic [3:0] read_result_total;

  assign read_result_total = 4'(chunk_count_next[1]) + 4'(chunk_reserved_next[1]) + 4'(chunk_mac_count_next);

  for (genvar i = 0; i < EXPECTED_DEPTH; i++) begin : g_expected
    logic      entry_clk;
    expected_t entry;

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (expected_push & (expected_write_pointer == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{addr: exp_addr, mac: exp_data[55:0]};
    end

    assign expected_entry[i] = entry;
  end

  for (genvar i = 0; i < CHUNK_DEPTH; i++) begin : g_chunk
    logic       entry_clk;
    chunk_mac_t entry;

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (chunk_push & (chunk_write_pointer == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{key_id: exp_key_id, chunk: exp_addr[39:6], slot: slot_of(exp_addr[39:6]), mac: exp_data};
    end

    assign chunk_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_write_pointer <= '0;
      expected_read_pointer  <= '0;
      expected_count         <= '0;
      chunk_write_pointer    <= '0;
      chunk_read_pointer     <= '0;
      chunk_mac_count        <= '0;
      exp_ready_q            <= 1'b0;
    end else begin
      if (!expected_keep) begin
        expected_write_pointer <= '0;
        expected_read_pointer  <= '0;
      end else begin
        if (expected_push) begin
          expected_write_pointer <= expected_pointer_next(expected_write_pointer);
        end
        if (expected_pop) begin
          expected_read_pointer <= expected_pointer_next(expected_read_pointer);
        end
      end
      expected_count      <= expected_count_next;
      chunk_write_pointer <= chunk_write_pointer ^ chunk_push;
      chunk_read_pointer  <= chunk_read_pointer ^ chunk_pop;
      chunk_mac_count     <= chunk_mac_count_next;
      exp_ready_q         <= (expected_count_next != EXPECTED_DEPTH[EXPECTED_POINTER:0])
                             & (chunk_mac_count_next != CHUNK_DEPTH[MAC_POINTER:0])
                             & (read_result_total < 4'(READ_RESULT_DEPTH));
    end
  end

  // A chunk MAC enters the read context pipeline only after every read line
  // whose first beat was transferred before it or with it has reached its
  // result stage, where the line's context operation is queued
  logic [2:0]                  read_lines;
  logic [2:0]                  read_lines_next;
  logic [CHUNK_DEPTH-1:0][2:0] chunk_ahead;

  assign read_lines_next = read_lines + {2'b00, read_line_accept} - {2'b00, result_of[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lines <= '0;
    end else begin
      read_lines <= read_lines_next;
    end
  end

  for (genvar i = 0; i < CHUNK_DEPTH; i++) begin : g_ahead
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chunk_ahead[i] <= '0;
      end else if (chunk_push && (chunk_write_pointer == i)) begin
        chunk_ahead[i] <= read_lines_next;
      end else if (result_of[1] && (chunk_ahead[i] != 3'd0)) begin
        chunk_ahead[i] <= chunk_ahead[i] - 3'd1;
      end
    end
  end

  assign exp_ready = exp_ready_q & rst_n_async;

  // The context pipeline is offered the oldest chunk MAC that it has not
  // issued yet: the head, or the entry behind it while the head is between
  // its issue and stage C, where it is popped
  logic       chunk_offer_pointer;
  /* verilator lint_off UNUSEDSIGNAL */
  chunk_mac_t chunk_offer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       head_clear;
  logic       next_clear;

  assign chunk_head          = chunk_entry[chunk_read_pointer];
  assign chunk_offer_pointer = chunk_read_pointer ^ chunk_skip;
  assign chunk_offer         = chunk_entry[chunk_offer_pointer];

  assign head_clear = (chunk_mac_count != '0) & (chunk_ahead[chunk_read_pointer] == 3'd0);
  assign next_clear = (chunk_mac_count == 2'd2) & (chunk_ahead[~chunk_read_pointer] == 3'd0);

  // Chunk MACs not yet issued with no read line ahead of them
  assign chunk_clear   = chunk_skip ? {1'b0, next_clear} : {1'b0, head_clear} + {1'b0, next_clear};
  assign chunk_valid   = chunk_skip ? next_clear : head_clear;
  assign chunk_key_bad = chunk_offer.key_id != cfg_key_active;
  assign chunk_key_id  = chunk_offer.key_id;
  assign chunk_addr    = chunk_offer.chunk;
  assign chunk_slot    = chunk_offer.slot;
  assign chunk_mac     = chunk_head.mac;

  // ==========================================================================
  // Write results
  // ==========================================================================

  mac_line_t  [LINE_RESULT_DEPTH-1:0]  mac_line_entry;
  logic [LINE_POINTER-1:0]             mac_line_write_pointer;
  logic [LINE_POINTER-1:0]             mac_line_read_pointer;
  mac_line_t                           mac_line_incoming;
  mac_line_t                           mac_line_head;
  logic                                mac_line_head_valid;
  logic                                mac_line_write;
  logic                                mac_line_pop;
  logic                                mac_line_stored;

  mac_chunk_t [CHUNK_RESULT_DEPTH-1:0] mac_chunk_entry;
  logic [CHUNK_POINTER-1:0]            mac_chunk_write_pointer;
  logic [CHUNK_POINTER-1:0]            mac_chunk_read_pointer;
  mac_chunk_t                          mac_chunk_head;
  logic                                mac_chunk_head_valid;
  logic                                mac_chunk_pop;
  logic                                mac_pair_sent;

  logic                                mac_load;
  logic                                mac_valid_q;

  assign mac_line_incoming = '{status: result_status, addr: result_addr, mac: line_mac};
  assign mac_line_stored   = line_count[0] != '0;
  assign mac_line_head     = mac_line_stored ? mac_line_entry[mac_line_read_pointer] : mac_line_incoming;
  assign mac_line_head_valid = mac_line_stored | line_result[0];
  assign mac_line_write    = line_result[0] & ~(~mac_line_stored & mac_line_pop);
  assign line_count_next[0]  = line_count[0] + {{LINE_POINTER{1'b0}}, mac_line_write}
                               - {{LINE_POINTER{1'b0}}, mac_line_pop & mac_line_stored};
  assign chunk_count_next[0] = chunk_count[0] + {{CHUNK_POINTER{1'b0}}, context_valid[0]}
                               - {{CHUNK_POINTER{1'b0}}, mac_chunk_pop};

  assign mac_chunk_head       = mac_chunk_entry[mac_chunk_read_pointer];
  assign mac_chunk_head_valid = chunk_count[0] != '0;

  // Chunk results first, they have the tighter latency
  assign mac_load      = ~mac_valid_q | mac_ready;
  assign mac_chunk_pop = mac_load & mac_chunk_head_valid & ~(mac_chunk_head.paired & ~mac_pair_sent);
  assign mac_line_pop  = mac_load & ~mac_chunk_head_valid & mac_line_head_valid;

  for (genvar i = 0; i < LINE_RESULT_DEPTH; i++) begin : g_mac_line
    logic      entry_clk;
    mac_line_t entry;

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (mac_line_write & (mac_line_write_pointer == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= mac_line_incoming;
    end

    assign mac_line_entry[i] = entry;
  end

  for (genvar i = 0; i < CHUNK_RESULT_DEPTH; i++) begin : g_mac_chunk
    logic       entry_clk;
    mac_chunk_t entry;

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (context_valid[0] & (mac_chunk_write_pointer == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{kind: context_kind[0], status: context_status[0], paired: context_paired,
                 addr: context_addr[0], data: context_data};
    end

    assign mac_chunk_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_line_write_pointer  <= '0;
      mac_line_read_pointer   <= '0;
      line_count[0]           <= '0;
      mac_chunk_write_pointer <= '0;
      mac_chunk_read_pointer  <= '0;
      chunk_count[0]          <= '0;
      mac_pair_sent         <= 1'b0;
      mac_valid_q             <= 1'b0;
    end else begin
      if (mac_line_write) begin
        mac_line_write_pointer <= line_pointer_next(mac_line_write_pointer);
      end
      if (mac_line_pop && mac_line_stored) begin
        mac_line_read_pointer <= line_pointer_next(mac_line_read_pointer);
      end
      line_count[0]           <= line_count_next[0];
      if (context_valid[0]) begin
        mac_chunk_write_pointer <= chunk_pointer_next(mac_chunk_write_pointer);
      end
      if (mac_chunk_pop) begin
        mac_chunk_read_pointer <= chunk_pointer_next(mac_chunk_read_pointer);
      end
      chunk_count[0]          <= chunk_count_next[0];
      if (mac_chunk_pop) begin
        mac_pair_sent <= 1'b0;
      end else if (mac_load && mac_chunk_head_valid) begin
        mac_pair_sent <= 1'b1;
      end
      if (mac_load) begin
        mac_valid_q <= mac_chunk_head_valid | mac_line_head_valid;
      end
    end
  end

  // Output register, loaded by mac_ready through its clock gate
  logic mac_clk;

  mie_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (mac_load & (mac_chunk_head_valid | mac_line_head_valid)),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    if (mac_chunk_head_valid) begin
      if (mac_chunk_head.paired && !mac_pair_sent) begin
        mac_kind   <= 1'b0;
        mac_status <= STATUS_DUPLICATE;
        mac_addr   <= mac_chunk_head.addr;
      end else begin
        mac_kind   <= mac_chunk_head.kind;
        mac_status <= mac_chunk_head.status;
        mac_addr   <= mac_chunk_head.kind ? {mac_chunk_head.addr[39:6], 6'd0} : mac_chunk_head.addr;
      end
      mac_data <= mac_chunk_head.data;
    end else begin
      mac_kind   <= 1'b0;
      mac_status <= mac_line_head.status;
      mac_addr   <= mac_line_head.addr;
      mac_data   <= (mac_line_head.status == STATUS_OK) ? {8'd0, mac_line_head.mac} : 64'd0;
    end
  end

  assign mac_valid = mac_valid_q;

  // ==========================================================================
  // Read results
  // ==========================================================================

  vfy_line_t  [LINE_RESULT_DEPTH-1:0]  vfy_line_entry;
  logic [LINE_POINTER-1:0]             vfy_line_write_pointer;
  logic [LINE_POINTER-1:0]             vfy_line_read_pointer;
  vfy_line_t                           vfy_line_incoming;
  vfy_line_t                           vfy_line_head;
  logic                                vfy_line_head_valid;
  logic                                vfy_line_ready;
  logic                                vfy_line_write;
  logic                                vfy_line_pop;
  logic                                vfy_line_stored;
  logic [2:0]                          vfy_line_status;

  vfy_chunk_t [READ_RESULT_DEPTH-1:0]  vfy_chunk_entry;
  logic [READ_POINTER-1:0]             vfy_chunk_write_pointer;
  logic [READ_POINTER-1:0]             vfy_chunk_read_pointer;
  vfy_chunk_t                          vfy_chunk_head;
  logic                                vfy_chunk_head_valid;
  logic                                vfy_chunk_pop;

  logic                                vfy_load;
  logic                                vfy_valid_q;

  assign vfy_line_incoming   = '{status: result_status, needs_expected: result_needs_expected,
                                 addr: result_addr, mac: line_mac};
  assign vfy_line_stored     = line_count[1] != '0;
  assign vfy_line_head       = vfy_line_stored ? vfy_line_entry[vfy_line_read_pointer] : vfy_line_incoming;
  assign vfy_line_head_valid = vfy_line_stored | line_result[1];
  assign vfy_line_write      = line_result[1] & ~(~vfy_line_stored & vfy_line_pop);
  assign line_count_next[1]  = line_count[1] + {{LINE_POINTER{1'b0}}, vfy_line_write}
                               - {{LINE_POINTER{1'b0}}, vfy_line_pop & vfy_line_stored};
  assign chunk_count_next[1] = chunk_count[1] + {{CHUNK_POINTER{1'b0}}, context_valid[1]}
                               - {{CHUNK_POINTER{1'b0}}, vfy_chunk_pop};

  // A fine read line waits at the head for its expected line MAC
  assign vfy_line_ready = vfy_line_head_valid & (~vfy_line_head.needs_expected | expected_valid);

  always_comb begin
    if (vfy_line_head.status != STATUS_OK) begin
      vfy_line_status = vfy_line_head.status;
    end else if (expected_head.addr != vfy_line_head.addr) begin
      vfy_line_status = STATUS_EXPECTED;
    end else if (expected_head.mac != vfy_line_head.mac) begin
      vfy_line_status = STATUS_MISMATCH;
    end else begin
      vfy_line_status = STATUS_OK;
    end
  end

  assign vfy_chunk_head       = vfy_chunk_entry[vfy_chunk_read_pointer];
  assign vfy_chunk_head_valid = chunk_count[1] != '0;

  assign vfy_load      = ~vfy_valid_q | vfy_ready;
  assign vfy_chunk_pop = vfy_load & vfy_chunk_head_valid;
  assign vfy_line_pop  = vfy_load & ~vfy_chunk_head_valid & vfy_line_ready;
  assign expected_pop  = vfy_line_pop & vfy_line_head.needs_expected;

  for (genvar i = 0; i < LINE_RESULT_DEPTH; i++) begin : g_vfy_line
    logic      entry_clk;
    vfy_line_t entry;

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (vfy_line_write & (vfy_line_write_pointer == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= vfy_line_incoming;
    end

    assign vfy_line_entry[i] = entry;
  end

  for (genvar i = 0; i < READ_RESULT_DEPTH; i++) begin : g_vfy_chunk
    logic       entry_clk;
    vfy_chunk_t entry;

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (context_valid[1] & (vfy_chunk_write_pointer == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{kind: context_kind[1], status: context_status[1], addr: context_addr[1]};
    end

    assign vfy_chunk_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vfy_line_write_pointer  <= '0;
      vfy_line_read_pointer   <= '0;
      line_count[1]           <= '0;
      vfy_chunk_write_pointer <= '0;
      vfy_chunk_read_pointer  <= '0;
      chunk_count[1]          <= '0;
      vfy_valid_q             <= 1'b0;
    end else begin
      if (vfy_line_write) begin
        vfy_line_write_pointer <= line_pointer_next(vfy_line_write_pointer);
      end
      if (vfy_line_pop && vfy_line_stored) begin
        vfy_line_read_pointer <= line_pointer_next(vfy_line_read_pointer);
      end
      line_count[1]           <= line_count_next[1];
      if (context_valid[1]) begin
        vfy_chunk_write_pointer <= read_pointer_next(vfy_chunk_write_pointer);
      end
      if (vfy_chunk_pop) begin
        vfy_chunk_read_pointer <= read_pointer_next(vfy_chunk_read_pointer);
      end
      chunk_count[1]          <= chunk_count_next[1];
      if (vfy_load) begin
        vfy_valid_q <= vfy_chunk_head_valid | vfy_line_ready;
      end
    end
  end

  // Output register, loaded by vfy_ready through its clock gate
  logic vfy_clk;

  mie_clock_gate u_vfy_gate (
    .clk         (clk),
    .enable      (vfy_load & (vfy_chunk_head_valid | vfy_line_ready)),
    .test_enable (scan_en),
    .gated_clk   (vfy_clk)
  );

  always_ff @(posedge vfy_clk) begin
    if (vfy_chunk_head_valid) begin
      vfy_kind   <= vfy_chunk_head.kind;
      vfy_status <= vfy_chunk_head.status;
      vfy_addr   <= vfy_chunk_head.kind ? {vfy_chunk_head.addr[39:6], 6'd0} : vfy_chunk_head.addr;
    end else begin
      vfy_kind   <= 1'b0;
      vfy_status <= vfy_line_head.needs_expected ? vfy_line_status : vfy_line_head.status;
      vfy_addr   <= vfy_line_head.addr;
    end
  end

  assign vfy_valid = vfy_valid_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  mac_line_bound : assert property (@(posedge clk) disable iff (!rst_n)
    mac_line_write |-> line_count[0] < LINE_RESULT_DEPTH[LINE_POINTER:0]);

  vfy_line_bound : assert property (@(posedge clk) disable iff (!rst_n)
    vfy_line_write |-> line_count[1] < LINE_RESULT_DEPTH[LINE_POINTER:0]);

  mac_chunk_bound : assert property (@(posedge clk) disable iff (!rst_n)
    context_valid[0] |-> chunk_count[0] < CHUNK_RESULT_DEPTH[CHUNK_POINTER:0]);

  vfy_chunk_bound : assert property (@(posedge clk) disable iff (!rst_n)
    context_valid[1] |-> chunk_count[1] < READ_RESULT_DEPTH[CHUNK_POINTER:0]);

  read_result_bound : assert property (@(posedge clk) disable iff (!rst_n)
    chunk_push |-> read_result_total <= 4'(READ_RESULT_DEPTH));

  read_lines_order : assert property (@(posedge clk) disable iff (!rst_n)
    result_of[1] |-> read_lines != 3'd0);

  read_lines_bound : assert property (@(posedge clk) disable iff (!rst_n)
    read_line_accept |-> read_lines < 3'd5);

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign idle = ~mac_valid_q & ~vfy_valid_q & (line_count == '0) & (chunk_count == '0)
                & (line_reserved == '0) & (chunk_reserved == '0)
                & ~expected_valid & (chunk_mac_count == '0);

endmodule
