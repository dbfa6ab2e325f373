// ============================================================================
// sgw_tb.sv : self-checking top-level testbench
// ============================================================================

module sgw_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sgw_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------
  localparam int STIMULUS_DEPTH   = 1 << 18;
  localparam int FABRIC_DEPTH     = 1 << 18;
  localparam int STATUS_DEPTH     = 1 << 14;
  localparam int DESCRIPTOR_DEPTH = 1 << 16;
  localparam int MAX_EPOCHS       = 32;
  localparam int MAX_SEGMENTS     = 2048;
  localparam int MAX_RESETS       = 64;
  localparam int CLASSES          = 3;
  localparam int LANE_QUEUES      = 4 * CLASSES;
  localparam int SEGMENT_SLOTS    = MAX_EPOCHS * 4 * MAX_SEGMENTS;

  localparam logic [7:0] OP_BEAT         = 8'h01;
  localparam logic [7:0] OP_IDLE         = 8'h02;
  localparam logic [7:0] OP_CORE_RESET   = 8'h03;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h04;
  localparam logic [7:0] OP_CREDIT_MODE  = 8'h05;
  localparam logic [7:0] OP_STATUS_MODE  = 8'h06;
  localparam logic [7:0] OP_DRAIN        = 8'h07;
  localparam logic [7:0] OP_WINDOW_START = 8'h08;
  localparam logic [7:0] OP_WINDOW_END   = 8'h09;
  localparam logic [7:0] OP_WAIT_BEATS   = 8'h0A;
  localparam logic [7:0] OP_ARM_RESET    = 8'h0B;
  localparam logic [7:0] OP_END          = 8'h0F;

  localparam logic [31:0] MODE_NEVER = 32'hFFFF_FFFF;

  // Reserved tag bits set, so no expected beat or record can equal these
  localparam logic [575:0] FABRIC_UNUSED = {64'h0000_0000_0000_0001, 512'h0};
  localparam logic [63:0]  STATUS_UNUSED = 64'hC000_0000_0000_0001;
  localparam logic [31:0]  ERROR_UNUSED  = 32'hFFFF_FFFF;
  localparam logic [575:0] FABRIC_MARKER = {576{1'b1}};
  localparam logic [63:0]  STATUS_MARKER = {64{1'b1}};

  // The fabric side holds at most this many credits of the fabric
  localparam int CREDIT_LIMIT = 64;

  // A fabric reset can discard the FIFO contents and the registers at its ends
  localparam int FABRIC_RESET_LOSS_LIMIT = 64 + 4;

  // Edges after a reset assertion before the port outputs must be low. The
  // synchronizer asserts at once and one registered copy may follow it; the
  // first reset has no falling edge to assert on, so it gets one edge more.
  localparam int RESET_SETTLE_EDGES = 2;

  localparam int INITIAL_RESET_CYCLES = 10;
  localparam int EPOCH_SWITCH_CYCLES  = 4;
  localparam int OP_CYCLE_LIMIT       = 400000;
  localparam int RUN_CYCLE_LIMIT      = 4000000;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk_core     = 1'b0;
  logic         clk_fabric   = 1'b0;
  logic         rst_core_n   = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [35:0]  scan_in      = '0;
  logic [35:0]  scan_out;
  logic         ext_valid    = 1'b0;
  logic         ext_ready;
  logic [511:0] ext_data     = '0;
  logic [5:0]   ext_stream   = '0;
  logic [1:0]   ext_kind     = '0;
  logic [6:0]   ext_bytes    = '0;
  logic         ext_last     = 1'b0;
  logic         fab_valid;
  logic [511:0] fab_data;
  logic [63:0]  fab_tag;
  logic         fab_credit   = 1'b0;
  logic         fab_online;
  logic         sts_valid;
  logic         sts_ready    = 1'b0;
  logic [63:0]  sts_data;

  sgw dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ext_valid    (ext_valid),
    .ext_ready    (ext_ready),
    .ext_data     (ext_data),
    .ext_stream   (ext_stream),
    .ext_kind     (ext_kind),
    .ext_bytes    (ext_bytes),
    .ext_last     (ext_last),
    .fab_valid    (fab_valid),
    .fab_data     (fab_data),
    .fab_tag      (fab_tag),
    .fab_credit   (fab_credit),
    .fab_online   (fab_online),
    .sts_valid    (sts_valid),
    .sts_ready    (sts_ready),
    .sts_data     (sts_data)
  );


  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real core_period_ns   = 1.0;
  real fabric_period_ns = 1.0037;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Fabric clock slightly slower and out of phase, so the edges drift
  initial begin
    if (!$value$plusargs("period_ns=%f", fabric_period_ns)) begin
      fabric_period_ns = 1.0;
    end
    fabric_period_ns = fabric_period_ns * 1.0037;
    #(fabric_period_ns * 0.37);
    forever begin
      #(fabric_period_ns / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  longint fabric_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  string        test_name = "";
  logic [639:0] stimulus      [STIMULUS_DEPTH];
  logic [575:0] fabric_lines  [FABRIC_DEPTH];
  logic [63:0]  status_lines  [STATUS_DEPTH];
  logic [31:0]  error_lines   [7];

  int stimulus_count = 0;
  int fabric_count   = 0;
  int status_count   = 0;
  int beat_total     = 0;
  int record_total   = 0;

  // Reset ops in op order, one epoch marker each
  int         reset_count = 0;
  logic [7:0] reset_kind [MAX_RESETS];
  int         epoch_count = 1;

  // Expected beats, linked per epoch, lane and class
  int fabric_next   [FABRIC_DEPTH];
  int queue_head    [MAX_EPOCHS * LANE_QUEUES];
  int queue_tail    [MAX_EPOCHS * LANE_QUEUES];

  // Expected segment records, linked per epoch and lane
  int status_next   [STATUS_DEPTH];
  int record_head   [MAX_EPOCHS * 4];
  int record_tail   [MAX_EPOCHS * 4];

  // Segment bookkeeping
  int     segment_expected [SEGMENT_SLOTS];
  int     segment_received [SEGMENT_SLOTS];
  bit     segment_missing  [SEGMENT_SLOTS];
  bit     segment_aborted  [SEGMENT_SLOTS];
  longint segment_first    [SEGMENT_SLOTS];
  longint segment_last     [SEGMENT_SLOTS];

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  bit     case_loaded  = 1'b0;
  bit     run_failed   = 1'b0;
  int     op_index     = 0;
  longint op_start     = 0;

  logic [31:0] credit_mode  = 32'd0;
  logic [31:0] status_mode  = 32'd0;
  longint      credit_phase = 0;
  longint      status_phase = 0;

  int     credits_outstanding = 0;
  longint beats_received      = 0;
  longint records_received    = 0;
  longint error_records       = 0;
  longint aborted_records     = 0;
  longint last_activity       = 0;
  longint error_total [8];

  // Receiving epochs and the change after a core reset
  int     fabric_receive_epoch = 0;
  int     status_receive_epoch = 0;
  int     fabric_epoch_countdown = 0;
  int     status_epoch_countdown = 0;
  bit     skip_pending [LANE_QUEUES];

  // Fabric resets requested by the op sequence, held in the fabric domain
  int     fabric_reset_request   = 0;
  bit     fabric_reset_done      = 1'b0;
  int     fabric_reset_remaining = INITIAL_RESET_CYCLES;
  int     fabric_resets          = 0;
  int     fabric_reset_epoch     [MAX_RESETS];
  longint fabric_reset_assert    [MAX_RESETS];
  longint fabric_reset_release   [MAX_RESETS];
  int     fabric_reset_loss      [MAX_RESETS];
  longint fabric_release_cycle   = 0;

  // Fabric resets armed to follow a segment end, in op order
  int     armed_head      = 0;
  int     armed_tail      = 0;
  int     armed_countdown = -1;
  int     armed_delay     [MAX_RESETS];
  int     armed_cycles    [MAX_RESETS];
  int     armed_slot      [MAX_RESETS];

  // Reset ages in each domain, counted in falling edges
  int     reset_settle            = RESET_SETTLE_EDGES + 1;
  int     core_reset_age          = 0;
  int     core_reset_age_fabric   = 0;
  int     fabric_reset_age        = 0;
  bit     core_reset_seen_fabric  = 1'b1;
  bit     core_outputs_checked    = 1'b0;
  bit     fabric_outputs_checked  = 1'b0;
  longint core_initial_release    = -1;
  longint fabric_initial_release  = -1;
  bit     fab_online_previous     = 1'b0;

  // Status handshake
  bit          status_waiting = 1'b0;
  logic [63:0] status_held    = '0;

  // Throughput window
  bit     window_open   = 1'b0;
  bit     window_closed = 1'b0;
  longint window_start  = 0;
  longint window_cycles = 0;
  longint window_bytes  = 0;

  // Descriptors presented on the extent port
  int          descriptor_count = 0;
  longint      descriptor_cycle    [DESCRIPTOR_DEPTH];
  logic [31:0] descriptor_checksum [DESCRIPTOR_DEPTH];
  logic [31:0] descriptor_lba      [DESCRIPTOR_DEPTH];
  logic [5:0]  descriptor_stream   [DESCRIPTOR_DEPTH];
  bit          descriptor_matched  [DESCRIPTOR_DEPTH];
  bit          descriptor_timed    [DESCRIPTOR_DEPTH];

  // Set once ext_ready has risen after the last core reset
  bit          port_awake = 1'b0;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  task automatic fail(input string reason);
    if (!run_failed) begin
      $display("BENCH FAIL %s: %s (op %0d, core cycle %0d, fabric cycle %0d)",
               test_name, reason, op_index + 1, core_cycle, fabric_cycle);
    end
    run_failed = 1'b1;
    $finish;

    // Park the calling thread, so nothing runs on after the failure
    forever @(negedge clk_core);
  endtask

  function automatic int beat_class(input logic [63:0] tag);
    if (tag[63:62] == 2'd0) begin
      return 0;
    end
    if (tag[63:62] == 2'd3) begin
      return 2;
    end
    return 1;
  endfunction

  function automatic string class_name(input int class_index);
    if (class_index == 0) begin
      return "data";
    end
    if (class_index == 1) begin
      return "parity";
    end
    return "summary";
  endfunction

  function automatic int segment_slot(input int epoch, input int lane, input int segment);
    return (epoch * 4 + lane) * MAX_SEGMENTS + segment;
  endfunction

  function automatic string describe_tag(input logic [63:0] tag);
    return $sformatf("kind %0d lane %0d segment %0d stripe %0d chunk %0d beat %0d last %0d extents %0d",
                     tag[63:62], tag[61:60], tag[59:36], tag[35:33], tag[32:29], tag[28:23],
                     tag[22], tag[21:14]);
  endfunction

  function automatic string describe_record(input logic [63:0] record);
    return $sformatf("type %0d lane %0d segment %0d extents %0d stripes %0d bytes %0d",
                     record[63:62], record[61:60], record[59:36], record[35:28], record[27:24],
                     record[23:0]);
  endfunction

  function automatic string describe_difference(input logic [575:0] expected, input logic [575:0] seen);
    if (expected[575:512] != seen[575:512]) begin
      return $sformatf("expected tag %016h (%s), seen tag %016h (%s)",
                       expected[575:512], describe_tag(expected[575:512]),
                       seen[575:512], describe_tag(seen[575:512]));
    end
    for (int b = 0; b < 64; b++) begin
      if (expected[8*b +: 8] != seen[8*b +: 8]) begin
        return $sformatf("tag %016h (%s), data byte %0d expected %02h seen %02h",
                         seen[575:512], describe_tag(seen[575:512]), b,
                         expected[8*b +: 8], seen[8*b +: 8]);
      end
    end
    return "no difference";
  endfunction

  // --------------------------------------------------------------------------
  // Case loading
  // --------------------------------------------------------------------------
  task automatic load_case();
    int epoch;
    int marker;
    int lane;
    int queue;
    int slot;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
      fail("no +test=NAME given");
    end

    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = '0;
    end
    for (int i = 0; i < FABRIC_DEPTH; i++) begin
      fabric_lines[i] = FABRIC_UNUSED;
      fabric_next[i]  = -1;
    end
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      status_lines[i] = STATUS_UNUSED;
      status_next[i]  = -1;
    end
    for (int i = 0; i < 7; i++) begin
      error_lines[i] = ERROR_UNUSED;
    end
    for (int i = 0; i < MAX_EPOCHS * LANE_QUEUES; i++) begin
      queue_head[i] = -1;
      queue_tail[i] = -1;
    end
    for (int i = 0; i < MAX_EPOCHS * 4; i++) begin
      record_head[i] = -1;
      record_tail[i] = -1;
    end
    for (int i = 0; i < SEGMENT_SLOTS; i++) begin
      segment_expected[i] = 0;
      segment_received[i] = 0;
      segment_missing[i]  = 1'b0;
      segment_aborted[i]  = 1'b0;
      segment_first[i]    = -1;
      segment_last[i]     = -1;
    end
    for (int i = 0; i < 8; i++) begin
      error_total[i] = 0;
    end
    for (int i = 0; i < LANE_QUEUES; i++) begin
      skip_pending[i] = 1'b0;
    end

    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".fab"}, fabric_lines);
    $readmemh({"tests/cases/", test_name, ".sts"}, status_lines);
    $readmemh({"tests/cases/", test_name, ".err"}, error_lines);

    // Ops
    while (stimulus_count < STIMULUS_DEPTH && stimulus[stimulus_count][639:632] != 8'h00) begin
      stimulus_count++;
    end
    if (stimulus_count == 0) begin
      fail("stimulus file missing or empty");
    end
    if (stimulus_count == STIMULUS_DEPTH) begin
      fail("stimulus longer than the testbench holds");
    end
    for (int i = 0; i < stimulus_count; i++) begin
      if (stimulus[i][639:632] == OP_CORE_RESET || stimulus[i][639:632] == OP_FABRIC_RESET
          || stimulus[i][639:632] == OP_ARM_RESET) begin
        if (reset_count == MAX_RESETS) begin
          fail("too many reset ops");
        end
        reset_kind[reset_count] = stimulus[i][639:632];
        reset_count++;
        if (stimulus[i][639:632] == OP_CORE_RESET) begin
          epoch_count++;
        end
      end
    end
    if (epoch_count > MAX_EPOCHS) begin
      fail("too many core resets");
    end

    // Expected beats
    while (fabric_count < FABRIC_DEPTH && fabric_lines[fabric_count] != FABRIC_UNUSED) begin
      fabric_count++;
    end
    if (fabric_count == FABRIC_DEPTH) begin
      fail("expected beats longer than the testbench holds");
    end
    epoch  = 0;
    marker = 0;
    for (int i = 0; i < fabric_count; i++) begin
      if (fabric_lines[i] == FABRIC_MARKER) begin
        if (marker == reset_count) begin
          fail($sformatf("expected beats hold more epoch markers than the %0d reset ops", reset_count));
        end
        if (reset_kind[marker] == OP_CORE_RESET) begin
          epoch++;
        end
        marker++;
        continue;
      end
      if (fabric_lines[i][525:512] != 14'd0 || $isunknown(fabric_lines[i])) begin
        fail($sformatf("expected beat entry %0d is malformed", i + 1));
      end
      if (int'(fabric_lines[i][571:548]) >= MAX_SEGMENTS) begin
        fail($sformatf("expected beat entry %0d: segment number beyond the testbench table", i + 1));
      end
      lane  = int'(fabric_lines[i][573:572]);
      queue = epoch * LANE_QUEUES + lane * CLASSES + beat_class(fabric_lines[i][575:512]);
      if (queue_tail[queue] < 0) begin
        queue_head[queue] = i;
      end else begin
        fabric_next[queue_tail[queue]] = i;
      end
      queue_tail[queue] = i;
      slot = segment_slot(epoch, lane, int'(fabric_lines[i][571:548]));
      segment_expected[slot]++;
      beat_total++;
    end
    if (marker != reset_count) begin
      fail($sformatf("expected beats hold %0d epoch markers for %0d reset ops", marker, reset_count));
    end
    if (beat_total == 0) begin
      fail("no expected fabric beats (file missing or empty)");
    end

    // Expected segment records
    while (status_count < STATUS_DEPTH && status_lines[status_count] != STATUS_UNUSED) begin
      status_count++;
    end
    if (status_count == STATUS_DEPTH) begin
      fail("expected records longer than the testbench holds");
    end
    epoch  = 0;
    marker = 0;
    for (int i = 0; i < status_count; i++) begin
      if (status_lines[i] == STATUS_MARKER) begin
        if (marker == reset_count) begin
          fail($sformatf("expected records hold more epoch markers than the %0d reset ops", reset_count));
        end
        if (reset_kind[marker] == OP_CORE_RESET) begin
          epoch++;
        end
        marker++;
        continue;
      end
      if (status_lines[i][63] != 1'b0) begin
        fail($sformatf("expected record entry %0d is not a segment record", i + 1));
      end
      lane = int'(status_lines[i][61:60]);
      slot = segment_slot(epoch, lane, int'(status_lines[i][59:36]));
      if (int'(status_lines[i][59:36]) >= MAX_SEGMENTS || segment_expected[slot] == 0) begin
        fail($sformatf("expected record entry %0d names a segment with no expected beats", i + 1));
      end
      queue = epoch * 4 + lane;
      if (record_tail[queue] < 0) begin
        record_head[queue] = i;
      end else begin
        status_next[record_tail[queue]] = i;
      end
      record_tail[queue] = i;
      record_total++;
    end
    if (marker != reset_count) begin
      fail($sformatf("expected records hold %0d epoch markers for %0d reset ops", marker, reset_count));
    end
    if (record_total == 0) begin
      fail("no expected segment records (file missing or empty)");
    end

    // Expected error totals
    for (int i = 0; i < 7; i++) begin
      if (error_lines[i] == ERROR_UNUSED) begin
        fail("expected error totals missing or short");
      end
    end

    $display("BENCH case %s: %0d ops, %0d beats, %0d segment records, %0d resets",
             test_name, stimulus_count, beat_total, record_total, reset_count);
    case_loaded = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Fabric beats
  // --------------------------------------------------------------------------
  task automatic receive_beat();
    logic [575:0] seen;
    int           lane;
    int           class_index;
    int           queue;
    int           head;
    int           found;
    int           slot;

    seen = {fab_tag, fab_data};
    beats_received++;
    last_activity = core_cycle;

    if (credits_outstanding == 0) begin
      fail($sformatf("fabric beat without a credit (%s)", describe_tag(fab_tag)));
    end
    credits_outstanding--;

    lane        = int'(fab_tag[61:60]);
    class_index = beat_class(fab_tag);
    queue       = fabric_receive_epoch * LANE_QUEUES + lane * CLASSES + class_index;
    head        = queue_head[queue];
    if (head < 0) begin
      fail($sformatf("unexpected fabric beat, none left in lane %0d %s (epoch %0d): tag %016h (%s)",
                     lane, class_name(class_index), fabric_receive_epoch, fab_tag, describe_tag(fab_tag)));
    end

    // After a fabric reset the beats held in the FIFO are gone, so the queue
    // may resume further on; elsewhere the order is exact
    found = head;
    if (fabric_lines[head] != seen) begin
      found = -1;
      if (skip_pending[lane * CLASSES + class_index]) begin
        for (int i = fabric_next[head]; i >= 0; i = fabric_next[i]) begin
          if (fabric_lines[i] == seen) begin
            found = i;
            break;
          end
        end
      end
      if (found < 0) begin
        fail($sformatf("fabric beat mismatch in lane %0d %s, expected entry %0d: %s",
                       lane, class_name(class_index), head + 1,
                       describe_difference(fabric_lines[head], seen)));
      end
      for (int i = head; i != found; i = fabric_next[i]) begin
        slot = segment_slot(fabric_receive_epoch, lane, int'(fabric_lines[i][571:548]));
        segment_missing[slot] = 1'b1;
        fabric_reset_loss[fabric_resets - 1]++;
      end
      if (fabric_reset_loss[fabric_resets - 1] > FABRIC_RESET_LOSS_LIMIT) begin
        fail($sformatf("%0d beats lost at fabric reset %0d, more than the FIFO held",
                       fabric_reset_loss[fabric_resets - 1], fabric_resets));
      end
    end

    // A beat seen before the first fabric edge of a reset was sent ahead of it
    if (fabric_resets == 0 || fabric_cycle > fabric_reset_assert[fabric_resets - 1]) begin
      skip_pending[lane * CLASSES + class_index] = 1'b0;
    end
    queue_head[queue] = fabric_next[found];
    slot = segment_slot(fabric_receive_epoch, lane, int'(fab_tag[59:36]));
    segment_received[slot]++;
    if (segment_first[slot] < 0) begin
      segment_first[slot] = fabric_cycle;
    end
    segment_last[slot] = fabric_cycle;

    // The next armed reset follows this segment end, once the previous reset is over
    if (fab_tag[63:62] == 2'd3 && fab_tag[22] && armed_head != armed_tail && armed_countdown < 0
        && rst_fabric_n == 1'b1 && fabric_reset_remaining == 0 && fabric_reset_request == 0) begin
      armed_countdown        = armed_delay[armed_head];
      armed_slot[armed_head] = slot;
      $display("BENCH armed reset %0d: lane %0d segment %0d ended at fabric cycle %0d, reset %0d core cycles later",
               armed_head + 1, lane, int'(fab_tag[59:36]), fabric_cycle, armed_countdown);
    end
  endtask

  task automatic start_fabric_reset(input int cycles);
    rst_fabric_n                        = 1'b0;
    fabric_reset_remaining              = cycles;
    fabric_reset_epoch[fabric_resets]   = fabric_receive_epoch;
    fabric_reset_assert[fabric_resets]  = fabric_cycle;
    fabric_reset_release[fabric_resets] = -1;
    fabric_reset_loss[fabric_resets]    = 0;
    fabric_resets++;
    for (int i = 0; i < LANE_QUEUES; i++) begin
      skip_pending[i] = 1'b1;
    end
  endtask

  // Asserted on a falling edge of the core clock. The release counts falling
  // edges of the fabric clock, so one more keeps the full length.
  task automatic start_armed_reset();
    if (rst_fabric_n == 1'b0 || fabric_reset_remaining > 0 || fabric_reset_request > 0) begin
      fail("an armed fabric reset meets another fabric reset");
    end
    start_fabric_reset(armed_cycles[armed_head] + 1);
    armed_head++;
    armed_countdown = -1;
  endtask

  // --------------------------------------------------------------------------
  // Fabric domain, sampled on the falling edge
  // --------------------------------------------------------------------------
  always @(negedge clk_fabric) begin
    if (case_loaded && !run_failed) begin
      fabric_step();
    end
  end

  task automatic fabric_step();
    // Core reset as seen from the fabric side. Its assertion is not aligned
    // to this clock, so the first falling edge that sees it counts as age 0.
    if (rst_core_n == 1'b0) begin
      if (!core_reset_seen_fabric) begin
        fabric_epoch_countdown = EPOCH_SWITCH_CYCLES + 1;
        core_reset_age_fabric  = 0;
      end else begin
        core_reset_age_fabric++;
      end
    end else begin
      core_reset_age_fabric = 0;
    end
    core_reset_seen_fabric = (rst_core_n == 1'b0);
    if (fabric_epoch_countdown > 0) begin
      fabric_epoch_countdown--;
      if (fabric_epoch_countdown == 0) begin
        fabric_receive_epoch++;
        for (int i = 0; i < LANE_QUEUES; i++) begin
          skip_pending[i] = 1'b0;
        end
      end
    end
    if (rst_fabric_n == 1'b0) begin
      fabric_reset_age++;
    end else begin
      fabric_reset_age = 0;
    end

    // Outputs held during resets
    if (fabric_reset_age >= reset_settle && fab_valid !== 1'b0) begin
      fail("fab_valid high during fabric reset");
    end
    if (fabric_reset_age >= reset_settle && fab_online !== 1'b0) begin
      fail("fab_online high during fabric reset");
    end
    if (core_reset_age_fabric >= reset_settle && fab_valid !== 1'b0) begin
      fail("fab_valid high while the core reset holds the FIFO");
    end

    // Unknowns once the first reset has acted
    if (fabric_initial_release >= 0 && fabric_cycle >= fabric_initial_release + 4) begin
      fabric_outputs_checked = 1'b1;
    end
    if (fabric_outputs_checked) begin
      if ($isunknown(fab_valid)) begin
        fail("unknown value on fab_valid");
      end
      if ($isunknown(fab_online)) begin
        fail("unknown value on fab_online");
      end
      // Payload is held to known values only while it is valid
      if (fab_valid === 1'b1 && $isunknown(fab_tag)) begin
        fail($sformatf("unknown value on fab_tag (%016h)", fab_tag));
      end
      if (fab_valid === 1'b1 && $isunknown(fab_data)) begin
        fail("unknown value on fab_data");
      end
      if ($isunknown(scan_out)) begin
        fail("unknown value on scan_out");
      end
    end

    if (fab_valid === 1'b1 && fabric_initial_release >= 0) begin
      receive_beat();
    end

    // Credits are forgotten whenever fab_online falls
    if (fab_online_previous && fab_online !== 1'b1 && rst_fabric_n == 1'b1
        && fabric_cycle > fabric_release_cycle + 4) begin
      fail("fab_online fell without a fabric reset");
    end
    if (fab_online !== 1'b1) begin
      credits_outstanding = 0;
    end
    fab_online_previous = (fab_online === 1'b1);

    // Reset sequencing
    if (fabric_reset_remaining > 0) begin
      fabric_reset_remaining--;
      if (fabric_reset_remaining == 0) begin
        rst_fabric_n         = 1'b1;
        fabric_release_cycle = fabric_cycle;
        if (fabric_initial_release < 0) begin
          fabric_initial_release = fabric_cycle;
        end else begin
          fabric_reset_release[fabric_resets - 1] = fabric_cycle;
          fabric_reset_done = 1'b1;
        end
      end
    end else if (fabric_reset_request > 0) begin
      start_fabric_reset(fabric_reset_request);
      fabric_reset_request = 0;
    end

    // Credit return
    fab_credit = 1'b0;
    if (rst_fabric_n == 1'b1 && fab_online === 1'b1 && credit_mode != MODE_NEVER) begin
      credit_phase++;
      if ((credit_mode == 0 || credit_phase >= longint'(credit_mode)) && credits_outstanding < CREDIT_LIMIT) begin
        fab_credit = 1'b1;
        credits_outstanding++;
        credit_phase = 0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Status records
  // --------------------------------------------------------------------------
  task automatic receive_record(input logic [63:0] record);
    int          lane;
    int          head;
    int          slot;
    logic [63:0] expected;

    records_received++;
    last_activity = core_cycle;

    // Error records
    if (record[63:62] == 2'd2) begin
      if (record[61:58] < 1 || record[61:58] > 7 || record[51:16] != 36'd0 || record[15:0] == 16'd0) begin
        fail($sformatf("malformed error record %016h", record));
      end
      error_total[int'(record[61:58])] += longint'(record[15:0]);
      error_records++;
      return;
    end
    if (record[63:62] == 2'd3) begin
      fail($sformatf("status record of unknown type %016h", record));
    end

    // Segment records, in order per lane
    lane = int'(record[61:60]);
    head = record_head[status_receive_epoch * 4 + lane];
    if (head < 0) begin
      fail($sformatf("unexpected segment record in epoch %0d: %s", status_receive_epoch, describe_record(record)));
    end
    expected = status_lines[head];
    if (record[61:0] != expected[61:0] || (expected[62] && !record[62])) begin
      fail($sformatf("segment record mismatch, expected entry %0d: expected %s, seen %s",
                     head + 1, describe_record(expected), describe_record(record)));
    end
    record_head[status_receive_epoch * 4 + lane] = status_next[head];

    slot = segment_slot(status_receive_epoch, lane, int'(record[59:36]));
    if (record[62]) begin
      aborted_records++;
    end
    if (record[63:62] == 2'd0) begin
      if (segment_missing[slot] || segment_received[slot] != segment_expected[slot]) begin
        fail($sformatf("closed record before all %0d beats of its segment left (%0d seen): %s",
                       segment_expected[slot], segment_received[slot], describe_record(record)));
      end
    end else if (!expected[62]) begin
      segment_aborted[slot] = 1'b1;
      if (segment_complete(slot) && !abort_explained(status_receive_epoch, slot)) begin
        fail($sformatf("aborted record for a segment whose beats all left on one side of every fabric reset (last at fabric cycle %0d): %s",
                       segment_last[slot], describe_record(record)));
      end
    end
    for (int r = 0; r < armed_head; r++) begin
      if (armed_slot[r] == slot) begin
        $display("BENCH armed reset %0d: record type %0d for lane %0d segment %0d",
                 r + 1, record[63:62], lane, int'(record[59:36]));
      end
    end
  endtask

  // A segment whose beats all arrived may be aborted only by a fabric reset
  // asserted after its first beat and before its last. A beat seen in the
  // cycle in which the reset is asserted has left the port.
  function automatic bit abort_explained(input int epoch, input int slot);
    for (int r = 0; r < fabric_resets; r++) begin
      if (fabric_reset_epoch[r] == epoch
          && segment_first[slot] <= fabric_reset_assert[r]
          && segment_last[slot] > fabric_reset_assert[r]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit segment_complete(input int slot);
    return !segment_missing[slot] && segment_received[slot] == segment_expected[slot];
  endfunction

  task automatic check_aborted_segments();
    int slot;

    for (int epoch = 0; epoch < epoch_count; epoch++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int segment = 0; segment < MAX_SEGMENTS; segment++) begin
          slot = segment_slot(epoch, lane, segment);
          if (segment_aborted[slot] && segment_complete(slot) && !abort_explained(epoch, slot)) begin
            fail($sformatf("lane %0d segment %0d (epoch %0d) reported aborted, though all its beats left on one side of every fabric reset (last at fabric cycle %0d)",
                           lane, segment, epoch, segment_last[slot]));
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Core domain, sampled on the falling edge
  // --------------------------------------------------------------------------
  task automatic next_core_cycle();
    @(negedge clk_core);
    core_monitor();
  endtask

  task automatic core_monitor();
    bit ready_next;

    if (rst_core_n == 1'b0) begin
      core_reset_age++;
    end else begin
      core_reset_age = 0;
    end
    if (status_epoch_countdown > 0) begin
      status_epoch_countdown--;
      if (status_epoch_countdown == 0) begin
        status_receive_epoch++;
      end
    end

    if (rst_core_n == 1'b0) begin
      port_awake = 1'b0;
    end else if (ext_ready === 1'b1) begin
      port_awake = 1'b1;
    end

    // Armed fabric reset, once its delay has passed
    if (armed_countdown == 0) begin
      start_armed_reset();
    end else if (armed_countdown > 0) begin
      armed_countdown--;
    end

    // Outputs held during core reset
    if (core_reset_age >= reset_settle && ext_ready !== 1'b0) begin
      fail("ext_ready high during core reset");
    end
    if (core_reset_age >= reset_settle && sts_valid !== 1'b0) begin
      fail("sts_valid high during core reset");
    end

    // Unknowns once the first reset has acted
    if (core_initial_release >= 0 && core_cycle >= core_initial_release + 4) begin
      core_outputs_checked = 1'b1;
    end
    if (core_outputs_checked) begin
      if ($isunknown(ext_ready)) begin
        fail("unknown value on ext_ready");
      end
      if ($isunknown(sts_valid)) begin
        fail("unknown value on sts_valid");
      end
      if (sts_valid === 1'b1 && $isunknown(sts_data)) begin
        fail($sformatf("unknown value on sts_data (%016h)", sts_data));
      end
    end

    // A held record must stay until taken
    if (status_waiting && core_reset_age == 0) begin
      if (sts_valid !== 1'b1 || sts_data !== status_held) begin
        fail($sformatf("status record %016h withdrawn or changed before it was taken", status_held));
      end
    end

    // Consumer ready for the next rising edge
    ready_next = 1'b0;
    if (status_mode == 0) begin
      ready_next = 1'b1;
    end else if (status_mode != MODE_NEVER) begin
      status_phase++;
      if (status_phase >= longint'(status_mode)) begin
        ready_next   = 1'b1;
        status_phase = 0;
      end
    end
    sts_ready = ready_next;
    if (sts_valid === 1'b1 && ready_next && core_initial_release >= 0) begin
      receive_record(sts_data);
    end
    status_waiting = (sts_valid === 1'b1) && !ready_next && core_reset_age == 0;
    status_held    = sts_data;

    // Watchdog
    if (core_cycle - op_start > longint'(OP_CYCLE_LIMIT)) begin
      fail($sformatf("watchdog: op %0d (code %02h) still running after %0d cycles",
                     op_index + 1, stimulus[op_index][639:632], OP_CYCLE_LIMIT));
    end
    if (core_cycle > longint'(RUN_CYCLE_LIMIT)) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLE_LIMIT));
    end
  endtask

  // --------------------------------------------------------------------------
  // Ops
  // --------------------------------------------------------------------------
  task automatic drive_beat(input logic [639:0] line);
    bit accepted;

    ext_valid  = 1'b1;
    ext_last   = line[527];
    ext_bytes  = line[526:520];
    ext_kind   = line[519:518];
    ext_stream = line[517:512];
    ext_data   = line[511:0];

    if (line[519:518] == 2'd1) begin
      if (descriptor_count == DESCRIPTOR_DEPTH) begin
        fail("more descriptors than the testbench holds");
      end
      descriptor_cycle[descriptor_count]    = core_cycle;
      descriptor_checksum[descriptor_count] = line[31:0];
      descriptor_lba[descriptor_count]      = line[63:32];
      descriptor_stream[descriptor_count]   = line[517:512];
      descriptor_matched[descriptor_count]  = 1'b0;
      descriptor_timed[descriptor_count]    = port_awake;
      descriptor_count++;
    end

    // ext_ready is registered, so its value now decides the coming edge
    do begin
      accepted = (ext_ready === 1'b1);
      next_core_cycle();
    end while (!accepted);

    if (window_open && line[519:518] == 2'd0) begin
      window_bytes += (line[526:520] == 7'd0) ? 64 : longint'(line[526:520]);
    end
  endtask

  task automatic end_run();
    int     queue;
    int     lane;
    int     slot;
    int     latency;
    int     latency_max;
    int     latency_count;
    int     search_from;
    int     found;
    int     dropped;
    real    bytes_per_cycle;

    if (armed_head != armed_tail) begin
      fail($sformatf("%0d armed fabric resets never met a segment end", armed_tail - armed_head));
    end

    // Receiving epochs reached the last one
    if (fabric_receive_epoch != epoch_count - 1 || status_receive_epoch != epoch_count - 1) begin
      fail($sformatf("run ended in epoch %0d / %0d of %0d", fabric_receive_epoch, status_receive_epoch,
                     epoch_count));
    end

    // Every beat of the last epoch arrived, except those a fabric reset dropped
    for (int q = 0; q < LANE_QUEUES; q++) begin
      queue = (epoch_count - 1) * LANE_QUEUES + q;
      for (int i = queue_head[queue]; i >= 0; i = fabric_next[i]) begin
        if (!skip_pending[q]) begin
          fail($sformatf("expected beat entry %0d never arrived (lane %0d %s, %s, %0d credits held)",
                         i + 1, q / CLASSES, class_name(q % CLASSES), describe_tag(fabric_lines[i][575:512]),
                         credits_outstanding));
        end
        slot = segment_slot(epoch_count - 1, q / CLASSES, int'(fabric_lines[i][571:548]));
        segment_missing[slot] = 1'b1;
        fabric_reset_loss[fabric_resets - 1]++;
      end
    end
    if (fabric_resets > 0 && fabric_reset_loss[fabric_resets - 1] > FABRIC_RESET_LOSS_LIMIT) begin
      fail($sformatf("%0d beats lost at the last fabric reset, more than the FIFO held",
                     fabric_reset_loss[fabric_resets - 1]));
    end

    // Every segment record of the last epoch arrived
    for (lane = 0; lane < 4; lane++) begin
      queue = (epoch_count - 1) * 4 + lane;
      if (record_head[queue] >= 0) begin
        fail($sformatf("expected record entry %0d never arrived: %s", record_head[queue] + 1,
                       describe_record(status_lines[record_head[queue]])));
      end
    end
    check_aborted_segments();

    // Error totals
    for (int code = 1; code <= 7; code++) begin
      if (error_total[code] != longint'(error_lines[code - 1])) begin
        fail($sformatf("error code %0d: expected %0d in total, seen %0d", code, error_lines[code - 1],
                       error_total[code]));
      end
    end

    // Steering latency over descriptors whose lane stayed ready
    if (lane_descriptor_count > LANE_DESCRIPTOR_DEPTH) begin
      fail("more lane descriptor beats than the testbench holds");
    end
    latency_max   = 0;
    latency_count = 0;
    search_from   = 0;
    for (int i = 0; i < lane_descriptor_count; i++) begin
      found = -1;
      for (int j = search_from; j < descriptor_count; j++) begin
        if (!descriptor_matched[j]
            && descriptor_checksum[j] == lane_descriptor_checksum[i]
            && descriptor_lba[j] == lane_descriptor_lba[i]
            && descriptor_stream[j] == lane_descriptor_stream[i]
            && descriptor_cycle[j] <= lane_descriptor_cycle[i]) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("lane descriptor beat at cycle %0d (stream %0d checksum %08h) matches no port descriptor",
                       lane_descriptor_cycle[i], lane_descriptor_stream[i], lane_descriptor_checksum[i]));
      end
      descriptor_matched[found] = 1'b1;
      while (search_from < descriptor_count && descriptor_matched[search_from]) begin
        search_from++;
      end
      // A descriptor waiting for the port to leave reset is not timed
      if (descriptor_timed[found] && lane_descriptor_unready[i] < descriptor_cycle[found]) begin
        latency = int'(lane_descriptor_cycle[i] - descriptor_cycle[found]);
        if (latency > latency_max) begin
          latency_max = latency;
        end
        latency_count++;
      end
    end

    dropped = 0;
    for (int r = 0; r < fabric_resets; r++) begin
      dropped += fabric_reset_loss[r];
    end
    $display("BENCH summary: %0d beats, %0d segment records (%0d aborted), %0d error records, %0d beats dropped by fabric resets, %0d core cycles",
             beats_received, records_received - error_records, aborted_records, error_records, dropped, core_cycle);

    // Figures
    if (test_name == "workload" && !window_closed) begin
      fail("workload run has no throughput window");
    end
    if (window_closed) begin
      if (window_cycles <= 0 || window_bytes == 0) begin
        fail("throughput window is empty");
      end
      bytes_per_cycle = real'(window_bytes) / real'(window_cycles);
      $display("BENCH window: %0d user bytes in %0d cycles", window_bytes, window_cycles);
      $display("FIGURE user_bytes_per_cycle %0.2f", bytes_per_cycle);

      // Lane inputs are seen only through the probe, which the sign-off bench
      // may not attach; the latency run of the project's own script does
      if ($test$plusargs("lane_probe")) begin
        if (latency_count == 0) begin
          fail("no descriptor reached a ready lane, so no steering latency");
        end
        $display("BENCH latency over %0d descriptors", latency_count);
        $display("FIGURE steering_latency_cycles %0d", latency_max);
      end else begin
        $display("BENCH note: steering latency not measured, the lane probe is not attached");
      end
    end

    if (!run_failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic run_ops();
    logic [639:0] line;
    logic [31:0]  argument;

    for (op_index = 0; op_index < stimulus_count; op_index++) begin
      line     = stimulus[op_index];
      argument = line[631:600];
      op_start = core_cycle;
      case (line[639:632])
        OP_BEAT: begin
          drive_beat(line);
        end
        OP_IDLE: begin
          ext_valid = 1'b0;
          repeat (argument) next_core_cycle();
        end
        OP_CORE_RESET: begin
          ext_valid              = 1'b0;
          rst_core_n             = 1'b0;
          status_epoch_countdown = EPOCH_SWITCH_CYCLES;
          status_waiting         = 1'b0;
          repeat (argument) next_core_cycle();
          rst_core_n = 1'b1;
        end
        OP_FABRIC_RESET: begin
          ext_valid            = 1'b0;
          fabric_reset_done    = 1'b0;
          fabric_reset_request = (argument == 0) ? 1 : int'(argument);
          while (!fabric_reset_done) begin
            next_core_cycle();
          end
        end
        OP_CREDIT_MODE: begin
          credit_mode  = argument;
          credit_phase = 0;
        end
        OP_STATUS_MODE: begin
          status_mode  = argument;
          status_phase = 0;
        end
        OP_DRAIN: begin
          ext_valid     = 1'b0;
          last_activity = core_cycle;
          while (core_cycle - last_activity < longint'(argument)) begin
            next_core_cycle();
          end
        end
        OP_WINDOW_START: begin
          window_open  = 1'b1;
          window_start = core_cycle;
          window_bytes = 0;
        end
        OP_WINDOW_END: begin
          if (!window_open) begin
            fail("window end without a window start");
          end
          window_open   = 1'b0;
          window_closed = 1'b1;
          window_cycles = core_cycle - window_start;
        end
        OP_ARM_RESET: begin
          armed_delay[armed_tail]  = int'(line[7:0]);
          armed_cycles[armed_tail] = (argument == 0) ? 1 : int'(argument);
          armed_tail++;
        end
        OP_WAIT_BEATS: begin
          ext_valid = 1'b0;
          while (beats_received < longint'(argument)) begin
            next_core_cycle();
          end
        end
        OP_END: begin
          ext_valid = 1'b0;
          end_run();
          return;
        end
        default: begin
          fail($sformatf("unknown op %02h on stimulus entry %0d", line[639:632], op_index + 1));
        end
      endcase
    end
    fail("stimulus ends without an END op");
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    load_case();

    // Both resets are low from time zero; the fabric side releases its own
    repeat (INITIAL_RESET_CYCLES) next_core_cycle();
    rst_core_n           = 1'b1;
    core_initial_release = core_cycle;
    reset_settle         = RESET_SETTLE_EDGES;
    probes_armed         = 1'b1;

    run_ops();
  end

endmodule
