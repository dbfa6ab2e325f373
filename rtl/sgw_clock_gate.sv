// ============================================================================
// sgw_clock_gate.sv : integrated clock gate with reset-forced enable
// ============================================================================

module sgw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clock
);

  // Reset opens the gate so that gated registers take their reset value
  logic open_gate;

  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
