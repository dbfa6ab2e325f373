// ============================================================================
// sgw_ingress.sv : extent port registers and skid buffer
// ============================================================================

module sgw_ingress
  import sgw_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // Extent port
  input  logic         ext_valid,
  output logic         ext_ready,
  input  logic [511:0] ext_data,
  input  logic [5:0]   ext_stream,
  input  logic [1:0]   ext_kind,
  input  logic [6:0]   ext_bytes,
  input  logic         ext_last,

  // Oldest accepted beat
  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [5:0]   head_stream,
  output logic [1:0]   head_kind,
  output logic [6:0]   head_bytes,
  output logic         head_last,
  output logic [15:0]  head_stated,
  input  logic         head_pop
);

  localparam int SELECT_COPIES = 8;
  localparam int COPY_BITS     = 512 / SELECT_COPIES;

  typedef struct packed {
    logic [5:0]  stream;
    logic [1:0]  kind;
    logic [6:0]  bytes;
    logic        last;
    logic [15:0] stated;
  } control_t;

  logic         ready_register;
  logic         pin_valid;
  logic         skid_valid;
  logic         pin_valid_next;
  logic         skid_valid_next;
  logic         skid_load;
  logic [511:0] pin_data;
  logic [511:0] skid_data;
  control_t     pin_control;
  control_t     skid_control;
  control_t     port_control;
  control_t     head_control;
  logic         pin_clock;
  logic         skid_clock;

  // Zero and counts beyond the beat both mean a full beat
  always_comb begin
    port_control.stream = ext_stream;
    port_control.kind   = ext_kind;
    port_control.bytes  = (ext_bytes == 7'd0 || ext_bytes > 7'(PORT_BYTES)) ? 7'(PORT_BYTES) : ext_bytes;
    port_control.last   = ext_last;
    port_control.stated = ext_data[DESC_BYTES_LSB +: 16];
  end

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------
  sgw_clock_gate u_pin_gate (
    .clk        (clk),
    .enable     (ready_register),
    .reset      (1'b0),
    .test_enable(test_enable),
    .gated_clock(pin_clock)
  );

  always_ff @(posedge pin_clock) begin
    pin_data    <= ext_data;
    pin_control <= port_control;
  end

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------
  // The pop comes from the lanes' ready late in the cycle, and a clock gate
  // takes its enable a tree's depth before the registers' edge. The gate
  // opens on a held pin register alone, and the pop selects at the
  // registers' inputs whether the skid takes the pin register or keeps its
  // word.
  assign skid_load = pin_valid & (skid_valid ? head_pop : !head_pop);

  sgw_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (pin_valid),
    .reset      (1'b0),
    .test_enable(test_enable),
    .gated_clock(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (skid_load) begin
      skid_data    <= pin_data;
      skid_control <= pin_control;
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  assign pin_valid_next  = ready_register ? ext_valid : (pin_valid & skid_valid & !head_pop);
  assign skid_valid_next = skid_valid ? (!head_pop | pin_valid) : (pin_valid & !head_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid      <= 1'b0;
      skid_valid     <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      pin_valid      <= pin_valid_next;
      skid_valid     <= skid_valid_next;
      ready_register <= !(pin_valid_next & skid_valid_next);
    end
  end

  // The port register clears at the first edge of a reset
  assign ext_ready = ready_register;

  // --------------------------------------------------------------------------
  // Head of the two entries
  // --------------------------------------------------------------------------
  // The steering decision starts from its own copy of the head's control
  // fields, and the wide data multiplexer from duplicated selects.
  // The pop arrives last, so it picks between two heads prepared without it.
  logic [SELECT_COPIES-1:0] data_from_skid;
  control_t                 fresh_control;
  control_t                 head_if_pop;
  control_t                 head_if_hold;

  assign fresh_control = ready_register ? port_control : pin_control;
  assign head_if_pop   = (pin_valid & skid_valid) ? pin_control : fresh_control;

  always_comb begin
    if (skid_valid) begin
      head_if_hold = skid_control;
    end else if (pin_valid) begin
      head_if_hold = pin_control;
    end else begin
      head_if_hold = fresh_control;
    end
  end

  always_ff @(posedge clk) begin
    head_control   <= head_pop ? head_if_pop : head_if_hold;
    data_from_skid <= {SELECT_COPIES{skid_valid_next}};
  end

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : gen_copy
    assign head_data[c*COPY_BITS +: COPY_BITS] = data_from_skid[c] ? skid_data[c*COPY_BITS +: COPY_BITS]
                                                                   : pin_data[c*COPY_BITS +: COPY_BITS];
  end

  assign head_valid  = pin_valid | skid_valid;
  assign head_stream = head_control.stream;
  assign head_kind   = head_control.kind;
  assign head_bytes  = head_control.bytes;
  assign head_last   = head_control.last;
  assign head_stated = head_control.stated;

endmodule
