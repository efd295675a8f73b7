// ============================================================================
// mie_sram_pow.sv  Position power SRAM, 128x64 single port
// ============================================================================

module mie_sram_pow (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic clock_enable;
  logic gated_clk;

  // The macro's clock stops in idle cycles, and for the whole of scan shift
  // so that a shift leaves its contents as they were.
  assign clock_enable = enable & ~scan_en;

  mie_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
