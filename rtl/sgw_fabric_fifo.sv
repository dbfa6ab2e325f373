// ============================================================================
// sgw_fabric_fifo.sv : asynchronous beat FIFO from core to fabric
// ============================================================================

module sgw_fabric_fifo (
  // Write side, clk_core
  input  logic         write_clock,
  input  logic         write_reset,
  input  logic         test_enable,
  input  logic         write_request,
  input  logic         write_valid,
  input  logic [575:0] write_data,
  output logic         write_space,

  // Read side, clk_fabric
  input  logic         read_clock,
  input  logic         read_reset,
  input  logic         read_enable,
  output logic         read_available,
  output logic [575:0] read_data
);

  localparam int DEPTH        = 64;
  localparam int POINTER_BITS = 7;
  localparam int MACROS       = 9;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic                    pending_valid;
  logic [575:0]            pending_data;
  logic                    pending_clock;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_synced;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] committed;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] write_pointer_synced;

  sgw_clock_gate u_pending_gate (
    .clk        (write_clock),
    .enable     (write_valid),
    .reset      (1'b0),
    .test_enable(test_enable),
    .gated_clock(pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_data <= write_data;
  end

  sgw_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk     (write_clock),
    .async_in(read_pointer_gray),
    .sync_out(read_pointer_synced)
  );

  // Entries written or on their way, counted against the last read pointer seen
  assign committed = write_pointer + POINTER_BITS'(pending_valid) + POINTER_BITS'(write_valid)
                   - read_pointer_seen;

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      pending_valid      <= 1'b0;
      write_pointer      <= '0;
      write_pointer_gray <= '0;
      read_pointer_seen  <= '0;
      write_space        <= 1'b0;
    end else begin
      pending_valid <= write_valid;
      if (pending_valid) begin
        write_pointer      <= write_pointer + 1'b1;
        write_pointer_gray <= to_gray(write_pointer + 1'b1);
      end
      read_pointer_seen <= from_gray(read_pointer_synced);
      write_space       <= write_request ? (committed < POINTER_BITS'(DEPTH - 1))
                                         : (committed < POINTER_BITS'(DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  sgw_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk     (read_clock),
    .async_in(write_pointer_gray),
    .sync_out(write_pointer_synced)
  );

  assign read_available = read_pointer_gray != write_pointer_synced;

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (read_enable) begin
      read_pointer      <= read_pointer + 1'b1;
      read_pointer_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Storage, 64 bits per macro
  // --------------------------------------------------------------------------
  // A reset asserted in mid-cycle stops the write before the pointers clear
  for (genvar i = 0; i < MACROS; i++) begin : gen_macro
    sgw_regfile_64x64 u_regfile (
      .write_clock  (write_clock),
      .write_enable (pending_valid & !write_reset),
      .write_address(write_pointer[5:0]),
      .write_data   (pending_data[64*i +: 64]),
      .write_mask   ({64{1'b1}}),
      .read_clock   (read_clock),
      .read_enable  (read_enable),
      .read_address (read_pointer[5:0]),
      .read_data    (read_data[64*i +: 64])
    );
  end

endmodule
