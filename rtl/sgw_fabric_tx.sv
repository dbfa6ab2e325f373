// ============================================================================
// sgw_fabric_tx.sv : fabric port, credits and sent segment ends
// ============================================================================

module sgw_fabric_tx
  import sgw_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         fifo_reset,
  input  logic         core_reset,
  input  logic         test_enable,

  // Fabric port
  input  logic         fab_credit,
  output logic         fab_valid,
  output logic [511:0] fab_data,
  output logic [63:0]  fab_tag,
  output logic         fab_online,

  // FIFO read side
  input  logic         read_available,
  output logic         read_enable,
  input  logic [575:0] read_data,

  // Sent segment ends
  output logic [3:0]   segment_ends_gray
);

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  logic       online_register;
  logic       credit_seen;
  logic [7:0] credits;
  logic       take;

  always_ff @(posedge clk) begin
    if (reset) begin
      online_register <= 1'b0;
      credit_seen     <= 1'b0;
      credits         <= 8'd0;
    end else begin
      online_register <= 1'b1;
      credit_seen     <= fab_credit & online_register;
      if (credit_seen && !take && credits != 8'hff) begin
        credits <= credits + 8'd1;
      end else if (take && !credit_seen) begin
        credits <= credits - 8'd1;
      end
    end
  end

  // A FIFO reset stops new reads, but a beat already read still goes out on its credit
  assign take        = read_available & (credits != 8'd0) & !fifo_reset;
  assign read_enable = take;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic      read_landing;
  logic      output_valid;
  logic      output_clock;
  beat_tag_t output_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_landing <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      read_landing <= take;
      output_valid <= read_landing;
    end
  end

  sgw_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (read_landing),
    .reset      (1'b0),
    .test_enable(test_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_tag <= read_data[575:512];
    fab_data   <= read_data[511:0];
  end

  assign fab_tag = output_tag;

  // --------------------------------------------------------------------------
  // Sent segment ends, Gray coded
  // --------------------------------------------------------------------------
  logic [3:0] segment_ends;

  // Only a core reset clears the count, together with its reader. A fabric
  // reset leaves it, so that an end sent just before the reset still crosses
  // and its segment is reported closed.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      segment_ends      <= 4'd0;
      segment_ends_gray <= 4'd0;
    end else if (output_valid && output_tag.segment_last) begin
      segment_ends      <= segment_ends + 4'd1;
      segment_ends_gray <= (segment_ends + 4'd1) ^ ((segment_ends + 4'd1) >> 1);
    end
  end

  // Outputs come straight from their registers, which clear at the first edge of a reset
  assign fab_valid  = output_valid;
  assign fab_online = online_register;

endmodule
