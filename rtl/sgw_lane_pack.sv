// ============================================================================
// sgw_lane_pack.sv : byte rotator and part-filled word
// ============================================================================

module sgw_lane_pack
  import sgw_pkg::*;
#(
  parameter int COLUMNS = 32
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [8*COLUMNS-1:0] head_data,
  input  logic                 op_want,
  input  logic                 op_zero,
  input  logic [4:0]           op_shift,
  input  logic                 op_emit,
  input  logic                 op_access,
  input  logic                 op_buffer,
  input  word_tag_t            op_tag,
  input  logic                 op_release,
  input  logic                 op_release_buffer,
  input  logic [2:0]           op_release_stripe,
  input  logic                 op_release_last,
  output logic                 op_ready,

  output logic                 word_request,
  output logic [255:0]         word_data,
  output word_tag_t            word_tag,
  output logic                 word_access,
  output logic                 word_buffer,
  input  logic                 word_grant,

  output logic                 release_valid,
  output logic                 release_buffer,
  output logic [2:0]           release_stripe,
  output logic                 release_last,
  output logic [23:0]          release_segment
);

  // --------------------------------------------------------------------------
  // Rotator
  // --------------------------------------------------------------------------
  // The stripe control's request, taken when the operation register is free
  logic op_load;

  assign op_load = op_want && op_ready;

  logic [255:0]      source;
  logic [5:0][255:0] stage;
  logic [255:0]      rotated;

  assign source = op_zero ? 256'd0 : 256'(head_data);
  assign stage[0] = source;

  // Left rotation by the fill level, in byte steps of 1, 2, 4, 8 and 16
  for (genvar k = 0; k < 5; k++) begin : rotate
    localparam int AMOUNT = 8 << k;
    assign stage[k+1] = op_shift[k] ? {stage[k][255-AMOUNT:0], stage[k][255:256-AMOUNT]} : stage[k];
  end

  // A load enable rather than a clock gate: op_want comes from the stripe
  // control at the far end of the lane and would miss a gate's early clock.
  always_ff @(posedge clk) begin
    if (op_load) begin
      rotated <= stage[5];
    end
  end

  // --------------------------------------------------------------------------
  // Operation register
  // --------------------------------------------------------------------------
  logic       held_valid;
  logic [4:0] held_shift;
  logic       held_emit;
  logic       held_release;
  logic       advance;

  assign advance = held_valid && (!held_emit || word_grant);
  assign op_ready = !held_valid || advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (op_ready) begin
      held_valid <= op_load;
    end
  end

  always_ff @(posedge clk) begin
    if (op_load) begin
      held_shift <= op_shift;
      held_emit <= op_emit;
      held_release <= op_release;
      word_access <= op_access;
      word_buffer <= op_buffer;
      word_tag <= op_tag;
      release_buffer <= op_release_buffer;
      release_stripe <= op_release_stripe;
      release_last <= op_release_last;
    end
  end

  // --------------------------------------------------------------------------
  // Merge with the part-filled word
  // --------------------------------------------------------------------------
  logic [255:0] holding;
  logic [255:0] merged;
  logic         holding_clock;

  for (genvar j = 0; j < 32; j++) begin : lane_byte
    assign merged[8*j +: 8] = j < held_shift ? holding[8*j +: 8] : rotated[8*j +: 8];
  end

  sgw_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clock (holding_clock)
  );

  // Bytes above the fill level may hold stale data and are never emitted
  always_ff @(posedge holding_clock) begin
    holding <= held_emit ? rotated : merged;
  end

  assign word_request = held_valid && held_emit;
  assign word_data = merged;
  assign release_valid = held_valid && held_release && advance;
  assign release_segment = word_tag.segment;

endmodule
