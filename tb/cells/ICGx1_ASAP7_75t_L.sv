// ============================================================================
// ICGx1_ASAP7_75t_L.sv  Behavioural clock gate for local simulation
// ============================================================================

// Sign-off supplies the kit's own cell. This copy is only on the simulator's
// file lists of the bench targets.
//
// Latch and gate sit in one process: with a separate latch and AND, Verilator
// let flip-flops behind the gate take data from after the clock edge, and miss
// enables that rose in the cycle before.
module ICGx1_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
      GCLK           = 1'b0;
    end else begin
      GCLK = enable_latched;
    end
  end

endmodule
