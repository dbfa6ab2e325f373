// ============================================================================
// sgw_header_store.sv : extent headers and segment summaries
// ============================================================================

module sgw_header_store
  import sgw_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  // Lane header events
  input  logic [LANES-1:0]        lev_hdr_valid,
  input  logic [LANES-1:0][127:0] lev_hdr_data,

  // Summary reading
  input  logic [LANES-1:0]        summary_request,
  input  logic [LANES-1:0][7:0]   summary_extents,
  output logic [1:0]              header_landing,
  output logic [1:0][1:0]         header_slot,
  output logic [1:0][127:0]       header_data,
  output logic [1:0]              summary_valid,
  output logic [1:0]              summary_lane,
  output logic [1:0]              summary_last,
  output logic [1:0][3:0]         summary_mask,
  input  logic [1:0]              summary_taken,

  // Header credits of the steering
  output logic [LANES-1:0]        credit_return
);

  for (genvar m = 0; m < 2; m++) begin : gen_bank
    sgw_header_bank u_bank (
      .clk            (clk),
      .reset          (reset),
      .test_enable    (test_enable),
      .event_valid    (lev_hdr_valid[2*m +: 2]),
      .event_header   (lev_hdr_data[2*m +: 2]),
      .summary_request(summary_request[2*m +: 2]),
      .summary_extents(summary_extents[2*m +: 2]),
      .header_landing (header_landing[m]),
      .header_slot    (header_slot[m]),
      .header_data    (header_data[m]),
      .summary_valid  (summary_valid[m]),
      .summary_lane   (summary_lane[m]),
      .summary_last   (summary_last[m]),
      .summary_mask   (summary_mask[m]),
      .summary_taken  (summary_taken[m]),
      .credit_return  (credit_return[2*m +: 2])
    );
  end

endmodule
