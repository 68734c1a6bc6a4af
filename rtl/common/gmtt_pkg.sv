// Gainsboro-MTT shared definitions

package gmtt_pkg;

  // sizes
  localparam int ENGINES = 4;
  localparam int SLICES = 8;
  localparam int MISS_DEPTH = 8;
  localparam int EGRESS_DEPTH = 8;
  localparam int REQ_CREDITS = 8;
  localparam int RSP_CREDITS = 4;
  localparam int FETCH_CREDITS = 2;
  localparam int FILL_CREDITS = 2;
  localparam int HOST_TAGS = 16;
  localparam int MAX_PIECES = 4;

  // address widths
  localparam int KEY_W = 32;
  localparam int OFFSET_W = 48;
  localparam int LENGTH_W = 16;
  localparam int IOVA_W = 48;
  localparam int PA_W = 42;
  localparam int REGION_W = 40;
  localparam int RECIP_W = 40;
  localparam int PATTERN_W = 17;
  localparam int ENTRY_LEN_W = 15;
  localparam int TARGET_W = 32;
  localparam int DESC_NUM_W = 9;

  // operations, rights bit = op
  typedef enum logic [1:0] {
    OP_LOCAL_READ = 2'd0,
    OP_LOCAL_WRITE = 2'd1,
    OP_REMOTE_READ = 2'd2,
    OP_REMOTE_WRITE = 2'd3
  } op_e;

  // response and fill status
  typedef enum logic [3:0] {
    ST_OK = 4'd0,
    ST_PARTIAL = 4'd1,
    ST_KEY_INVALID = 4'd2,
    ST_RIGHTS = 4'd3,
    ST_BOUNDS = 4'd4,
    ST_DESC_INVALID = 4'd5,
    ST_NOT_PRESENT = 4'd6,
    ST_FRAME_RANGE = 4'd7,
    ST_HOST_ERROR = 4'd8
  } status_e;

  // command opcodes, cmd_data[63:60]
  typedef enum logic [3:0] {
    CMD_INV_KEY = 4'd1,
    CMD_INV_DESC = 4'd2,
    CMD_INV_PAGE = 4'd3,
    CMD_INV_ALL = 4'd4,
    CMD_FENCE = 4'd5
  } cmd_op_e;

  localparam logic [3:0] CPL_DONE = 4'd0;
  localparam logic [3:0] CPL_ILLEGAL = 4'd1;

  // fetch and fill kinds
  typedef enum logic [1:0] {
    FETCH_CONTEXT = 2'd0,
    FETCH_DESCRIPTOR = 2'd1,
    FETCH_TRANSLATION = 2'd2
  } fetch_kind_e;

  // invalidation kinds on the broadcast
  typedef enum logic [1:0] {
    INV_KEY = 2'd0,
    INV_DESCRIPTOR = 2'd1,
    INV_PAGE = 2'd2,
    INV_ALL = 2'd3
  } inv_kind_e;

  // context cache entry, 128 bits
  typedef struct packed {
    logic [3:0] parity;
    logic [8:0] descriptor;
    logic [39:0] region_length;
    logic [47:0] base;
    logic strided;
    logic [3:0] rights;
    logic valid;
    logic [20:0] tag;
  } context_entry_t;

  // descriptor cache entry, 256 bits with one spare
  // Parity sits at bits 255:252, so parity bit g has a position that is g modulo 4, like the data bits it covers.
  typedef struct packed {
    logic [3:0] parity;
    logic spare;
    logic [3:0][31:0] target;
    logic [3:0][14:0] length;
    logic [16:0] pattern_size;
    logic [39:0] reciprocal;
    logic [1:0] count_minus_one;
    logic valid;
    logic [2:0] tag;
  } descriptor_entry_t;

  // translation cache entry, 64 bits
  typedef struct packed {
    logic [3:0] parity;
    logic [29:0] frame;
    logic page_2m;
    logic valid;
    logic [27:0] tag;
  } translation_entry_t;

  // fill payloads on the fill bus
  typedef struct packed {
    logic [8:0] descriptor;
    logic strided;
    logic [3:0] rights;
    logic [39:0] region_length;
    logic [47:0] base;
  } context_fill_t;

  typedef struct packed {
    logic [3:0][31:0] target;
    logic [3:0][14:0] length;
    logic [39:0] reciprocal;
    logic [1:0] count_minus_one;
    logic [16:0] pattern_size;
  } descriptor_fill_t;

  typedef struct packed {
    logic page_2m;
    logic [29:0] frame;
  } translation_fill_t;

endpackage
