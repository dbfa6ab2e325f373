// ============================================================================
// sgw_status.sv : segment and error records on the status port
// ============================================================================

module sgw_status
  import sgw_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   fifo_reset,
  input  logic                   test_enable,

  // Protocol errors, bit c-1 for code c
  input  logic [ERROR_CODES-1:0] error_event,
  input  logic [5:0]             error_stream,

  // Segment records in FIFO order
  input  logic                   record_valid,
  input  segment_record_t        record,
  output logic                   record_space,

  // Segment ends sent by the fabric side, Gray coded
  input  logic [3:0]             segment_ends_gray,

  // Status port
  output logic                   sts_valid,
  input  logic                   sts_ready,
  output logic [63:0]            sts_data
);

  // Checks start once a reset has been seen, since registers power up at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int SLOTS = 4;

  localparam logic [1:0] SLOT_FREE    = 2'd0;
  localparam logic [1:0] SLOT_WAITING = 2'd1;
  localparam logic [1:0] SLOT_READY   = 2'd2;

  // --------------------------------------------------------------------------
  // Segment ends seen on the fabric port
  // --------------------------------------------------------------------------
  logic [3:0] ends_synced;
  logic [3:0] ends_seen;
  logic [3:0] ends_released;

  sgw_sync #(
    .WIDTH(4)
  ) u_ends_sync (
    .clk     (clk),
    .async_in(segment_ends_gray),
    .sync_out(ends_synced)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ends_seen <= 4'd0;
    end else begin
      ends_seen[3] <= ends_synced[3];
      ends_seen[2] <= ^ends_synced[3:2];
      ends_seen[1] <= ^ends_synced[3:1];
      ends_seen[0] <= ^ends_synced[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Record slots
  // --------------------------------------------------------------------------
  segment_record_t  slot_record [SLOTS];
  // Packed, so that synthesis keeps the states as registers: as a memory its
  // read addresses became cloned registers without a name in the netlist
  logic [SLOTS-1:0][1:0] slot_state;
  logic [SLOTS-1:0] slot_aborted;
  logic [1:0]       tail;
  logic [1:0]       release_pointer;
  logic [1:0]       head;
  logic [2:0]       used;
  logic [2:0]       used_next;
  logic             fifo_reset_seen;
  logic             abort_waiting;
  logic [3:0]       ends_unreleased;
  logic [SLOTS-1:0] slot_closes;
  logic             release_one;
  logic             segment_ready;
  logic             load;
  logic             send_segment;
  segment_record_t  head_record;

  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic            slot_clock;
    segment_record_t stored;

    sgw_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (record_valid & (tail == 2'(i))),
      .reset      (1'b0),
      .test_enable(test_enable),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= record;
    end

    assign slot_record[i] = stored;

    // Waiting slots run from the release pointer, the oldest first
    assign slot_closes[i] = {2'b00, 2'(i) - release_pointer} < ends_unreleased;
  end

  // A FIFO reset drops every beat still in the FIFO. Records still waiting
  // become aborts only when the write side leaves reset, because an end sent
  // just before the reset is still crossing when it starts.
  assign abort_waiting   = fifo_reset_seen & !fifo_reset;
  assign ends_unreleased = ends_seen - ends_released;

  assign release_one   = !abort_waiting & (ends_seen != ends_released)
                       & (slot_state[release_pointer] == SLOT_WAITING);
  assign segment_ready = slot_state[head] == SLOT_READY;
  assign send_segment  = load & segment_ready;
  assign used_next     = used + 3'(record_valid) - 3'(send_segment);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_state[i] <= SLOT_FREE;
      end
      slot_aborted    <= '0;
      tail            <= 2'd0;
      release_pointer <= 2'd0;
      head            <= 2'd0;
      used            <= 3'd0;
      ends_released   <= 4'd0;
      fifo_reset_seen <= 1'b0;
      record_space    <= 1'b0;
    end else begin
      fifo_reset_seen <= fifo_reset;

      if (record_valid) begin
        slot_state[tail]   <= SLOT_WAITING;
        slot_aborted[tail] <= 1'b0;
        tail               <= tail + 2'd1;
      end
      if (send_segment) begin
        slot_state[head] <= SLOT_FREE;
        head             <= head + 2'd1;
      end

      // Ends that have crossed but are not released yet close their records
      if (abort_waiting) begin
        for (int i = 0; i < SLOTS; i++) begin
          if (slot_state[i] == SLOT_WAITING) begin
            slot_state[i]   <= SLOT_READY;
            slot_aborted[i] <= !slot_closes[i];
          end
        end
        release_pointer <= tail;
        ends_released   <= ends_seen;
      end else if (release_one) begin
        slot_state[release_pointer] <= SLOT_READY;
        release_pointer             <= release_pointer + 2'd1;
        ends_released               <= ends_released + 4'd1;
      end

      // The merge registers its record, so one more may already be on its way
      used         <= used_next;
      record_space <= used_next < 3'(SLOTS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(record_valid && used == 3'(SLOTS)));
      assert (ends_seen == ends_released || slot_state[release_pointer] == SLOT_WAITING);
      assert (!(abort_waiting && record_valid));
    end
  end

  always_comb begin
    head_record = slot_record[head];
    if (slot_aborted[head]) begin
      head_record.kind = RECORD_ABORTED;
    end
  end

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------
  // The error events come from the steering in the west strip and the
  // counters stand in the east strip, so the events cross the die. They are
  // registered on entry, so that the wire has a cycle of its own; a count
  // goes up one cycle after its event.
  logic [ERROR_CODES-1:0] event_in;
  logic [5:0]             stream_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_in <= '0;
    end else begin
      event_in <= error_event;
    end
  end

  always_ff @(posedge clk) begin
    stream_in <= error_stream;
  end

  logic [15:0]            error_count  [ERROR_CODES];
  logic [5:0]             error_latest [ERROR_CODES];
  logic [ERROR_CODES-1:0] error_pending;
  logic [2:0]             error_pointer;
  logic [2:0]             error_choice;
  logic                   send_error;

  for (genvar c = 0; c < ERROR_CODES; c++) begin : gen_error
    assign error_pending[c] = error_count[c] != 16'd0;
  end

  // Rotating priority over the codes
  always_comb begin
    logic found;
    error_choice = error_pointer;
    found        = 1'b0;
    for (int offset = 0; offset < ERROR_CODES; offset++) begin
      logic [3:0] code;
      code = 4'(error_pointer) + 4'(offset);
      if (code >= 4'(ERROR_CODES)) begin
        code = code - 4'(ERROR_CODES);
      end
      if (!found && error_pending[code[2:0]]) begin
        error_choice = code[2:0];
        found        = 1'b1;
      end
    end
  end

  assign send_error = load & !segment_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < ERROR_CODES; c++) begin
        error_count[c] <= 16'd0;
      end
      error_pointer <= 3'd0;
    end else begin
      for (int c = 0; c < ERROR_CODES; c++) begin
        if (send_error && error_choice == 3'(c)) begin
          error_count[c] <= 16'(event_in[c]);
        end else if (event_in[c] && error_count[c] != 16'hffff) begin
          error_count[c] <= error_count[c] + 16'd1;
        end
      end
      if (send_error) begin
        error_pointer <= (error_choice == 3'(ERROR_CODES - 1)) ? 3'd0 : error_choice + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < ERROR_CODES; c++) begin
      if (event_in[c]) begin
        error_latest[c] <= stream_in;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic          valid_register;
  error_record_t error_record;

  // Loading only into an empty register keeps sts_ready on a single flop
  assign load = !valid_register & (segment_ready | (|error_pending));

  always_comb begin
    error_record        = '0;
    error_record.kind   = RECORD_ERROR;
    error_record.code   = 4'(error_choice) + 4'd1;
    error_record.stream = error_latest[error_choice];
    error_record.count  = error_count[error_choice];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_register <= 1'b0;
    end else begin
      valid_register <= load | (valid_register & !sts_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sts_data <= segment_ready ? head_record : error_record;
    end
  end

  // The port register clears at the first edge of a reset
  assign sts_valid = valid_register;

endmodule
