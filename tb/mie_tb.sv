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
    .core_rst_n  (bus.dut_in_core_rst_n),
    .mgmt_clk    (bus.mgmt_clk),
    .mgmt_rst_n  (bus.dut_in_mgmt_rst_n),
    .wrd_valid   (bus.dut_in_wrd_valid),
    .wrd_ready   (bus.dut_wrd_ready),
    .wrd_data    (bus.dut_in_wrd_data),
    .wrd_last    (bus.dut_in_wrd_last),
    .wrd_addr    (bus.dut_in_wrd_addr),
    .wrd_key_id  (bus.dut_in_wrd_key_id),
    .wrd_partial (bus.dut_in_wrd_partial),
    .rdd_valid   (bus.dut_in_rdd_valid),
    .rdd_ready   (bus.dut_rdd_ready),
    .rdd_data    (bus.dut_in_rdd_data),
    .rdd_last    (bus.dut_in_rdd_last),
    .rdd_addr    (bus.dut_in_rdd_addr),
    .rdd_key_id  (bus.dut_in_rdd_key_id),
    .pad_valid   (bus.dut_in_pad_valid),
    .pad_ready   (bus.dut_pad_ready),
    .pad_dir     (bus.dut_in_pad_dir),
    .pad_addr    (bus.dut_in_pad_addr),
    .pad_data    (bus.dut_in_pad_data),
    .exp_valid   (bus.dut_in_exp_valid),
    .exp_ready   (bus.dut_exp_ready),
    .exp_kind    (bus.dut_in_exp_kind),
    .exp_key_id  (bus.dut_in_exp_key_id),
    .exp_addr    (bus.dut_in_exp_addr),
    .exp_data    (bus.dut_in_exp_data),
    .mac_valid   (bus.mac_valid),
    .mac_ready   (bus.dut_in_mac_ready),
    .mac_kind    (bus.mac_kind),
    .mac_status  (bus.mac_status),
    .mac_addr    (bus.mac_addr),
    .mac_data    (bus.mac_data),
    .vfy_valid   (bus.vfy_valid),
    .vfy_ready   (bus.dut_in_vfy_ready),
    .vfy_kind    (bus.vfy_kind),
    .vfy_status  (bus.vfy_status),
    .vfy_addr    (bus.vfy_addr),
    .apb_psel    (bus.dut_in_apb_psel),
    .apb_penable (bus.dut_in_apb_penable),
    .apb_pwrite  (bus.dut_in_apb_pwrite),
    .apb_paddr   (bus.dut_in_apb_paddr),
    .apb_pwdata  (bus.dut_in_apb_pwdata),
    .apb_prdata  (bus.apb_prdata),
    .apb_pready  (bus.dut_apb_pready),
    .apb_pslverr (bus.dut_apb_pslverr),
    .scan_en     (bus.dut_in_scan_en),
    .test_mode   (bus.dut_in_test_mode),
    .scan_in     (bus.dut_in_scan_in),
    .scan_out    (bus.scan_out)
  );

  mie_bench bench;

  initial begin : main
    bench = new(bus);
    bench.run();
  end

endmodule
