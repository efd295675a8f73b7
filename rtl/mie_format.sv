// ============================================================================
// mie_format.sv  Expected-MAC queues, result queues and output registers
// ============================================================================

module mie_format
  import mie_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_async,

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
  output logic [1:0]       line_credit,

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
  output logic             chunk_key_bad,
  output logic             chunk_key_id,
  output logic [33:0]      chunk_addr,
  output logic [63:0]      chunk_mac,
  input  logic             chunk_pop,

  output logic             idle
);

  localparam int LINE_POINTER     = $clog2(LINE_RESULT_DEPTH);
  localparam int CHUNK_POINTER    = $clog2(CHUNK_RESULT_DEPTH);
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
    logic [63:0] mac;
  } chunk_mac_t;

  // Line-result queues hold three entries
  function automatic logic [LINE_POINTER-1:0] line_pointer_next(input logic [LINE_POINTER-1:0] pointer);
    return (pointer == LINE_POINTER'(LINE_RESULT_DEPTH - 1)) ? '0 : pointer + 1'b1;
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

  for (genvar d = 0; d < 2; d++) begin : g_reserve
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_reserved[d]  <= '0;
        chunk_reserved[d] <= '0;
      end else begin
        line_reserved[d]  <= line_reserved[d] + {{LINE_POINTER{1'b0}}, start_of[d]}
                             - {{LINE_POINTER{1'b0}}, result_of[d]};
        chunk_reserved[d] <= chunk_reserved[d]
                             + {{CHUNK_POINTER{1'b0}}, start_of[d]}
                             + {{CHUNK_POINTER{1'b0}}, context_reserve[d]}
                             - {{CHUNK_POINTER{1'b0}}, context_free[d]}
                             - {{CHUNK_POINTER{1'b0}}, context_release[d]};
      end
    end

    assign line_credit[d] = (line_count[d] + line_reserved[d] < LINE_RESULT_DEPTH[LINE_POINTER:0])
                            & (chunk_count[d] + chunk_reserved[d] < CHUNK_RESULT_DEPTH[CHUNK_POINTER:0]);

    // Two free entries, so a line start in the same cycle still fits
    assign context_room[d] = chunk_count[d] + chunk_reserved[d]
                             < CHUNK_RESULT_DEPTH[CHUNK_POINTER:0] - 1'b1;
  end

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
  chunk_mac_t                      chunk_head;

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

  always_ff @(posedge clk) begin
    if (expected_push) begin
      expected_entry[expected_write_pointer] <= '{addr: exp_addr, mac: exp_data[55:0]};
    end
    if (chunk_push) begin
      chunk_entry[chunk_write_pointer] <= '{key_id: exp_key_id, chunk: exp_addr[39:6], mac: exp_data};
    end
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
        expected_write_pointer <= expected_write_pointer + {{(EXPECTED_POINTER-1){1'b0}}, expected_push};
        expected_read_pointer  <= expected_read_pointer + {{(EXPECTED_POINTER-1){1'b0}}, expected_pop};
      end
      expected_count      <= expected_count_next;
      chunk_write_pointer <= chunk_write_pointer + {{(MAC_POINTER-1){1'b0}}, chunk_push};
      chunk_read_pointer  <= chunk_read_pointer + {{(MAC_POINTER-1){1'b0}}, chunk_pop};
      chunk_mac_count     <= chunk_mac_count_next;
      exp_ready_q         <= (expected_count_next != EXPECTED_DEPTH[EXPECTED_POINTER:0])
                             & (chunk_mac_count_next != CHUNK_DEPTH[MAC_POINTER:0]);
    end
  end

  assign exp_ready = exp_ready_q & rst_n_async;

  assign chunk_head    = chunk_entry[chunk_read_pointer];
  assign chunk_valid   = chunk_mac_count != '0;
  assign chunk_key_bad = chunk_head.key_id != cfg_key_active;
  assign chunk_key_id  = chunk_head.key_id;
  assign chunk_addr    = chunk_head.chunk;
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

  assign mac_chunk_head       = mac_chunk_entry[mac_chunk_read_pointer];
  assign mac_chunk_head_valid = chunk_count[0] != '0;

  // Chunk results first, they have the tighter latency
  assign mac_load      = ~mac_valid_q | mac_ready;
  assign mac_chunk_pop = mac_load & mac_chunk_head_valid & ~(mac_chunk_head.paired & ~mac_pair_sent);
  assign mac_line_pop  = mac_load & ~mac_chunk_head_valid & mac_line_head_valid;

  always_ff @(posedge clk) begin
    if (mac_line_write) begin
      mac_line_entry[mac_line_write_pointer] <= mac_line_incoming;
    end
    if (context_valid[0]) begin
      mac_chunk_entry[mac_chunk_write_pointer] <= '{kind: context_kind[0], status: context_status[0],
                                                   paired: context_paired, addr: context_addr[0],
                                                   data: context_data};
    end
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
      line_count[0]           <= line_count[0] + {{LINE_POINTER{1'b0}}, mac_line_write}
                                 - {{LINE_POINTER{1'b0}}, mac_line_pop & mac_line_stored};
      mac_chunk_write_pointer <= mac_chunk_write_pointer + {{(CHUNK_POINTER-1){1'b0}}, context_valid[0]};
      mac_chunk_read_pointer  <= mac_chunk_read_pointer + {{(CHUNK_POINTER-1){1'b0}}, mac_chunk_pop};
      chunk_count[0]          <= chunk_count[0] + {{CHUNK_POINTER{1'b0}}, context_valid[0]}
                                 - {{CHUNK_POINTER{1'b0}}, mac_chunk_pop};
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

  // Output register
  always_ff @(posedge clk) begin
    if (mac_load) begin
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

  vfy_chunk_t [CHUNK_RESULT_DEPTH-1:0] vfy_chunk_entry;
  logic [CHUNK_POINTER-1:0]            vfy_chunk_write_pointer;
  logic [CHUNK_POINTER-1:0]            vfy_chunk_read_pointer;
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

  always_ff @(posedge clk) begin
    if (vfy_line_write) begin
      vfy_line_entry[vfy_line_write_pointer] <= vfy_line_incoming;
    end
    if (context_valid[1]) begin
      vfy_chunk_entry[vfy_chunk_write_pointer] <= '{kind: context_kind[1], status: context_status[1],
                                                   addr: context_addr[1]};
    end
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
      line_count[1]           <= line_count[1] + {{LINE_POINTER{1'b0}}, vfy_line_write}
                                 - {{LINE_POINTER{1'b0}}, vfy_line_pop & vfy_line_stored};
      vfy_chunk_write_pointer <= vfy_chunk_write_pointer + {{(CHUNK_POINTER-1){1'b0}}, context_valid[1]};
      vfy_chunk_read_pointer  <= vfy_chunk_read_pointer + {{(CHUNK_POINTER-1){1'b0}}, vfy_chunk_pop};
      chunk_count[1]          <= chunk_count[1] + {{CHUNK_POINTER{1'b0}}, context_valid[1]}
                                 - {{CHUNK_POINTER{1'b0}}, vfy_chunk_pop};
      if (vfy_load) begin
        vfy_valid_q <= vfy_chunk_head_valid | vfy_line_ready;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (vfy_load) begin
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
  end

  assign vfy_valid = vfy_valid_q;

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign idle = ~mac_valid_q & ~vfy_valid_q & (line_count == '0) & (chunk_count == '0)
                & (line_reserved == '0) & (chunk_reserved == '0)
                & ~expected_valid & ~chunk_valid;

endmodule
