// ============================================================================
// sgw_header_bank.sv : header rings of two lanes in one macro
// ============================================================================

module sgw_header_bank
  import sgw_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  // Header events of the two lanes
  input  logic [1:0]        event_valid,
  input  logic [1:0][127:0] event_header,

  // Summary reading
  input  logic [1:0]        summary_request,
  input  logic [1:0][7:0]   summary_extents,
  output logic              header_landing,
  output logic [1:0]        header_slot,
  output logic [127:0]      header_data,
  output logic              summary_valid,
  output logic              summary_lane,
  output logic              summary_last,
  output logic [3:0]        summary_mask,
  input  logic              summary_taken,

  // One pulse per freed entry
  output logic [1:0]        credit_return
);

  // Checks start once a reset has been seen, since registers power up at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int QUEUE_SLOTS = 2;
  localparam int BEAT_SLOTS  = PORT_BYTES / 16;

  // --------------------------------------------------------------------------
  // Event queues
  // --------------------------------------------------------------------------
  logic [127:0] queue_header [2][QUEUE_SLOTS];
  logic [1:0]   queue_write_slot;
  logic [1:0]   queue_read_slot;
  logic [1:0]   queue_count [2];
  logic [1:0]   queue_pop;
  logic [1:0]   queue_busy;

  for (genvar l = 0; l < 2; l++) begin : gen_queue
    for (genvar s = 0; s < QUEUE_SLOTS; s++) begin : gen_slot
      logic         queue_clock;
      logic [127:0] stored;

      sgw_clock_gate u_queue_gate (
        .clk        (clk),
        .enable     (event_valid[l] & (queue_write_slot[l] == 1'(s))),
        .reset      (1'b0),
        .test_enable(test_enable),
        .gated_clock(queue_clock)
      );

      always_ff @(posedge queue_clock) begin
        stored <= event_header[l];
      end

      assign queue_header[l][s] = stored;
    end

    assign queue_busy[l] = queue_count[l] != 2'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_count[l]      <= 2'd0;
        queue_write_slot[l] <= 1'b0;
        queue_read_slot[l]  <= 1'b0;
      end else begin
        queue_count[l] <= queue_count[l] + 2'(event_valid[l]) - 2'(queue_pop[l]);
        if (event_valid[l]) begin
          queue_write_slot[l] <= !queue_write_slot[l];
        end
        if (queue_pop[l]) begin
          queue_read_slot[l] <= !queue_read_slot[l];
        end
      end
    end

    // Events have no ready, and each lane closes at most one extent every two cycles
    always_ff @(posedge clk) begin
      if (checks_armed && !reset) begin
        assert (!(event_valid[l] && queue_count[l] == 2'd2 && !queue_pop[l]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro access, writes first
  // --------------------------------------------------------------------------
  // Packed, so that no front end takes the pointers for a memory
  logic [1:0][7:0] tail;
  logic [1:0][7:0] head;
  logic            write_turn;
  logic            write_lane;
  logic            do_write;
  logic            read_issue;
  logic            active;
  logic            active_lane;
  logic [7:0]      headers_left;
  logic [1:0]      read_slot_index;
  logic            beat_busy;
  logic            closing;
  logic            entries_filed;
  logic [7:0]      write_tail;
  logic [7:0]      read_head;

  assign do_write   = |queue_busy;
  assign write_lane = (queue_busy == 2'b11) ? write_turn : queue_busy[1];
  assign queue_pop  = do_write ? (write_lane ? 2'b10 : 2'b01) : 2'b00;

  assign write_tail    = tail[write_lane];
  assign read_head     = head[active_lane];
  assign entries_filed = tail[active_lane] != read_head;
  assign read_issue    = active & (headers_left != 8'd0) & !beat_busy & entries_filed & !do_write;
  assign closing       = (read_slot_index == 2'(BEAT_SLOTS - 1)) | (headers_left == 8'd1);

  sgw_ram_256x128 u_ram (
    .clk         (clk),
    .enable      (do_write | read_issue),
    .write_enable(do_write),
    .address     (do_write ? {write_lane, write_tail[6:0]}
                           : {active_lane, read_head[6:0]}),
    .write_data  (queue_header[write_lane][queue_read_slot[write_lane]]),
    .read_data   (header_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      tail[0]    <= 8'd0;
      tail[1]    <= 8'd0;
      write_turn <= 1'b0;
    end else if (do_write) begin
      tail[write_lane] <= tail[write_lane] + 8'd1;
      write_turn       <= !write_lane;
    end
  end

  // --------------------------------------------------------------------------
  // Summary reading
  // --------------------------------------------------------------------------
  logic [1:0] pending;
  logic [7:0] pending_extents [2];
  logic       serve_turn;
  logic       start;
  logic       start_lane;

  assign start      = !active & (|pending);
  assign start_lane = (pending == 2'b11) ? serve_turn : pending[1];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (summary_request[l]) begin
        pending_extents[l] <= summary_extents[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending         <= 2'b00;
      serve_turn      <= 1'b0;
      active          <= 1'b0;
      active_lane     <= 1'b0;
      headers_left    <= 8'd0;
      read_slot_index <= 2'd0;
      beat_busy       <= 1'b0;
      head[0]         <= 8'd0;
      head[1]         <= 8'd0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (summary_request[l]) begin
          pending[l] <= 1'b1;
        end else if (start && start_lane == 1'(l)) begin
          pending[l] <= 1'b0;
        end
      end

      if (start) begin
        active          <= 1'b1;
        active_lane     <= start_lane;
        serve_turn      <= !start_lane;
        headers_left    <= pending_extents[start_lane];
        read_slot_index <= 2'd0;
      end else if (summary_taken && summary_last) begin
        active <= 1'b0;
      end

      if (read_issue) begin
        head[active_lane] <= head[active_lane] + 8'd1;
        headers_left      <= headers_left - 8'd1;
        read_slot_index   <= read_slot_index + 2'd1;
      end

      if (read_issue && closing) begin
        beat_busy <= 1'b1;
      end else if (summary_taken) begin
        beat_busy <= 1'b0;
      end
    end
  end

  // Return the credit as the entry is read
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 2'b00;
    end else begin
      credit_return <= read_issue ? (active_lane ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  // --------------------------------------------------------------------------
  // Headers for the merge
  // --------------------------------------------------------------------------
  logic landing_closing;
  logic landing_final;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_landing <= 1'b0;
    end else begin
      header_landing <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    header_slot     <= read_slot_index;
    landing_closing <= closing;
    landing_final   <= headers_left == 8'd1;
  end

  // Slots past the last header stay unselected, which zero-pads a short beat
  always_ff @(posedge clk) begin
    if (reset) begin
      summary_valid <= 1'b0;
      summary_last  <= 1'b0;
      summary_mask  <= 4'b0000;
    end else if (header_landing && landing_closing) begin
      summary_valid <= 1'b1;
      summary_last  <= landing_final;
      summary_mask  <= {header_slot == 2'd3, header_slot >= 2'd2, header_slot >= 2'd1, 1'b1};
    end else if (summary_taken) begin
      summary_valid <= 1'b0;
    end
  end

  assign summary_lane = active_lane;

endmodule
