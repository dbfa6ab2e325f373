// ============================================================================
// sgw_tb_pkg.sv : state shared by the lane probes and testbench
// ============================================================================

package sgw_tb_pkg;

  localparam int LANE_DESCRIPTOR_DEPTH = 65536;

  // Core clock count, advanced by the testbench at every rising edge
  longint core_cycle = 0;

  // Set by the testbench once the first core reset has been released
  bit probes_armed = 1'b0;

  // Descriptor beats seen on the lane inputs, in time order
  int          lane_descriptor_count = 0;
  longint      lane_descriptor_cycle    [LANE_DESCRIPTOR_DEPTH];
  longint      lane_descriptor_unready  [LANE_DESCRIPTOR_DEPTH];
  logic [31:0] lane_descriptor_checksum [LANE_DESCRIPTOR_DEPTH];
  logic [31:0] lane_descriptor_lba      [LANE_DESCRIPTOR_DEPTH];
  logic [5:0]  lane_descriptor_stream   [LANE_DESCRIPTOR_DEPTH];

endpackage
