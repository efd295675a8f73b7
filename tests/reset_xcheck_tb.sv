// ============================================================================
// reset_xcheck_tb.sv  Control outputs known after both resets
// ============================================================================

module reset_xcheck_tb #(
  parameter int LANES = 3
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD  = 0.943ns;
  localparam realtime MGMT_PERIOD  = 5.0ns;
  localparam realtime RESET_LENGTH = 40.0ns;
  localparam realtime CHECK_LENGTH = 400.0ns;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic mgmt_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  logic         wrd_valid   = 1'b0;
  logic [255:0] wrd_data    = '0;
  logic         wrd_last    = 1'b0;
  logic [39:0]  wrd_addr    = '0;
  logic         wrd_key_id  = 1'b0;
  logic         wrd_partial = 1'b0;
  logic         rdd_valid   = 1'b0;
  logic [255:0] rdd_data    = '0;
  logic         rdd_last    = 1'b0;
  logic [39:0]  rdd_addr    = '0;
  logic         rdd_key_id  = 1'b0;
  logic         pad_valid   = 1'b0;
  logic         pad_dir     = 1'b0;
  logic [39:0]  pad_addr    = '0;
  logic [63:0]  pad_data    = '0;
  logic         exp_valid   = 1'b0;
  logic         exp_kind    = 1'b0;
  logic         exp_key_id  = 1'b0;
  logic [39:0]  exp_addr    = '0;
  logic [63:0]  exp_data    = '0;
  logic         mac_ready   = 1'b0;
  logic         vfy_ready   = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic         wrd_ready;
  logic         rdd_ready;
  logic [1:0]   pad_ready;
  logic         exp_ready;
  logic         mac_valid;
  logic         mac_kind;
  logic [2:0]   mac_status;
  logic [39:0]  mac_addr;
  logic [63:0]  mac_data;
  logic         vfy_valid;
  logic         vfy_kind;
  logic [2:0]   vfy_status;
  logic [39:0]  vfy_addr;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  // A netlist has the lane count built in and takes no parameter.
`ifdef GATE_LEVEL
  mie dut (
`else
  mie #(
    .LANES (LANES)
  ) dut (
`endif
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_rst_n),
    .wrd_valid   (wrd_valid),
    .wrd_ready   (wrd_ready),
    .wrd_data    (wrd_data),
    .wrd_last    (wrd_last),
    .wrd_addr    (wrd_addr),
    .wrd_key_id  (wrd_key_id),
    .wrd_partial (wrd_partial),
    .rdd_valid   (rdd_valid),
    .rdd_ready   (rdd_ready),
    .rdd_data    (rdd_data),
    .rdd_last    (rdd_last),
    .rdd_addr    (rdd_addr),
    .rdd_key_id  (rdd_key_id),
    .pad_valid   (pad_valid),
    .pad_ready   (pad_ready),
    .pad_dir     (pad_dir),
    .pad_addr    (pad_addr),
    .pad_data    (pad_data),
    .exp_valid   (exp_valid),
    .exp_ready   (exp_ready),
    .exp_kind    (exp_kind),
    .exp_key_id  (exp_key_id),
    .exp_addr    (exp_addr),
    .exp_data    (exp_data),
    .mac_valid   (mac_valid),
    .mac_ready   (mac_ready),
    .mac_kind    (mac_kind),
    .mac_status  (mac_status),
    .mac_addr    (mac_addr),
    .mac_data    (mac_data),
    .vfy_valid   (vfy_valid),
    .vfy_ready   (vfy_ready),
    .vfy_kind    (vfy_kind),
    .vfy_status  (vfy_status),
    .vfy_addr    (vfy_addr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Valid, ready and the APB handshake must be known at every edge after
  // release. A payload counts only while its valid (or pready) is 1.
  bit checking = 1'b0;
  int checks   = 0;
  int unknowns = 0;

  // A narrower value is padded with zeros, so only its own bits can be x.
  task automatic expect_known(string name, logic [127:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("reset_xcheck: %s is %h at %0t", name, value, $realtime);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      expect_known("wrd_ready", wrd_ready);
      expect_known("rdd_ready", rdd_ready);
      expect_known("pad_ready", pad_ready);
      expect_known("exp_ready", exp_ready);
      expect_known("mac_valid", mac_valid);
      expect_known("vfy_valid", vfy_valid);
      if (mac_valid === 1'b1) begin
        expect_known("mac_kind", mac_kind);
        expect_known("mac_status", mac_status);
        expect_known("mac_addr", mac_addr);
        expect_known("mac_data", mac_data);
      end
      if (vfy_valid === 1'b1) begin
        expect_known("vfy_kind", vfy_kind);
        expect_known("vfy_status", vfy_status);
        expect_known("vfy_addr", vfy_addr);
      end
    end
  end

  always @(posedge mgmt_clk) begin
    if (checking) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      if (apb_pready === 1'b1) begin
        expect_known("apb_prdata", apb_prdata);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets are asserted from time 0 for the specification's minimum
  // and released together away from either clock edge. The result ports
  // stall for the first half of the check, so that their registers hold
  // only what the reset gave them, and then take results.
  initial begin
    #(RESET_LENGTH);
    #0.3ns;
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    checking   = 1'b1;
    #(CHECK_LENGTH / 2);
    mac_ready = 1'b1;
    vfy_ready = 1'b1;
    #(CHECK_LENGTH / 2);
    checking = 1'b0;

    if (checks == 0) begin
      $fatal(1, "reset_xcheck: no output was checked");
    end
    if (unknowns != 0) begin
      $fatal(1, "reset_xcheck: %0d of %0d checks unknown", unknowns, checks);
    end
    $display("reset_xcheck: passed, %0d checks, none unknown", checks);
    $finish;
  end

endmodule
