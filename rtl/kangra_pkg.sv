// ============================================================================
// kangra_pkg.sv : shared widths and descriptor encodings
// ============================================================================

package kangra_pkg;

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------
  localparam int BEAT_BITS       = 512;
  localparam int BEAT_BYTES      = 64;
  localparam int DESC_BITS       = 128;
  localparam int TAG_BITS        = 8;
  localparam int GENERATION_BITS = 4;
  localparam int GROUP_COUNT     = 8;
  localparam int POOL_COUNT      = 8;
  localparam int QUEUE_COUNT     = 64;
  localparam int SLOT_COUNT      = 256;
  localparam int PAGE_ID_BITS    = 28;
  localparam int MAX_FRAME_BYTES = 9216;
  localparam int MAX_FRAME_BEATS = 144;
  localparam int MAX_HEADER_BYTES = 128;

  // ---------------------------------------------------------------------------
  // Descriptor types
  // ---------------------------------------------------------------------------
  localparam logic [3:0] DESC_NOTIFICATION    = 4'd1;
  localparam logic [3:0] DESC_COMPLETION      = 4'd2;
  localparam logic [3:0] DESC_POISON          = 4'd3;
  localparam logic [3:0] DESC_CONFIG_RESPONSE = 4'd4;

  // ---------------------------------------------------------------------------
  // Descriptor fields, common
  // ---------------------------------------------------------------------------
  localparam int DESC_TYPE_LSB       = 0;
  localparam int DESC_GROUP_LSB      = 4;
  localparam int DESC_ERROR_BIT      = 7;
  localparam int DESC_TAG_LSB        = 8;
  localparam int DESC_GENERATION_LSB = 16;

  // Notification
  localparam int DESC_HEADER_LENGTH_LSB = 20;
  localparam int DESC_TWO_BEATS_BIT     = 28;
  localparam int DESC_QUEUE_LSB         = 29;
  localparam int DESC_POOL_LSB          = 35;

  // Completion
  localparam int DESC_PAYLOAD_LENGTH_LSB = 20;
  localparam int DESC_PAGE_COUNT_LSB     = 34;
  localparam int DESC_PAGE0_LSB          = 36;
  localparam int DESC_PAGE1_LSB          = 64;
  localparam int DESC_PAGE2_LSB          = 92;

  // Configuration response
  localparam int DESC_OPCODE_LSB = 20;
  localparam int DESC_INDEX_LSB  = 28;
  localparam int DESC_VALUE_LSB  = 36;
  localparam int DESC_ECHO_LSB   = 68;

  // ---------------------------------------------------------------------------
  // Configuration packet opcodes and counters
  // ---------------------------------------------------------------------------
  localparam logic [7:0] CONFIG_WRITE_QUEUE  = 8'd1;
  localparam logic [7:0] CONFIG_WRITE_OFFSET = 8'd2;
  localparam logic [7:0] CONFIG_READ_COUNTER = 8'd3;

  localparam int COUNTER_FRAMES       = 0;
  localparam int COUNTER_CRC_ERRORS   = 1;
  localparam int COUNTER_ACKS_DROPPED = 2;
  localparam int COUNTER_POSTS_DROPPED = 3;

  // ---------------------------------------------------------------------------
  // Host link words
  // ---------------------------------------------------------------------------
  localparam logic [1:0] HOST_WORD_POST = 2'b01;
  localparam logic [1:0] HOST_WORD_ACK  = 2'b10;

  // ---------------------------------------------------------------------------
  // Tracker to egress messages
  // ---------------------------------------------------------------------------
  localparam logic MESSAGE_COMPLETION = 1'b0;
  localparam logic MESSAGE_POISON     = 1'b1;

endpackage
