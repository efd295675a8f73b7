// ============================================================================
// mie_tb.sv  Self-checking top-level testbench of the engine
// ============================================================================

module mie_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mie_bench_pkg::*;

  mie_bench_if bus ();

  mie dut (
    .core_clk    (bus.core_clk),
    .core_rst_n  (bus.core_rst_n),
    .mgmt_clk    (bus.mgmt_clk),
    .mgmt_rst_n  (bus.mgmt_rst_n),
    .wrd_valid   (bus.wrd_valid),
    .wrd_ready   (bus.dut_wrd_ready),
    .wrd_data    (bus.wrd_data),
    .wrd_last    (bus.wrd_last),
    .wrd_addr    (bus.wrd_addr),
    .wrd_key_id  (bus.wrd_key_id),
    .wrd_partial (bus.wrd_partial),
    .rdd_valid   (bus.rdd_valid),
    .rdd_ready   (bus.dut_rdd_ready),
    .rdd_data    (bus.rdd_data),
    .rdd_last    (bus.rdd_last),
    .rdd_addr    (bus.rdd_addr),
    .rdd_key_id  (bus.rdd_key_id),
    .pad_valid   (bus.pad_valid),
    .pad_ready   (bus.dut_pad_ready),
    .pad_dir     (bus.pad_dir),
    .pad_addr    (bus.pad_addr),
    .pad_data    (bus.pad_data),
    .exp_valid   (bus.exp_valid),
    .exp_ready   (bus.dut_exp_ready),
    .exp_kind    (bus.exp_kind),
    .exp_key_id  (bus.exp_key_id),
    .exp_addr    (bus.exp_addr),
    .exp_data    (bus.exp_data),
    .mac_valid   (bus.mac_valid),
    .mac_ready   (bus.mac_ready),
    .mac_kind    (bus.mac_kind),
    .mac_status  (bus.mac_status),
    .mac_addr    (bus.mac_addr),
    .mac_data    (bus.mac_data),
    .vfy_valid   (bus.vfy_valid),
    .vfy_ready   (bus.vfy_ready),
    .vfy_kind    (bus.vfy_kind),
    .vfy_status  (bus.vfy_status),
    .vfy_addr    (bus.vfy_addr),
    .apb_psel    (bus.apb_psel),
    .apb_penable (bus.apb_penable),
    .apb_pwrite  (bus.apb_pwrite),
    .apb_paddr   (bus.apb_paddr),
    .apb_pwdata  (bus.apb_pwdata),
    .apb_prdata  (bus.apb_prdata),
    .apb_pready  (bus.dut_apb_pready),
    .apb_pslverr (bus.dut_apb_pslverr),
    .scan_en     (bus.scan_en),
    .test_mode   (bus.test_mode),
    .scan_in     (bus.scan_in),
    .scan_out    (bus.scan_out)
  );

  mie_bench bench;

  initial begin : main
    bench = new(bus);
    bench.run();
  end

endmodule
