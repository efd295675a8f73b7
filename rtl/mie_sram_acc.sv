// ============================================================================
// mie_sram_acc.sv  Accumulator and bitmap register file, 128x64
// ============================================================================

module mie_sram_acc (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clock_enable;
  logic read_clock_enable;
  logic write_clk;
  logic read_clk;

  // Each port's clock stops in its idle cycles, and for the whole of scan
  // shift so that a shift leaves the contents and the read data as they were.
  assign write_clock_enable = write_enable & ~scan_en;
  assign read_clock_enable  = read_enable & ~scan_en;

  mie_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  mie_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
