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

  localparam int PAD_DEPTH         = 4;
  localparam int EXPECTED_DEPTH    = 4;
  localparam int CHUNK_DEPTH       = 2;
  localparam int LINE_RESULT_DEPTH = 3;
  localparam int CHUNK_RESULT_DEPTH = 4;
  localparam int VALUE_DEPTH       = 3;

  // ==========================================================================
  // Context slot of a chunk
  // ==========================================================================

  function automatic logic [7:0] slot_of(input logic [33:0] chunk);
    return chunk[7:0] ^ chunk[15:8] ^ chunk[23:16] ^ chunk[31:24] ^ {6'b0, chunk[33:32]};
  endfunction

endpackage
