// ============================================================================
// mie_context.sv  Context manager of both directions and the sweep
// ============================================================================

module mie_context
  import mie_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [15:0]      cfg_sweep_interval,
  input  logic [3:0]       cfg_sweep_age,

  input  logic             result_valid,
  input  logic             result_dir,
  input  logic [39:0]      result_addr,
  input  logic             result_key_id,
  input  logic             result_merge,
  input  logic             result_close,
  input  logic [1:0][63:0] pad_head,

  input  logic [63:0]      product,

  input  logic             chunk_valid,
  input  logic [1:0]       chunk_clear,
  input  logic             chunk_key_bad,
  input  logic [33:0]      chunk_addr,
  input  logic [7:0]       chunk_slot,
  input  logic             chunk_key_id,
  input  logic [63:0]      chunk_mac,
  output logic             chunk_skip,
  output logic             chunk_pop,

  input  logic [2:0]       read_flight,

  input  logic             check_valid,
  input  logic [33:0]      check_chunk,
  output logic             check_done,
  output logic             check_hit,

  input  logic [1:0]       result_room,
  output logic [1:0]       result_reserve,
  output logic [1:0]       result_release,
  output logic [1:0]       line_hold,

  output logic [1:0]       context_valid,
  output logic [1:0]       context_kind,
  output logic [1:0][2:0]  context_status,
  output logic [1:0][39:0] context_addr,
  output logic [63:0]      context_data,
  output logic             context_paired,

  output logic             idle
);

  // ==========================================================================
  // Direction of each weighted hash
  // ==========================================================================

  logic [2:0] product_pending;
  logic [2:0] product_dir;
  logic [1:0] pad_push;
  logic [1:0] product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_pending <= 3'd0;
      product_dir     <= 3'd0;
    end else begin
      product_pending <= {product_pending[1:0], result_valid & result_merge};
      product_dir     <= {product_dir[1:0], result_dir};
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_value
    assign pad_push[d]      = result_valid & result_merge & (result_dir == d[0]);
    assign product_valid[d] = product_pending[2] & (product_dir[2] == d[0]);
  end

  // ==========================================================================
  // Sweep
  // ==========================================================================

  logic [15:0] sweep_timer;
  logic [7:0]  sweep_slot;
  logic [3:0]  epoch;
  logic [1:0]  sweep_pending;
  logic [1:0]  sweep_taken;
  logic [1:0]  sweep_left;

  assign sweep_left = sweep_pending & ~sweep_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_timer   <= '0;
      sweep_slot    <= '0;
      epoch         <= '0;
      sweep_pending <= '0;
    end else if (sweep_pending != 2'b00) begin
      sweep_pending <= sweep_left;
      if (sweep_left == 2'b00) begin
        sweep_slot <= sweep_slot + 8'd1;
        if (sweep_slot == 8'hFF) begin
          epoch <= epoch + 4'd1;
        end
      end
    end else if (cfg_sweep_interval == 16'd0) begin
      sweep_timer <= '0;
    end else if (sweep_timer + 16'd1 >= cfg_sweep_interval) begin
      sweep_timer   <= '0;
      sweep_pending <= 2'b11;
    end else begin
      sweep_timer <= sweep_timer + 16'd1;
    end
  end

  // ==========================================================================
  // Map write check in both directions
  // ==========================================================================

  logic [1:0] check_taken;
  logic [1:0] check_taken_q;
  logic [1:0] direction_done;
  logic [1:0] direction_hit;
  logic [1:0] check_finished;
  logic [1:0] check_finished_q;
  logic [1:0] check_hit_q;

  assign check_finished = check_finished_q | direction_done;
  assign check_done     = &check_finished;
  assign check_hit      = |(check_hit_q | (direction_done & direction_hit));

  always_ff @(posedge clk) begin
    if (!rst_n || check_done) begin
      check_taken_q    <= 2'b00;
      check_finished_q <= 2'b00;
      check_hit_q      <= 2'b00;
    end else begin
      check_taken_q    <= check_taken_q | check_taken;
      check_finished_q <= check_finished;
      check_hit_q      <= check_hit_q | (direction_done & direction_hit);
    end
  end

  // ==========================================================================
  // Directions
  // ==========================================================================

  logic [1:0]       line_push;
  logic [1:0]       direction_idle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0] direction_data;
  logic [1:0]       direction_paired;
  logic [1:0]       direction_chunk_pop;
  logic [1:0]       direction_chunk_skip;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar d = 0; d < 2; d++) begin : g_direction
    assign line_push[d] = result_valid & (result_dir == d[0]) & (result_merge | result_close);

    mie_context_dir #(
      .LANES (LANES),
      .READ  (d == 1)
    ) u_direction (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .line_push      (line_push[d]),
      .line_close     (result_close),
      .line_addr      (result_addr),
      .line_key_id    (result_key_id),
      .pad_push       (pad_push[d]),
      .pad_in         (pad_head[d]),
      .product_valid  (product_valid[d]),
      .product        (product),
      .chunk_valid    (chunk_valid & (d == 1)),
      .chunk_clear    (chunk_clear & {2{d == 1}}),
      .chunk_key_bad  (chunk_key_bad),
      .chunk_addr     (chunk_addr),
      .chunk_slot     (chunk_slot),
      .chunk_key_id   (chunk_key_id),
      .chunk_mac      (chunk_mac),
      .chunk_skip     (direction_chunk_skip[d]),
      .chunk_pop      (direction_chunk_pop[d]),
      .sweep_request  (sweep_pending[d]),
      .sweep_slot     (sweep_slot),
      .sweep_taken    (sweep_taken[d]),
      .epoch_now      (epoch),
      .sweep_age      (cfg_sweep_age),
      .check_request  (check_valid & ~check_taken_q[d] & ~check_finished_q[d]),
      .check_chunk    (check_chunk),
      .check_taken    (check_taken[d]),
      .check_done     (direction_done[d]),
      .check_hit      (direction_hit[d]),
      .line_flight    (read_flight & {3{d == 1}}),
      .result_room    (result_room[d]),
      .result_reserve (result_reserve[d]),
      .result_release (result_release[d]),
      .line_hold      (line_hold[d]),
      .result_valid   (context_valid[d]),
      .result_kind    (context_kind[d]),
      .result_status  (context_status[d]),
      .result_addr    (context_addr[d]),
      .result_data    (direction_data[d]),
      .result_paired  (direction_paired[d]),
      .idle           (direction_idle[d])
    );
  end

  assign chunk_pop      = direction_chunk_pop[1];
  assign chunk_skip     = direction_chunk_skip[1];
  assign context_data   = direction_data[0];
  assign context_paired = direction_paired[0];

  assign idle = (&direction_idle) & (product_pending == 3'd0) & (sweep_pending == 2'b00)
                & (check_taken_q == 2'b00);

endmodule
