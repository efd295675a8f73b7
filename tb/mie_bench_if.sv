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

  // ==========================================================================
  // Engine inputs
  // ==========================================================================

  // The bench class writes the members above and then triggers drive. This
  // process copies them to the engine's inputs, because the simulator does
  // not re-evaluate netlist gates that read a member written by a class.
  event drive;

  logic           dut_in_core_rst_n;
  logic           dut_in_mgmt_rst_n;
  logic           dut_in_wrd_valid;
  logic [255:0]   dut_in_wrd_data;
  logic           dut_in_wrd_last;
  logic [39:0]    dut_in_wrd_addr;
  logic           dut_in_wrd_key_id;
  logic           dut_in_wrd_partial;
  logic           dut_in_rdd_valid;
  logic [255:0]   dut_in_rdd_data;
  logic           dut_in_rdd_last;
  logic [39:0]    dut_in_rdd_addr;
  logic           dut_in_rdd_key_id;
  logic           dut_in_pad_valid;
  logic           dut_in_pad_dir;
  logic [39:0]    dut_in_pad_addr;
  logic [63:0]    dut_in_pad_data;
  logic           dut_in_exp_valid;
  logic           dut_in_exp_kind;
  logic           dut_in_exp_key_id;
  logic [39:0]    dut_in_exp_addr;
  logic [63:0]    dut_in_exp_data;
  logic           dut_in_mac_ready;
  logic           dut_in_vfy_ready;
  logic           dut_in_apb_psel;
  logic           dut_in_apb_penable;
  logic           dut_in_apb_pwrite;
  logic [11:0]    dut_in_apb_paddr;
  logic [31:0]    dut_in_apb_pwdata;
  logic           dut_in_scan_en;
  logic           dut_in_test_mode;
  logic [15:0]    dut_in_scan_in;

  initial begin
    forever begin
      dut_in_core_rst_n = core_rst_n;
      dut_in_mgmt_rst_n = mgmt_rst_n;
      dut_in_wrd_valid = wrd_valid;
      dut_in_wrd_data = wrd_data;
      dut_in_wrd_last = wrd_last;
      dut_in_wrd_addr = wrd_addr;
      dut_in_wrd_key_id = wrd_key_id;
      dut_in_wrd_partial = wrd_partial;
      dut_in_rdd_valid = rdd_valid;
      dut_in_rdd_data = rdd_data;
      dut_in_rdd_last = rdd_last;
      dut_in_rdd_addr = rdd_addr;
      dut_in_rdd_key_id = rdd_key_id;
      dut_in_pad_valid = pad_valid;
      dut_in_pad_dir = pad_dir;
      dut_in_pad_addr = pad_addr;
      dut_in_pad_data = pad_data;
      dut_in_exp_valid = exp_valid;
      dut_in_exp_kind = exp_kind;
      dut_in_exp_key_id = exp_key_id;
      dut_in_exp_addr = exp_addr;
      dut_in_exp_data = exp_data;
      dut_in_mac_ready = mac_ready;
      dut_in_vfy_ready = vfy_ready;
      dut_in_apb_psel = apb_psel;
      dut_in_apb_penable = apb_penable;
      dut_in_apb_pwrite = apb_pwrite;
      dut_in_apb_paddr = apb_paddr;
      dut_in_apb_pwdata = apb_pwdata;
      dut_in_scan_en = scan_en;
      dut_in_test_mode = test_mode;
      dut_in_scan_in = scan_in;
      @(drive);
    end
  end


endinterface
