// Slice translation cache and edge-14 decision

module gmtt_slice_xlate
  import gmtt_pkg::*;
  import gmtt_slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic stall_back,
  input  maint_t maint,

  input  logic split_accept,
  input  slot_t stage10_slot,
  input  logic piece_valid,
  input  logic piece_first,
  input  logic piece_last,
  input  logic piece_partial,
  input  logic [47:0] piece_iova,
  input  logic [15:0] piece_length,
  input  logic [15:0] piece_bytes_before,
  input  logic [1:0] piece_index,

  input  logic pending_valid,
  input  logic [1:0] pending_kind,
  input  logic pending_page_2m,
  input  logic [35:0] pending_operand,
  input  logic tracker_free,
  output logic [7:0] miss_set,
  input  logic [3:0] way_reserved,

  output logic respond,
  output response_t response,
  output logic divert,
  output miss_t divert_miss,
  output logic divert_to_tracker,
  output logic reservation_release,
  output logic free_entry_valid,
  output logic [ENTRY_W-1:0] free_entry,
  output logic step_applied,
  output logic parity_error,
  output logic [3:0][63:0] raw_rdata,
  output logic busy
);

  // translation payload of a fill line, without parity
  function automatic logic [59:0] fill_payload(input logic [30:0] data, input logic [27:0] tag);
    translation_fill_t fill;
    fill = translation_fill_t'(data);
    return {fill.frame, fill.page_2m, 1'b1, tag};
  endfunction

  // edge 11: payload of the pass in the split
  slot_t payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload <= '0;
    end else if (split_accept) begin
      payload <= stage10_slot;
    end else if (!stall_back && piece_valid && piece_last) begin
      payload.valid <= 1'b0;
    end
  end

  // pending page compare, 2 MiB pages mask IOVA[20:12]
  logic pending_match;

  always_comb begin
    pending_match = 1'b0;
    if (pending_valid) begin
      if (pending_kind == INV_ALL) begin
        pending_match = 1'b1;
      end else if (pending_kind == INV_PAGE) begin
        if (pending_page_2m) begin
          pending_match = piece_iova[47:21] == pending_operand[35:9];
        end else begin
          pending_match = piece_iova[47:12] == pending_operand;
        end
      end
    end
  end

  // edge 12
  // verilator lint_off UNUSEDSIGNAL
  slot_t stage12;
  // verilator lint_on UNUSEDSIGNAL
  logic [47:0] stage12_iova;
  logic [15:0] stage12_length;
  logic stage12_first;
  logic stage12_last;
  logic stage12_partial;
  logic [15:0] stage12_bytes_before;
  logic [1:0] stage12_piece;
  logic stage12_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage12 <= '0;
    end else if (!stall_back) begin
      stage12 <= piece_valid ? payload : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_back) begin
      stage12_iova <= piece_iova;
      stage12_length <= piece_length;
      stage12_first <= piece_first;
      stage12_last <= piece_last;
      stage12_partial <= piece_partial;
      stage12_bytes_before <= piece_bytes_before;
      stage12_piece <= piece_index;
      stage12_pending <= pending_match;
    end
  end

  // way address and writes
  logic [35:0] write_operand;
  logic [1:0] write_victim;
  logic [59:0] write_payload;
  logic [3:0] write_parity;
  logic [7:0] address;
  logic [3:0] write_way;
  logic fill_install;

  assign write_operand = stage12.line_page;
  assign write_victim = stage12.line_victim;
  assign write_payload = fill_payload(stage12.line_translation, write_operand[35:8]);
  assign fill_install = stage12.fill_write && (stage12.line_kind == FETCH_TRANSLATION) && stage12_first;

  gmtt_parity4 #(.WIDTH(60)) u_write_parity (
    .data(write_payload),
    .parity(write_parity)
  );

  always_comb begin
    address = stage12_iova[19:12];
    write_way = 4'd0;
    if (stage12.valid) begin
      case (stage12.step)
        STEP_PAGE, STEP_SWEEP: begin
          address = stage12.index;
          write_way = 4'b1111;
        end
        STEP_NONE: begin
          if (fill_install) begin
            address = write_operand[7:0];
            write_way = 4'b0001 << write_victim;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign step_applied = !stall_back && stage12.valid && stage12.step_last
                      && ((stage12.step == STEP_PAGE) || (stage12.step == STEP_SWEEP));

  // slot fields that edge 14 still needs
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
    logic [29:0] line_frame;
  } decision_t;

  // SRAM ports, re-read for the held slot while the back stalls
  decision_t stage13;
  logic [7:0] stage13_address;
  logic [3:0][63:0] sram_rdata;

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic sram_ce;
    logic sram_we;
    logic [7:0] sram_addr;
    logic [63:0] sram_wdata;

    always_comb begin
      if (maint.active) begin
        sram_ce = maint.ce[2 + way];
        sram_we = maint.we[2 + way];
        sram_addr = maint.addr;
        sram_wdata = {64{maint.ones}};
      end else if (!stall_back) begin
        sram_ce = stage12.valid;
        sram_we = write_way[way];
        sram_addr = address;
        sram_wdata = (stage12.step == STEP_NONE) ? {write_parity, write_payload} : 64'd0;
      end else begin
        sram_ce = stage13.valid;
        sram_we = 1'b0;
        sram_addr = stage13_address;
        sram_wdata = 64'd0;
      end
    end

    gmtt_sram_256x64 u_sram (
      .clk(clk),
      .ce(sram_ce),
      .we(sram_we),
      .addr(sram_addr),
      .wdata(sram_wdata),
      .rdata(sram_rdata[way])
    );
  end

  assign raw_rdata = sram_rdata;

  // edge 13: resume point of this piece
  logic line_match;
  request_t resume;

  assign line_match = stage12.line && (stage12.line_kind == FETCH_TRANSLATION)
                    && (stage12_iova[47:12] == write_operand);

  always_comb begin
    resume = stage12.req;
    resume.offset = {8'd0, stage12.req.offset[39:0] + 40'(stage12_bytes_before)};
    resume.length = stage12.req.length - stage12_bytes_before;
    resume.budget = stage12.req.budget - 3'(stage12_piece);
  end

  logic [47:0] stage13_iova;
  logic [15:0] stage13_length;
  logic stage13_last;
  logic stage13_partial;
  logic stage13_pending;
  logic stage13_line;
  logic stage13_lookup;
  request_t stage13_resume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage13 <= '0;
    end else if (!stall_back) begin
      stage13 <= '{valid: stage12.valid, request: stage12.request, replay: stage12.replay, entry: stage12.entry,
                   req: stage12.req, status: stage12.status, miss: stage12.miss, miss_kind: stage12.miss_kind,
                   descriptor: stage12.descriptor, line_frame: stage12.line_translation[29:0]};
    end
  end

  // A piece that installs a fill addressed the fill's set, so only the carried line can answer it.
  always_ff @(posedge clk) begin
    if (!stall_back) begin
      stage13_address <= address;
      stage13_iova <= stage12_iova;
      stage13_length <= stage12_length;
      stage13_last <= stage12_last;
      stage13_partial <= stage12_partial;
      stage13_pending <= stage12_pending;
      stage13_line <= line_match;
      stage13_lookup <= !fill_install;
      stage13_resume <= resume;
    end
  end

  // edge 14: tag compare, parity and way select
  translation_entry_t [3:0] way_entry;
  logic [3:0][3:0] way_parity;
  logic [3:0] way_good;
  logic [3:0] way_hit;
  logic [3:0] way_free;
  logic [29:0] hit_frame;
  logic sram_hit;
  logic hit;
  logic [29:0] frame;

  for (genvar way = 0; way < 4; way++) begin : g_check
    assign way_entry[way] = translation_entry_t'(sram_rdata[way]);

    gmtt_parity4 #(.WIDTH(60)) u_parity (
      .data(sram_rdata[way][59:0]),
      .parity(way_parity[way])
    );

    assign way_good[way] = way_parity[way] == way_entry[way].parity;
    assign way_hit[way] = way_entry[way].valid && way_good[way] && (way_entry[way].tag == stage13_iova[47:20]);
    assign way_free[way] = !way_entry[way].valid;
  end

  always_comb begin
    hit_frame = way_entry[3].frame;
    for (int way = 2; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_frame = way_entry[way].frame;
      end
    end
  end

  assign sram_hit = stage13_lookup && (&way_good) && (|way_hit) && !stage13_pending;
  assign hit = stage13_line || sram_hit;
  assign frame = stage13_line ? stage13.line_frame : hit_frame;

  // victim: a way with a parity error, else an invalid way, else the rotating pointer,
  // passing over the ways that fetches in flight to this set will write
  logic [1:0] rotate;
  logic [1:0] victim;

  assign miss_set = stage13_iova[19:12];

  always_comb begin
    victim = rotate;
    if (way_reserved[rotate]) begin
      for (int way = 3; way >= 0; way--) begin
        if (!way_reserved[way]) begin
          victim = 2'(way);
        end
      end
    end
    for (int way = 3; way >= 0; way--) begin
      if (way_free[way] && !way_reserved[way]) begin
        victim = 2'(way);
      end
    end
    for (int way = 3; way >= 0; way--) begin
      if (!way_good[way]) begin
        victim = 2'(way);
      end
    end
  end

  // slot outcome
  logic dropping;
  logic moving;
  logic request_slot;
  logic faulted;
  logic early_miss;
  logic piece_miss;

  assign moving = !stall_back && stage13.valid;
  assign request_slot = moving && stage13.request && !dropping;
  assign faulted = request_slot && (stage13.status != ST_OK);
  assign early_miss = request_slot && !faulted && stage13.miss;
  assign piece_miss = request_slot && !faulted && !stage13.miss && !hit;

  assign respond = faulted || (request_slot && !stage13.miss && hit);
  assign divert = early_miss || piece_miss;
  assign divert_to_tracker = divert && (stage13.replay || tracker_free);

  always_comb begin
    response.engine = stage13.req.engine;
    response.tag = stage13.req.tag;
    response.epoch = stage13.req.epoch;
    if (faulted) begin
      response.addr = 42'd0;
      response.length = 16'd0;
      response.last = 1'b1;
      response.fault = 1'b1;
      response.status = stage13.status;
    end else begin
      response.addr = {frame, stage13_iova[11:0]};
      response.length = stage13_length;
      response.last = stage13_last;
      response.fault = 1'b0;
      response.status = stage13_partial ? ST_PARTIAL : ST_OK;
    end
  end

  always_comb begin
    divert_miss.replay = stage13.replay;
    divert_miss.entry = stage13.entry;
    divert_miss.victim = victim;
    if (stage13.miss) begin
      divert_miss.req = stage13.req;
      divert_miss.kind = stage13.miss_kind;
      divert_miss.operand = (stage13.miss_kind == FETCH_CONTEXT) ? {4'd0, stage13.req.key} : {27'd0, stage13.descriptor};
    end else begin
      divert_miss.req = stage13_resume;
      divert_miss.kind = FETCH_TRANSLATION;
      divert_miss.operand = stage13_iova[47:12];
    end
  end

  logic terminal;

  assign terminal = faulted || (respond && stage13_last);
  assign reservation_release = !stage13.replay && (terminal || divert_to_tracker);
  assign free_entry_valid = stage13.replay && terminal;
  assign free_entry = stage13.entry;
  assign parity_error = request_slot && !faulted && !stage13.miss && stage13_lookup && !stage13_line && !(&way_good);

  // A miss on a piece drops the later pieces of its pass, because the replay resumes at that piece.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      rotate <= 2'd0;
    end else begin
      if (moving && stage13.request) begin
        if (dropping) begin
          dropping <= !stage13_last;
        end else if (divert) begin
          dropping <= !stage13_last;
        end
      end
      if (piece_miss) begin
        rotate <= rotate + 2'd1;
      end
    end
  end

  assign busy = payload.valid || stage12.valid || stage13.valid || dropping;

endmodule
