// ============================================================================
// mie_reset_sync.sv  Reset synchroniser with asynchronous and synchronous copies
// ============================================================================

module mie_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_async,
  output logic rst_n_sync
);

  // Asynchronous assertion, release after two edges
  logic release_first;
  logic release_second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_first  <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first  <= 1'b1;
      release_second <= release_first;
    end
  end

  // Fully synchronous copy
  // The asynchronous copy falls at any time, so it passes two plain stages
  // before it reaches the synchronous resets of the functional flops.
  logic sync_capture;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_capture <= release_second;
    sync_second  <= sync_capture;
  end

  // Test bypass
  assign rst_n_async = test_mode ? rst_n_in : release_second;
  assign rst_n_sync  = test_mode ? rst_n_in : sync_second;

endmodule
