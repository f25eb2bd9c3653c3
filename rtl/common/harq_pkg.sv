// ============================================================================
// harq_pkg.sv : Tyree-HARQ shared sizes, codes and formats
// ============================================================================
package harq_pkg;

  // lanes and words
  localparam int LANES          = 8;
  localparam int LLR_WIDTH      = 8;
  localparam int WORD_LLRS      = 8;
  localparam int INGRESS_WIDTH  = 80;
  localparam int DECODER_WIDTH  = 72;

  // pages, lines and frames
  localparam int WORDS_PER_PAGE = 256;
  localparam int WORDS_PER_LINE = 8;
  localparam int LINES_PER_PAGE = 32;
  localparam int LINE_WIDTH     = 128;
  localparam int FRAMES         = 128;
  localparam int FRAME_BITS     = 7;
  localparam int LINE_ADDR_BITS = 12;
  localparam int WORD_COUNT_BITS = 9;
  localparam int PAIRS          = 8;
  localparam int RESERVED_FRAMES = 16;

  // descriptors
  localparam int DESCRIPTORS    = 512;
  localparam int DESC_INDEX_BITS = 9;
  localparam int DESC_WIDTH     = 64;

  // codebooks
  localparam int CODEWORDS      = 16;
  localparam int CODEWORD_WIDTH = 16;

  // AXI and AHB
  localparam int AXI_ADDR_WIDTH = 40;
  localparam int AXI_DATA_WIDTH = 128;
  localparam int AXI_ID_WIDTH   = 4;
  localparam int PAGE_BYTES     = 512;

  // scan chains per level
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS  = 10;
  localparam int ALL_SCAN_CHAINS  = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // page states
  typedef enum logic [2:0] {
    PAGE_FREE        = 3'd0,
    PAGE_OPEN        = 3'd1,
    PAGE_ONCHIP      = 3'd2,
    PAGE_SPILLING    = 3'd3,
    PAGE_INDDR       = 3'd4,
    PAGE_PREFETCHING = 3'd5
  } page_state_t;

  // page requests on pg_
  typedef enum logic [1:0] {
    PG_LOOKUP = 2'd0,
    PG_OPEN   = 2'd1,
    PG_CLOSE  = 2'd2,
    PG_LOST   = 2'd3
  } pg_op_t;

  // page responses on pg_
  typedef enum logic [1:0] {
    PG_MISS = 2'd0,
    PG_HIT  = 2'd1,
    PG_NEW  = 2'd2,
    PG_DONE = 2'd3
  } pg_status_t;

  // grant kinds
  localparam logic [1:0] GRANT_PREFETCH = 2'd0;
  localparam logic [1:0] GRANT_RELEASE  = 2'd1;

  // mover completion codes
  localparam logic [1:0] DONE_OK    = 2'd0;
  localparam logic [1:0] DONE_ERROR = 2'd1;
  localparam logic [1:0] DONE_ABORT = 2'd2;

endpackage
