// ============================================================================
// mie_combine.sv  Line hash from lane products and line classification
// ============================================================================

module mie_combine
  import mie_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [LANES-1:0][63:0] lane_out_product,

  input  logic                   line_valid,
  input  logic                   line_dir,
  input  logic [39:0]            line_addr,
  input  logic                   line_key_id,
  input  logic                   line_partial,
  input  logic                   line_malformed,
  input  logic                   line_key_bad,
  input  logic                   line_pad_bad,

  input  logic [1:0][1:0]        map_class,

  output logic                   position_read,
  output logic                   position_slot,
  output logic [5:0]             position_index,

  output logic                   result_valid,
  output logic                   result_dir,
  output logic [39:0]            result_addr,
  output logic                   result_key_id,
  output logic [2:0]             result_status,
  output logic                   result_needs_expected,
  output logic                   result_merge,
  output logic                   result_close,
  output logic [63:0]            result_hash
);

  // ==========================================================================
  // Descriptor pipeline
  // ==========================================================================

  logic        second_valid;
  logic        second_dir;
  logic [39:0] second_addr;
  logic        second_key_id;
  logic        second_partial;
  logic [2:0]  second_status;
  logic [1:0]  second_class;

  logic        second_coarse;
  logic        second_merge;
  logic        second_close;
  logic        second_needs_expected;

  logic [2:0]  line_status;

  // Status by precedence
  always_comb begin
    if (line_malformed) begin
      line_status = STATUS_INCOMPLETE;
    end else if (line_key_bad) begin
      line_status = STATUS_KEY;
    end else if (line_pad_bad) begin
      line_status = STATUS_PAD;
    end else begin
      line_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      second_valid <= line_valid;
      result_valid <= second_valid;
    end
  end

  // The map holds the class of each direction's latest lookup until its next line starts
  logic second_clk;

  mie_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_dir     <= line_dir;
    second_addr    <= line_addr;
    second_key_id  <= line_key_id;
    second_partial <= line_partial;
    second_status  <= line_status;
    second_class   <= map_class[line_dir];
  end

  assign second_coarse         = second_class == CLASS_COARSE;
  assign second_merge          = second_coarse & ~second_partial & (second_status == STATUS_OK);
  // A write line of a coarse chunk that is not merged (partial, or refused
  // as malformed, key or pad) closes the open context, because memory may now
  // hold data that the context does not cover.
  assign second_close          = second_coarse & ~second_dir & ~second_merge;
  assign second_needs_expected = second_dir & ~second_coarse;

  logic result_clk;

  mie_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_dir            <= second_dir;
    result_addr           <= second_addr;
    result_key_id         <= second_key_id;
    result_status         <= second_status;
    result_needs_expected <= second_needs_expected;
    result_merge          <= second_merge;
    result_close          <= second_close;
  end

  // Position power read one cycle ahead of the hash
  assign position_read  = second_valid & second_merge;
  assign position_slot  = second_key_id;
  assign position_index = second_addr[5:0];

  // ==========================================================================
  // Hash accumulation
  // ==========================================================================

  // The last phase uses every lane but lane 2 of three, and its products are
  // valid at the result stage whenever the hash is used, so the hash takes
  // them unmasked to keep the valid bits off the path into the multiplier.
  localparam int LAST_LANES = (LANES == 4) ? 4 : 2;

  logic [63:0] product_sum;
  logic [63:0] last_sum;
  logic [63:0] partial_hash;

  always_comb begin
    product_sum = '0;
    for (int k = 0; k < LANES; k++) begin
      product_sum = product_sum ^ (lane_out_product[k] & {64{lane_out_valid[k]}});
    end
  end

  always_comb begin
    last_sum = '0;
    for (int k = 0; k < LAST_LANES; k++) begin
      last_sum = last_sum ^ lane_out_product[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || result_valid) begin
      partial_hash <= '0;
    end else begin
      partial_hash <= partial_hash ^ product_sum;
    end
  end

  assign result_hash = partial_hash ^ last_sum;

endmodule
