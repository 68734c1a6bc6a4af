// Slice internal types

package gmtt_slice_pkg;

  localparam int INPUT_DEPTH = 8;
  localparam int RETURN_DEPTH = 16;
  localparam int ENTRY_W = $clog2(gmtt_pkg::MISS_DEPTH);
  localparam int KEPT_SLOTS = 2;

  // request state kept by the input queue, the return queue and the tracker
  typedef struct packed {
    logic [31:0] key;
    logic [47:0] offset;
    logic [15:0] length;
    logic [1:0] op;
    logic [7:0] tag;
    logic [1:0] engine;
    logic [2:0] budget;
    logic epoch;
  } request_t;

  // request as it arrives, before it has a piece budget
  typedef struct packed {
    logic [31:0] key;
    logic [47:0] offset;
    logic [15:0] length;
    logic [1:0] op;
    logic [7:0] tag;
    logic [1:0] engine;
    logic epoch;
  } arrival_t;

  // invalidation steps
  typedef enum logic [2:0] {
    STEP_NONE = 3'd0,
    STEP_KEY_PROBE = 3'd1,
    STEP_KEY_WRITE = 3'd2,
    STEP_DESCRIPTOR = 3'd3,
    STEP_PAGE = 3'd4,
    STEP_SWEEP = 3'd5
  } step_e;

  // one pipeline slot
  typedef struct packed {
    logic valid;
    logic request;
    logic replay;
    logic [ENTRY_W-1:0] entry;
    request_t req;
    logic [3:0] status;
    logic miss;
    logic [1:0] miss_kind;
    logic [8:0] descriptor;
    logic line;
    logic line_buffer;
    logic [1:0] line_kind;
    logic [35:0] line_page;
    logic [1:0] line_victim;
    logic [30:0] line_translation;
    logic fill_write;
    step_e step;
    logic step_last;
    logic [7:0] index;
  } slot_t;

  // miss leaving edge 14 for the tracker or the return queue
  typedef struct packed {
    request_t req;
    logic replay;
    logic [ENTRY_W-1:0] entry;
    logic [1:0] kind;
    logic [35:0] operand;
    logic [1:0] victim;
  } miss_t;

  // response toward the egress queue
  typedef struct packed {
    logic [1:0] engine;
    logic [41:0] addr;
    logic [15:0] length;
    logic last;
    logic fault;
    logic [3:0] status;
    logic [7:0] tag;
    logic epoch;
  } response_t;

  // descriptor fields that the split needs
  typedef struct packed {
    logic [3:0][31:0] target;
    logic [3:0][14:0] length;
    logic [1:0] count_minus_one;
  } pattern_t;

  // filled line held in the fill buffer
  typedef struct packed {
    logic [1:0] kind;
    logic [35:0] operand;
    logic [1:0] victim;
    logic [255:0] data;
  } line_t;

  // maintenance access to the SRAMs (clear and MBIST)
  typedef struct packed {
    logic active;
    logic [5:0] ce;
    logic [5:0] we;
    logic [7:0] addr;
    logic ones;
  } maint_t;

endpackage
