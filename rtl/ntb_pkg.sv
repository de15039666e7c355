package ntb_pkg;

  // sizing
  localparam int FLUSH_TAGS = 96;
  localparam int TAG_INDEX_BITS = 7;
  localparam int EPOCH_BITS = 3;
  localparam int TAG_BITS = EPOCH_BITS + TAG_INDEX_BITS;

  // replay store
  localparam int STORE_ENTRIES = 512;
  localparam int STORE_INDEX_BITS = 9;
  localparam int STORE_POS_BITS = STORE_INDEX_BITS + 1;
  localparam int FLUSH_INTERVAL = 128;

  // outbound and completion crossings
  localparam int DATA_FIFO_DEPTH = 64;
  localparam int HEADER_FIFO_DEPTH = 16;
  localparam int CPL_FIFO_DEPTH = 8;

  // descriptors and windows
  localparam int DESC_ID_BITS = 8;
  localparam int WINDOWS = 128;
  localparam int ADDR_BITS = 48;

  // completion time-out, in units of 16 core cycles
  localparam logic [15:0] CPL_TIMEOUT_RESET = 16'd256;

  // scan chains
  localparam int SCAN_CHAINS = 8;

  // entry kinds between splitter and store
  typedef enum logic [1:0] {
    ENTRY_PAYLOAD = 2'd0,
    ENTRY_HEADER = 2'd1,
    ENTRY_DESC_END = 2'd2
  } entry_kind_t;

endpackage
