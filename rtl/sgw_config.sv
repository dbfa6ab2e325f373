// ============================================================================
// sgw_config.sv : lane configuration registers
// ============================================================================

module sgw_config
  import sgw_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [19:0] write_value,
  output logic [19:0] timeout_cycles,
  output logic [3:0]  segment_stripes
);

  // Stripe count clamp on the register's four bits
  logic [3:0] clamped_stripes;

  always_comb begin
    if (write_value[3:0] == 4'd0) begin
      clamped_stripes = 4'd1;
    end else if (write_value[3:0] > 4'(MAX_STRIPES)) begin
      clamped_stripes = 4'(MAX_STRIPES);
    end else begin
      clamped_stripes = write_value[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      timeout_cycles  <= TIMEOUT_RESET;
      segment_stripes <= SEGMENT_STRIPES_RESET;
    end else if (write_valid) begin
      if (write_address == CFG_TIMEOUT) begin
        timeout_cycles <= write_value[19:0];
      end
      if (write_address == CFG_SEGMENT_STRIPES) begin
        segment_stripes <= clamped_stripes;
      end
    end
  end

endmodule
