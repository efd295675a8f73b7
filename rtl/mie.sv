// ============================================================================
// mie.sv  Memory-integrity MAC engine top level
// ============================================================================

module mie #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic         wrd_valid,
  output logic         wrd_ready,
  input  logic [255:0] wrd_data,
  input  logic         wrd_last,
  input  logic [39:0]  wrd_addr,
  input  logic         wrd_key_id,
  input  logic         wrd_partial,

  input  logic         rdd_valid,
  output logic         rdd_ready,
  input  logic [255:0] rdd_data,
  input  logic         rdd_last,
  input  logic [39:0]  rdd_addr,
  input  logic         rdd_key_id,

  input  logic         pad_valid,
  output logic [1:0]   pad_ready,
  input  logic         pad_dir,
  input  logic [39:0]  pad_addr,
  input  logic [63:0]  pad_data,

  input  logic         exp_valid,
  output logic         exp_ready,
  input  logic         exp_kind,
  input  logic         exp_key_id,
  input  logic [39:0]  exp_addr,
  input  logic [63:0]  exp_data,

  output logic         mac_valid,
  input  logic         mac_ready,
  output logic         mac_kind,
  output logic [2:0]   mac_status,
  output logic [39:0]  mac_addr,
  output logic [63:0]  mac_data,

  output logic         vfy_valid,
  input  logic         vfy_ready,
  output logic         vfy_kind,
  output logic [2:0]   vfy_status,
  output logic [39:0]  vfy_addr,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n_async;
  logic core_rst_n_sync;
  logic mgmt_rst_n_async;
  logic mgmt_rst_n_sync;

  mie_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_async (core_rst_n_async),
    .rst_n_sync  (core_rst_n_sync)
  );

  mie_reset_sync u_mgmt_reset (
    .clk         (mgmt_clk),
    .rst_n_in    (mgmt_rst_n),
    .test_mode   (test_mode),
    .rst_n_async (mgmt_rst_n_async),
    .rst_n_sync  (mgmt_rst_n_sync)
  );

  // ==========================================================================
  // Registers and APB bridge
  // ==========================================================================

  logic        bus_valid;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_error;

  logic        cfg_enable;
  logic [19:0] cfg_map_base;
  logic [1:0]  cfg_map_default;
  logic        cfg_key_active;
  logic [15:0] cfg_sweep_interval;
  logic [3:0]  cfg_sweep_age;

  logic        key_req_valid;
  logic        key_req_table;
  logic        key_req_slot;
  logic [5:0]  key_req_index;
  logic [63:0] key_req_data;
  logic        key_req_done;

  logic        map_req_valid;
  logic        map_req_write;
  logic [13:0] map_req_index;
  logic [1:0]  map_req_class;
  logic        map_req_done;
  logic        map_req_refused;
  logic [1:0]  map_req_rdata;

  logic        status_idle;
  logic        bridge_pready;

  mie_apb u_apb (
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_rst_n_sync),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_sync),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (bridge_pready),
    .apb_pslverr (apb_pslverr),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata),
    .bus_error   (bus_error)
  );

  assign apb_pready = bridge_pready & mgmt_rst_n_async;

  mie_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .bus_valid          (bus_valid),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_done           (bus_done),
    .bus_rdata          (bus_rdata),
    .bus_error          (bus_error),
    .cfg_enable         (cfg_enable),
    .cfg_map_base       (cfg_map_base),
    .cfg_map_default    (cfg_map_default),
    .cfg_key_active     (cfg_key_active),
    .cfg_sweep_interval (cfg_sweep_interval),
    .cfg_sweep_age      (cfg_sweep_age),
    .key_req_valid      (key_req_valid),
    .key_req_table      (key_req_table),
    .key_req_slot       (key_req_slot),
    .key_req_index      (key_req_index),
    .key_req_data       (key_req_data),
    .key_req_done       (key_req_done),
    .map_req_valid      (map_req_valid),
    .map_req_write      (map_req_write),
    .map_req_index      (map_req_index),
    .map_req_class      (map_req_class),
    .map_req_done       (map_req_done),
    .map_req_refused    (map_req_refused),
    .map_req_rdata      (map_req_rdata),
    .status_idle        (status_idle)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][63:0] lane_word;
  logic [LANES-1:0][63:0] lane_power;
  logic [1:0]             lane_phase;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][63:0] lane_out_product;

  logic [1:0]             line_credit;
  logic [1:0]             line_hold;
  logic [1:0]             lookup_valid;
  logic [33:0]            lookup_chunk;
  logic                   start_valid;
  logic                   start_dir;
  logic                   line_valid;
  logic                   line_dir;
  logic [39:0]            line_addr;
  logic                   line_key_id;
  logic                   line_partial;
  logic                   line_malformed;
  logic                   line_key_bad;
  logic                   line_pad_bad;
  logic [1:0]             pad_pop;
  logic [1:0][63:0]       pad_head;
  logic                   read_line_waiting;
  logic                   read_line_accept;
  logic                   ingress_idle;

  mie_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .rst_n_async    (core_rst_n_async),
    .scan_en        (scan_en),
    .wrd_valid      (wrd_valid),
    .wrd_ready      (wrd_ready),
    .wrd_data       (wrd_data),
    .wrd_last       (wrd_last),
    .wrd_addr       (wrd_addr),
    .wrd_key_id     (wrd_key_id),
    .wrd_partial    (wrd_partial),
    .rdd_valid      (rdd_valid),
    .rdd_ready      (rdd_ready),
    .rdd_data       (rdd_data),
    .rdd_last       (rdd_last),
    .rdd_addr       (rdd_addr),
    .rdd_key_id     (rdd_key_id),
    .pad_valid      (pad_valid),
    .pad_ready      (pad_ready),
    .pad_dir        (pad_dir),
    .pad_addr       (pad_addr),
    .pad_data       (pad_data),
    .cfg_enable     (cfg_enable),
    .cfg_key_active (cfg_key_active),
    .line_credit    (line_credit),
    .line_hold      (line_hold),
    .lane_valid     (lane_valid),
    .lane_word      (lane_word),
    .lane_phase     (lane_phase),
    .lookup_valid   (lookup_valid),
    .lookup_chunk   (lookup_chunk),
    .start_valid    (start_valid),
    .start_dir      (start_dir),
    .line_valid     (line_valid),
    .line_dir       (line_dir),
    .line_addr      (line_addr),
    .line_key_id    (line_key_id),
    .line_partial   (line_partial),
    .line_malformed (line_malformed),
    .line_key_bad   (line_key_bad),
    .line_pad_bad   (line_pad_bad),
    .pad_pop        (pad_pop),
    .pad_head       (pad_head),
    .read_waiting   (read_line_waiting),
    .read_accept    (read_line_accept),
    .idle           (ingress_idle)
  );

  // ==========================================================================
  // Word powers and hash lanes
  // ==========================================================================

  logic        position_read;
  logic        position_slot;
  logic [5:0]  position_index;
  logic [63:0] position_power;

  mie_keys #(
    .LANES (LANES)
  ) u_keys (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .key_req_valid  (key_req_valid),
    .key_req_table  (key_req_table),
    .key_req_slot   (key_req_slot),
    .key_req_index  (key_req_index),
    .key_req_data   (key_req_data),
    .key_req_done   (key_req_done),
    .lane_phase     (lane_phase),
    .lane_power     (lane_power),
    .position_read  (position_read),
    .position_slot  (position_slot),
    .position_index (position_index),
    .position_power (position_power)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    mie_gfmul u_lane (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .in_valid  (lane_valid[k]),
      .in_a      (lane_word[k]),
      .in_b      (lane_power[k]),
      .out_valid (lane_out_valid[k]),
      .out_p     (lane_out_product[k]),
      .scan_en   (scan_en),
      .scan_in   (1'b0),
      .scan_out  ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Line hash and classification
  // ==========================================================================

  logic [1:0][1:0] map_class;
  logic            result_valid;
  logic            result_dir;
  logic [39:0]     result_addr;
  logic            result_key_id;
  logic [2:0]      result_status;
  logic            result_needs_expected;
  logic            result_merge;
  logic            result_close;
  logic [63:0]     result_hash;

  mie_combine #(
    .LANES (LANES)
  ) u_combine (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n_sync),
    .scan_en               (scan_en),
    .lane_out_valid        (lane_out_valid),
    .lane_out_product      (lane_out_product),
    .line_valid            (line_valid),
    .line_dir              (line_dir),
    .line_addr             (line_addr),
    .line_key_id           (line_key_id),
    .line_partial          (line_partial),
    .line_malformed        (line_malformed),
    .line_key_bad          (line_key_bad),
    .line_pad_bad          (line_pad_bad),
    .map_class             (map_class),
    .position_read         (position_read),
    .position_slot         (position_slot),
    .position_index        (position_index),
    .result_valid          (result_valid),
    .result_dir            (result_dir),
    .result_addr           (result_addr),
    .result_key_id         (result_key_id),
    .result_status         (result_status),
    .result_needs_expected (result_needs_expected),
    .result_merge          (result_merge),
    .result_close          (result_close),
    .result_hash           (result_hash)
  );

  // ==========================================================================
  // Position multiplier
  // ==========================================================================

  logic [63:0] weighted_hash;

  /* verilator lint_off PINCONNECTEMPTY */
  mie_gfmul u_posmul (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .in_valid  (result_valid & result_merge),
    .in_a      (result_hash),
    .in_b      (position_power),
    .out_valid (),
    .out_p     (weighted_hash),
    .scan_en   (scan_en),
    .scan_in   (1'b0),
    .scan_out  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Granularity map
  // ==========================================================================

  logic        check_valid;
  logic [33:0] check_chunk;
  logic        check_done;
  logic        check_hit;

  mie_map u_map (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .cfg_map_base    (cfg_map_base),
    .cfg_map_default (cfg_map_default),
    .lookup_valid    (lookup_valid),
    .lookup_chunk    (lookup_chunk),
    .map_class       (map_class),
    .map_req_valid   (map_req_valid),
    .map_req_write   (map_req_write),
    .map_req_index   (map_req_index),
    .map_req_class   (map_req_class),
    .map_req_done    (map_req_done),
    .map_req_refused (map_req_refused),
    .map_req_rdata   (map_req_rdata),
    .check_valid     (check_valid),
    .check_chunk     (check_chunk),
    .check_done      (check_done),
    .check_hit       (check_hit)
  );

  // ==========================================================================
  // Context manager
  // ==========================================================================

  logic             chunk_valid;
  logic [1:0]       chunk_clear;
  logic             chunk_key_bad;
  logic             chunk_key_id;
  logic [33:0]      chunk_addr;
  logic [7:0]       chunk_slot;
  logic [63:0]      chunk_mac;
  logic             chunk_skip;
  logic             chunk_pop;
  logic [2:0]       read_flight;
  logic [1:0]       context_room;
  logic [1:0]       context_reserve;
  logic [1:0]       context_release;
  logic [1:0]       context_valid;
  logic [1:0]       context_kind;
  logic [1:0][2:0]  context_status;
  logic [1:0][39:0] context_addr;
  logic [63:0]      context_data;
  logic             context_paired;
  logic             context_idle;

  mie_context #(
    .LANES (LANES)
  ) u_context (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .cfg_sweep_interval (cfg_sweep_interval),
    .cfg_sweep_age      (cfg_sweep_age),
    .result_valid       (result_valid),
    .result_dir         (result_dir),
    .result_addr        (result_addr),
    .result_key_id      (result_key_id),
    .result_merge       (result_merge),
    .result_close       (result_close),
    .pad_head           (pad_head),
    .product            (weighted_hash),
    .chunk_valid        (chunk_valid),
    .chunk_clear        (chunk_clear),
    .chunk_key_bad      (chunk_key_bad),
    .chunk_addr         (chunk_addr),
    .chunk_slot         (chunk_slot),
    .chunk_key_id       (chunk_key_id),
    .chunk_mac          (chunk_mac),
    .chunk_skip         (chunk_skip),
    .chunk_pop          (chunk_pop),
    .read_flight        (read_flight),
    .check_valid        (check_valid),
    .check_chunk        (check_chunk),
    .check_done         (check_done),
    .check_hit          (check_hit),
    .result_room        (context_room),
    .result_reserve     (context_reserve),
    .result_release     (context_release),
    .line_hold          (line_hold),
    .context_valid      (context_valid),
    .context_kind       (context_kind),
    .context_status     (context_status),
    .context_addr       (context_addr),
    .context_data       (context_data),
    .context_paired     (context_paired),
    .idle               (context_idle)
  );

  // ==========================================================================
  // Output formatter
  // ==========================================================================

  logic format_idle;

  mie_format #(
    .LANES (LANES)
  ) u_format (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n_sync),
    .rst_n_async           (core_rst_n_async),
    .scan_en               (scan_en),
    .cfg_enable            (cfg_enable),
    .cfg_key_active        (cfg_key_active),
    .exp_valid             (exp_valid),
    .exp_ready             (exp_ready),
    .exp_kind              (exp_kind),
    .exp_key_id            (exp_key_id),
    .exp_addr              (exp_addr),
    .exp_data              (exp_data),
    .mac_valid             (mac_valid),
    .mac_ready             (mac_ready),
    .mac_kind              (mac_kind),
    .mac_status            (mac_status),
    .mac_addr              (mac_addr),
    .mac_data              (mac_data),
    .vfy_valid             (vfy_valid),
    .vfy_ready             (vfy_ready),
    .vfy_kind              (vfy_kind),
    .vfy_status            (vfy_status),
    .vfy_addr              (vfy_addr),
    .start_valid           (start_valid),
    .start_dir             (start_dir),
    .read_line_waiting     (read_line_waiting),
    .read_line_accept      (read_line_accept),
    .line_credit           (line_credit),
    .read_flight           (read_flight),
    .result_valid          (result_valid),
    .result_dir            (result_dir),
    .result_addr           (result_addr),
    .result_status         (result_status),
    .result_needs_expected (result_needs_expected),
    .result_merge          (result_merge),
    .result_close          (result_close),
    .result_hash           (result_hash[55:0]),
    .pad_head              (pad_head),
    .pad_pop               (pad_pop),
    .context_valid         (context_valid),
    .context_kind          (context_kind),
    .context_status        (context_status),
    .context_addr          (context_addr),
    .context_data          (context_data),
    .context_paired        (context_paired),
    .context_reserve       (context_reserve),
    .context_release       (context_release),
    .context_room          (context_room),
    .chunk_valid           (chunk_valid),
    .chunk_clear           (chunk_clear),
    .chunk_key_bad         (chunk_key_bad),
    .chunk_key_id          (chunk_key_id),
    .chunk_addr            (chunk_addr),
    .chunk_slot            (chunk_slot),
    .chunk_mac             (chunk_mac),
    .chunk_skip            (chunk_skip),
    .chunk_pop             (chunk_pop),
    .idle                  (format_idle)
  );

  // ==========================================================================
  // Status and test
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= ingress_idle & context_idle & format_idle;
    end
  end

  // Chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
