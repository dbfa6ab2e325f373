// ============================================================================
// sgw_staging.sv : staging beats and lane beat register of one lane
// ============================================================================

module sgw_staging
  import sgw_pkg::*;
#(
  parameter  int COLUMNS   = 32,
  parameter  int SLOTS     = 2,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  // Port beat from the decision
  input  logic                 entry_load,
  input  logic                 entry_commit,
  input  logic                 entry_data_beat,
  input  logic [1:0]           entry_kind,
  input  logic                 entry_close_first,
  input  logic [6:0]           entry_bytes,
  input  logic                 entry_last,
  input  logic [1:0]           entry_flags,
  input  logic [1:0]           entry_final,
  input  logic [5:0]           entry_stream,
  input  logic [511:0]         entry_data,
  output logic                 room,
  output logic                 empty,
  output logic [SLOT_BITS-1:0] write_slot,

  // Sequence number, a cycle later
  input  logic                 patch_valid,
  input  logic [SLOT_BITS-1:0] patch_slot,
  input  logic [13:0]          patch_sequence,

  // Lane input
  output logic                 lin_valid,
  input  logic                 lin_ready,
  output logic [1:0]           lin_kind,
  output logic [8*COLUMNS-1:0] lin_data,
  output logic [5:0]           lin_bytes,
  output logic                 lin_last,
  output logic [1:0]           lin_flags
);

  localparam int LANE_BITS   = 8 * COLUMNS;
  localparam int COUNT_BITS  = $clog2(SLOTS + 1);
  localparam int BEATS       = (PORT_BYTES + COLUMNS - 1) / COLUMNS;
  localparam int PADDED_BITS = BEATS * LANE_BITS;

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot_index);
    return (slot_index == SLOT_BITS'(SLOTS - 1)) ? '0 : slot_index + 1'b1;
  endfunction

  typedef struct packed {
    logic [1:0]   kind;
    logic         close_first;
    logic [6:0]   bytes;
    logic         last;
    logic [1:0]   flags;
    logic [1:0]   final_index;
    logic [5:0]   stream;
    logic [511:0] data;
  } slot_t;

  slot_t       slot          [SLOTS];
  logic [13:0] slot_sequence [SLOTS];
  slot_t       entry;

  logic [COUNT_BITS-1:0] count;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [1:0]  beat_index;

  assign entry = {entry_kind, entry_close_first, entry_bytes, entry_last, entry_flags,
                  entry_final, entry_stream, entry_data};

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    slot_t       stored;
    logic [13:0] stored_sequence;
    logic        slot_clock;

    sgw_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (entry_load & (write_slot == SLOT_BITS'(s))),
      .reset      (1'b0),
      .test_enable(test_enable),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= entry;
    end

    always_ff @(posedge clk) begin
      if (patch_valid && patch_slot == SLOT_BITS'(s)) begin
        stored_sequence <= patch_sequence;
      end
    end

    assign slot[s]          = stored;
    assign slot_sequence[s] = stored_sequence;
  end

  assign empty = (count == '0) & !lin_valid;

  // --------------------------------------------------------------------------
  // Next lane beat
  // --------------------------------------------------------------------------
  slot_t                  head_slot;
  logic [1:0]             head_kind;
  logic                   head_close_first;
  logic [6:0]             head_bytes;
  logic                   head_last;
  logic [1:0]             head_flags;
  logic [1:0]             head_final;
  logic [5:0]             head_stream;
  logic [PADDED_BITS-1:0] head_padded;
  logic [13:0]            head_sequence;
  header_t                header;
  logic [LANE_BITS-1:0]   slice;
  logic [6:0]             slice_bytes;
  logic                   final_beat;
  logic                   close_beat;

  logic [1:0]             beat_kind;
  logic [LANE_BITS-1:0]   beat_data;
  logic [5:0]             beat_bytes;
  logic                   beat_last;
  logic [1:0]             beat_flags;

  assign head_slot        = slot[read_slot];
  assign head_kind        = head_slot.kind;
  assign head_close_first = head_slot.close_first;
  assign head_bytes       = head_slot.bytes;
  assign head_last        = head_slot.last;
  assign head_flags       = head_slot.flags;
  assign head_final       = head_slot.final_index;
  assign head_stream      = head_slot.stream;
  assign head_padded      = PADDED_BITS'(head_slot.data);

  // The descriptor can leave in the cycle its sequence number is computed
  assign head_sequence = (patch_valid && patch_slot == read_slot) ? patch_sequence
                                                                  : slot_sequence[read_slot];

  always_comb begin
    header                 = '0;
    header.sequence_number = head_sequence;
    header.stream          = head_stream;
    header.original_blocks = head_slot.data[DESC_BLOCKS_LSB +: 8];
    header.stored_bytes    = head_slot.data[DESC_BYTES_LSB +: 16];
    header.lba             = head_slot.data[DESC_LBA_LSB +: 32];
    header.checksum        = head_slot.data[DESC_CHECKSUM_LSB +: 32];
  end

  // Slice of the port beat
  always_comb begin
    slice       = '0;
    slice_bytes = head_bytes;
    for (int j = 0; j < BEATS; j++) begin
      if (beat_index == 2'(j)) begin
        slice       = head_padded[j*LANE_BITS +: LANE_BITS];
        slice_bytes = head_bytes - 7'(j * COLUMNS);
      end
    end
  end

  assign final_beat = beat_index == head_final;
  assign close_beat = (head_kind == LANE_CLOSE)
                    | (head_kind == LANE_DESCRIPTOR & head_close_first & beat_index == 2'd0);

  always_comb begin
    beat_kind  = LANE_DATA;
    beat_data  = '0;
    beat_bytes = '0;
    beat_last  = 1'b0;
    beat_flags = 2'b00;
    if (close_beat) begin
      beat_kind  = LANE_CLOSE;
      beat_flags = head_flags;
    end else if (head_kind == LANE_DESCRIPTOR) begin
      beat_kind  = LANE_DESCRIPTOR;
      beat_data  = LANE_BITS'(header);
    end else begin
      beat_data  = slice;
      beat_bytes = (slice_bytes > 7'(COLUMNS)) ? 6'(COLUMNS) : slice_bytes[5:0];
      beat_last  = head_last & final_beat;
      beat_flags = (head_last & final_beat) ? head_flags : 2'b00;
    end
  end

  // --------------------------------------------------------------------------
  // Bypass for an idle lane
  // --------------------------------------------------------------------------
  logic                 idle;
  logic                 bypass_kind;
  logic                 bypass_load;
  logic                 bypass;
  logic                 bypass_stays;
  logic                 slot_commit;
  logic [1:0]           first_kind;
  logic [LANE_BITS-1:0] first_data;
  logic [5:0]           first_bytes;
  logic                 first_last;
  logic [1:0]           first_flags;

  // A descriptor waits for its sequence number, but the close beat ahead of it does not.
  // A lane beat register that the lane takes at this edge counts as free.
  // Every beat that reaches a lane through a stream match is a data or close
  // beat first, so the match flag alone decides the bypass.
  assign idle        = (count == '0) & (!lin_valid | lin_ready);
  assign bypass_kind = entry_close_first;
  assign bypass_load = entry_load & idle & bypass_kind;
  assign bypass      = entry_commit & idle & bypass_kind;
  assign bypass_stays = bypass & (entry_final != 2'd0);
  assign slot_commit  = entry_commit & (!bypass | bypass_stays);

  always_comb begin
    first_kind  = LANE_CLOSE;
    first_data  = '0;
    first_bytes = '0;
    first_last  = 1'b0;
    first_flags = entry_flags;
    if (entry_data_beat) begin
      first_kind  = LANE_DATA;
      first_data  = entry_data[LANE_BITS-1:0];
      first_bytes = (entry_bytes > 7'(COLUMNS)) ? 6'(COLUMNS) : entry_bytes[5:0];
      first_last  = entry_last & (entry_final == 2'd0);
      first_flags = first_last ? entry_flags : 2'b00;
    end
  end

  // --------------------------------------------------------------------------
  // Lane beat register
  // --------------------------------------------------------------------------
  logic advance;
  logic pop;
  logic lin_clock;

  assign advance = (count != '0) & (!lin_valid | lin_ready);
  assign pop     = advance & final_beat;

  // The slot that pops at this edge can take the new beat at the same edge
  assign room = (count != COUNT_BITS'(SLOTS)) | pop;

  sgw_clock_gate u_lin_gate (
    .clk        (clk),
    .enable     (advance | bypass_load),
    .reset      (1'b0),
    .test_enable(test_enable),
    .gated_clock(lin_clock)
  );

  always_ff @(posedge lin_clock) begin
    if (idle) begin
      lin_kind  <= first_kind;
      lin_data  <= first_data;
      lin_bytes <= first_bytes;
      lin_last  <= first_last;
      lin_flags <= first_flags;
    end else begin
      lin_kind  <= beat_kind;
      lin_data  <= beat_data;
      lin_bytes <= beat_bytes;
      lin_last  <= beat_last;
      lin_flags <= beat_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lin_valid  <= 1'b0;
      count      <= '0;
      read_slot  <= '0;
      write_slot <= '0;
      beat_index <= 2'd0;
    end else begin
      lin_valid <= advance | bypass | (lin_valid & !lin_ready);

      // Commit and pop both arrive late, so they only pick a precomputed count
      case ({slot_commit, pop})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
      if (slot_commit) begin
        write_slot <= next_slot(write_slot);
      end
      if (bypass_stays) begin
        beat_index <= 2'd1;
      end else if (pop) begin
        read_slot  <= next_slot(read_slot);
        beat_index <= 2'd0;
      end else if (advance) begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

endmodule
