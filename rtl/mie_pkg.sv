// ============================================================================
// mie_pkg.sv  Status codes, context operations and slot fold
// ============================================================================

package mie_pkg;

  // ==========================================================================
  // Result status codes
  // ==========================================================================

  localparam logic [2:0] STATUS_OK         = 3'd0;
  localparam logic [2:0] STATUS_MISMATCH   = 3'd1;
  localparam logic [2:0] STATUS_KEY        = 3'd2;
  localparam logic [2:0] STATUS_CONFLICT   = 3'd3;
  localparam logic [2:0] STATUS_DUPLICATE  = 3'd4;
  localparam logic [2:0] STATUS_INCOMPLETE = 3'd5;
  localparam logic [2:0] STATUS_PAD        = 3'd6;
  localparam logic [2:0] STATUS_EXPECTED   = 3'd7;

  // ==========================================================================
  // Map classes
  // ==========================================================================

  localparam logic [1:0] CLASS_COARSE = 2'd1;

  // ==========================================================================
  // Context operations
  // ==========================================================================

  localparam logic [2:0] OP_LINE     = 3'd0;
  localparam logic [2:0] OP_CLOSE    = 3'd1;
  localparam logic [2:0] OP_EXPECTED = 3'd2;
  localparam logic [2:0] OP_KEY      = 3'd3;
  localparam logic [2:0] OP_SWEEP    = 3'd4;
  localparam logic [2:0] OP_CHECK    = 3'd5;

  // ==========================================================================
  // Queue depths
  // ==========================================================================

  localparam int PAD_DEPTH          = 3;
  localparam int CHUNK_DEPTH        = 2;
  localparam int CHUNK_RESULT_DEPTH = 4;

  // Read results keep one entry for each expected chunk MAC besides the
  // entries that line starts and sweep steps reserve
  localparam int READ_RESULT_DEPTH  = CHUNK_RESULT_DEPTH + CHUNK_DEPTH;

  // Lines in flight per direction set these; four lanes start lines closer together
  function automatic int expected_depth(input int lanes);
    return (lanes == 4) ? 3 : 2;
  endfunction

  function automatic int line_result_depth(input int lanes);
    return (lanes == 4) ? 3 : 2;
  endfunction

  // Read operations wait behind an expected chunk MAC, so that queue also
  // holds every read line between its start and its result stage
  function automatic int operation_depth(input int lanes, input bit read);
    return read ? line_result_depth(lanes) + 1 : 2;
  endfunction

  // A merged line's value waits in the operation queue and in stages B and C
  function automatic int value_depth(input int lanes, input bit read);
    return read ? operation_depth(lanes, read) + 1 : ((lanes == 4) ? 3 : 2);
  endfunction

  // ==========================================================================
  // Context slot of a chunk
  // ==========================================================================

  function automatic logic [7:0] slot_of(input logic [33:0] chunk);
    return chunk[7:0] ^ chunk[15:8] ^ chunk[23:16] ^ chunk[31:24] ^ {6'b0, chunk[33:32]};
  endfunction

endpackage
