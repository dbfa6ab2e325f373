// ============================================================================
// sgw_gf_mul.sv : 32 GF(2^8) byte multipliers, polynomial 0x11D
// ============================================================================

module sgw_gf_mul (
  input  logic [255:0] word,
  input  logic [7:0]   coefficient,
  output logic [255:0] product
);

  // Low byte of x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [7:0] REDUCTION = 8'h1D;

  function automatic logic [7:0] multiply(input logic [7:0] value, input logic [7:0] factor);
    logic [7:0] shifted;
    logic [7:0] sum;
    shifted = value;
    sum = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (factor[i]) begin
        sum = sum ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? REDUCTION : 8'h00);
    end
    return sum;
  endfunction

  for (genvar b = 0; b < 32; b++) begin : byte_lane
    assign product[8*b +: 8] = multiply(word[8*b +: 8], coefficient);
  end

endmodule
