// ============================================================================
// sgw_select_copy.sv : one copy of a select register
// ============================================================================
//
// A module of its own, so that synthesis keeps each copy (equal registers
// inside one module are merged) and the placer can put each copy beside the
// multiplexers that it drives.

module sgw_select_copy (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
