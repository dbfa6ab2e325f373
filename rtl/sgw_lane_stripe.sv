// ============================================================================
// sgw_lane_stripe.sv : extent, stripe and segment control
// ============================================================================

module sgw_lane_stripe
  import sgw_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   head_stripes,

  input  logic         head_valid,
  input  logic         head_timeout,
  input  logic [1:0]   head_kind,
  input  header_t      head_header,
  input  logic [5:0]   head_bytes,
  input  logic         head_last,
  input  logic [1:0]   head_flags,
  output logic         head_pop,

  input  logic         op_ready,
  output logic         op_want,
  output logic         op_zero,
  output logic [4:0]   op_shift,
  output logic         op_emit,
  output logic         op_access,
  output logic         op_buffer,
  output word_tag_t    op_tag,
  output logic         op_release,
  output logic         op_release_buffer,
  output logic [2:0]   op_release_stripe,
  output logic         op_release_last,

  output logic         lev_hdr_valid,
  output logic [127:0] lev_hdr_data,
  output logic         lev_seg_valid,
  output logic [23:0]  lev_seg_number,
  output logic [7:0]   lev_seg_extents,
  output logic [3:0]   lev_seg_stripes,
  output logic [23:0]  lev_seg_bytes
);

  typedef enum logic [1:0] {
    MODE_RUN,
    MODE_ANNOUNCE,
    MODE_FINISH
  } mode_t;

  mode_t       mode;
  logic [18:0] position;
  logic [18:0] remaining;
  logic [6:0]  headers;
  logic [23:0] segment;
  logic        extent_open;
  logic        checked;
  logic        fits;
  logic        current_buffer;
  logic        header_clock;
  logic [17:0] extent_offset;
  logic [13:0] extent_sequence;
  logic [5:0]  extent_stream;
  logic [7:0]  extent_blocks;
  logic [31:0] extent_lba;
  logic [31:0] extent_checksum;
  logic [15:0] stored_bytes;
  logic        truncated;
  logic        mismatch;
  header_t     header;

  // --------------------------------------------------------------------------
  // Position in the segment
  // --------------------------------------------------------------------------
  logic [4:0] fill;
  logic       at_stripe_start;
  logic       at_segment_start;
  logic       at_last_word;
  logic [5:0] byte_total;
  logic       word_done;
  logic       crosses;
  logic       starts_stripe;

  assign fill = position[4:0];
  assign at_stripe_start = position[14:0] == 15'd0;
  assign at_segment_start = at_stripe_start && position[18:15] == 4'd0;
  assign at_last_word = &position[14:5];
  assign byte_total = {1'b0, fill} + head_bytes;
  assign word_done = byte_total[5];

  // A beat that completes the last word of a stripe and carries on opens
  // the next stripe in the same cycle
  assign crosses = at_last_word && word_done && byte_total[4:0] != 5'd0;
  assign starts_stripe = at_stripe_start || crosses;

  // --------------------------------------------------------------------------
  // Head beat
  // --------------------------------------------------------------------------
  logic running;
  logic is_data;
  logic is_descriptor;
  logic is_close;
  logic is_timeout;
  logic take_data;
  logic take_descriptor;
  logic take_close;
  logic take_timeout;
  logic closing;
  logic filled;
  logic end_segment;

  assign running = mode == MODE_RUN;
  assign is_data = head_valid && head_kind == LANE_DATA;
  assign is_descriptor = head_valid && head_kind == LANE_DESCRIPTOR;
  assign is_close = head_valid && head_kind == LANE_CLOSE;
  assign is_timeout = head_valid && head_timeout;

  assign take_data = running && is_data && op_ready;
  assign take_descriptor = running && is_descriptor && checked && fits;
  assign take_close = running && is_close;
  assign take_timeout = running && is_timeout;
  assign head_pop = take_data || take_descriptor || take_close || take_timeout;

  assign closing = take_close || (take_data && head_last);
  assign filled = take_data ? remaining == {13'd0, head_bytes} : remaining == 19'd0;
  assign end_segment = (closing && (headers == 7'd64 || filled))
                    || (take_timeout && headers != 7'd0 && !extent_open)
                    || (running && is_descriptor && checked && !fits);

  // --------------------------------------------------------------------------
  // Segment end steps
  // --------------------------------------------------------------------------
  logic finishing;
  logic flush;
  logic pad;
  logic wrap_up;

  assign finishing = mode == MODE_FINISH && op_ready;
  assign flush = fill != 5'd0;
  assign pad = !flush && (at_segment_start || !at_stripe_start);
  assign wrap_up = !flush && !pad;

  // --------------------------------------------------------------------------
  // Packer operation
  // --------------------------------------------------------------------------
  // The request leaves out op_ready: the packer forms its load enable as
  // op_want && op_ready next to its own registers, which equals
  // take_data || finishing, so the ready signal crosses the lane once and
  // not there and back (sign-off timing of the second pass, setup -97.4 ps
  // at SS on that loop).
  assign op_want = (running && is_data) || mode == MODE_FINISH;
  assign op_zero = !running;
  assign op_shift = fill;
  assign op_emit = running ? word_done : !wrap_up;
  assign op_access = running || flush;
  assign op_buffer = at_stripe_start ? !current_buffer : current_buffer;

  assign op_tag.reserved = 1'b0;
  assign op_tag.segment_last = 1'b0;
  assign op_tag.segment = segment;
  assign op_tag.stripe = position[17:15];
  assign op_tag.chunk = {1'b0, position[14:12]};
  assign op_tag.word = position[11:5];

  assign op_release = running ? starts_stripe && !at_segment_start : wrap_up;
  assign op_release_buffer = current_buffer;
  assign op_release_stripe = at_stripe_start ? position[17:15] - 3'd1 : position[17:15];
  assign op_release_last = !running;

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_RUN;
      position <= 19'd0;
      remaining <= 19'd0;
      headers <= 7'd0;
      segment <= 24'd0;
      extent_open <= 1'b0;
      checked <= 1'b0;
      fits <= 1'b0;
      current_buffer <= 1'b1;
    end else begin
      case (mode)
        MODE_RUN: begin
          if (end_segment) begin
            mode <= MODE_ANNOUNCE;
          end
        end
        MODE_ANNOUNCE: begin
          mode <= MODE_FINISH;
        end
        default: begin
          if (finishing && wrap_up) begin
            mode <= MODE_RUN;
          end
        end
      endcase

      // Byte position
      if (take_data) begin
        position <= position + {13'd0, head_bytes};
        remaining <= remaining - {13'd0, head_bytes};
      end else if (finishing) begin
        position <= wrap_up ? 19'd0 : {position[18:5] + 14'd1, 5'd0};
      end
      if (take_descriptor && headers == 7'd0) begin
        remaining <= {head_stripes, 15'd0};
      end

      // Stripe buffer in use
      if ((take_data && starts_stripe) || (finishing && pad && at_stripe_start)) begin
        current_buffer <= !current_buffer;
      end

      // Headers and segments
      if (take_descriptor) begin
        headers <= headers + 7'd1;
      end else if (finishing && wrap_up) begin
        headers <= 7'd0;
      end
      if (finishing && wrap_up) begin
        segment <= segment + 24'd1;
      end

      if (take_descriptor) begin
        extent_open <= 1'b1;
      end else if (closing) begin
        extent_open <= 1'b0;
      end

      // The fit compare gets a cycle of its own, so a descriptor stays at
      // the head for two cycles
      if (running && is_descriptor) begin
        checked <= !checked;
      end
      if (running && is_descriptor && !checked) begin
        fits <= headers == 7'd0 || {3'd0, head_header.stored_bytes} <= remaining;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header of the open extent
  // --------------------------------------------------------------------------
  sgw_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take_descriptor),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    extent_offset <= position[17:0];
    extent_sequence <= head_header.sequence_number;
    extent_stream <= head_header.stream;
    extent_blocks <= head_header.original_blocks;
    extent_lba <= head_header.lba;
    extent_checksum <= head_header.checksum;
  end

  always_ff @(posedge clk) begin
    if (take_descriptor) begin
      stored_bytes <= 16'd0;
      truncated <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      if (take_data) begin
        stored_bytes <= stored_bytes + {10'd0, head_bytes};
      end
      if (closing) begin
        truncated <= head_flags[0];
        mismatch <= head_flags[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lev_hdr_valid <= 1'b0;
    end else begin
      lev_hdr_valid <= closing;
    end
  end

  assign header.offset = extent_offset;
  assign header.sequence_number = extent_sequence;
  assign header.mismatch = mismatch;
  assign header.truncated = truncated;
  assign header.stream = extent_stream;
  assign header.original_blocks = extent_blocks;
  assign header.stored_bytes = stored_bytes;
  assign header.lba = extent_lba;
  assign header.checksum = extent_checksum;
  assign lev_hdr_data = header;

  // --------------------------------------------------------------------------
  // Segment event
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      lev_seg_valid <= 1'b0;
    end else begin
      lev_seg_valid <= mode == MODE_ANNOUNCE;
    end
  end

  always_ff @(posedge clk) begin
    if (mode == MODE_ANNOUNCE) begin
      lev_seg_number <= segment;
      lev_seg_extents <= {1'b0, headers};
      lev_seg_stripes <= at_segment_start ? 4'd1 : position[18:15] + {3'd0, !at_stripe_start};
      lev_seg_bytes <= {5'd0, position};
    end
  end

endmodule
