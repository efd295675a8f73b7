// ============================================================================
// scan_shift_tb.sv  Shift through every scan chain of a netlist
// ============================================================================

module scan_shift_tb #(
  parameter bit PARTITION = 1'b0
);

  timeunit 1ns;
  timeprecision 10ps;

  localparam int      CHAINS = PARTITION ? 1 : 16;
  localparam realtime PERIOD = 10.0ns;

  // ==========================================================================
  // Shift mode
  // ==========================================================================

  // Both clocks run in phase at the shift period, with scan_en and test_mode
  // held at 1 and both resets released.
  logic              clock     = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic              reset_n   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  if (PARTITION) begin : g_partition
    mie_gfmul dut (
      .clk      (clock),
      .rst_n    (reset_n),
      .in_valid (1'b0),
      .in_a     (64'd0),
      .in_b     (64'd0),
      .out_valid(),
      .out_p    (),
      .scan_en  (scan_en),
      .scan_in  (scan_in[0]),
      .scan_out (scan_out[0])
    );
  end else begin : g_top
    mie dut (
      .core_clk    (clock),
      .core_rst_n  (reset_n),
      .mgmt_clk    (clock),
      .mgmt_rst_n  (reset_n),
      .wrd_valid   (1'b0),
      .wrd_ready   (),
      .wrd_data    (256'd0),
      .wrd_last    (1'b0),
      .wrd_addr    (40'd0),
      .wrd_key_id  (1'b0),
      .wrd_partial (1'b0),
      .rdd_valid   (1'b0),
      .rdd_ready   (),
      .rdd_data    (256'd0),
      .rdd_last    (1'b0),
      .rdd_addr    (40'd0),
      .rdd_key_id  (1'b0),
      .pad_valid   (1'b0),
      .pad_ready   (),
      .pad_dir     (1'b0),
      .pad_addr    (40'd0),
      .pad_data    (64'd0),
      .exp_valid   (1'b0),
      .exp_ready   (),
      .exp_kind    (1'b0),
      .exp_key_id  (1'b0),
      .exp_addr    (40'd0),
      .exp_data    (64'd0),
      .mac_valid   (),
      .mac_ready   (1'b0),
      .mac_kind    (),
      .mac_status  (),
      .mac_addr    (),
      .mac_data    (),
      .vfy_valid   (),
      .vfy_ready   (1'b0),
      .vfy_kind    (),
      .vfy_status  (),
      .vfy_addr    (),
      .apb_psel    (1'b0),
      .apb_penable (1'b0),
      .apb_pwrite  (1'b0),
      .apb_paddr   (12'd0),
      .apb_pwdata  (32'd0),
      .apb_prdata  (),
      .apb_pready  (),
      .apb_pslverr (),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end

  // ==========================================================================
  // Chains from the netlist trace
  // ==========================================================================

  // One line a chain: index, flops, and 1 where the chain inverts
  int length [CHAINS];
  bit invert [CHAINS];

  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    flops;
    int    parity;
    int    read;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    for (int line = 0; line < CHAINS; line++) begin
      read = $fscanf(file, "%d %d %d\n", index, flops, parity);
      if (read != 3 || index != line || flops < 1) begin
        $fatal(1, "scan_shift: line %0d of %s unreadable", line + 1, path);
      end
      length[index] = flops;
      invert[index] = parity[0];
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Fill and flush
  // ==========================================================================

  // Each chain shifts its own pseudo-random sequence for twice its longest
  // length and more, so that every flop is written and read out twice. A
  // bit driven before edge k appears at scan_out after edge k + length - 1,
  // inverted once per inverting stage.
  bit  sent [CHAINS][];
  int  mismatches [CHAINS];
  int  first_miss [CHAINS];
  int  checked;

  function automatic bit next_bit(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int          longest;
    int          cycles;
    int          bad_chains;
    logic        expected;

    read_chains();
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest + 16;
    foreach (state[chain]) begin
      state[chain]      = 32'h9E37_79B9 ^ (chain * 32'h0101_0101);
      sent[chain]       = new[cycles + 1];
      mismatches[chain] = 0;
      first_miss[chain] = -1;
      sent[chain][0]    = next_bit(state[chain]);
      scan_in[chain]    = sent[chain][0];
    end
    checked = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      foreach (length[chain]) begin
        if (cycle - length[chain] + 1 >= 0) begin
          expected = sent[chain][cycle - length[chain] + 1] ^ invert[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_miss[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        sent[chain][cycle + 1] = next_bit(state[chain]);
        scan_in[chain]         = sent[chain][cycle + 1];
      end
    end

    // Verdict
    bad_chains = 0;
    foreach (length[chain]) begin
      if (mismatches[chain] != 0) begin
        bad_chains++;
        $display("scan_shift: chain %0d of %0d flops FAILED, %0d mismatches from cycle %0d",
                 chain, length[chain], mismatches[chain], first_miss[chain]);
      end else begin
        $display("scan_shift: chain %0d of %0d flops flushed", chain, length[chain]);
      end
    end
    $display("FIGURE scan_shift_bad_chains_%s %0d", PARTITION ? "mie_gfmul" : "mie", bad_chains);
    if (bad_chains != 0) begin
      $error("scan_shift: %0d of %0d chains failed", bad_chains, CHAINS);
    end else begin
      $display("scan_shift: passed, %0d chains, %0d cycles, %0d bits checked", CHAINS, cycles, checked);
    end
    $finish;
  end

endmodule
