// ============================================================================
// mie_keys.sv  Word powers, lane power select and position powers
// ============================================================================

module mie_keys #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   key_req_valid,
  input  logic                   key_req_table,
  input  logic                   key_req_slot,
  input  logic [5:0]             key_req_index,
  input  logic [63:0]            key_req_data,
  output logic                   key_req_done,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             lane_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0][63:0] lane_power,

  input  logic                   position_read,
  input  logic                   position_slot,
  input  logic [5:0]             position_index,
  output logic [63:0]            position_power
);

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  // A request is served once and then waits for valid to fall.
  logic served;
  logic word_write;
  logic position_write;

  assign word_write     = key_req_valid & ~served & ~key_req_table;
  assign position_write = key_req_valid & ~served & key_req_table & ~position_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served       <= 1'b0;
      key_req_done <= 1'b0;
    end else begin
      key_req_done <= word_write | position_write;
      if (word_write | position_write) begin
        served <= 1'b1;
      end else if (!key_req_valid) begin
        served <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Word powers
  // ==========================================================================

  logic [7:0][63:0] word_power;

  for (genvar i = 0; i < 8; i++) begin : g_power
    logic        power_clk;
    logic [63:0] power;

    mie_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (word_write & (key_req_index == i))),
      .test_enable (scan_en),
      .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk) begin
      if (!rst_n) begin
        power <= '0;
      end else begin
        power <= key_req_data;
      end
    end

    assign word_power[i] = power;
  end

  // Lane power by phase
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    if (LANES == 4) begin : g_four
      assign lane_power[k] = lane_phase[0] ? word_power[k + 4] : word_power[k];
    end else begin : g_three
      logic [63:0] final_power;

      if (k == 2) begin : g_idle
        assign final_power = 64'd0;
      end else begin : g_tail
        assign final_power = word_power[k + 6];
      end

      logic [63:0] power;

      always_comb begin
        case (lane_phase)
          2'd0:    power = word_power[k];
          2'd1:    power = word_power[k + 3];
          default: power = final_power;
        endcase
      end

      assign lane_power[k] = power;
    end
  end

  // ==========================================================================
  // Position powers
  // ==========================================================================

  logic [6:0] position_address;

  assign position_address = position_read ? {position_slot, position_index}
                                          : {key_req_slot, key_req_index};

  mie_sram_pow u_pow (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (position_read | position_write),
    .write      (position_write),
    .address    (position_address),
    .write_data (key_req_data),
    .read_data  (position_power)
  );

endmodule
