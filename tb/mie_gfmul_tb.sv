// ============================================================================
// mie_gfmul_tb.sv  Self-checking testbench of the field multiplier
// ============================================================================

module mie_gfmul_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mie_model_pkg::*;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  real         period_ns = 0.943;
  int          period_ps;
  int          seed      = 1;
  longint      edges;

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        in_valid  = 1'b0;
  logic [63:0] in_a      = '0;
  logic [63:0] in_b      = '0;
  logic        out_valid;
  logic [63:0] out_p;
  logic        scan_out;

  mie_gfmul dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_a      (in_a),
    .in_b      (in_b),
    .out_valid (out_valid),
    .out_p     (out_p),
    .scan_en   (1'b0),
    .scan_in   (1'b0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Stimulus queue
  // ==========================================================================

  typedef struct {
    bit          valid;
    logic [63:0] a;
    logic [63:0] b;
    bit          reset;
  } operation_t;

  typedef struct {
    logic [63:0] a;
    logic [63:0] b;
    longint      due;
  } product_t;

  operation_t  operations [$];
  product_t    products [$];
  int          checked;
  int          presented;
  int          dropped;
  int          reset_dropped;
  bit          drop_on_reset;
  bit          reset_seen;
  bit          hold_armed;
  logic [63:0] held_p;

  function automatic void push_operation(logic [63:0] a, logic [63:0] b, int gap);
    for (int i = 0; i < gap; i++) begin
      operations.push_back('{valid: 1'b0, a: random_word(), b: random_word(), reset: 1'b0});
    end
    operations.push_back('{valid: 1'b1, a: a, b: b, reset: 1'b0});
  endfunction

  function automatic logic [63:0] random_word();
    return {32'($urandom), 32'($urandom)};
  endfunction

  // ==========================================================================
  // Sample and drive
  // ==========================================================================

  // The sample point is 1 ps before the rising edge and inputs change 10% of a
  // period after it, so both simulators see the same values at the edge.
  function automatic void sample();
    product_t want;
    if (reset_seen && out_valid !== 1'b0 && out_valid !== 1'b1) begin
      bench_error("out_valid unknown");
    end
    if (products.size() != 0 && products[0].due < edges) begin
      bench_error($sformatf("product of %016h and %016h never appeared", products[0].a, products[0].b));
      void'(products.pop_front());
    end
    // Outputs are judged only after a reset edge, since netlist runs start
    // from random register states.
    if (reset_seen && out_valid === 1'b1) begin
      if (products.size() == 0 || products[0].due != edges) begin
        bench_error($sformatf("out_valid at edge %0d without an operand three edges before", edges));
      end else begin
        want = products.pop_front();
        if (out_p !== gf_multiply(want.a, want.b)) begin
          bench_error($sformatf("%016h * %016h gave %016h, expected %016h", want.a, want.b, out_p,
                                gf_multiply(want.a, want.b)));
        end
        checked++;
      end
    end
    if (rst_n && in_valid) begin
      products.push_back('{a: in_a, b: in_b, due: edges + 3});
      presented++;
    end
    if (!rst_n) begin
      reset_seen = 1'b1;
    end

    // Product held while out_valid is low
    // A reset edge may still load the product stage, so the check skips the
    // sample after one.
    if (hold_armed && out_valid === 1'b0 && out_p !== held_p) begin
      bench_error($sformatf("out_p changed from %016h to %016h while out_valid was low", held_p, out_p));
    end
    held_p     = out_p;
    hold_armed = reset_seen && rst_n;

    // Products cleared by a reset edge
    if (drop_on_reset && !rst_n) begin
      while (products.size() != 0 && products[products.size() - 1].due > edges) begin
        void'(products.pop_back());
        reset_dropped++;
      end
    end
  endfunction

  function automatic void drive();
    operation_t next;
    if (operations.size() == 0) begin
      in_valid = 1'b0;
      return;
    end
    next = operations.pop_front();
    in_valid = next.valid;
    in_a     = next.a;
    in_b     = next.b;
    if (next.reset) begin
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
    end
  endfunction

  initial begin : clock
    int high_ps;
    int low_ps;
    int skew_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    skew_ps   = period_ps / 10;
    edges     = 0;
    forever begin
      #((low_ps - 1) / 1000.0);
      sample();
      #0.001;
      clk = 1'b1;
      edges++;
      #(skew_ps / 1000.0);
      drive();
      #((high_ps - skew_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Operand sets
  // ==========================================================================

  logic [63:0] vectors [0:255];

  // Known answers from the reference model, when the case file is present
  task automatic load_vectors();
    int handle;
    int count;
    handle = $fopen("tests/cases/gfmul.hex", "r");
    if (handle == 0) begin
      $display("gfmul: tests/cases/gfmul.hex not found, known answers skipped");
      return;
    end
    $fclose(handle);
    $readmemh("tests/cases/gfmul.hex", vectors);
    count = int'(vectors[0]);
    for (int i = 0; i < count; i++) begin
      if (gf_multiply(vectors[1 + 3 * i], vectors[2 + 3 * i]) !== vectors[3 + 3 * i]) begin
        bench_error($sformatf("bench model disagrees with known answer %0d", i));
      end
      push_operation(vectors[1 + 3 * i], vectors[2 + 3 * i], i % 3);
    end
    $display("gfmul: %0d known answers queued", count);
  endtask

  task automatic corner_operands();
    logic [63:0] corners [10];
    corners = '{64'h0, 64'h1, 64'h2, '1, 64'h8000_0000_0000_0000, 64'h1B, 64'hFFFF_FFFF_0000_0000,
                64'h0000_0000_FFFF_FFFF, 64'hAAAA_AAAA_AAAA_AAAA, 64'h5555_5555_5555_5555};
    foreach (corners[i]) begin
      foreach (corners[j]) begin
        push_operation(corners[i], corners[j], 0);
      end
    end
  endtask

  task automatic random_operands(int count);
    for (int i = 0; i < count; i++) begin
      push_operation(random_word(), random_word(), ($urandom % 4 == 0) ? $urandom % 4 : 0);
    end
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((operations.size() != 0 || products.size() != 0) && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    repeat (4) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    #20000;
    bench_error("watchdog: run did not finish in 20 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : sequence_main
    int  count;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    count = 2000;
    void'($value$plusargs("count=%d", count));

    // Reset
    for (int i = 0; i < 4; i++) begin
      operations.push_back('{valid: 1'b1, a: random_word(), b: random_word(), reset: 1'b1});
    end
    wait_drained();
    if (out_valid !== 1'b0) begin
      bench_error("out_valid not 0 after reset");
    end

    load_vectors();
    wait_drained();

    // Corners back to back
    corner_operands();
    wait_drained();

    // Random with gaps
    random_operands(count);
    wait_drained();

    // Reset with the pipeline full drops the operands in flight
    for (int i = 0; i < 3; i++) begin
      push_operation(random_word(), random_word(), 0);
    end
    operations.push_back('{valid: 1'b1, a: random_word(), b: random_word(), reset: 1'b1});
    while (operations.size() != 0) begin
      @(posedge clk);
    end
    @(posedge clk);
    dropped = products.size();
    products.delete();
    @(posedge clk);
    repeat (3) begin
      @(posedge clk);
      if (out_valid !== 1'b0) begin
        bench_error("out_valid after a reset with operands in flight");
      end
    end
    random_operands(50);
    wait_drained();

    // One-cycle reset with an operand in every stage
    drop_on_reset = 1'b1;
    for (int i = 0; i < 3; i++) begin
      push_operation(random_word(), random_word(), 0);
    end
    operations.push_back('{valid: 1'b1, a: random_word(), b: random_word(), reset: 1'b1});
    for (int i = 0; i < 6; i++) begin
      operations.push_back('{valid: 1'b0, a: random_word(), b: random_word(), reset: 1'b0});
    end
    wait_drained();
    drop_on_reset = 1'b0;
    random_operands(50);
    wait_drained();

    $display("gfmul: %0d operands presented, %0d products checked", presented, checked);
    if (checked != presented - dropped - reset_dropped || dropped != 2 || reset_dropped != 2) begin
      bench_error($sformatf("%0d products checked of %0d presented with %0d and %0d dropped by resets", checked,
                            presented, dropped, reset_dropped));
    end
    if (error_count != 0) begin
      $display("gfmul: %0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
