// ============================================================================
// sgw_merge.sv : lane words and summaries into fabric beats
// ============================================================================

module sgw_merge
  import sgw_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  input  logic                    fifo_reset,

  // Lane words
  input  logic [LANES-1:0]        lout_valid,
  output logic [LANES-1:0]        lout_ready,
  input  logic [LANES-1:0][255:0] lout_data,
  input  logic [LANES-1:0][39:0]  lout_tag,

  // Lanes holding back their input beat
  input  logic [LANES-1:0]        lane_held,

  // Lane segment events
  input  logic [LANES-1:0]        lev_seg_valid,
  input  logic [LANES-1:0][23:0]  lev_seg_number,
  input  logic [LANES-1:0][7:0]   lev_seg_extents,
  input  logic [LANES-1:0][3:0]   lev_seg_stripes,
  input  logic [LANES-1:0][23:0]  lev_seg_bytes,

  // Header store
  output logic [LANES-1:0]        summary_request,
  output logic [LANES-1:0][7:0]   summary_extents,
  input  logic [1:0]              header_landing,
  input  logic [1:0][1:0]         header_slot,
  input  logic [1:0][127:0]       header_data,
  input  logic [1:0]              summary_valid,
  input  logic [1:0]              summary_lane,
  input  logic [1:0]              summary_last,
  input  logic [1:0][3:0]         summary_mask,
  output logic [1:0]              summary_taken,

  // Crossing FIFO
  input  logic                    write_space,
  output logic                    write_request,
  output logic                    write_valid,
  output logic [575:0]            write_data,

  // Status records
  input  logic                    record_space,
  output logic                    record_valid,
  output segment_record_t         record
);

  // Checks start once a reset has been seen, since registers power up at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int PAIR_SLOTS    = 2;
  localparam int SEGMENT_SLOTS = 2;
  localparam int BEAT_HEADERS  = PORT_BYTES / 16;

  typedef struct packed {
    logic [23:0] segment;
    logic [2:0]  stripe;
    logic [3:0]  chunk;
    logic [5:0]  index;
  } pair_tag_t;

  typedef struct packed {
    logic [23:0] number;
    logic [7:0]  extents;
    logic [3:0]  stripes;
    logic [23:0] bytes;
  } segment_t;

  logic [LANES-1:0]  candidate_valid;
  beat_tag_t         candidate_tag   [LANES];
  logic [LANES-1:0]  summary_mode;
  logic [LANES-1:0]  read_slot;
  logic [LANES-1:0]  grant;
  logic [LANES-1:0]  record_push;
  segment_record_t   lane_record     [LANES];
  logic [511:0]      pair_slot_data  [LANES][PAIR_SLOTS];

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    localparam int BANK = k / 2;

    // ------------------------------------------------------------------------
    // Word pairs
    // ------------------------------------------------------------------------
    pair_tag_t  pair_tag  [PAIR_SLOTS];
    logic       pair_last [PAIR_SLOTS];
    logic       write_slot;
    logic       write_half;
    logic [1:0] pairs;
    logic [1:0] pairs_next;
    logic       push;
    logic       pair_pop;
    logic       ready_register;
    word_tag_t  tag;

    assign push = lout_valid[k] & ready_register;
    assign tag  = lout_tag[k];

    for (genvar s = 0; s < PAIR_SLOTS; s++) begin : gen_slot
      logic         even_clock;
      logic         odd_clock;
      logic [255:0] stored_even;
      logic [255:0] stored_odd;
      pair_tag_t    stored_tag;
      logic         stored_last;

      sgw_clock_gate u_even_gate (
        .clk        (clk),
        .enable     (push & !write_half & (write_slot == 1'(s))),
        .reset      (1'b0),
        .test_enable(test_enable),
        .gated_clock(even_clock)
      );

      sgw_clock_gate u_odd_gate (
        .clk        (clk),
        .enable     (push & write_half & (write_slot == 1'(s))),
        .reset      (1'b0),
        .test_enable(test_enable),
        .gated_clock(odd_clock)
      );

      always_ff @(posedge even_clock) begin
        stored_even <= lout_data[k];
        stored_tag  <= {tag.segment, tag.stripe, tag.chunk, tag.word[6:1]};
      end

      always_ff @(posedge odd_clock) begin
        stored_odd  <= lout_data[k];
        stored_last <= tag.segment_last;
      end

      assign pair_slot_data[k][s] = {stored_odd, stored_even};
      assign pair_tag[s]          = stored_tag;
      assign pair_last[s]         = stored_last;
    end

    assign pairs_next = pairs + 2'(push & write_half) - 2'(pair_pop);

    // Ready is registered for the lane, so it counts the word that may still come
    always_ff @(posedge clk) begin
      if (reset) begin
        write_slot     <= 1'b0;
        write_half     <= 1'b0;
        read_slot[k]   <= 1'b0;
        pairs          <= 2'd0;
        ready_register <= 1'b0;
      end else begin
        pairs          <= pairs_next;
        ready_register <= pairs_next != 2'(PAIR_SLOTS);
        if (push) begin
          write_half <= !write_half;
        end
        if (push && write_half) begin
          write_slot <= !write_slot;
        end
        if (pair_pop) begin
          read_slot[k] <= !read_slot[k];
        end
      end
    end

    assign lout_ready[k] = ready_register;

    // Pairs arrive aligned: the odd word is the next word of the same chunk
    pair_tag_t even_tag;

    assign even_tag = pair_tag[write_slot];

    always_ff @(posedge clk) begin
      if (checks_armed && !reset && push) begin
        assert (!tag.reserved);
        if (write_half) begin
          assert (tag.word == {even_tag.index, 1'b1}
                  && tag.chunk == even_tag.chunk
                  && tag.stripe == even_tag.stripe
                  && tag.segment == even_tag.segment);
        end else begin
          assert (!tag.word[0] && !tag.segment_last);
        end
      end
    end

    // ------------------------------------------------------------------------
    // Closed segments waiting for their summary
    // ------------------------------------------------------------------------
    segment_t   segment_queue [SEGMENT_SLOTS];
    segment_t   head_segment;
    logic       segment_write_slot;
    logic       segment_read_slot;
    logic [1:0] segment_count;
    logic       segment_pop;

    for (genvar s = 0; s < SEGMENT_SLOTS; s++) begin : gen_segment
      logic     segment_clock;
      segment_t stored;

      sgw_clock_gate u_segment_gate (
        .clk        (clk),
        .enable     (lev_seg_valid[k] & (segment_write_slot == 1'(s))),
        .reset      (1'b0),
        .test_enable(test_enable),
        .gated_clock(segment_clock)
      );

      // A segment holds at most 64 extents and 8 x 32 KiB, so the lane ties the
      // upper count bits low and its timing views give them no arc
      always_ff @(posedge segment_clock) begin
        stored <= {lev_seg_number[k], 1'b0, lev_seg_extents[k][6:0], lev_seg_stripes[k],
                   5'd0, lev_seg_bytes[k][18:0]};
      end

      assign segment_queue[s] = stored;
    end

    assign head_segment = segment_queue[segment_read_slot];

    always_ff @(posedge clk) begin
      if (reset) begin
        segment_write_slot <= 1'b0;
        segment_read_slot  <= 1'b0;
        segment_count      <= 2'd0;
      end else begin
        segment_count <= segment_count + 2'(lev_seg_valid[k]) - 2'(segment_pop);
        if (lev_seg_valid[k]) begin
          segment_write_slot <= !segment_write_slot;
        end
        if (segment_pop) begin
          segment_read_slot <= !segment_read_slot;
        end
      end
    end

    // A lane holds back its next segment end until this summary has gone
    always_ff @(posedge clk) begin
      if (checks_armed && !reset) begin
        assert (!(lev_seg_valid[k] && segment_count == 2'(SEGMENT_SLOTS) && !segment_pop));
      end
    end

    // ------------------------------------------------------------------------
    // Words or summary
    // ------------------------------------------------------------------------
    logic        requested;
    logic [5:0]  summary_beat;
    logic        summary_here;
    logic        summary_final;
    logic        beat_parity;
    logic [1:0]  has_beats;
    logic [1:0]  aborted;
    pair_tag_t   head_tag;
    beat_tag_t   word_tag;
    beat_tag_t   summary_tag;

    assign head_tag      = pair_tag[read_slot[k]];
    assign summary_here  = summary_valid[BANK] & (summary_lane[BANK] == 1'(k % 2));
    assign summary_final = summary_last[BANK];

    assign summary_request[k] = summary_mode[k] & !requested & (segment_count != 2'd0);
    assign summary_extents[k] = head_segment.extents;

    // The last summary beat also needs a free record slot
    assign candidate_valid[k] = summary_mode[k] ? (summary_here & (!summary_final | record_space))
                                                : (pairs != 2'd0);

    always_comb begin
      word_tag         = '0;
      word_tag.kind    = (head_tag.chunk == CHUNK_P) ? BEAT_P
                       : (head_tag.chunk == CHUNK_Q) ? BEAT_Q : BEAT_DATA;
      word_tag.lane    = 2'(k);
      word_tag.segment = head_tag.segment;
      word_tag.stripe  = head_tag.stripe;
      word_tag.chunk   = head_tag.chunk;
      word_tag.beat    = head_tag.index;
    end

    always_comb begin
      summary_tag              = '0;
      summary_tag.kind         = BEAT_SUMMARY;
      summary_tag.lane         = 2'(k);
      summary_tag.segment      = head_segment.number;
      summary_tag.beat         = summary_beat;
      summary_tag.segment_last = summary_final;
      summary_tag.extents      = head_segment.extents;
    end

    assign candidate_tag[k] = summary_mode[k] ? summary_tag : word_tag;

    assign pair_pop       = grant[k] & !summary_mode[k];
    assign segment_pop    = grant[k] & summary_mode[k] & summary_final;
    assign record_push[k] = segment_pop;

    // Beats of two consecutive segments can interleave, so track by number parity
    assign beat_parity = summary_mode[k] ? head_segment.number[0] : head_tag.segment[0];

    always_ff @(posedge clk) begin
      if (reset) begin
        summary_mode[k] <= 1'b0;
        requested       <= 1'b0;
        summary_beat    <= 6'd0;
        has_beats       <= 2'b00;
        aborted         <= 2'b00;
      end else begin
        if (summary_request[k]) begin
          requested <= 1'b1;
        end

        if (pair_pop && pair_last[read_slot[k]]) begin
          summary_mode[k] <= 1'b1;
          requested       <= 1'b0;
          summary_beat    <= 6'd0;
        end else if (grant[k] && summary_mode[k]) begin
          summary_beat <= summary_beat + 6'd1;
          if (summary_final) begin
            summary_mode[k] <= 1'b0;
          end
        end

        for (int p = 0; p < 2; p++) begin
          if (segment_pop && beat_parity == 1'(p)) begin
            has_beats[p] <= 1'b0;
            aborted[p]   <= 1'b0;
          end else begin
            if (grant[k] && beat_parity == 1'(p)) begin
              has_beats[p] <= 1'b1;
            end
            if (fifo_reset && has_beats[p]) begin
              aborted[p] <= 1'b1;
            end
          end
        end
      end
    end

    segment_record_t this_record;

    always_comb begin
      this_record            = '0;
      this_record.kind       = aborted[beat_parity] ? RECORD_ABORTED : RECORD_CLOSED;
      this_record.lane       = 2'(k);
      this_record.segment    = head_segment.number;
      this_record.extents    = head_segment.extents;
      this_record.stripes    = head_segment.stripes;
      this_record.user_bytes = head_segment.bytes;
    end

    assign lane_record[k] = this_record;
  end

  // --------------------------------------------------------------------------
  // Summary beat slots
  // --------------------------------------------------------------------------
  logic [127:0] summary_slot_data [2][BEAT_HEADERS];

  for (genvar m = 0; m < 2; m++) begin : gen_bank
    for (genvar j = 0; j < BEAT_HEADERS; j++) begin : gen_slot
      logic         slot_clock;
      logic [127:0] stored;

      sgw_clock_gate u_slot_gate (
        .clk        (clk),
        .enable     (header_landing[m] & (header_slot[m] == 2'(j))),
        .reset      (1'b0),
        .test_enable(test_enable),
        .gated_clock(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        stored <= header_data[m];
      end

      assign summary_slot_data[m][j] = stored;
    end

    assign summary_taken[m] = |(grant[2*m +: 2] & summary_mode[2*m +: 2]);
  end

  // --------------------------------------------------------------------------
  // Round-robin grant, one beat per cycle
  // --------------------------------------------------------------------------
  // A lane whose input is held soon stalls the extent port and starves the
  // other lanes, so its beats go first. The held flags come from the steering
  // in the west strip and are registered on entry, so that the wire across
  // the lanes has a cycle of its own.
  logic [1:0]       grant_pointer;
  logic [1:0]       grant_index;
  logic [LANES-1:0] held_in;
  logic [LANES-1:0] preferred;
  logic [LANES-1:0] eligible;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_in <= '0;
    end else begin
      held_in <= lane_held;
    end
  end

  assign preferred = candidate_valid & held_in;
  assign eligible  = (|preferred) ? preferred : candidate_valid;

  always_comb begin
    logic found;
    grant       = '0;
    grant_index = grant_pointer;
    found       = 1'b0;
    for (int offset = 0; offset < LANES; offset++) begin
      logic [1:0] lane;
      lane = grant_pointer + 2'(offset);
      if (!found && write_space && eligible[lane]) begin
        grant[lane] = 1'b1;
        grant_index = lane;
        found       = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_pointer <= 2'd0;
    end else if (|grant) begin
      grant_pointer <= grant_index + 2'd1;
    end
  end

  assign write_request = |grant;

  // --------------------------------------------------------------------------
  // Beat select, registered so that the wide multiplexer has a cycle of its own
  // --------------------------------------------------------------------------
  logic                            select_valid;
  logic [PAIR_SLOTS*LANES-1:0]     select_pair;
  logic [2*BEAT_HEADERS-1:0]       select_summary;
  beat_tag_t                       select_tag;
  beat_tag_t                       granted_tag;
  logic [511:0]                    beat;

  always_comb begin
    granted_tag = '0;
    for (int k = 0; k < LANES; k++) begin
      if (grant[k]) begin
        granted_tag = candidate_tag[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid   <= 1'b0;
      select_pair    <= '0;
      select_summary <= '0;
    end else begin
      select_valid <= |grant;
      for (int k = 0; k < LANES; k++) begin
        select_pair[PAIR_SLOTS*k +: PAIR_SLOTS] <= (grant[k] & !summary_mode[k]) ? (read_slot[k] ? 2'b10 : 2'b01) : 2'b00;
      end
      for (int m = 0; m < 2; m++) begin
        select_summary[BEAT_HEADERS*m +: BEAT_HEADERS] <= summary_taken[m] ? summary_mask[m] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_tag <= granted_tag;
  end

  // A short last summary beat is zero-padded by its unset slot selects
  always_comb begin
    beat = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int s = 0; s < PAIR_SLOTS; s++) begin
        if (select_pair[PAIR_SLOTS*k + s]) begin
          beat = beat | pair_slot_data[k][s];
        end
      end
    end
    for (int m = 0; m < 2; m++) begin
      for (int j = 0; j < BEAT_HEADERS; j++) begin
        if (select_summary[BEAT_HEADERS*m + j]) begin
          beat[128*j +: 128] = beat[128*j +: 128] | summary_slot_data[m][j];
        end
      end
    end
  end

  assign write_valid = select_valid;
  assign write_data  = {select_tag, beat};

  // --------------------------------------------------------------------------
  // Segment record
  // --------------------------------------------------------------------------
  segment_record_t granted_record;

  always_comb begin
    granted_record = '0;
    for (int k = 0; k < LANES; k++) begin
      if (record_push[k]) begin
        granted_record = lane_record[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= |record_push;
    end
  end

  always_ff @(posedge clk) begin
    record <= granted_record;
  end

endmodule
