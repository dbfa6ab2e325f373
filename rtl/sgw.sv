// ============================================================================
// sgw.sv : Twinflower-SGW segment writer top level
// ============================================================================

module sgw
  import sgw_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_fabric,
  input  logic                   rst_core_n,
  input  logic                   rst_fabric_n,

  // Extent port
  input  logic                   ext_valid,
  output logic                   ext_ready,
  input  logic [511:0]           ext_data,
  input  logic [5:0]             ext_stream,
  input  logic [1:0]             ext_kind,
  input  logic [6:0]             ext_bytes,
  input  logic                   ext_last,

  // Fabric port
  output logic                   fab_valid,
  output logic [511:0]           fab_data,
  output logic [63:0]            fab_tag,
  input  logic                   fab_credit,
  output logic                   fab_online,

  // Status port
  output logic                   sts_valid,
  input  logic                   sts_ready,
  output logic [63:0]            sts_data,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Must equal the default COLUMNS of sgw_lane, which is never overridden
  localparam int LANE_COLUMNS = 32;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic             core_reset_n;
  logic             fabric_reset_n;
  logic             fabric_reset_core_n;
  logic             core_reset_fabric_n;
  logic             core_reset;
  logic             fabric_reset;
  logic             core_reset_fabric;
  logic             fifo_write_reset;
  logic             fifo_read_reset;
  logic [LANES-1:0] lane_reset_n;

  sgw_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  sgw_reset_sync u_fabric_reset (
    .clk      (clk_fabric),
    .rst_in_n (rst_fabric_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_reset_n)
  );

  // Each FIFO side also stops on the other domain's reset
  sgw_reset_sync u_fabric_reset_core (
    .clk      (clk_core),
    .rst_in_n (rst_fabric_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_reset_core_n)
  );

  sgw_reset_sync u_core_reset_fabric (
    .clk      (clk_fabric),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_fabric_n)
  );

  assign core_reset        = !core_reset_n;
  assign fabric_reset      = !fabric_reset_n;
  assign core_reset_fabric = !core_reset_fabric_n;
  assign fifo_write_reset  = !core_reset_n | !fabric_reset_core_n;
  assign fifo_read_reset   = !fabric_reset_n | !core_reset_fabric_n;

  // Lane reset, one register per lane
  always_ff @(posedge clk_core) begin
    lane_reset_n <= {LANES{core_reset_n}};
  end

  // --------------------------------------------------------------------------
  // Ingress and steering
  // --------------------------------------------------------------------------
  logic                                 head_valid;
  logic [511:0]                         head_data;
  logic [5:0]                           head_stream;
  logic [1:0]                           head_kind;
  logic [6:0]                           head_bytes;
  logic                                 head_last;
  logic [15:0]                          head_stated;
  logic                                 head_pop;
  logic [LANES-1:0]                     credit_return;
  logic                                 config_valid;
  logic [7:0]                           config_address;
  logic [19:0]                          config_value;
  logic [ERROR_CODES-1:0]               error_event;
  logic [5:0]                           error_stream;
  logic [19:0]                          timeout_cycles;
  logic [3:0]                           segment_stripes;

  logic [LANES-1:0]                     lin_valid;
  logic [LANES-1:0]                     lin_ready;
  logic [LANES-1:0][1:0]                lin_kind;
  logic [LANES-1:0][8*LANE_COLUMNS-1:0] lin_data;
  logic [LANES-1:0][5:0]                lin_bytes;
  logic [LANES-1:0]                     lin_last;
  logic [LANES-1:0][1:0]                lin_flags;
  logic [LANES-1:0]                     lane_held;

  sgw_ingress u_ingress (
    .clk        (clk_core),
    .reset      (core_reset),
    .test_enable(scan_en),
    .ext_valid  (ext_valid),
    .ext_ready  (ext_ready),
    .ext_data   (ext_data),
    .ext_stream (ext_stream),
    .ext_kind   (ext_kind),
    .ext_bytes  (ext_bytes),
    .ext_last   (ext_last),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_stream(head_stream),
    .head_kind  (head_kind),
    .head_bytes (head_bytes),
    .head_last  (head_last),
    .head_stated(head_stated),
    .head_pop   (head_pop)
  );

  sgw_steer #(
    .COLUMNS(LANE_COLUMNS)
  ) u_steer (
    .clk           (clk_core),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_stream   (head_stream),
    .head_kind     (head_kind),
    .head_bytes    (head_bytes),
    .head_last     (head_last),
    .head_stated   (head_stated),
    .head_pop      (head_pop),
    .credit_return (credit_return),
    .lin_valid     (lin_valid),
    .lin_ready     (lin_ready),
    .lin_kind      (lin_kind),
    .lin_data      (lin_data),
    .lin_bytes     (lin_bytes),
    .lin_last      (lin_last),
    .lin_flags     (lin_flags),
    .lane_held     (lane_held),
    .config_valid  (config_valid),
    .config_address(config_address),
    .config_value  (config_value),
    .error_event   (error_event),
    .error_stream  (error_stream)
  );

  sgw_config u_config (
    .clk            (clk_core),
    .reset          (core_reset),
    .write_valid    (config_valid),
    .write_address  (config_address),
    .write_value    (config_value),
    .timeout_cycles (timeout_cycles),
    .segment_stripes(segment_stripes)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0]         lout_valid;
  logic [LANES-1:0]         lout_ready;
  logic [LANES-1:0][255:0]  lout_data;
  logic [LANES-1:0][39:0]   lout_tag;
  logic [LANES-1:0]         lev_hdr_valid;
  logic [LANES-1:0][127:0]  lev_hdr_data;
  logic [LANES-1:0]         lev_seg_valid;
  logic [LANES-1:0][23:0]   lev_seg_number;
  logic [LANES-1:0][7:0]    lev_seg_extents;
  logic [LANES-1:0][3:0]    lev_seg_stripes;
  logic [LANES-1:0][23:0]   lev_seg_bytes;

  sgw_lane u_lane0 (
    .clk_core           (clk_core),
    .rst_core_n         (lane_reset_n[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[5:0]),
    .scan_out           (scan_out[5:0]),
    .lin_valid          (lin_valid[0]),
    .lin_ready          (lin_ready[0]),
    .lin_kind           (lin_kind[0]),
    .lin_data           (lin_data[0]),
    .lin_bytes          (lin_bytes[0]),
    .lin_last           (lin_last[0]),
    .lin_flags          (lin_flags[0]),
    .cfg_timeout_cycles (timeout_cycles),
    .cfg_segment_stripes(segment_stripes),
    .lout_valid         (lout_valid[0]),
    .lout_ready         (lout_ready[0]),
    .lout_data          (lout_data[0]),
    .lout_tag           (lout_tag[0]),
    .lev_hdr_valid      (lev_hdr_valid[0]),
    .lev_hdr_data       (lev_hdr_data[0]),
    .lev_seg_valid      (lev_seg_valid[0]),
    .lev_seg_number     (lev_seg_number[0]),
    .lev_seg_extents    (lev_seg_extents[0]),
    .lev_seg_stripes    (lev_seg_stripes[0]),
    .lev_seg_bytes      (lev_seg_bytes[0])
  );

  sgw_lane u_lane1 (
    .clk_core           (clk_core),
    .rst_core_n         (lane_reset_n[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:6]),
    .scan_out           (scan_out[11:6]),
    .lin_valid          (lin_valid[1]),
    .lin_ready          (lin_ready[1]),
    .lin_kind           (lin_kind[1]),
    .lin_data           (lin_data[1]),
    .lin_bytes          (lin_bytes[1]),
    .lin_last           (lin_last[1]),
    .lin_flags          (lin_flags[1]),
    .cfg_timeout_cycles (timeout_cycles),
    .cfg_segment_stripes(segment_stripes),
    .lout_valid         (lout_valid[1]),
    .lout_ready         (lout_ready[1]),
    .lout_data          (lout_data[1]),
    .lout_tag           (lout_tag[1]),
    .lev_hdr_valid      (lev_hdr_valid[1]),
    .lev_hdr_data       (lev_hdr_data[1]),
    .lev_seg_valid      (lev_seg_valid[1]),
    .lev_seg_number     (lev_seg_number[1]),
    .lev_seg_extents    (lev_seg_extents[1]),
    .lev_seg_stripes    (lev_seg_stripes[1]),
    .lev_seg_bytes      (lev_seg_bytes[1])
  );

  sgw_lane u_lane2 (
    .clk_core           (clk_core),
    .rst_core_n         (lane_reset_n[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[17:12]),
    .scan_out           (scan_out[17:12]),
    .lin_valid          (lin_valid[2]),
    .lin_ready          (lin_ready[2]),
    .lin_kind           (lin_kind[2]),
    .lin_data           (lin_data[2]),
    .lin_bytes          (lin_bytes[2]),
    .lin_last           (lin_last[2]),
    .lin_flags          (lin_flags[2]),
    .cfg_timeout_cycles (timeout_cycles),
    .cfg_segment_stripes(segment_stripes),
    .lout_valid         (lout_valid[2]),
    .lout_ready         (lout_ready[2]),
    .lout_data          (lout_data[2]),
    .lout_tag           (lout_tag[2]),
    .lev_hdr_valid      (lev_hdr_valid[2]),
    .lev_hdr_data       (lev_hdr_data[2]),
    .lev_seg_valid      (lev_seg_valid[2]),
    .lev_seg_number     (lev_seg_number[2]),
    .lev_seg_extents    (lev_seg_extents[2]),
    .lev_seg_stripes    (lev_seg_stripes[2]),
    .lev_seg_bytes      (lev_seg_bytes[2])
  );

  sgw_lane u_lane3 (
    .clk_core           (clk_core),
    .rst_core_n         (lane_reset_n[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[23:18]),
    .scan_out           (scan_out[23:18]),
    .lin_valid          (lin_valid[3]),
    .lin_ready          (lin_ready[3]),
    .lin_kind           (lin_kind[3]),
    .lin_data           (lin_data[3]),
    .lin_bytes          (lin_bytes[3]),
    .lin_last           (lin_last[3]),
    .lin_flags          (lin_flags[3]),
    .cfg_timeout_cycles (timeout_cycles),
    .cfg_segment_stripes(segment_stripes),
    .lout_valid         (lout_valid[3]),
    .lout_ready         (lout_ready[3]),
    .lout_data          (lout_data[3]),
    .lout_tag           (lout_tag[3]),
    .lev_hdr_valid      (lev_hdr_valid[3]),
    .lev_hdr_data       (lev_hdr_data[3]),
    .lev_seg_valid      (lev_seg_valid[3]),
    .lev_seg_number     (lev_seg_number[3]),
    .lev_seg_extents    (lev_seg_extents[3]),
    .lev_seg_stripes    (lev_seg_stripes[3]),
    .lev_seg_bytes      (lev_seg_bytes[3])
  );

  // Top chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Header store and merge
  // --------------------------------------------------------------------------
  logic [LANES-1:0]      summary_request;
  logic [LANES-1:0][7:0] summary_extents;
  logic [1:0]            header_landing;
  logic [1:0][1:0]       header_slot;
  logic [1:0][127:0]     header_data;
  logic [1:0]            summary_valid;
  logic [1:0]            summary_lane;
  logic [1:0]            summary_last;
  logic [1:0][3:0]       summary_mask;
  logic [1:0]            summary_taken;
  logic                  write_space;
  logic                  write_request;
  logic                  write_valid;
  logic [575:0]          write_data;
  logic                  record_space;
  logic                  record_valid;
  segment_record_t       record;

  sgw_header_store u_header_store (
    .clk            (clk_core),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .lev_hdr_valid  (lev_hdr_valid),
    .lev_hdr_data   (lev_hdr_data),
    .summary_request(summary_request),
    .summary_extents(summary_extents),
    .header_landing (header_landing),
    .header_slot    (header_slot),
    .header_data    (header_data),
    .summary_valid  (summary_valid),
    .summary_lane   (summary_lane),
    .summary_last   (summary_last),
    .summary_mask   (summary_mask),
    .summary_taken  (summary_taken),
    .credit_return  (credit_return)
  );

  sgw_merge u_merge (
    .clk            (clk_core),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .fifo_reset     (fifo_write_reset),
    .lout_valid     (lout_valid),
    .lout_ready     (lout_ready),
    .lout_data      (lout_data),
    .lout_tag       (lout_tag),
    .lane_held      (lane_held),
    .lev_seg_valid  (lev_seg_valid),
    .lev_seg_number (lev_seg_number),
    .lev_seg_extents(lev_seg_extents),
    .lev_seg_stripes(lev_seg_stripes),
    .lev_seg_bytes  (lev_seg_bytes),
    .summary_request(summary_request),
    .summary_extents(summary_extents),
    .header_landing (header_landing),
    .header_slot    (header_slot),
    .header_data    (header_data),
    .summary_valid  (summary_valid),
    .summary_lane   (summary_lane),
    .summary_last   (summary_last),
    .summary_mask   (summary_mask),
    .summary_taken  (summary_taken),
    .write_space    (write_space),
    .write_request  (write_request),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .record_space   (record_space),
    .record_valid   (record_valid),
    .record         (record)
  );

  // --------------------------------------------------------------------------
  // Clock crossing and fabric side
  // --------------------------------------------------------------------------
  logic         read_available;
  logic         read_enable;
  logic [575:0] read_data;
  logic [3:0]   segment_ends_gray;

  sgw_fabric_fifo u_fabric_fifo (
    .write_clock   (clk_core),
    .write_reset   (fifo_write_reset),
    .test_enable   (scan_en),
    .write_request (write_request),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_space   (write_space),
    .read_clock    (clk_fabric),
    .read_reset    (fifo_read_reset),
    .read_enable   (read_enable),
    .read_available(read_available),
    .read_data     (read_data)
  );

  sgw_fabric_tx u_fabric_tx (
    .clk              (clk_fabric),
    .reset            (fabric_reset),
    .fifo_reset       (fifo_read_reset),
    .core_reset       (core_reset_fabric),
    .test_enable      (scan_en),
    .fab_credit       (fab_credit),
    .fab_valid        (fab_valid),
    .fab_data         (fab_data),
    .fab_tag          (fab_tag),
    .fab_online       (fab_online),
    .read_available   (read_available),
    .read_enable      (read_enable),
    .read_data        (read_data),
    .segment_ends_gray(segment_ends_gray)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  sgw_status u_status (
    .clk              (clk_core),
    .reset            (core_reset),
    .fifo_reset       (fifo_write_reset),
    .test_enable      (scan_en),
    .error_event      (error_event),
    .error_stream     (error_stream),
    .record_valid     (record_valid),
    .record           (record),
    .record_space     (record_space),
    .segment_ends_gray(segment_ends_gray),
    .sts_valid        (sts_valid),
    .sts_ready        (sts_ready),
    .sts_data         (sts_data)
  );

endmodule
