// Fetch engine

module gmtt_fetch (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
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

  // response stages
  logic taking;
  logic [1:0] take_kind;
  logic [2:0] take_slice;
  logic [4:0] take_id;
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
      .allocate(pick & free_slot[slot]),
      .start(intake_valid & intake_slot[slot]),
      .start_kind(intake_kind),
      .start_slice(intake_slice),
      .start_id(intake_id),
      .start_line(first_line),
      .start_word(first_word),
      .start_operand(intake_operand[26:0]),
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

  // Responses: select the entry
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
    .take_kind(take_kind),
    .take_slice(take_slice),
    .take_id(take_id),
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

  // Descriptors go from the port into the divider
  logic divide_load;
  logic divide_grant;
  logic divide_request;
  logic [2:0] divide_slice;
  logic [4:0] divide_id;
  logic [3:0] divide_status;
  descriptor_fill_t divide_payload;

  assign divide_load = taking & (take_kind == FETCH_DESCRIPTOR) & !host_rd_rsp_error;

  gmtt_fetch_divide u_divide (
    .clk(clk_work),
    .rst_n(rst_n),
    .load(divide_load),
    .load_slice(take_slice),
    .load_id(take_id),
    .load_line(host_rd_rsp_data[255:0]),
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

  // Fill credits. A response takes a credit of its slice when its slot is known, and a walk that
  // goes on to the next level gives it back; a descriptor keeps it until the divider fills.
  logic [SLICES-1:0][1:0] credit;
  logic [SLICES-1:0] credit_take;
  logic [SLICES-1:0] credit_give;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    assign credit_take[slice] = taking & (take_slice == 3'(slice));
    assign credit_give[slice] = response_advance & (select_slice == 3'(slice));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[slice] <= '0;
      end else begin
        credit[slice] <= credit[slice] + 2'(fill_credit[slice]) + 2'(credit_give[slice]) - 2'(credit_take[slice]);
      end
    end

    credit_available: assert property (@(posedge clk) disable iff (!rst_n) credit_take[slice] |-> credit[slice] != '0)
      else $error("fill without a credit");

    credit_bounded: assert property (@(posedge clk) disable iff (!rst_n)
        3'(credit[slice]) + 3'(fill_credit[slice]) + 3'(credit_give[slice]) - 3'(credit_take[slice]) <= 3'(FILL_CREDITS))
      else $error("more fill credits than the slice has");
  end

  // Response ready. The slot of a response is not known before the cycle that takes it, so every
  // slice with a read outstanding must have a credit for one more fill, or for two while a response
  // is being taken.
  logic [SLICES-1:0] slice_waiting;
  logic [SLOTS-1:0] descriptor_waiting;
  logic [SLOTS-1:0] descriptor_below;
  logic descriptor_none;
  logic descriptor_single;
  logic credit_one;
  logic credit_two;
  logic ready_next;

  always_comb begin
    slice_waiting = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_waiting[slot]) begin
        slice_waiting[slot_slice[slot]] = 1'b1;
      end
    end
  end

  always_comb begin
    credit_one = 1'b1;
    credit_two = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice_waiting[slice]) begin
        credit_one = credit_one & (credit[slice] != 2'd0);
        credit_two = credit_two & (credit[slice] == 2'd2);
      end
    end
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
  assign ready_next = (taking ? credit_two : credit_one) & (descriptor_none | (!divide_busy & (descriptor_single | !taking))) & !divide_request;

  always_ff @(posedge clk_work) begin
    if (!rst_n) begin
      host_rd_rsp_ready <= 1'b0;
    end else begin
      host_rd_rsp_ready <= ready_next;
    end
  end

  response_outstanding: assert property (@(posedge clk_work) disable iff (!rst_n)
      taking |-> slot_waiting[host_rd_rsp_tag] && !(select_valid && select_slot[host_rd_rsp_tag]))
    else $error("host read response for a tag with no read outstanding");

  descriptor_held: assert property (@(posedge clk_work) disable iff (!rst_n) fill_valid && fill_kind == FETCH_DESCRIPTOR |-> !divide_busy)
    else $error("descriptor fields changed under their fill");

  fill_one_source: assert property (@(posedge clk_work) disable iff (!rst_n) !(response_fill && divide_grant))
    else $error("two fills in one cycle");

endmodule
