// ============================================================================
// mie_apb.sv  APB3 slave bridged into the core clock
// ============================================================================

module mie_apb (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        bus_valid,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  // ==========================================================================
  // Management side
  // ==========================================================================

  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_mgmt;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_up_mgmt;
  logic        access;
  logic        idle;
  logic        access_new;
  logic        reset_held;

  mie_sync u_acknowledge_sync (
    .clk (mgmt_clk),
    .d   (acknowledge),
    .q   (acknowledge_mgmt)
  );

  mie_sync u_core_reset_sync (
    .clk (mgmt_clk),
    .d   (core_rst_n),
    .q   (core_up_mgmt)
  );

  assign access = apb_psel && apb_penable && !apb_pready;
  assign idle   = !request && !acknowledge_mgmt;

  // Reset one edge earlier
  always_ff @(posedge mgmt_clk) begin
    reset_held <= !mgmt_rst_n;
  end

  // Handshake and response
  // An access is new when the bus was idle or in a setup phase since the last
  // answer. One that is not new was held across a management reset, and it
  // ends at once with an error, as does one made while the core is in reset or
  // interrupted by a core reset.
  // An idle bus seen after the first reset edge still counts, because the
  // synchronised reset ends some edges after the port and the access that
  // starts as the port rises must complete normally.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      request     <= 1'b0;
      access_new  <= !apb_psel || !apb_penable || (access_new && reset_held);
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      if (!apb_psel || !apb_penable) begin
        access_new <= 1'b1;
      end

      if (request && !core_up_mgmt) begin
        request     <= 1'b0;
        access_new  <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end else if (request && acknowledge_mgmt) begin
        request     <= 1'b0;
        access_new  <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata  <= response_rdata;
      end else if (access && !request && (!access_new || !core_up_mgmt)) begin
        access_new  <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end else if (access && idle) begin
        request <= 1'b1;
      end
    end
  end

  // Request payload, held while the request is up
  always_ff @(posedge mgmt_clk) begin
    if (access && idle && access_new && core_up_mgmt) begin
      request_write <= apb_pwrite;
      request_addr  <= apb_paddr;
      request_wdata <= apb_pwdata;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_core;
  logic mgmt_up_core;
  logic clear;
  logic armed;

  mie_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  mie_sync u_mgmt_reset_sync (
    .clk (core_clk),
    .d   (mgmt_rst_n),
    .q   (mgmt_up_core)
  );

  assign clear = !core_rst_n || !mgmt_up_core;

  // Handshake
  // After either reset the side waits to see the request low once, so a
  // request raised before the reset is never replayed.
  always_ff @(posedge core_clk) begin
    if (clear) begin
      armed       <= 1'b0;
      bus_valid   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_core) begin
        armed <= 1'b1;
      end

      if (armed && request_core && !bus_valid && !acknowledge) begin
        bus_valid <= 1'b1;
      end

      if (bus_valid && bus_done) begin
        bus_valid   <= 1'b0;
        acknowledge <= 1'b1;
      end

      if (acknowledge && !request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Request capture
  always_ff @(posedge core_clk) begin
    if (armed && request_core && !bus_valid && !acknowledge) begin
      bus_write <= request_write;
      bus_addr  <= request_addr;
      bus_wdata <= request_wdata;
    end
  end

  // Response, held while acknowledged
  always_ff @(posedge core_clk) begin
    if (bus_valid && bus_done) begin
      response_rdata <= bus_rdata;
      response_error <= bus_error;
    end
  end

endmodule
