// ============================================================================
// ICGx1_ASAP7_75t_L.sv  Behavioural clock gate for local simulation
// ============================================================================

// Sign-off supplies the kit's own cell. This copy is only on the simulator's
// file lists of the bench targets.
module ICGx1_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
