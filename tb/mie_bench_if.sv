// ============================================================================
// mie_bench_if.sv  Port bundle between the bench class and the engine
// ============================================================================

interface mie_bench_if;

  timeunit 1ns;
  timeprecision 1ps;

  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         mgmt_clk    = 1'b0;
  logic         mgmt_rst_n  = 1'b0;

  logic         wrd_valid   = 1'b0;
  logic         wrd_ready;
  logic [255:0] wrd_data    = '0;
  logic         wrd_last    = 1'b0;
  logic [39:0]  wrd_addr    = '0;
  logic         wrd_key_id  = 1'b0;
  logic         wrd_partial = 1'b0;

  logic         rdd_valid   = 1'b0;
  logic         rdd_ready;
  logic [255:0] rdd_data    = '0;
  logic         rdd_last    = 1'b0;
  logic [39:0]  rdd_addr    = '0;
  logic         rdd_key_id  = 1'b0;

  logic         pad_valid   = 1'b0;
  logic [1:0]   pad_ready;
  logic         pad_dir     = 1'b0;
  logic [39:0]  pad_addr    = '0;
  logic [63:0]  pad_data    = '0;

  logic         exp_valid   = 1'b0;
  logic         exp_ready;
  logic         exp_kind    = 1'b0;
  logic         exp_key_id  = 1'b0;
  logic [39:0]  exp_addr    = '0;
  logic [63:0]  exp_data    = '0;

  logic         mac_valid;
  logic         mac_ready   = 1'b1;
  logic         mac_kind;
  logic [2:0]   mac_status;
  logic [39:0]  mac_addr;
  logic [63:0]  mac_data;

  logic         vfy_valid;
  logic         vfy_ready   = 1'b1;
  logic         vfy_kind;
  logic [2:0]   vfy_status;
  logic [39:0]  vfy_addr;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  // ==========================================================================
  // Ready outputs
  // ==========================================================================

  // The readies reach the ports from the reset and test_mode inputs without
  // a register. Verilator marks a member read by the bench class as written
  // on every evaluation of its driver and re-evaluates logic that reads any
  // member on every such mark, so the time step never converges. The engine
  // drives these nets instead, and each member is written only when its net
  // changes. Each copy waits on the change inside its process, since the
  // simulator runs an always block with a plain sensitivity list as
  // combinational logic on every evaluation of its inputs.
  logic         dut_wrd_ready;
  logic         dut_rdd_ready;
  logic [1:0]   dut_pad_ready;
  logic         dut_exp_ready;
  logic         dut_apb_pready;
  logic         dut_apb_pslverr;

  always begin
    wrd_ready = dut_wrd_ready;
    @(dut_wrd_ready);
  end

  always begin
    rdd_ready = dut_rdd_ready;
    @(dut_rdd_ready);
  end

  always begin
    pad_ready = dut_pad_ready;
    @(dut_pad_ready);
  end

  always begin
    exp_ready = dut_exp_ready;
    @(dut_exp_ready);
  end

  always begin
    apb_pready = dut_apb_pready;
    @(dut_apb_pready);
  end

  always begin
    apb_pslverr = dut_apb_pslverr;
    @(dut_apb_pslverr);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The clocks run here and the bench class keeps its own timer on the same
  // periods. Verilator orders a gated clock of the design after the flip-flops
  // of the ungated clock when the clock net is written from a class, so the
  // nets are written only by these processes.
  localparam int MGMT_PERIOD_PS = 5000;

  initial begin
    real core_period_ns;
    int  core_period_ps;
    int  core_high_ps;
    core_period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_period_ps = int'(core_period_ns * 1000.0);
    core_high_ps   = core_period_ps / 2;
    forever begin
      #((core_period_ps - core_high_ps) / 1000.0);
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(MGMT_PERIOD_PS / 2000.0);
      mgmt_clk = 1'b1;
      #(MGMT_PERIOD_PS / 2000.0);
      mgmt_clk = 1'b0;
    end
  end

endinterface
