// Fetch engine

module gmtt_fetch (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic test_mode,
  input  logic [29:0] pt_root,
  input  logic [29:0] ctx_base,
  input  logic [29:0] desc_base,
  input  logic [7:0] fetch_valid,
  input  logic [7:0][1:0] fetch_kind,
  input  logic [7:0][35:0] fetch_operand,
  input  logic [7:0][4:0] fetch_id,
  output logic [7:0] fetch_credit,
  output logic fill_valid,
  output logic [2:0] fill_slice,
  output logic [1:0] fill_kind,
  output logic [4:0] fill_id,
  output logic [3:0] fill_status,
  output logic [255:0] fill_data,
  input  logic [7:0] fill_credit,
  output logic host_rd_req_valid,
  input  logic host_rd_req_ready,
  output logic [63:0] host_rd_req_addr,
  output logic [3:0] host_rd_req_tag,
  input  logic host_rd_rsp_valid,
  output logic host_rd_rsp_ready,
  input  logic [511:0] host_rd_rsp_data,
  input  logic [3:0] host_rd_rsp_tag,
  input  logic host_rd_rsp_error,
  output logic busy
);

  import gmtt_pkg::*;

  localparam int SLOTS = HOST_TAGS;

  // Root clock gate. The request queues and the fill credit counters run on the ungated clock,
  // so the gate opens from registers and no returned credit is lost while it is closed.
  logic clk_work;
  logic gate_enable;
  logic [SLICES-1:0] queue_valid;
  logic [SLOTS-1:0] slot_busy;
  logic divide_busy;

  assign busy = (|queue_valid) | (|slot_busy) | divide_busy | fill_valid;
  assign gate_enable = busy | !rst_n;

  gmtt_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .clk_gated(clk_work)
  );

  // Request queues, one per slice
  logic [SLICES-1:0] queue_pop;
  logic [SLICES-1:0][1:0] queue_kind;
  logic [SLICES-1:0][35:0] queue_operand;
  logic [SLICES-1:0][4:0] queue_id;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    gmtt_fetch_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .test_mode(test_mode),
      .push(fetch_valid[slice]),
      .push_kind(fetch_kind[slice]),
      .push_operand(fetch_operand[slice]),
      .push_id(fetch_id[slice]),
      .pop(queue_pop[slice]),
      .head_valid(queue_valid[slice]),
      .head_kind(queue_kind[slice]),
      .head_operand(queue_operand[slice]),
      .head_id(queue_id[slice]),
      .credit(fetch_credit[slice])
    );
  end

  // Pick a slice round-robin and take the lowest free slot
  logic [SLICES-1:0] pick_grant;
  logic pick;
  logic [SLOTS-1:0] free_below;
  logic [SLOTS-1:0] free_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_below[slot] = |(~slot_busy & ((SLOTS'(1) << slot) - SLOTS'(1)));
    end
  end

  assign free_slot = ~slot_busy & ~free_below;
  assign pick = (|queue_valid) & !(&slot_busy);
  assign queue_pop = pick_grant & {SLICES{pick}};

  gmtt_fetch_arbiter #(
    .WIDTH(SLICES)
  ) u_pick (
    .clk(clk_work),
    .rst_n(rst_n),
    .request(queue_valid),
    .advance(pick),
    .grant(pick_grant)
  );

  // intake register
  logic intake_valid;
  logic [SLOTS-1:0] intake_slot;
  logic [2:0] intake_slice;
  logic [1:0] intake_kind;
  logic [35:0] intake_operand;
  logic [4:0] intake_id;
  logic [2:0] pick_slice;
  logic [1:0] pick_kind;
  logic [35:0] pick_operand;
  logic [4:0] pick_id;

  always_comb begin
    pick_slice = '0;
    pick_kind = '0;
    pick_operand = '0;
    pick_id = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (pick_grant[slice]) begin
        pick_slice = pick_slice | 3'(slice);
        pick_kind = pick_kind | queue_kind[slice];
        pick_operand = pick_operand | queue_operand[slice];
        pick_id = pick_id | queue_id[slice];
      end
    end
  end

  always_ff @(posedge clk_work) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= pick;
    end
  end

  always_ff @(posedge clk_work) begin
    if (pick) begin
      intake_slot <= free_slot;
      intake_slice <= pick_slice;
      intake_kind <= pick_kind;
      intake_operand <= pick_operand;
      intake_id <= pick_id;
    end
  end

  // First read: the context or descriptor line, or the root table entry
  logic [29:0] first_base;
  logic [29:0] first_offset;
  logic [2:0] first_word;
  logic [36:0] first_line;

  always_comb begin
    case (intake_kind)
      FETCH_CONTEXT: begin
        first_base = ctx_base;
        first_offset = intake_operand[31:2];
        first_word = {1'b0, intake_operand[1:0]};
      end
      FETCH_DESCRIPTOR: begin
        first_base = desc_base;
        first_offset = {21'd0, intake_operand[8:0]};
        first_word = '0;
      end
      default: begin
        first_base = pt_root;
        first_offset = {24'd0, intake_operand[35:30]};
        first_word = intake_operand[29:27];
      end
    endcase
  end

  assign first_line = {1'b0, first_base, 6'd0} + {7'd0, first_offset};

  // Start register. The sum goes to a flop before it fans out to every slot, because the adder
  // and that fan-out do not fit in one cycle together.
  logic start_valid;
  logic [SLOTS-1:0] start_slot;
  logic [2:0] start_slice;
  logic [1:0] start_kind;
  logic [4:0] start_id;
  logic [36:0] start_line;
  logic [2:0] start_word;
  logic [26:0] start_operand;

  always_ff @(posedge clk_work) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= intake_valid;
    end
  end

  always_ff @(posedge clk_work) begin
    if (intake_valid) begin
      start_slot <= intake_slot;
      start_slice <= intake_slice;
      start_kind <= intake_kind;
      start_id <= intake_id;
      start_line <= first_line;
      start_word <= first_word;
      start_operand <= intake_operand[26:0];
    end
  end

  // response stages
  logic taking;
  logic capture_valid;
  logic [1:0] capture_kind;
  logic [2:0] capture_slice;
  logic [3:0] capture_tag;
  logic [255:0] capture_line;
  logic select_valid;
  logic [SLOTS-1:0] select_slot;
  logic [1:0] select_kind;
  logic [1:0] select_level;
  logic [2:0] select_slice;
  logic [4:0] select_id;
  logic select_error;
  logic [102:0] select_data;
  logic [8:0] select_next_index;

  // Walk slots, one per host read tag
  logic [SLOTS-1:0] slot_want;
  logic [SLOTS-1:0] slot_waiting;
  logic [SLOTS-1:0] slot_issue;
  logic [SLOTS-1:0] slot_advance;
  logic [SLOTS-1:0] slot_finish;
  logic [SLOTS-1:0][1:0] slot_kind;
  logic [SLOTS-1:0][2:0] slot_slice;
  logic [SLOTS-1:0][4:0] slot_id;
  logic [SLOTS-1:0][1:0] slot_level;
  logic [SLOTS-1:0][36:0] slot_line;
  logic [SLOTS-1:0][2:0] slot_word;
  logic [SLOTS-1:0][8:0] slot_next_index;
  logic [29:0] answer_table;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    gmtt_fetch_slot u_slot (
      .clk(clk_work),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .allocate(pick & free_slot[slot]),
      .start(start_valid & start_slot[slot]),
      .start_kind(start_kind),
      .start_slice(start_slice),
      .start_id(start_id),
      .start_line(start_line),
      .start_word(start_word),
      .start_operand(start_operand),
      .issue(slot_issue[slot]),
      .answer(select_valid & select_slot[slot]),
      .answer_table(answer_table),
      .advance(slot_advance[slot]),
      .finish(slot_finish[slot]),
      .busy(slot_busy[slot]),
      .want(slot_want[slot]),
      .waiting(slot_waiting[slot]),
      .kind(slot_kind[slot]),
      .slice(slot_slice[slot]),
      .id(slot_id[slot]),
      .level(slot_level[slot]),
      .line(slot_line[slot]),
      .word(slot_word[slot]),
      .next_index(slot_next_index[slot])
    );
  end

  // Issue host reads round-robin over the slots
  logic request_full;
  logic [SLOTS-1:0] issue_grant;
  logic issue;
  logic [3:0] issue_tag;
  logic [36:0] issue_line;

  assign issue = (|slot_want) & !request_full;
  assign slot_issue = issue_grant & {SLOTS{issue}};

  gmtt_fetch_arbiter #(
    .WIDTH(SLOTS)
  ) u_issue (
    .clk(clk_work),
    .rst_n(rst_n),
    .request(slot_want),
    .advance(issue),
    .grant(issue_grant)
  );

  always_comb begin
    issue_tag = '0;
    issue_line = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (issue_grant[slot]) begin
        issue_tag = issue_tag | 4'(slot);
        issue_line = issue_line | slot_line[slot];
      end
    end
  end

  logic [36:0] request_line;

  gmtt_fetch_request u_request (
    .clk(clk_work),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(issue),
    .push_tag(issue_tag),
    .push_line(issue_line),
    .full(request_full),
    .host_valid(host_rd_req_valid),
    .host_ready(host_rd_req_ready),
    .host_tag(host_rd_req_tag),
    .host_line(request_line)
  );

  assign host_rd_req_addr = {21'd0, request_line, 6'd0};

  // Responses: capture the port, then select the entry
  assign taking = host_rd_rsp_valid & host_rd_rsp_ready;

  gmtt_fetch_response u_response (
    .clk(clk_work),
    .rst_n(rst_n),
    .host_take(taking),
    .host_data(host_rd_rsp_data),
    .host_tag(host_rd_rsp_tag),
    .host_error(host_rd_rsp_error),
    .slot_kind(slot_kind),
    .slot_level(slot_level),
    .slot_slice(slot_slice),
    .slot_id(slot_id),
    .slot_word(slot_word),
    .slot_next_index(slot_next_index),
    .capture_valid(capture_valid),
    .capture_kind(capture_kind),
    .capture_slice(capture_slice),
    .capture_tag(capture_tag),
    .capture_line(capture_line),
    .select_valid(select_valid),
    .select_slot(select_slot),
    .select_kind(select_kind),
    .select_level(select_level),
    .select_slice(select_slice),
    .select_id(select_id),
    .select_error(select_error),
    .select_data(select_data),
    .select_next_index(select_next_index)
  );

  // Descriptors go from the capture register into the divider
  logic divide_start;
  logic divide_grant;
  logic divide_request;
  logic [2:0] divide_slice;
  logic [4:0] divide_id;
  logic [3:0] divide_status;
  descriptor_fill_t divide_payload;

  assign divide_start = select_valid & (select_kind == FETCH_DESCRIPTOR) & !select_error;

  gmtt_fetch_divide u_divide (
    .clk(clk_work),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .offer_line(capture_line),
    .start(divide_start),
    .start_slice(select_slice),
    .start_id(select_id),
    .grant(divide_grant),
    .busy(divide_busy),
    .request(divide_request),
    .out_slice(divide_slice),
    .out_id(divide_id),
    .out_status(divide_status),
    .out_payload(divide_payload)
  );

  // Check the selected entry and finish or step the walk
  logic [39:0] entry_address;
  logic entry_present;
  logic entry_page_size;
  logic entry_out_of_range;
  logic walk_leaf;
  logic walk_2m;
  logic [3:0] walk_status;
  logic [3:0] context_status;
  logic [3:0] response_status;
  logic response_fill;
  logic response_advance;
  translation_fill_t walk_fill;

  assign entry_present = select_data[0];
  assign entry_page_size = select_data[1];
  assign entry_address = select_data[41:2];
  assign entry_out_of_range = |entry_address[39:30];
  assign walk_2m = (select_level == 2'd2) & entry_page_size;
  assign walk_leaf = (select_level == 2'd3) | walk_2m;
  assign answer_table = entry_address[29:0];

  always_comb begin
    if (select_error) begin
      walk_status = ST_HOST_ERROR;
    end else if (!entry_present) begin
      walk_status = ST_NOT_PRESENT;
    end else if (entry_out_of_range) begin
      walk_status = ST_FRAME_RANGE;
    end else begin
      walk_status = ST_OK;
    end
  end

  always_comb begin
    if (select_error) begin
      context_status = ST_HOST_ERROR;
    end else if (!select_data[102]) begin
      context_status = ST_KEY_INVALID;
    end else begin
      context_status = ST_OK;
    end
  end

  assign response_status = (select_kind == FETCH_TRANSLATION) ? walk_status : context_status;
  assign response_advance = select_valid & (select_kind == FETCH_TRANSLATION) & (walk_status == ST_OK) & !walk_leaf;
  assign response_fill = select_valid & !response_advance & ((select_kind != FETCH_DESCRIPTOR) | select_error);
  assign slot_advance = select_slot & {SLOTS{response_advance}};
  assign slot_finish = select_slot & {SLOTS{select_valid & !response_advance}};

  // A 2 MiB leaf gives the 4 KiB frame inside it.
  assign walk_fill.page_2m = walk_2m;
  assign walk_fill.frame[29:9] = entry_address[29:9];
  assign walk_fill.frame[8:0] = walk_2m ? select_next_index : entry_address[8:0];

  // Fill register. The divider fills in a cycle without a response in the last stage, so the
  // register's selects come from flops; the response ready drops while the divider asks. Bits above
  // 101 are only read by descriptor fills and come straight from the divider's flops, which hold
  // until the next descriptor arrives.
  logic fill_load;
  logic [101:0] response_payload;
  logic [101:0] fill_low;

  assign divide_grant = divide_request & !select_valid;
  assign fill_load = select_valid | divide_grant;
  assign response_payload[101:31] = select_data[101:31];
  assign response_payload[30:0] = (select_kind == FETCH_TRANSLATION) ? walk_fill : select_data[30:0];

  always_ff @(posedge clk_work) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= response_fill | divide_grant;
    end
  end

  always_ff @(posedge clk_work) begin
    if (fill_load) begin
      if (divide_grant) begin
        fill_slice <= divide_slice;
        fill_kind <= FETCH_DESCRIPTOR;
        fill_id <= divide_id;
        fill_status <= divide_status;
        fill_low <= divide_payload[101:0];
      end else begin
        fill_slice <= select_slice;
        fill_kind <= select_kind;
        fill_id <= select_id;
        fill_status <= response_status;
        fill_low <= response_payload;
      end
    end
  end

  assign fill_data = {9'd0, divide_payload[246:102], fill_low};

  // Fill credits. A response in the last stage takes a credit of its slice unless its walk goes on;
  // a descriptor's credit waits for the divider's fill.
  logic [SLICES-1:0][1:0] credit;
  logic [SLICES-1:0] credit_take;
  logic [SLICES-1:0] select_here;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    assign select_here[slice] = select_valid & (select_slice == 3'(slice));
    assign credit_take[slice] = select_here[slice] & !response_advance;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[slice] <= '0;
      end else begin
        credit[slice] <= credit[slice] + 2'(fill_credit[slice]) - 2'(credit_take[slice]);
      end
    end

    // The checks rest in test mode, because the slices' chains then shift into the credit and fetch inputs.
    credit_available: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
        credit_take[slice] |-> credit[slice] != '0)
      else $error("fill without a credit");

    credit_bounded: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
        3'(credit[slice]) + 3'(fill_credit[slice]) - 3'(credit_take[slice]) <= 3'(FILL_CREDITS))
      else $error("more fill credits than the slice has");
  end

  // Response ready. A response taken now reaches the last stage two cycles later, and its slot is
  // not known before it is captured. So every slice with a read outstanding keeps a credit for it
  // beside the responses in the capture and last stages, and beside one that may be taken now.
  logic [SLICES-1:0] slice_waiting;
  logic [SLICES-1:0] capture_here;
  logic [SLICES-1:0] room_idle;
  logic [SLICES-1:0] room_take;
  logic [SLOTS-1:0] descriptor_waiting;
  logic [SLOTS-1:0] descriptor_below;
  logic descriptor_none;
  logic descriptor_single;
  logic divide_claimed;
  logic ready_idle;
  logic ready_take;
  logic ready_next;

  always_comb begin
    slice_waiting = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_waiting[slot]) begin
        slice_waiting[slot_slice[slot]] = 1'b1;
      end
    end
  end

  // count the credits each slice still has after the stages ahead
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_room
    assign capture_here[slice] = capture_valid & (capture_slice == 3'(slice));
    assign room_idle[slice] = !slice_waiting[slice] |
        ((credit[slice] == 2'd2) & !(select_here[slice] & capture_here[slice])) |
        ((credit[slice] == 2'd1) & !select_here[slice] & !capture_here[slice]);
    assign room_take[slice] = !slice_waiting[slice] |
        ((credit[slice] == 2'd2) & !select_here[slice] & !capture_here[slice]);
  end

  // Likewise the divider must be free for any descriptor that can arrive, and it takes one at a time.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      descriptor_waiting[slot] = slot_waiting[slot] & (slot_kind[slot] == FETCH_DESCRIPTOR);
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      descriptor_below[slot] = |(descriptor_waiting & ((SLOTS'(1) << slot) - SLOTS'(1)));
    end
  end

  assign descriptor_none = !(|descriptor_waiting);
  assign descriptor_single = !(|(descriptor_waiting & descriptor_below));
  assign divide_claimed = divide_busy | divide_start | (capture_valid & (capture_kind == FETCH_DESCRIPTOR));
  assign ready_idle = (&room_idle) & (descriptor_none | !divide_claimed) & !divide_request;
  assign ready_take = (&room_take) & (descriptor_none | (!divide_claimed & descriptor_single)) & !divide_request;

  // Count a response as taken in every cycle with ready high, so no host input reaches the ready
  // register. A response that did not come costs ready for one cycle at most.
  assign ready_next = host_rd_rsp_ready ? ready_take : ready_idle;

  always_ff @(posedge clk_work) begin
    if (!rst_n) begin
      host_rd_rsp_ready <= 1'b0;
    end else begin
      host_rd_rsp_ready <= ready_next;
    end
  end

  // The capture register loads in every cycle, so a response taken under ready always has room.
  response_outstanding: assert property (@(posedge clk_work) disable iff (!rst_n || test_mode)
      taking |-> slot_waiting[host_rd_rsp_tag] && !(capture_valid && capture_tag == host_rd_rsp_tag) &&
      !(select_valid && select_slot[host_rd_rsp_tag]))
    else $error("host read response for a tag with no read outstanding");

  descriptor_idle: assert property (@(posedge clk_work) disable iff (!rst_n || test_mode)
      capture_valid && capture_kind == FETCH_DESCRIPTOR |-> !divide_busy && !divide_start)
    else $error("descriptor captured while the divider was claimed");

  descriptor_held: assert property (@(posedge clk_work) disable iff (!rst_n || test_mode)
      fill_valid && fill_kind == FETCH_DESCRIPTOR |-> !divide_busy)
    else $error("descriptor fields changed under their fill");

  fill_one_source: assert property (@(posedge clk_work) disable iff (!rst_n || test_mode)
      !(response_fill && divide_grant))
    else $error("two fills in one cycle");

endmodule
