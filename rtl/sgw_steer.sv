// ============================================================================
// sgw_steer.sv : extent steering, context table and lane staging
// ============================================================================

module sgw_steer
  import sgw_pkg::*;
#(
  parameter int COLUMNS = 32
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             test_enable,

  // Oldest port beat
  input  logic                             head_valid,
  input  logic [511:0]                     head_data,
  input  logic [5:0]                       head_stream,
  input  logic [1:0]                       head_kind,
  input  logic [6:0]                       head_bytes,
  input  logic                             head_last,
  input  logic [15:0]                      head_stated,
  output logic                             head_pop,

  // Freed header entries
  input  logic [LANES-1:0]                 credit_return,

  // Lane inputs
  output logic [LANES-1:0]                 lin_valid,
  input  logic [LANES-1:0]                 lin_ready,
  output logic [LANES-1:0][1:0]            lin_kind,
  output logic [LANES-1:0][8*COLUMNS-1:0]  lin_data,
  output logic [LANES-1:0][5:0]            lin_bytes,
  output logic [LANES-1:0]                 lin_last,
  output logic [LANES-1:0][1:0]            lin_flags,

  // Lanes holding back their input beat
  output logic [LANES-1:0]                 lane_held,

  // Configuration beat
  output logic                             config_valid,
  output logic [7:0]                       config_address,
  output logic [19:0]                      config_value,

  // Protocol errors, bit c-1 for code c
  output logic [ERROR_CODES-1:0]           error_event,
  output logic [5:0]                       error_stream
);

  localparam int BEATS         = (PORT_BYTES + COLUMNS - 1) / COLUMNS;
  localparam int STAGING_SLOTS = 2;
  localparam int SLOT_BITS     = $clog2(STAGING_SLOTS);

  // Close beat flag
  localparam logic [1:0] FLAG_TRUNCATED = 2'b01;

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------
  logic        is_data;
  logic        is_descriptor;
  logic        is_config;
  logic        is_reserved;
  logic        zero_length;
  logic        oversize;
  logic        length_valid;

  assign is_data       = head_kind == KIND_DATA;
  assign is_descriptor = head_kind == KIND_DESCRIPTOR;
  assign is_config     = head_kind == KIND_CONFIG;
  assign is_reserved   = head_kind == KIND_RESERVED;

  assign zero_length  = head_stated == 16'd0;
  assign oversize     = head_stated > 16'(MAX_EXTENT_BYTES);
  assign length_valid = !zero_length & !oversize;

  // --------------------------------------------------------------------------
  // Open extents, one per lane
  // --------------------------------------------------------------------------
  logic [LANES-1:0] extent_open;
  logic [5:0]       extent_stream    [LANES];
  logic [15:0]      extent_remaining [LANES];

  logic [LANES-1:0] stream_match;
  logic [LANES-1:0] reaches_end;
  logic [LANES-1:0] extent_ends;
  logic [LANES-1:0] mismatch;
  logic [15:0]      remaining_after  [LANES];
  logic [6:0]       lane_bytes       [LANES];
  logic [1:0]       lane_final       [LANES];

  // Last lane beat index
  function automatic logic [1:0] final_index(input logic [6:0] bytes);
    logic [1:0] index;
    index = 2'd0;
    for (int j = 1; j < BEATS; j++) begin
      if (bytes > 7'(j * COLUMNS)) begin
        index = 2'(j);
      end
    end
    return index;
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : gen_extent
    assign stream_match[k]    = extent_open[k] & (extent_stream[k] == head_stream);
    assign reaches_end[k]     = 16'(head_bytes) >= extent_remaining[k];
    assign remaining_after[k] = extent_remaining[k] - 16'(head_bytes);
    assign extent_ends[k]     = head_last | reaches_end[k];
    assign mismatch[k]        = head_last ? !reaches_end[k] : reaches_end[k];
    assign lane_bytes[k]      = reaches_end[k] ? extent_remaining[k][6:0] : head_bytes;

    // Both candidates are indexed before the end compare picks one
    assign lane_final[k] = reaches_end[k] ? final_index(extent_remaining[k][6:0]) : final_index(head_bytes);
  end

  // --------------------------------------------------------------------------
  // Round-robin lane choice
  // --------------------------------------------------------------------------
  logic [1:0]       lane_pointer;
  logic [LANES-1:0] choice;
  logic [1:0]       choice_index;
  logic             any_free;

  always_comb begin
    logic found;
    choice       = '0;
    choice_index = lane_pointer;
    found        = 1'b0;
    for (int offset = 0; offset < LANES; offset++) begin
      logic [1:0] lane;
      lane = lane_pointer + 2'(offset);
      if (!found && !extent_open[lane]) begin
        choice[lane] = 1'b1;
        choice_index = lane;
        found        = 1'b1;
      end
    end
  end

  assign any_free = !(&extent_open);

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  logic                 hit;
  logic                 open_new;
  logic                 opens_extent;
  logic                 takes_credit;
  logic [LANES-1:0]     target;
  logic [1:0]           target_index;
  logic [LANES-1:0]     room;
  logic [LANES-1:0]     lane_blocked;
  logic [LANES-1:0]     lane_go;
  logic [LANES-1:0]     staging_empty;
  logic [SLOT_BITS-1:0] write_slot [LANES];
  logic [LANES-1:0]     credit_available;
  logic                 quiet;
  logic                 stall;
  logic                 go;

  assign hit          = |stream_match;
  assign open_new     = is_descriptor & !hit & length_valid & any_free;
  assign opens_extent = is_descriptor & length_valid & (hit | any_free);
  assign takes_credit = is_descriptor & length_valid;

  // A choice exists only while a lane is free, and an open stream matches one lane at most
  assign target = ({LANES{is_data | is_descriptor}} & stream_match)
                | ({LANES{takes_credit & !hit}} & choice);

  always_comb begin
    target_index = 2'd0;
    for (int k = 0; k < LANES; k++) begin
      if (target[k]) begin
        target_index = 2'(k);
      end
    end
  end

  // Lane configuration changes only once every earlier beat has entered its lane
  assign quiet = &staging_empty;

  // Blocking is judged per lane ahead of the target, and each lane commits on its own target bit
  assign lane_blocked = ~room | ({LANES{takes_credit}} & ~credit_available);
  assign lane_go      = {LANES{head_valid}} & target & ~lane_blocked;

  assign stall = (|(target & lane_blocked))
               | (is_config & !quiet);

  assign go       = head_valid & !stall;
  assign head_pop = go;

  // --------------------------------------------------------------------------
  // Extent state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      extent_open  <= '0;
      lane_pointer <= 2'd0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_go[k]) begin
          if (is_data) begin
            extent_open[k] <= !extent_ends[k];
          end else begin
            extent_open[k] <= length_valid;
          end
        end
      end
      if (go && open_new) begin
        lane_pointer <= choice_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (lane_go[k]) begin
        if (is_data) begin
          extent_remaining[k] <= remaining_after[k];
        end else begin
          extent_remaining[k] <= head_stated;
          extent_stream[k]    <= head_stream;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header credits
  // --------------------------------------------------------------------------
  logic [7:0] credit_count [LANES];

  // The returns come from the header store in the east strip and the
  // counters stand in the west strip, so the returns cross the die. They are
  // registered on entry, so that the wire has a cycle of its own; a credit
  // comes back one cycle later, which can only hold a descriptor back.
  logic [LANES-1:0] return_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_in <= '0;
    end else begin
      return_in <= credit_return;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : gen_credit
    logic       take;
    logic [7:0] credit_kept;
    logic [7:0] credit_taken;

    assign take         = lane_go[k] & takes_credit;
    assign credit_kept  = credit_count[k] + 8'(return_in[k]);
    assign credit_taken = credit_kept - 8'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_count[k]     <= 8'(LANE_HEADERS);
        credit_available[k] <= 1'b1;
      end else if (take) begin
        credit_count[k]     <= credit_taken;
        credit_available[k] <= credit_taken != 8'd0;
      end else begin
        credit_count[k]     <= credit_kept;
        credit_available[k] <= credit_kept != 8'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging, one group per lane
  // --------------------------------------------------------------------------
  logic [1:0]           entry_kind;
  logic                 sequence_valid;
  logic [1:0]           sequence_lane;
  logic [SLOT_BITS-1:0] sequence_slot;
  logic [13:0]          current_sequence;

  always_comb begin
    if (is_data) begin
      entry_kind = LANE_DATA;
    end else if (length_valid) begin
      entry_kind = LANE_DESCRIPTOR;
    end else begin
      entry_kind = LANE_CLOSE;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : gen_staging
    logic [1:0] entry_final;
    logic [1:0] entry_flags;

    assign entry_final = is_data ? lane_final[k] : {1'b0, stream_match[k] & length_valid};
    assign entry_flags = is_data ? {mismatch[k], 1'b0} : FLAG_TRUNCATED;

    sgw_staging #(
      .COLUMNS(COLUMNS),
      .SLOTS  (STAGING_SLOTS)
    ) u_staging (
      .clk              (clk),
      .reset            (reset),
      .test_enable      (test_enable),
      .entry_load       (head_valid & target[k] & room[k]),
      .entry_commit     (lane_go[k]),
      .entry_data_beat  (is_data),
      .entry_kind       (entry_kind),
      .entry_close_first(stream_match[k]),
      .entry_bytes      (lane_bytes[k]),
      .entry_last       (extent_ends[k]),
      .entry_flags      (entry_flags),
      .entry_final      (entry_final),
      .entry_stream     (head_stream),
      .entry_data       (head_data),
      .room             (room[k]),
      .empty            (staging_empty[k]),
      .write_slot       (write_slot[k]),
      .patch_valid      (sequence_valid & (sequence_lane == 2'(k))),
      .patch_slot       (sequence_slot),
      .patch_sequence   (current_sequence),
      .lin_valid        (lin_valid[k]),
      .lin_ready        (lin_ready[k]),
      .lin_kind         (lin_kind[k]),
      .lin_data         (lin_data[k]),
      .lin_bytes        (lin_bytes[k]),
      .lin_last         (lin_last[k]),
      .lin_flags        (lin_flags[k])
    );
  end

  // --------------------------------------------------------------------------
  // Held lane inputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_held <= '0;
    end else begin
      lane_held <= lin_valid & ~lin_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Context table
  // --------------------------------------------------------------------------
  logic        sequence_config;
  logic [5:0]  sequence_stream;
  logic [13:0] sequence_value;
  logic [63:0] context_read;
  logic [63:0] stream_known;
  logic [13:0] stored_sequence;
  logic        forward_last;
  logic        forward_older;
  logic        context_write;

  logic        last_write_valid;
  logic [5:0]  last_write_stream;
  logic [13:0] last_write_value;
  logic        older_write_valid;
  logic [5:0]  older_write_stream;
  logic [13:0] older_write_value;

  // Read at the decision, data in the sequence stage
  sgw_regfile_64x64 u_context (
    .write_clock  (clk),
    .write_enable (last_write_valid),
    .write_address(last_write_stream),
    .write_data   (64'(last_write_value)),
    .write_mask   ({64{1'b1}}),
    .read_clock   (clk),
    .read_enable  (head_valid & is_descriptor),
    .read_address (head_stream),
    .read_data    (context_read)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_valid  <= 1'b0;
      sequence_config <= 1'b0;
    end else begin
      sequence_valid  <= go & opens_extent;
      sequence_config <= go & is_config & (head_data[7:0] == CFG_STREAM_SEQUENCE);
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      sequence_stream <= head_stream;
      sequence_lane   <= target_index;
      sequence_slot   <= write_slot[target_index];
      sequence_value  <= head_data[32 +: 14];
    end
  end

  // A write reaches the macro two cycles after its stage, so the two latest are forwarded
  assign forward_last    = last_write_valid & (last_write_stream == sequence_stream);
  assign forward_older   = older_write_valid & (older_write_stream == sequence_stream);
  assign stored_sequence = stream_known[sequence_stream] ? context_read[13:0] : 14'd0;

  always_comb begin
    if (forward_last) begin
      current_sequence = last_write_value;
    end else if (forward_older) begin
      current_sequence = older_write_value;
    end else begin
      current_sequence = stored_sequence;
    end
  end

  assign context_write = sequence_valid | sequence_config;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_write_valid  <= 1'b0;
      older_write_valid <= 1'b0;
      stream_known      <= '0;
    end else begin
      last_write_valid  <= context_write;
      older_write_valid <= last_write_valid;
      if (context_write) begin
        stream_known[sequence_stream] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (context_write) begin
      last_write_stream <= sequence_stream;
      last_write_value  <= sequence_config ? sequence_value : current_sequence + 14'd1;
    end
    older_write_stream <= last_write_stream;
    older_write_value  <= last_write_value;
  end

  // --------------------------------------------------------------------------
  // Configuration and error events
  // --------------------------------------------------------------------------
  logic [ERROR_CODES-1:0] error_found;

  assign error_found[ERROR_TOO_MANY_OPEN - 1] = is_descriptor & !hit & length_valid & !any_free;
  assign error_found[ERROR_TRUNCATED - 1]     = is_descriptor & hit;
  assign error_found[ERROR_ZERO_LENGTH - 1]   = is_descriptor & zero_length;
  assign error_found[ERROR_NO_EXTENT - 1]     = is_data & !hit;
  assign error_found[ERROR_MISMATCH - 1]      = is_data & |(stream_match & mismatch);
  assign error_found[ERROR_OVERSIZE - 1]      = is_descriptor & oversize;
  assign error_found[ERROR_BAD_KIND - 1]      = is_reserved;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_valid <= 1'b0;
      error_event  <= '0;
    end else begin
      config_valid <= go & is_config;
      error_event  <= go ? error_found : '0;
    end
  end

  always_ff @(posedge clk) begin
    config_address <= head_data[7:0];
    config_value   <= head_data[32 +: 20];
    error_stream   <= head_stream;
  end

endmodule
