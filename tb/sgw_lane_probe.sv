// ============================================================================
// sgw_lane_probe.sv : lane input descriptor timing for latency
// ============================================================================

module sgw_lane_probe (
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         lin_valid,
  input logic         lin_ready,
  input logic [1:0]   lin_kind,
  input logic [255:0] lin_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import sgw_tb_pkg::*;

  longint unready_cycle = -1;
  logic   holding       = 1'b0;

  // Sampled on the falling edge, where the lane inputs are settled
  always @(negedge clk_core) begin
    if (!probes_armed || rst_core_n !== 1'b1) begin
      holding = 1'b0;
    end else begin
      if (lin_ready !== 1'b1) begin
        unready_cycle = core_cycle;
      end

      // First cycle of each descriptor beat
      if (lin_valid === 1'b1 && !holding && lin_kind === 2'd1) begin
        if (lane_descriptor_count < LANE_DESCRIPTOR_DEPTH) begin
          lane_descriptor_cycle[lane_descriptor_count]    = core_cycle;
          lane_descriptor_unready[lane_descriptor_count]  = unready_cycle;
          lane_descriptor_checksum[lane_descriptor_count] = lin_data[31:0];
          lane_descriptor_lba[lane_descriptor_count]      = lin_data[63:32];
          lane_descriptor_stream[lane_descriptor_count]   = lin_data[93:88];
        end
        lane_descriptor_count = lane_descriptor_count + 1;
      end

      holding = (lin_valid === 1'b1) && (lin_ready !== 1'b1);
    end
  end

endmodule
