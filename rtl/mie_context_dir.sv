// ============================================================================
// mie_context_dir.sv  Context queue and pipeline of one direction
// ============================================================================

module mie_context_dir
  import mie_pkg::*;
#(
  parameter int LANES = 3,
  parameter bit READ  = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        line_push,
  input  logic        line_close,
  input  logic [39:0] line_addr,
  input  logic        line_key_id,

  input  logic        pad_push,
  input  logic [63:0] pad_in,
  input  logic        product_valid,
  input  logic [63:0] product,

  input  logic        chunk_valid,
  input  logic [1:0]  chunk_clear,
  input  logic        chunk_key_bad,
  input  logic [33:0] chunk_addr,
  input  logic [7:0]  chunk_slot,
  input  logic        chunk_key_id,
  input  logic [63:0] chunk_mac,
  output logic        chunk_skip,
  output logic        chunk_pop,

  input  logic        sweep_request,
  input  logic [7:0]  sweep_slot,
  output logic        sweep_taken,
  input  logic [3:0]  epoch_now,
  input  logic [3:0]  sweep_age,

  input  logic        check_request,
  input  logic [33:0] check_chunk,
  output logic        check_taken,
  output logic        check_done,
  output logic        check_hit,

  input  logic [2:0]  line_flight,
  input  logic        result_room,
  output logic        result_reserve,
  output logic        result_release,
  output logic        line_hold,

  output logic        result_valid,
  output logic        result_kind,
  output logic [2:0]  result_status,
  output logic [39:0] result_addr,
  output logic [63:0] result_data,
  output logic        result_paired,

  output logic        idle
);

  localparam int VALUE_DEPTH   = value_depth(LANES, READ);
  localparam int VALUE_POINTER = $clog2(VALUE_DEPTH);
  localparam int QUEUE_DEPTH   = operation_depth(LANES, READ);
  localparam int QUEUE_POINTER = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [2:0]  op;
    logic [39:0] addr;
    logic        key_id;
    logic [7:0]  slot;
  } operation_t;

  function automatic logic [QUEUE_POINTER-1:0] queue_pointer_next(input logic [QUEUE_POINTER-1:0] pointer);
    return (pointer == QUEUE_POINTER'(QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Tag word layout
  localparam int TAG_EXPECTED = 26;
  localparam int TAG_EPOCH    = 28;

  // ==========================================================================
  // Operation queue
  // ==========================================================================

  operation_t [QUEUE_DEPTH-1:0] queue_entry;
  logic [QUEUE_DEPTH-1:0][1:0]  queue_behind;
  logic [QUEUE_POINTER-1:0]     queue_write_pointer;
  logic [QUEUE_POINTER-1:0]     queue_read_pointer;
  logic [QUEUE_POINTER:0]       queue_count;
  logic [QUEUE_POINTER:0]       queue_count_next;
  logic                         queue_issue;
  logic                         chunk_issue;
  logic                         issue;
  logic                         issued_last;
  operation_t                   head;
  operation_t                   issued;
  operation_t                   chunk_operation;
  operation_t                   line_operation;
  operation_t                   other_operation;
  logic                         head_behind;
  logic [1:0]                   push_behind;
  logic                         other_push;
  logic                         queue_push;

  logic             check_busy;
  logic             check_wait;
  logic             sweep_wait;
  logic             room_needed;
  logic             queue_drains;
  logic             queue_room;

  assign head = queue_entry[queue_read_pointer];

  // An expected chunk MAC is issued from the chunk queue, ahead of every
  // queued operation that was counted behind it at its push and behind
  // every other queued operation
  assign chunk_operation = '{op: chunk_key_bad ? OP_KEY : OP_EXPECTED, addr: {chunk_addr, 6'd0},
                             key_id: chunk_key_id, slot: chunk_slot};

  assign head_behind = queue_behind[queue_read_pointer] != 2'd0;
  assign chunk_issue = READ & chunk_valid & ~issued_last & ((queue_count == '0) | head_behind);
  assign queue_issue = (queue_count != '0) & ~issued_last & ~chunk_issue;
  assign issue       = queue_issue | chunk_issue;
  assign issued      = chunk_issue ? chunk_operation : head;

  assign line_operation = '{op: line_close ? OP_CLOSE : OP_LINE, addr: line_addr, key_id: line_key_id,
                            slot: slot_of(line_addr[39:6])};

  // An operation pushed into the read queue waits for the chunk MACs that
  // have no read line ahead of them and are not issued yet. Map write checks
  // and sweep steps count them too, so that a steady run of sweep steps
  // cannot keep such a MAC from its issue slot.
  assign push_behind = READ ? chunk_clear - {1'b0, chunk_issue} : 2'd0;

  // Other operations enter the write queue only when it would otherwise be
  // empty. The read queue takes them whenever it and the read lines in flight
  // leave an entry free, since chunk MACs can keep it from ever draining.
  assign queue_drains = (queue_count == {{QUEUE_POINTER{1'b0}}, queue_issue}) & ~line_push;
  assign queue_room   = READ ? ~line_push & (4'(queue_count) - 4'(queue_issue) + 4'(line_flight) < 4'(QUEUE_DEPTH))
                             : queue_drains;
  assign check_wait   = check_request & ~check_busy;
  assign sweep_wait   = sweep_request;

  always_comb begin
    other_operation = '{op: OP_SWEEP, addr: '0, key_id: 1'b0, slot: sweep_slot};
    room_needed     = 1'b1;
    check_taken     = 1'b0;
    sweep_taken     = 1'b0;
    other_push      = 1'b0;
    if (check_wait) begin
      other_operation = '{op: OP_CHECK, addr: {check_chunk, 6'd0}, key_id: 1'b0, slot: slot_of(check_chunk)};
      room_needed     = 1'b0;
      check_taken     = queue_room;
      other_push      = queue_room;
    end else if (sweep_wait) begin
      sweep_taken     = queue_room & result_room;
      other_push      = queue_room & result_room;
    end
  end

  assign result_reserve = other_push & room_needed;

  // A waiting operation holds this direction's line starts for one line slot
  // in every eight cycles until it enters; one skipped slot empties the queue.
  // Read line starts also wait while the queued operations and the read
  // lines between start and result stage would fill the queue, since chunk
  // MACs may take the issue slots ahead of all of them. The hold only paces
  // the arbiter, so it is registered off the admission path.
  localparam int SLOT_CYCLES = (LANES == 4) ? 2 : 3;

  logic       other_waiting;
  logic       queue_full;
  logic [2:0] hold_phase;

  assign other_waiting = (check_wait | sweep_wait) & ~other_push;
  assign queue_full    = READ & (4'(queue_count_next) + 4'(line_flight) >= 4'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_phase <= 3'd0;
      line_hold  <= 1'b0;
    end else begin
      hold_phase <= other_waiting ? hold_phase + 3'd1 : 3'd0;
      line_hold  <= (other_waiting & (hold_phase < 3'(SLOT_CYCLES))) | queue_full;
    end
  end

  assign queue_push       = line_push | other_push;
  assign queue_count_next = queue_count + {{QUEUE_POINTER{1'b0}}, queue_push}
                            - {{QUEUE_POINTER{1'b0}}, queue_issue};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;
    logic entry_push;

    assign entry_push = queue_push & (queue_write_pointer == i);

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_push),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    operation_t operation;

    always_ff @(posedge entry_clk) begin
      operation <= line_push ? line_operation : other_operation;
    end

    assign queue_entry[i] = operation;

    // Count of chunk MACs still to issue ahead of this entry
    logic [1:0] behind;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        behind <= 2'd0;
      end else if (entry_push) begin
        behind <= push_behind;
      end else if (chunk_issue && behind != 2'd0) begin
        behind <= behind - 2'd1;
      end
    end

    assign queue_behind[i] = behind;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
      issued_last         <= 1'b0;
      check_busy          <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_pointer_next(queue_write_pointer);
      end
      if (queue_issue) begin
        queue_read_pointer <= queue_pointer_next(queue_read_pointer);
      end
      queue_count <= queue_count_next;
      issued_last <= issue;
      if (check_taken) begin
        check_busy <= 1'b1;
      end else if (check_done) begin
        check_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Context memories
  // ==========================================================================

  logic        tag_enable;
  logic        tag_write;
  logic [7:0]  tag_address;
  logic [33:0] tag_write_data;
  logic [33:0] tag_read_data;

  logic        c_valid;
  logic        c_store;
  logic [7:0]  c_slot;

  logic        store_pending;
  logic [7:0]  store_slot;
  logic [63:0] store_acc;
  logic [63:0] store_bitmap;
  logic        store_recent;

  logic [1:0][63:0] acc_read;
  logic [1:0][63:0] bitmap_read;
  logic             acc_read_enable;

  logic        b_valid;
  operation_t  b_operation;

  assign tag_enable  = (issue & (issued.op != OP_KEY)) | tag_write;
  assign tag_address = tag_write ? b_operation.slot : issued.slot;

  mie_sram_tag u_tag (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  assign acc_read_enable = issue & ((issued.op == OP_LINE) | (issued.op == OP_EXPECTED));

  for (genvar h = 0; h < 2; h++) begin : g_half
    mie_sram_acc u_acc (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (store_pending & (store_slot[7] == h[0])),
      .write_address (store_slot[6:0]),
      .write_data    (store_acc),
      .read_enable   (acc_read_enable & (issued.slot[7] == h[0])),
      .read_address  (issued.slot[6:0]),
      .read_data     (acc_read[h])
    );

    mie_sram_acc u_bitmap (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (store_pending & (store_slot[7] == h[0])),
      .write_address (store_slot[6:0]),
      .write_data    (store_bitmap),
      .read_enable   (acc_read_enable & (issued.slot[7] == h[0])),
      .read_address  (issued.slot[6:0]),
      .read_data     (bitmap_read[h])
    );
  end

  // ==========================================================================
  // Stage B: tag compare and tag write
  // ==========================================================================

  logic [255:0] slot_valid;
  logic         b_slot_valid;
  logic         b_same;
  logic         b_hit;
  logic         b_open;
  logic         b_set_expected;
  logic         b_aged;
  logic [3:0]   b_age;
  logic [3:0]   b_age_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= issue;
    end
  end

  // The operation stays here through stages B and C, since the next issue is two cycles later
  logic operation_clk;

  mie_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    b_operation <= issued;
  end

  assign b_slot_valid = slot_valid[b_operation.slot];
  assign b_same       = tag_read_data[25:0] == b_operation.addr[39:14];
  assign b_hit        = b_slot_valid & b_same;

  assign b_open         = ((b_operation.op == OP_LINE) | (b_operation.op == OP_EXPECTED)) & ~b_slot_valid;
  assign b_set_expected = (b_operation.op == OP_EXPECTED) & b_hit & ~tag_read_data[TAG_EXPECTED];

  assign tag_write = b_valid & (b_open | b_set_expected);

  always_comb begin
    if (b_open) begin
      tag_write_data = {2'b00, epoch_now, b_operation.key_id, b_operation.op == OP_EXPECTED,
                        b_operation.addr[39:14]};
    end else begin
      tag_write_data = tag_read_data;
      tag_write_data[TAG_EXPECTED] = 1'b1;
    end
  end

  // Sweep age, SWEEP_AGE of zero taken as one
  assign b_age       = epoch_now - tag_read_data[TAG_EPOCH +: 4];
  assign b_age_limit = (sweep_age == 4'd0) ? 4'd1 : sweep_age;
  assign b_aged      = b_slot_valid & (b_age >= b_age_limit);

  // Bit test and full bitmap one cycle early, off the completion path. The
  // store registers hold the previous operation's merge through B and C, so
  // the slot match is taken at issue against the merge that will be stored.
  logic        b_bypass;
  logic        issue_bypass;
  logic [63:0] b_bitmap;
  logic [63:0] b_line_bit;
  logic        b_present;
  logic        b_full;

  assign issue_bypass = (c_valid & c_store) ? (c_slot == issued.slot)
                                             : (store_recent & (store_slot == issued.slot));

  always_ff @(posedge operation_clk) begin
    b_bypass <= issue_bypass;
  end

  assign b_bitmap   = b_bypass ? store_bitmap : bitmap_read[b_operation.slot[7]];
  assign b_line_bit = (b_operation.op == OP_LINE) ? (64'd1 << b_operation.addr[5:0]) : 64'd0;
  assign b_present  = (b_operation.op == OP_LINE) ? b_bitmap[b_operation.addr[5:0]]
                                                  : tag_read_data[TAG_EXPECTED];
  assign b_full     = &(b_bitmap | b_line_bit);

  // ==========================================================================
  // Stage C: bypass, merge, bitmap and completion
  // ==========================================================================

  // The memories hold their read data through stage C, since no read is
  // issued in stage B, and the tag keeps it unless stage B wrote it.
  logic        c_open;
  logic        c_hit;
  logic        c_occupied;
  logic        c_aged;
  logic        c_had_expected;
  logic        c_bypass;
  logic        c_present;
  logic        c_full;
  logic [2:0]  c_op;

  assign c_op   = b_operation.op;
  assign c_slot = b_operation.slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_open         <= b_open;
      c_hit          <= b_hit;
      c_occupied     <= b_slot_valid;
      c_aged         <= b_aged;
      c_had_expected <= tag_read_data[TAG_EXPECTED];
      c_bypass       <= b_bypass;
      c_present      <= b_present;
      c_full         <= b_full;
    end
  end

  // The previous operation's store lands one edge after this read
  logic [63:0] c_acc;
  logic [63:0] c_bitmap;
  logic        c_expected;
  logic [33:0] c_tag_chunk;
  logic [39:0] c_addr;

  assign c_acc      = c_bypass ? store_acc : acc_read[c_slot[7]];
  assign c_bitmap   = c_bypass ? store_bitmap : bitmap_read[c_slot[7]];
  assign c_expected = (c_op == OP_EXPECTED) | (~c_open & c_had_expected);

  // Chunk of a swept context, from its tag and the fold
  assign c_tag_chunk[33:8] = tag_read_data[25:0];
  assign c_tag_chunk[7:0]  = c_slot ^ c_tag_chunk[15:8] ^ c_tag_chunk[23:16] ^ c_tag_chunk[31:24]
                             ^ {6'b0, c_tag_chunk[33:32]};
  assign c_addr            = (c_op == OP_SWEEP) ? {c_tag_chunk, 6'd0} : b_operation.addr;

  // Contributions of merged lines: the pad enters at the result stage and
  // the weighted hash is added in place three cycles later, in line order.
  logic [VALUE_POINTER-1:0]     value_write_pointer;
  logic [VALUE_POINTER-1:0]     value_product_pointer;
  logic [VALUE_POINTER-1:0]     value_read_pointer;
  logic [VALUE_POINTER:0]       value_count;
  logic [VALUE_POINTER:0]       value_missing;
  logic [VALUE_DEPTH-1:0][63:0] value_entry;
  logic                         value_pop;
  logic                         value_head_missing;
  logic [63:0]                  value_head;

  function automatic logic [VALUE_POINTER-1:0] value_pointer_next(input logic [VALUE_POINTER-1:0] pointer);
    return (pointer == VALUE_POINTER'(VALUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign value_pop          = c_valid & (c_op == OP_LINE);
  assign value_head_missing = value_missing == value_count;
  assign value_head         = value_entry[value_read_pointer] ^ (value_head_missing ? product : 64'd0);

  for (genvar i = 0; i < VALUE_DEPTH; i++) begin : g_value
    logic entry_clk;
    logic entry_push;
    logic entry_product;

    assign entry_push    = pad_push & (value_write_pointer == i);
    assign entry_product = product_valid & (value_product_pointer == i);

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_push | entry_product),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk) begin
      value <= entry_push ? pad_in : (value ^ product);
    end

    assign value_entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_write_pointer   <= '0;
      value_product_pointer <= '0;
      value_read_pointer    <= '0;
      value_count           <= '0;
      value_missing         <= '0;
    end else begin
      if (pad_push) begin
        value_write_pointer <= value_pointer_next(value_write_pointer);
      end
      if (product_valid) begin
        value_product_pointer <= value_pointer_next(value_product_pointer);
      end
      if (value_pop) begin
        value_read_pointer <= value_pointer_next(value_read_pointer);
      end
      value_count   <= value_count + {{VALUE_POINTER{1'b0}}, pad_push} - {{VALUE_POINTER{1'b0}}, value_pop};
      value_missing <= value_missing + {{VALUE_POINTER{1'b0}}, pad_push}
                       - {{VALUE_POINTER{1'b0}}, product_valid};
    end
  end

  // Merge
  logic [63:0] c_value;
  logic [63:0] c_line_bit;
  logic [63:0] merged_acc;
  logic [63:0] merged_bitmap;
  logic        c_merging;
  logic        c_complete;
  logic        c_free;

  assign c_value    = (c_op == OP_EXPECTED) ? chunk_mac : value_head;
  assign c_line_bit = (c_op == OP_LINE) ? (64'd1 << b_operation.addr[5:0]) : 64'd0;

  assign merged_acc    = c_open ? c_value : (c_acc ^ c_value);
  assign merged_bitmap = c_open ? c_line_bit : (c_bitmap | c_line_bit);

  assign c_merging  = ((c_op == OP_LINE) | (c_op == OP_EXPECTED)) & (c_open | (c_hit & ~c_present));
  assign c_complete = c_merging & ~c_open & c_full & (~READ | c_expected);
  assign c_store    = c_valid & c_merging & ~c_complete;

  // Results
  always_comb begin
    result_valid  = 1'b0;
    result_kind   = 1'b1;
    result_status = STATUS_INCOMPLETE;
    result_paired = 1'b0;
    c_free        = 1'b0;
    case (c_op)
      OP_LINE: begin
        if (c_complete) begin
          result_valid  = 1'b1;
          result_status = (READ && merged_acc != 64'd0) ? STATUS_MISMATCH : STATUS_OK;
          c_free        = 1'b1;
        end else if (c_hit && c_present) begin
          result_valid  = 1'b1;
          result_kind   = ~READ;
          result_status = READ ? STATUS_DUPLICATE : STATUS_INCOMPLETE;
          result_paired = ~READ;
          c_free        = ~READ;
        end else if (c_occupied && !c_hit) begin
          result_valid  = 1'b1;
          result_kind   = 1'b0;
          result_status = STATUS_CONFLICT;
        end
      end
      OP_EXPECTED: begin
        if (c_complete) begin
          result_valid  = 1'b1;
          result_status = (merged_acc != 64'd0) ? STATUS_MISMATCH : STATUS_OK;
          c_free        = 1'b1;
        end else if (c_hit && c_present) begin
          result_valid  = 1'b1;
          result_status = STATUS_DUPLICATE;
        end else if (c_occupied && !c_hit) begin
          result_valid  = 1'b1;
          result_status = STATUS_CONFLICT;
        end
      end
      OP_KEY: begin
        result_valid  = 1'b1;
        result_status = STATUS_KEY;
      end
      OP_CLOSE: begin
        result_valid = c_hit;
        c_free       = c_hit;
      end
      OP_SWEEP: begin
        result_valid = c_aged;
        c_free       = c_aged;
      end
      default: begin
      end
    endcase
    result_valid = result_valid & c_valid;
  end

  assign result_addr = c_addr;
  assign result_data = (result_status == STATUS_OK) ? merged_acc : 64'd0;

  // A chunk MAC's result entry was held from its transfer, not reserved here
  assign result_release = c_valid & (c_op != OP_CHECK) & (c_op != OP_EXPECTED) & (c_op != OP_KEY);
  assign chunk_pop      = c_valid & ((c_op == OP_EXPECTED) | (c_op == OP_KEY));
  assign chunk_skip     = (b_valid | c_valid) & ((c_op == OP_EXPECTED) | (c_op == OP_KEY));
  assign check_done     = c_valid & (c_op == OP_CHECK);
  assign check_hit      = c_hit;

  // Slot valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (c_valid && c_open) begin
      slot_valid[c_slot] <= 1'b1;
    end else if (c_valid && c_free) begin
      slot_valid[c_slot] <= 1'b0;
    end
  end

  // Store registers double as the bypass source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_pending <= 1'b0;
      store_recent  <= 1'b0;
    end else begin
      store_pending <= c_store;
      if (c_store) begin
        store_recent <= 1'b1;
      end
    end
  end

  logic store_clk;

  mie_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (c_store),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_slot   <= c_slot;
    store_acc    <= merged_acc;
    store_bitmap <= merged_bitmap;
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign idle = (queue_count == '0) & ~b_valid & ~c_valid & (value_count == '0);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  queue_bound : assert property (@(posedge clk) disable iff (!rst_n)
    queue_push |-> (queue_count - {{QUEUE_POINTER{1'b0}}, queue_issue}) < QUEUE_DEPTH[QUEUE_POINTER:0]);

  // A read line never issues while a chunk MAC that it waits for is not offered
  chunk_offered : assert property (@(posedge clk) disable iff (!rst_n)
    (queue_count != '0) && head_behind |-> chunk_valid);

  value_bound : assert property (@(posedge clk) disable iff (!rst_n)
    pad_push |-> (value_count - {{VALUE_POINTER{1'b0}}, value_pop}) < VALUE_DEPTH[VALUE_POINTER:0]);

  value_ready : assert property (@(posedge clk) disable iff (!rst_n)
    value_pop |-> (value_count != '0) && (!value_head_missing || product_valid));

endmodule
