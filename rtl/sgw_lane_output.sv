// ============================================================================
// sgw_lane_output.sv : lane word queue and output register
// ============================================================================

module sgw_lane_output
  import sgw_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  output logic         slot_available,
  input  logic         slot_reserve,

  input  logic         queue_write,
  input  logic [255:0] queue_data,
  input  word_tag_t    queue_tag,

  output logic         lout_valid,
  input  logic         lout_ready,
  output logic [255:0] lout_data,
  output logic [39:0]  lout_tag
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [255:0] data;
    word_tag_t    tag;
  } entry_t;

  entry_t [DEPTH-1:0] entry;
  entry_t             head;
  entry_t             output_entry;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         count;
  logic [2:0]         free_slots;
  logic               pop;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic   slot_enable;
    logic   slot_clock;
    entry_t stored;

    assign slot_enable = queue_write && write_pointer == i;

    sgw_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored.data <= queue_data;
      stored.tag <= queue_tag;
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_pointer];
  assign pop = count != 3'd0 && (!lout_valid || lout_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, queue_write} - {2'd0, pop};
    end
  end

  // Slots are reserved at issue, two cycles before the word arrives
  always_ff @(posedge clk) begin
    if (reset) begin
      free_slots <= 3'(DEPTH);
    end else begin
      free_slots <= free_slots - {2'd0, slot_reserve} + {2'd0, pop};
    end
  end

  assign slot_available = free_slots != 3'd0;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // A load enable rather than a clock gate: pop follows lout_ready from the
  // port, which would miss a gate's early clock
  always_ff @(posedge clk) begin
    if (pop) begin
      output_entry <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lout_valid <= 1'b0;
    end else begin
      lout_valid <= pop || (lout_valid && !lout_ready);
    end
  end

  assign lout_data = output_entry.data;
  assign lout_tag = output_entry.tag;

endmodule
