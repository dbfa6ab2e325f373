// ============================================================================
// sgw_pkg.sv : field layouts shared by the top and the lanes
// ============================================================================

package sgw_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES            = 4;
  localparam int STREAMS          = 64;
  localparam int PORT_BYTES       = 64;
  localparam int WORD_BYTES       = 32;
  localparam int CHUNK_WORDS      = 128;
  localparam int DATA_CHUNKS      = 8;
  localparam int STRIPE_BYTES     = 32768;
  localparam int MAX_STRIPES      = 8;
  localparam int MAX_EXTENT_BYTES = 32768;
  localparam int SEGMENT_HEADERS  = 64;
  localparam int LANE_HEADERS     = 128;
  localparam int LANE_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS  = 12;
  localparam int SCAN_CHAINS      = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // --------------------------------------------------------------------------
  // Extent port beat kinds
  // --------------------------------------------------------------------------
  localparam logic [1:0] KIND_DATA       = 2'd0;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd1;
  localparam logic [1:0] KIND_CONFIG     = 2'd2;
  localparam logic [1:0] KIND_RESERVED   = 2'd3;

  // Lane beat kinds
  localparam logic [1:0] LANE_DATA       = 2'd0;
  localparam logic [1:0] LANE_DESCRIPTOR = 2'd1;
  localparam logic [1:0] LANE_CLOSE      = 2'd2;

  // --------------------------------------------------------------------------
  // Descriptor fields on ext_data
  // --------------------------------------------------------------------------
  localparam int DESC_CHECKSUM_LSB = 0;
  localparam int DESC_LBA_LSB      = 32;
  localparam int DESC_BYTES_LSB    = 64;
  localparam int DESC_BLOCKS_LSB   = 80;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  localparam logic [7:0]  CFG_TIMEOUT          = 8'h00;
  localparam logic [7:0]  CFG_SEGMENT_STRIPES  = 8'h01;
  localparam logic [7:0]  CFG_STREAM_SEQUENCE  = 8'h02;
  localparam logic [19:0] TIMEOUT_RESET        = 20'd4096;
  localparam logic [3:0]  SEGMENT_STRIPES_RESET = 4'd1;

  // --------------------------------------------------------------------------
  // Header and summary entry
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [17:0] offset;
    logic [13:0] sequence_number;
    logic        mismatch;
    logic        truncated;
    logic [5:0]  stream;
    logic [7:0]  original_blocks;
    logic [15:0] stored_bytes;
    logic [31:0] lba;
    logic [31:0] checksum;
  } header_t;

  // --------------------------------------------------------------------------
  // Lane word tag
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        reserved;
    logic        segment_last;
    logic [23:0] segment;
    logic [2:0]  stripe;
    logic [3:0]  chunk;
    logic [6:0]  word;
  } word_tag_t;

  localparam logic [3:0] CHUNK_P = 4'd8;
  localparam logic [3:0] CHUNK_Q = 4'd9;

  // --------------------------------------------------------------------------
  // Fabric beat tag
  // --------------------------------------------------------------------------
  localparam logic [1:0] BEAT_DATA    = 2'd0;
  localparam logic [1:0] BEAT_P       = 2'd1;
  localparam logic [1:0] BEAT_Q       = 2'd2;
  localparam logic [1:0] BEAT_SUMMARY = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  lane;
    logic [23:0] segment;
    logic [2:0]  stripe;
    logic [3:0]  chunk;
    logic [5:0]  beat;
    logic        segment_last;
    logic [7:0]  extents;
    logic [13:0] reserved;
  } beat_tag_t;

  // --------------------------------------------------------------------------
  // Status records
  // --------------------------------------------------------------------------
  localparam logic [1:0] RECORD_CLOSED  = 2'd0;
  localparam logic [1:0] RECORD_ABORTED = 2'd1;
  localparam logic [1:0] RECORD_ERROR   = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  lane;
    logic [23:0] segment;
    logic [7:0]  extents;
    logic [3:0]  stripes;
    logic [23:0] user_bytes;
  } segment_record_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  code;
    logic [5:0]  stream;
    logic [35:0] reserved;
    logic [15:0] count;
  } error_record_t;

  // Protocol error codes
  localparam logic [3:0] ERROR_TOO_MANY_OPEN = 4'd1;
  localparam logic [3:0] ERROR_TRUNCATED     = 4'd2;
  localparam logic [3:0] ERROR_ZERO_LENGTH   = 4'd3;
  localparam logic [3:0] ERROR_NO_EXTENT     = 4'd4;
  localparam logic [3:0] ERROR_MISMATCH      = 4'd5;
  localparam logic [3:0] ERROR_OVERSIZE      = 4'd6;
  localparam logic [3:0] ERROR_BAD_KIND      = 4'd7;
  localparam int         ERROR_CODES         = 7;

endpackage
