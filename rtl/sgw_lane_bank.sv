// ============================================================================
// sgw_lane_bank.sv : P and Q parity banks with drain
// ============================================================================

module sgw_lane_bank
  import sgw_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         word_request,
  input  logic [255:0] word_data,
  input  word_tag_t    word_tag,
  input  logic         word_access,
  input  logic         word_buffer,
  output logic         word_grant,

  input  logic         release_valid,
  input  logic         release_buffer,
  input  logic [2:0]   release_stripe,
  input  logic         release_last,
  input  logic [23:0]  release_segment,

  input  logic         slot_available,
  output logic         slot_reserve,

  output logic         queue_write,
  output logic [255:0] queue_data,
  output word_tag_t    queue_tag
);

  // Checks start once a reset has been seen, since registers power up at random
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Drain sequencer
  // --------------------------------------------------------------------------
  logic        drain_active;
  logic        drain_is_q;
  logic        drain_buffer;
  logic        drain_last;
  logic [6:0]  drain_index;
  logic [2:0]  drain_stripe;
  logic [23:0] drain_segment;
  logic        drain_grant;
  word_tag_t   drain_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
    end else if (release_valid) begin
      drain_active <= 1'b1;
    end else if (drain_grant && drain_is_q && drain_index == 7'd127) begin
      drain_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      drain_is_q <= 1'b0;
      drain_index <= 7'd0;
      drain_buffer <= release_buffer;
      drain_stripe <= release_stripe;
      drain_segment <= release_segment;
      drain_last <= release_last;
    end else if (drain_grant) begin
      drain_index <= drain_index + 7'd1;
      if (drain_index == 7'd127) begin
        drain_is_q <= 1'b1;
      end
    end
  end

  assign drain_tag.reserved = 1'b0;
  assign drain_tag.segment_last = drain_last && drain_is_q && drain_index == 7'd127;
  assign drain_tag.segment = drain_segment;
  assign drain_tag.stripe = drain_stripe;
  assign drain_tag.chunk = drain_is_q ? CHUNK_Q : CHUNK_P;
  assign drain_tag.word = drain_index;

  // --------------------------------------------------------------------------
  // Issue, one word per cycle in aligned pairs
  // --------------------------------------------------------------------------
  // Data and drain take turns pair by pair, so a drain always ends within
  // the next stripe and a buffer never waits for its own drain.
  logic data_pair_open;
  logic data_pair_kept;
  logic drain_pair_open;
  logic prefer_drain;
  logic keep_even;
  logic write_kept;
  logic issue_valid;

  // An odd data word that does not follow its even word directly may need
  // input that waits on this lane's own summary, and so on this drain. Its
  // even word is then kept back from the queue, in update_word, and the
  // drain goes on meanwhile. The odd word is issued after an idle issue
  // cycle, which takes the kept even word to the queue just ahead of it.
  assign drain_pair_open = drain_active && drain_index[0];
  assign drain_grant = slot_available && drain_active
                    && (drain_pair_open || !word_request || (!data_pair_open && prefer_drain));
  assign word_grant = slot_available && word_request && !drain_pair_open
                   && (data_pair_open ? (!data_pair_kept || !issue_valid)
                                      : (!drain_active || !prefer_drain));
  assign slot_reserve = word_grant || drain_grant;

  assign keep_even = data_pair_open && !data_pair_kept && !word_grant;
  assign write_kept = data_pair_kept && word_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_pair_open <= 1'b0;
      data_pair_kept <= 1'b0;
      prefer_drain <= 1'b0;
    end else begin
      if (word_grant) begin
        data_pair_open <= !word_tag.word[0];
      end
      data_pair_kept <= data_pair_open && !word_grant;
      if (word_grant && !data_pair_open) begin
        prefer_drain <= 1'b1;
      end else if (drain_grant && !drain_pair_open) begin
        prefer_drain <= 1'b0;
      end
    end
  end

  // A stripe closed inside chunk 0 leaves stale parity above its last
  // written word, so the drain sends zeros from this count on
  logic [7:0] chunk_zero_words [2];

  always_ff @(posedge clk) begin
    if (word_grant && word_tag.chunk == 4'd0) begin
      if (word_tag.word == 7'd0) begin
        chunk_zero_words[word_buffer] <= {7'd0, word_access};
      end else if (word_access) begin
        chunk_zero_words[word_buffer] <= {1'b0, word_tag.word} + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue stage: bank read, product
  // --------------------------------------------------------------------------
  logic         issue_drain;
  logic         issue_access;
  logic         issue_init;
  logic         issue_buffer;
  logic         issue_is_q;
  logic         issue_zero;
  word_tag_t    issue_tag;
  logic [255:0] issue_word;
  logic [7:0]   coefficient;
  logic [255:0] product;
  logic         issue_word_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= slot_reserve;
    end
  end

  always_ff @(posedge clk) begin
    issue_drain <= drain_grant;
    issue_access <= word_grant && word_access;
    issue_init <= word_tag.chunk == 4'd0;
    issue_buffer <= drain_grant ? drain_buffer : word_buffer;
    issue_is_q <= drain_is_q;
    issue_zero <= {1'b0, drain_index} >= chunk_zero_words[drain_buffer];
    issue_tag <= drain_grant ? drain_tag : word_tag;
    coefficient <= 8'd1 << word_tag.chunk[2:0];
  end

  sgw_clock_gate u_issue_word_gate (
    .clk         (clk),
    .enable      (word_grant),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clock (issue_word_clock)
  );

  always_ff @(posedge issue_word_clock) begin
    issue_word <= word_data;
  end

  sgw_gf_mul u_gf_mul (
    .word        (issue_word),
    .coefficient (coefficient),
    .product     (product)
  );

  // --------------------------------------------------------------------------
  // Update stage: bank write, drain capture
  // --------------------------------------------------------------------------
  logic         update_valid;
  logic         update_write;
  logic         update_access;
  logic         update_buffer;
  word_tag_t    update_tag;
  logic [255:0] update_word;
  logic [255:0] update_product;
  logic         update_word_clock;
  logic         update_product_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_write <= 1'b0;
    end else begin
      update_valid <= issue_valid;
      update_write <= (issue_valid && !keep_even) || write_kept;
    end
  end

  // The kept even word goes out in the idle cycle ahead of its odd word,
  // under the odd word's tag with the low word bit cleared
  word_tag_t kept_tag;

  always_comb begin
    kept_tag = word_tag;
    kept_tag.word[0] = 1'b0;
  end

  always_ff @(posedge clk) begin
    update_access <= issue_access;
    update_buffer <= issue_buffer;
    update_tag <= write_kept ? kept_tag : issue_tag;
  end

  sgw_clock_gate u_update_word_gate (
    .clk         (clk),
    .enable      (issue_valid && !issue_drain),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clock (update_word_clock)
  );

  always_ff @(posedge update_word_clock) begin
    update_word <= issue_word;
  end

  sgw_clock_gate u_update_product_gate (
    .clk         (clk),
    .enable      (issue_access),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clock (update_product_clock)
  );

  always_ff @(posedge update_product_clock) begin
    update_product <= product;
  end

  // --------------------------------------------------------------------------
  // Macros: buffer A then B, each P even, P odd, Q even, Q odd
  // --------------------------------------------------------------------------
  logic [255:0] read_data [8];

  for (genvar m = 0; m < 8; m++) begin : bank
    localparam logic BUFFER = 1'(m / 4);
    localparam logic IS_Q   = 1'((m / 2) % 2);
    localparam logic ODD    = 1'(m % 2);

    logic         macro_read;
    logic         macro_write;
    logic [5:0]   macro_address;
    logic [255:0] macro_write_data;
    logic [255:0] kept_data;
    logic [3:0]   initialize;

    assign macro_read = issue_valid && issue_buffer == BUFFER && issue_tag.word[0] == ODD
                    && (issue_drain ? issue_is_q == IS_Q : issue_access && !issue_init);
    assign macro_write = update_valid && update_access && update_buffer == BUFFER && update_tag.word[0] == ODD;
    assign macro_address = macro_write ? update_tag.word[6:1] : issue_tag.word[6:1];

    // Only the initialize gate and the XOR sit between the read port and the
    // write port, because this loop has one cycle after the macro access time.
    // The gate takes its control from copies of update_init beside the pins,
    // one for each 64-bit quarter, since one register driving all eight
    // macros' gates was the lane's worst path after placement (-64.9 ps).
    for (genvar q = 0; q < 4; q++) begin : quarter
      sgw_select_copy u_initialize (
        .clk (clk),
        .d   (issue_init),
        .q   (initialize[q])
      );
      assign kept_data[64*q +: 64] = read_data[m][64*q +: 64] & {64{!initialize[q]}};
    end

    if (IS_Q) begin : q_operand
      assign macro_write_data = kept_data ^ update_product;
    end else begin : p_operand
      assign macro_write_data = kept_data ^ update_word;
    end

    sgw_ram_64x256 u_ram (
      .clk          (clk),
      .enable       (macro_read || macro_write),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (macro_write_data),
      .read_data    (read_data[m])
    );

    // Each write lands before the next read of its macro, so the loop has no
    // forwarding mux. A read in the cycle of a write to the same macro, at
    // any address, would be lost.
    always @(posedge clk) begin
      if (checks_armed && !reset) begin
        assert (!(macro_read && macro_write));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue write
  // --------------------------------------------------------------------------
  // The even or odd word is chosen in each pair's gap, and the pairs join one
  // bus in their floorplan order from west to east (macros 0 and 1, 4 and 5,
  // 2 and 3, 6 and 7). Outside a drain the bus carries the updated data word
  // from the west end, so that only one word bus runs the length of the lane.
  // Kept, so that synthesis does not fold the pair select into the chain and
  // carry every macro's word to the chain's far stages
  (* keep *) logic [255:0] pair_word [4];
  (* keep *) logic [255:0] drain_chain [4];

  // The selects are registered in copies, one for each 64-bit quarter of each
  // pair word and chain stage, loaded from the issue stage in the same cycle
  // as update_tag. One select register driving all 1,024 pair multiplexers
  // took 400 ps through its buffer tree and set the lane's worst setup path
  // (Lane congestion and routing, section 2). Chain stage s takes the pair
  // in bits 2s+1:2s of CHAIN_PAIR, the pair index being {buffer, is_q}.
  localparam logic [7:0] CHAIN_PAIR = {2'd3, 2'd1, 2'd2, 2'd0};

  logic [3:0] word_odd   [4];
  logic [3:0] chain_take [4];
  logic [3:0] drain_zero;

  for (genvar q = 0; q < 4; q++) begin : quarter
    for (genvar p = 0; p < 4; p++) begin : pair_copy
      sgw_select_copy u_odd (
        .clk (clk),
        .d   (issue_tag.word[0]),
        .q   (word_odd[p][q])
      );
    end
    sgw_select_copy u_take_first (
      .clk (clk),
      .d   (issue_drain),
      .q   (chain_take[0][q])
    );
    for (genvar s = 1; s < 4; s++) begin : chain_copy
      sgw_select_copy u_take (
        .clk (clk),
        .d   (issue_drain && {issue_buffer, issue_is_q} == CHAIN_PAIR[2*s +: 2]),
        .q   (chain_take[s][q])
      );
    end
    sgw_select_copy u_zero (
      .clk (clk),
      .d   (issue_drain && issue_zero),
      .q   (drain_zero[q])
    );
  end

  for (genvar p = 0; p < 4; p++) begin : pair
    for (genvar q = 0; q < 4; q++) begin : quarter
      assign pair_word[p][64*q +: 64] = word_odd[p][q] ? read_data[2*p+1][64*q +: 64]
                                                       : read_data[2*p][64*q +: 64];
    end
  end

  for (genvar q = 0; q < 4; q++) begin : chain_first
    assign drain_chain[0][64*q +: 64] = chain_take[0][q] ? pair_word[CHAIN_PAIR[1:0]][64*q +: 64]
                                                         : update_word[64*q +: 64];
  end

  for (genvar s = 1; s < 4; s++) begin : chain
    for (genvar q = 0; q < 4; q++) begin : quarter
      assign drain_chain[s][64*q +: 64] = chain_take[s][q] ? pair_word[CHAIN_PAIR[2*s +: 2]][64*q +: 64]
                                                           : drain_chain[s-1][64*q +: 64];
    end
  end

  for (genvar q = 0; q < 4; q++) begin : out_quarter
    assign queue_data[64*q +: 64] = drain_zero[q] ? 64'd0 : drain_chain[3][64*q +: 64];
  end
  assign queue_write = update_write;
  assign queue_tag = update_tag;

  // --------------------------------------------------------------------------
  // Buffer turnover checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(release_valid && drain_active));
      assert (!(word_grant && drain_active && word_buffer == drain_buffer));
    end
  end

endmodule
