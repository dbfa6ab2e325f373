// ============================================================================
// sgw_lane.sv : lane partition, packing and RAID-6 parity
// ============================================================================

module sgw_lane
  import sgw_pkg::*;
#(
  parameter int COLUMNS = 32
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [5:0]           scan_in,
  output logic [5:0]           scan_out,

  input  logic                 lin_valid,
  output logic                 lin_ready,
  input  logic [1:0]           lin_kind,
  input  logic [8*COLUMNS-1:0] lin_data,
  input  logic [5:0]           lin_bytes,
  input  logic                 lin_last,
  input  logic [1:0]           lin_flags,

  input  logic [19:0]          cfg_timeout_cycles,
  input  logic [3:0]           cfg_segment_stripes,

  output logic                 lout_valid,
  input  logic                 lout_ready,
  output logic [255:0]         lout_data,
  output logic [39:0]          lout_tag,

  output logic                 lev_hdr_valid,
  output logic [127:0]         lev_hdr_data,
  output logic                 lev_seg_valid,
  output logic [23:0]          lev_seg_number,
  output logic [7:0]           lev_seg_extents,
  output logic [3:0]           lev_seg_stripes,
  output logic [23:0]          lev_seg_bytes
);

  // Chains are stitched after placement
  assign scan_out = 6'd0;

  // Reset arrives synchronized and is registered once more before fan-out
  logic reset;

  always_ff @(posedge clk_core) begin
    reset <= !rst_core_n;
  end

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------
  logic                 head_valid;
  logic                 head_timeout;
  logic [1:0]           head_kind;
  logic [8*COLUMNS-1:0] head_data;
  logic [5:0]           head_bytes;
  logic                 head_last;
  logic [1:0]           head_flags;
  logic [3:0]           head_stripes;
  logic                 head_pop;

  sgw_lane_input #(
    .COLUMNS (COLUMNS)
  ) u_input (
    .clk                (clk_core),
    .reset              (reset),
    .scan_en            (scan_en),
    .lin_valid          (lin_valid),
    .lin_ready          (lin_ready),
    .lin_kind           (lin_kind),
    .lin_data           (lin_data),
    .lin_bytes          (lin_bytes),
    .lin_last           (lin_last),
    .lin_flags          (lin_flags),
    .cfg_timeout_cycles (cfg_timeout_cycles),
    .cfg_segment_stripes (cfg_segment_stripes),
    .head_valid         (head_valid),
    .head_timeout       (head_timeout),
    .head_kind          (head_kind),
    .head_data          (head_data),
    .head_bytes         (head_bytes),
    .head_last          (head_last),
    .head_flags         (head_flags),
    .head_stripes       (head_stripes),
    .head_pop           (head_pop)
  );

  // --------------------------------------------------------------------------
  // Stripe control
  // --------------------------------------------------------------------------
  logic       op_ready;
  logic       op_want;
  logic       op_zero;
  logic [4:0] op_shift;
  logic       op_emit;
  logic       op_access;
  logic       op_buffer;
  word_tag_t  op_tag;
  logic       op_release;
  logic       op_release_buffer;
  logic [2:0] op_release_stripe;
  logic       op_release_last;

  sgw_lane_stripe u_stripe (
    .clk                 (clk_core),
    .reset               (reset),
    .scan_en             (scan_en),
    .head_stripes        (head_stripes),
    .head_valid          (head_valid),
    .head_timeout        (head_timeout),
    .head_kind           (head_kind),
    .head_header         (head_data[127:0]),
    .head_bytes          (head_bytes),
    .head_last           (head_last),
    .head_flags          (head_flags),
    .head_pop            (head_pop),
    .op_ready            (op_ready),
    .op_want             (op_want),
    .op_zero             (op_zero),
    .op_shift            (op_shift),
    .op_emit             (op_emit),
    .op_access           (op_access),
    .op_buffer           (op_buffer),
    .op_tag              (op_tag),
    .op_release          (op_release),
    .op_release_buffer   (op_release_buffer),
    .op_release_stripe   (op_release_stripe),
    .op_release_last     (op_release_last),
    .lev_hdr_valid       (lev_hdr_valid),
    .lev_hdr_data        (lev_hdr_data),
    .lev_seg_valid       (lev_seg_valid),
    .lev_seg_number      (lev_seg_number),
    .lev_seg_extents     (lev_seg_extents),
    .lev_seg_stripes     (lev_seg_stripes),
    .lev_seg_bytes       (lev_seg_bytes)
  );

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------
  logic         word_request;
  logic [255:0] word_data;
  word_tag_t    word_tag;
  logic         word_access;
  logic         word_buffer;
  logic         word_grant;
  logic         release_valid;
  logic         release_buffer;
  logic [2:0]   release_stripe;
  logic         release_last;
  logic [23:0]  release_segment;

  sgw_lane_pack #(
    .COLUMNS (COLUMNS)
  ) u_pack (
    .clk               (clk_core),
    .reset             (reset),
    .scan_en           (scan_en),
    .head_data         (head_data),
    .op_want           (op_want),
    .op_zero           (op_zero),
    .op_shift          (op_shift),
    .op_emit           (op_emit),
    .op_access         (op_access),
    .op_buffer         (op_buffer),
    .op_tag            (op_tag),
    .op_release        (op_release),
    .op_release_buffer (op_release_buffer),
    .op_release_stripe (op_release_stripe),
    .op_release_last   (op_release_last),
    .op_ready          (op_ready),
    .word_request      (word_request),
    .word_data         (word_data),
    .word_tag          (word_tag),
    .word_access       (word_access),
    .word_buffer       (word_buffer),
    .word_grant        (word_grant),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .release_stripe    (release_stripe),
    .release_last      (release_last),
    .release_segment   (release_segment)
  );

  // --------------------------------------------------------------------------
  // Parity banks
  // --------------------------------------------------------------------------
  logic         slot_available;
  logic         slot_reserve;
  logic         queue_write;
  logic [255:0] queue_data;
  word_tag_t    queue_tag;

  sgw_lane_bank u_bank (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .word_request    (word_request),
    .word_data       (word_data),
    .word_tag        (word_tag),
    .word_access     (word_access),
    .word_buffer     (word_buffer),
    .word_grant      (word_grant),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .release_stripe  (release_stripe),
    .release_last    (release_last),
    .release_segment (release_segment),
    .slot_available  (slot_available),
    .slot_reserve    (slot_reserve),
    .queue_write     (queue_write),
    .queue_data      (queue_data),
    .queue_tag       (queue_tag)
  );

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  sgw_lane_output u_output (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .slot_available (slot_available),
    .slot_reserve   (slot_reserve),
    .queue_write    (queue_write),
    .queue_data     (queue_data),
    .queue_tag      (queue_tag),
    .lout_valid     (lout_valid),
    .lout_ready     (lout_ready),
    .lout_data      (lout_data),
    .lout_tag       (lout_tag)
  );

endmodule
