// ============================================================================
// mie_gfmul.sv  Pipelined carry-less multiply over GF(2^64)
// ============================================================================

module mie_gfmul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic        out_valid,
  output logic [63:0] out_p,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_out
);

  // ==========================================================================
  // Reduction masks
  // ==========================================================================

  // Both halves and the modular fold enter one flat mask per output bit, so
  // each bit is a single balanced XOR tree rather than a recombine and a fold.
  function automatic logic [63:0][189:0] fold_masks();
    logic [63:0]        residue;
    logic [63:0][189:0] masks;
    residue = 64'd1;
    for (int i = 0; i < 64; i++) begin
      masks[i] = '0;
    end
    for (int exponent = 0; exponent < 127; exponent++) begin
      for (int i = 0; i < 64; i++) begin
        if (exponent < 95) begin
          masks[i][exponent] = residue[i];
        end
        if (exponent >= 32) begin
          masks[i][exponent + 63] = residue[i];
        end
      end
      residue = {residue[62:0], 1'b0} ^ (residue[63] ? 64'h1B : 64'h0);
    end
    return masks;
  endfunction

  localparam logic [63:0][189:0] FOLD_MASKS = fold_masks();

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic operand_valid;
  logic partial_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      out_valid     <= partial_valid;
    end
  end

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic operand_clk;
  logic partial_clk;
  logic product_clk;

  mie_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  mie_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  mie_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [63:0] operand_a;
  logic [63:0] operand_b;

  always_ff @(posedge operand_clk) begin
    operand_a <= in_a;
    operand_b <= in_b;
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  logic [31:0][94:0] low_rows;
  logic [31:0][94:0] high_rows;
  logic [94:0][31:0] low_columns;
  logic [94:0][31:0] high_columns;
  logic [94:0]       low_next;
  logic [94:0]       high_next;

  // Shifted rows
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      low_rows[j]  = ({31'b0, operand_a} << j) & {95{operand_b[j]}};
      high_rows[j] = ({31'b0, operand_a} << j) & {95{operand_b[j + 32]}};
    end
  end

  // Column parity
  always_comb begin
    for (int k = 0; k < 95; k++) begin
      for (int j = 0; j < 32; j++) begin
        low_columns[k][j]  = low_rows[j][k];
        high_columns[k][j] = high_rows[j][k];
      end
      low_next[k]  = ^low_columns[k];
      high_next[k] = ^high_columns[k];
    end
  end

  logic [94:0] partial_low;
  logic [94:0] partial_high;

  always_ff @(posedge partial_clk) begin
    partial_low  <= low_next;
    partial_high <= high_next;
  end

  // ==========================================================================
  // Reduced product
  // ==========================================================================

  logic [63:0] product_next;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      product_next[i] = ^({partial_high, partial_low} & FOLD_MASKS[i]);
    end
  end

  always_ff @(posedge product_clk) begin
    out_p <= product_next;
  end

  // Scan chain stitched after placement
  assign scan_out = 1'b0;

endmodule
