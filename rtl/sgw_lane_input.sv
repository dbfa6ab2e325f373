// ============================================================================
// sgw_lane_input.sv : lane beat queue and idle timer
// ============================================================================

module sgw_lane_input
  import sgw_pkg::*;
#(
  parameter int COLUMNS = 32
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 lin_valid,
  output logic                 lin_ready,
  input  logic [1:0]           lin_kind,
  input  logic [8*COLUMNS-1:0] lin_data,
  input  logic [5:0]           lin_bytes,
  input  logic                 lin_last,
  input  logic [1:0]           lin_flags,
  input  logic [19:0]          cfg_timeout_cycles,
  input  logic [3:0]           cfg_segment_stripes,

  output logic                 head_valid,
  output logic                 head_timeout,
  output logic [1:0]           head_kind,
  output logic [8*COLUMNS-1:0] head_data,
  output logic [5:0]           head_bytes,
  output logic                 head_last,
  output logic [1:0]           head_flags,
  output logic [3:0]           head_stripes,
  input  logic                 head_pop
);

  localparam int DEPTH = 4;

  // Kind 3 never arrives on the lane port, so it marks a timeout in the queue
  localparam logic [1:0] LANE_TIMEOUT = 2'd3;

  typedef struct packed {
    logic [1:0]           kind;
    logic [8*COLUMNS-1:0] data;
    logic [5:0]           bytes;
    logic                 last;
    logic [1:0]           flags;
    logic [3:0]           stripes;
  } beat_t;

  beat_t [DEPTH-1:0] entry;
  beat_t             head;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        count;
  logic [2:0]        count_next;
  logic              accept;
  logic              push;
  logic              push_timeout;
  logic [19:0]       idle_count;
  logic [19:0]       idle_count_next;
  logic              idle_reached;
  logic              timeout_enabled;
  logic              timeout_due;
  logic              timeout_pending;
  logic              timeout_waiting;
  logic              timeout_sent;
  logic              extent_open;

  assign accept = lin_valid && lin_ready;

  // --------------------------------------------------------------------------
  // Idle timer
  // --------------------------------------------------------------------------
  // Any offered beat restarts the count, so a lane held off by its own
  // backpressure never times out under a waiting beat. The compare is made on
  // the next count and registered, because its result feeds the slot clock
  // gates, whose clocks arrive early. A new timeout setting takes effect one
  // cycle later than it would combinationally.
  assign idle_count_next = lin_valid ? 20'd0 : idle_reached ? idle_count : idle_count + 20'd1;
  assign timeout_due = !lin_valid && idle_reached && timeout_enabled && !extent_open && !timeout_sent;
  assign push_timeout = (timeout_due || timeout_pending) && count != 3'(DEPTH);
  assign timeout_waiting = (timeout_due || timeout_pending) && !push_timeout;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_count <= 20'd0;
      idle_reached <= 1'b0;
      timeout_enabled <= 1'b0;
      timeout_pending <= 1'b0;
      timeout_sent <= 1'b0;
    end else begin
      idle_count <= idle_count_next;
      idle_reached <= idle_count_next >= cfg_timeout_cycles;
      timeout_enabled <= cfg_timeout_cycles != 20'd0;
      timeout_pending <= timeout_waiting;
      if (push_timeout) begin
        timeout_sent <= 1'b1;
      end else if (lin_valid) begin
        timeout_sent <= 1'b0;
      end
    end
  end

  // Open extent
  always_ff @(posedge clk) begin
    if (reset) begin
      extent_open <= 1'b0;
    end else if (accept) begin
      if (lin_kind == LANE_DESCRIPTOR) begin
        extent_open <= 1'b1;
      end else if (lin_kind == LANE_CLOSE || lin_last) begin
        extent_open <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  assign push = accept || push_timeout;

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic  slot_enable;
    logic  slot_clock;
    beat_t stored;

    // The gate opens on the free slot at the write pointer whether or not a
    // beat arrives, because lin_valid comes from the port and would miss the
    // gate's early clock. A slot written without a push stays free and is
    // written again.
    assign slot_enable = write_pointer == i && count != 3'(DEPTH);

    sgw_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored.kind <= push_timeout ? LANE_TIMEOUT : lin_kind;
      stored.data <= lin_data;
      stored.bytes <= lin_bytes;
      stored.last <= lin_last;
      stored.flags <= lin_flags;
      stored.stripes <= cfg_segment_stripes;
    end

    assign entry[i] = stored;
  end

  assign count_next = count + {2'd0, push} - {2'd0, head_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      lin_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      lin_ready <= count_next != 3'(DEPTH) && !timeout_waiting;
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  assign head = entry[read_pointer];
  assign head_valid = count != 3'd0;
  assign head_timeout = head.kind == LANE_TIMEOUT;
  assign head_kind = head.kind;
  assign head_data = head.data;
  assign head_bytes = head.bytes;
  assign head_last = head.last;
  assign head_flags = head.flags;
  assign head_stripes = head.stripes;

endmodule
