// Gainsboro-MTT slice

module gmtt_slice
  import gmtt_pkg::*;
  import gmtt_slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0] scan_out,
  input  logic mbist_en,
  output logic mbist_done,
  output logic mbist_fail,
  output logic [5:0] mbist_mem_fail,
  output logic ready,

  input  logic req_valid,
  input  logic [1:0] req_engine,
  input  logic [31:0] req_key,
  input  logic [47:0] req_offset,
  input  logic [15:0] req_length,
  input  logic [1:0] req_op,
  input  logic [7:0] req_tag,
  output logic req_credit,

  output logic rsp_valid,
  output logic [1:0] rsp_engine,
  output logic [41:0] rsp_addr,
  output logic [15:0] rsp_length,
  output logic rsp_last,
  output logic rsp_fault,
  output logic [3:0] rsp_status,
  output logic [7:0] rsp_tag,
  input  logic rsp_credit,

  output logic fetch_valid,
  output logic [1:0] fetch_kind,
  output logic [35:0] fetch_operand,
  output logic [4:0] fetch_id,
  input  logic fetch_credit,

  input  logic [2:0] slice_index,
  input  logic fill_valid,
  input  logic [2:0] fill_slice,
  input  logic [1:0] fill_kind,
  input  logic [4:0] fill_id,
  input  logic [3:0] fill_status,
  input  logic [255:0] fill_data,
  output logic fill_credit,

  input  logic inv_valid,
  input  logic [1:0] inv_kind,
  input  logic inv_page_2m,
  input  logic [35:0] inv_operand,
  input  logic inv_sync,
  output logic inv_done,

  output logic event_fault,
  output logic event_fetch,
  output logic event_parity
);

  // Scan chains are stitched after placement, so the outputs are tied here.
  assign scan_out = 4'd0;

  // Assertion qualifier. In test mode the top's chains shift into every input of the slice, and what they leave
  // stays until a reset reaches it, so the protocol checks rest from test_mode until the next reset. Only the
  // assertions read this register, so synthesis removes it.
  logic scan_residue;
  logic checks_off;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      scan_residue <= 1'b1;
    end else if (!rst_n) begin
      scan_residue <= 1'b0;
    end
  end

  assign checks_off = test_mode || scan_residue;

  // root clock gate
  logic has_work;
  logic clk_gated;

  gmtt_clock_gate u_clock_gate (
    .clk(clk),
    .enable(has_work),
    .test_enable(scan_en),
    .clk_gated(clk_gated)
  );

  // SRAM clear after reset and after MBIST, then the initial credits
  logic clear_active;
  logic [7:0] clear_index;
  logic mbist_seen;
  logic [3:0] credits_left;
  logic req_credit_init;
  logic fill_credit_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_index <= 8'd0;
      mbist_seen <= 1'b0;
      ready <= 1'b0;
      credits_left <= 4'(REQ_CREDITS);
    end else if (mbist_en) begin
      clear_active <= 1'b0;
      mbist_seen <= 1'b1;
      ready <= 1'b0;
    end else if (mbist_seen) begin
      clear_active <= 1'b1;
      clear_index <= 8'd0;
      mbist_seen <= 1'b0;
    end else if (clear_active) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'd255) begin
        clear_active <= 1'b0;
        ready <= 1'b1;
      end
    end else if (credits_left != 4'd0) begin
      credits_left <= credits_left - 4'd1;
    end
  end

  assign req_credit_init = ready && (credits_left != 4'd0);
  assign fill_credit_init = ready && (credits_left > 4'(REQ_CREDITS - FILL_CREDITS));

  // SRAM maintenance port: MBIST, else the clear
  logic mbist_active;
  logic [5:0] mbist_ce;
  logic [5:0] mbist_we;
  logic [7:0] mbist_addr;
  logic mbist_ones;
  logic [5:0] clear_select;
  maint_t maint;

  assign clear_select = {4'b1111, clear_index[7:6] == 2'd0, 1'b1};

  always_comb begin
    if (mbist_active) begin
      maint = '{active: 1'b1, ce: mbist_ce, we: mbist_we, addr: mbist_addr, ones: mbist_ones};
    end else begin
      maint = '{active: clear_active, ce: clear_active ? clear_select : 6'd0,
                we: clear_active ? clear_select : 6'd0, addr: clear_index, ones: 1'b0};
    end
  end

  // registered slice stall
  logic split_busy;
  logic egress_nearly_full;
  logic stall_front;
  logic stall_back;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      stall_front <= 1'b0;
      stall_back <= 1'b0;
    end else begin
      stall_front <= split_busy || egress_nearly_full;
      stall_back <= egress_nearly_full;
    end
  end

  // invalidations
  logic pending_valid;
  logic [1:0] pending_kind;
  logic pending_page_2m;
  logic [35:0] pending_operand;
  logic mark;
  logic advance;
  logic step_valid;
  logic step_force;
  step_e step_kind;
  logic [7:0] step_index;
  logic step_last;
  logic step_take;
  logic ctx_step_applied;
  logic desc_step_applied;
  logic xlate_step_applied;
  logic epoch;
  logic depart;
  logic depart_epoch;
  logic inval_idle;

  gmtt_slice_inval u_inval (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .checks_off(checks_off),
    .inv_valid(inv_valid),
    .inv_kind(inv_kind),
    .inv_page_2m(inv_page_2m),
    .inv_operand(inv_operand),
    .inv_sync(inv_sync),
    .inv_done(inv_done),
    .pending_valid(pending_valid),
    .pending_kind(pending_kind),
    .pending_page_2m(pending_page_2m),
    .pending_operand(pending_operand),
    .mark(mark),
    .advance(advance),
    .step_valid(step_valid),
    .step_force(step_force),
    .step_kind(step_kind),
    .step_index(step_index),
    .step_last(step_last),
    .step_take(step_take),
    .step_applied(ctx_step_applied || desc_step_applied || xlate_step_applied),
    .arrive(req_valid),
    .epoch(epoch),
    .depart(depart),
    .depart_epoch(depart_epoch),
    .idle(inval_idle)
  );

  // ingress, edge 2
  slot_t replay;
  logic replay_take;
  logic return_push;
  request_t return_request;
  logic tracker_full;
  logic reservation_release;
  slot_t stage2;
  logic ingress_idle;

  gmtt_slice_ingress u_ingress (
    .clk(clk),
    .clk_gated(clk_gated),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .checks_off(checks_off),
    .open(ready && !mbist_en),
    .stall_front(stall_front),
    .req_valid(req_valid),
    .req_engine(req_engine),
    .req_key(req_key),
    .req_offset(req_offset),
    .req_length(req_length),
    .req_op(req_op),
    .req_tag(req_tag),
    .epoch(epoch),
    .credit_init(req_credit_init),
    .req_credit(req_credit),
    .replay(replay),
    .replay_take(replay_take),
    .step_valid(step_valid),
    .step_force(step_force),
    .step_kind(step_kind),
    .step_index(step_index),
    .step_last(step_last),
    .step_take(step_take),
    .return_push(return_push),
    .return_request(return_request),
    .tracker_full(tracker_full),
    .reservation_release(reservation_release),
    .advance(advance),
    .stage2(stage2),
    .idle(ingress_idle)
  );

  // context cache, edges 3 and 4
  line_t [1:0] lines;
  logic [KEPT_SLOTS-1:0] kept_owned;
  logic [KEPT_SLOTS-1:0][ENTRY_W-1:0] kept_owner;
  logic [KEPT_SLOTS-1:0] kept_context_valid;
  logic [KEPT_SLOTS-1:0][101:0] kept_context;
  logic [KEPT_SLOTS-1:0] kept_descriptor_valid;
  logic [KEPT_SLOTS-1:0][8:0] kept_descriptor_number;
  logic [KEPT_SLOTS-1:0][246:0] kept_descriptor;
  slot_t checked_slot;
  logic [47:0] checked_base;
  logic checked_strided;
  logic [8:0] checked_descriptor;
  logic ctx_parity_error;
  logic [1:0] ctx_line_release;
  logic [127:0] ctx_rdata;
  logic ctx_busy;

  gmtt_slice_ctx u_ctx (
    .clk(clk_gated),
    .rst_n(rst_n),
    .checks_off(checks_off),
    .advance(advance),
    .maint(maint),
    .stage2(stage2),
    .lines(lines),
    .kept_owner(kept_owner),
    .kept_context_valid(kept_context_valid),
    .kept_context(kept_context),
    .pending_valid(pending_valid),
    .pending_kind(pending_kind),
    .pending_operand(pending_operand[31:0]),
    .checked_slot(checked_slot),
    .checked_base(checked_base),
    .checked_strided(checked_strided),
    .checked_descriptor(checked_descriptor),
    .parity_error(ctx_parity_error),
    .step_applied(ctx_step_applied),
    .line_release(ctx_line_release),
    .raw_rdata(ctx_rdata),
    .busy(ctx_busy)
  );

  // descriptor cache, edges 5 and 6, and the fields beside the divide
  logic divide_valid;
  logic divide_strided;
  logic [39:0] divide_offset;
  descriptor_fill_t divide_descriptor;
  logic split_accept;
  slot_t stage10_slot;
  logic [47:0] stage10_base;
  logic stage10_strided;
  pattern_t stage10_pattern;
  logic desc_parity_error;
  logic [1:0] desc_line_release;
  logic [255:0] desc_rdata;
  logic desc_busy;

  gmtt_slice_desc u_desc (
    .clk(clk_gated),
    .rst_n(rst_n),
    .checks_off(checks_off),
    .advance(advance),
    .maint(maint),
    .checked_slot(checked_slot),
    .checked_base(checked_base),
    .checked_strided(checked_strided),
    .checked_descriptor(checked_descriptor),
    .lines(lines),
    .kept_owner(kept_owner),
    .kept_descriptor_valid(kept_descriptor_valid),
    .kept_descriptor_number(kept_descriptor_number),
    .kept_descriptor(kept_descriptor),
    .pending_valid(pending_valid),
    .pending_kind(pending_kind),
    .pending_operand(pending_operand[8:0]),
    .divide_valid(divide_valid),
    .divide_strided(divide_strided),
    .divide_offset(divide_offset),
    .divide_descriptor(divide_descriptor),
    .stage10_taken(split_accept),
    .stage10_slot(stage10_slot),
    .stage10_base(stage10_base),
    .stage10_strided(stage10_strided),
    .stage10_pattern(stage10_pattern),
    .parity_error(desc_parity_error),
    .step_applied(desc_step_applied),
    .line_release(desc_line_release),
    .raw_rdata(desc_rdata),
    .busy(desc_busy)
  );

  // reciprocal divide, edges 7 to 10
  logic divide_out_valid;
  logic [39:0] quotient;
  logic [1:0] entry;
  logic [14:0] entry_offset;
  logic [3:0][39:0] repeat_base;

  gmtt_slice_divide u_divide (
    .clk(clk_gated),
    .rst_n(rst_n),
    .checks_off(checks_off),
    .hold(stall_front),
    .in_valid(divide_valid),
    .in_strided(divide_strided),
    .in_offset(divide_offset),
    .in_descriptor(divide_descriptor),
    .out_valid(divide_out_valid),
    .out_quotient(quotient),
    .out_entry(entry),
    .out_entry_offset(entry_offset),
    .out_repeat_base(repeat_base)
  );

  // splitter, edge 11
  logic piece_valid;
  logic piece_first;
  logic piece_last;
  logic piece_partial;
  logic [47:0] piece_iova;
  logic [15:0] piece_length;
  logic [15:0] piece_bytes_before;
  logic [1:0] piece_index;

  gmtt_slice_split u_split (
    .clk(clk_gated),
    .rst_n(rst_n),
    .checks_off(checks_off),
    .hold(stall_back),
    .accept(split_accept),
    .busy(split_busy),
    .in_valid(stage10_slot.valid),
    .in_split(stage10_slot.request && (stage10_slot.status == ST_OK) && !stage10_slot.miss),
    .in_strided(stage10_strided),
    .in_base(stage10_base),
    .in_offset(stage10_slot.req.offset[39:0]),
    .in_length(stage10_slot.req.length),
    .in_piece_budget(stage10_slot.req.budget),
    .in_quotient(quotient),
    .in_entry(entry),
    .in_entry_offset(entry_offset),
    .in_repeat_base(repeat_base),
    .in_count_minus_one(stage10_pattern.count_minus_one),
    .in_entry_length(stage10_pattern.length),
    .in_target(stage10_pattern.target),
    .out_valid(piece_valid),
    .out_first(piece_first),
    .out_last(piece_last),
    .out_partial(piece_partial),
    .out_iova(piece_iova),
    .out_length(piece_length),
    .out_bytes_before(piece_bytes_before),
    .out_piece(piece_index)
  );

  // translation cache, edges 12 to 14
  logic respond;
  response_t response;
  logic divert;
  miss_t divert_miss;
  logic divert_to_tracker;
  logic free_entry_valid;
  logic [ENTRY_W-1:0] free_entry;
  logic xlate_parity_error;
  logic [3:0][63:0] xlate_rdata;
  logic xlate_busy;
  logic [7:0] miss_set;
  logic [3:0] way_reserved;

  gmtt_slice_xlate u_xlate (
    .clk(clk_gated),
    .rst_n(rst_n),
    .stall_back(stall_back),
    .maint(maint),
    .split_accept(split_accept),
    .stage10_slot(stage10_slot),
    .piece_valid(piece_valid),
    .piece_first(piece_first),
    .piece_last(piece_last),
    .piece_partial(piece_partial),
    .piece_iova(piece_iova),
    .piece_length(piece_length),
    .piece_bytes_before(piece_bytes_before),
    .piece_index(piece_index),
    .pending_valid(pending_valid),
    .pending_kind(pending_kind),
    .pending_page_2m(pending_page_2m),
    .pending_operand(pending_operand),
    .tracker_free(!tracker_full),
    .miss_set(miss_set),
    .way_reserved(way_reserved),
    .respond(respond),
    .response(response),
    .divert(divert),
    .divert_miss(divert_miss),
    .divert_to_tracker(divert_to_tracker),
    .reservation_release(reservation_release),
    .free_entry_valid(free_entry_valid),
    .free_entry(free_entry),
    .step_applied(xlate_step_applied),
    .parity_error(xlate_parity_error),
    .raw_rdata(xlate_rdata),
    .busy(xlate_busy)
  );

  // miss tracker and fill buffer
  logic miss_idle;

  gmtt_slice_miss u_miss (
    .clk(clk),
    .clk_gated(clk_gated),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .checks_off(checks_off),
    .divert(divert),
    .divert_miss(divert_miss),
    .divert_to_tracker(divert_to_tracker),
    .free_entry_valid(free_entry_valid),
    .free_entry(free_entry),
    .tracker_full(tracker_full),
    .return_push(return_push),
    .return_request(return_request),
    .fetch_valid(fetch_valid),
    .fetch_kind(fetch_kind),
    .fetch_operand(fetch_operand),
    .fetch_id(fetch_id),
    .fetch_credit(fetch_credit),
    .slice_index(slice_index),
    .fill_valid(fill_valid),
    .fill_slice(fill_slice),
    .fill_kind(fill_kind),
    .fill_id(fill_id),
    .fill_status(fill_status),
    .fill_data(fill_data),
    .credit_init(fill_credit_init),
    .fill_credit(fill_credit),
    .replay(replay),
    .replay_take(replay_take),
    .lines(lines),
    .line_release(ctx_line_release | desc_line_release),
    .kept_owned(kept_owned),
    .kept_owner(kept_owner),
    .kept_context_valid(kept_context_valid),
    .kept_context(kept_context),
    .kept_descriptor_valid(kept_descriptor_valid),
    .kept_descriptor_number(kept_descriptor_number),
    .kept_descriptor(kept_descriptor),
    .pending_valid(pending_valid),
    .mark(mark),
    .pending_kind(pending_kind),
    .pending_page_2m(pending_page_2m),
    .pending_operand(pending_operand),
    .probe_set(miss_set),
    .probe_reserved(way_reserved),
    .idle(miss_idle)
  );

  assign event_fetch = fetch_valid;

  // response queue
  logic egress_idle;

  gmtt_slice_egress u_egress (
    .clk(clk),
    .clk_gated(clk_gated),
    .rst_n(rst_n),
    .checks_off(checks_off),
    .push(respond),
    .response(response),
    .nearly_full(egress_nearly_full),
    .rsp_valid(rsp_valid),
    .rsp_engine(rsp_engine),
    .rsp_addr(rsp_addr),
    .rsp_length(rsp_length),
    .rsp_last(rsp_last),
    .rsp_fault(rsp_fault),
    .rsp_status(rsp_status),
    .rsp_tag(rsp_tag),
    .rsp_credit(rsp_credit),
    .depart(depart),
    .depart_epoch(depart_epoch),
    .event_fault(event_fault),
    .idle(egress_idle)
  );

  // memory BIST
  gmtt_slice_mbist u_mbist (
    .clk(clk_gated),
    .rst_n(rst_n),
    .mbist_en(mbist_en),
    .active(mbist_active),
    .done(mbist_done),
    .fail(mbist_fail),
    .mem_fail(mbist_mem_fail),
    .sram_ce(mbist_ce),
    .sram_we(mbist_we),
    .sram_addr(mbist_addr),
    .sram_data_ones(mbist_ones),
    .ctx_rdata(ctx_rdata),
    .desc_rdata(desc_rdata),
    .xlate_rdata(xlate_rdata)
  );

  // parity events, up to three a cycle, reported one a cycle
  logic [2:0] parity_owed;
  logic [2:0] parity_total;

  assign parity_total = parity_owed + 3'(ctx_parity_error) + 3'(desc_parity_error) + 3'(xlate_parity_error);

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      parity_owed <= 3'd0;
      event_parity <= 1'b0;
    end else begin
      event_parity <= parity_total != 3'd0;
      parity_owed <= (parity_total == 3'd0) ? 3'd0 : parity_total - 3'd1;
    end
  end

  // gate enable
  assign has_work = !rst_n || mbist_en || mbist_active || mbist_done || mbist_seen || clear_active
                  || (ready && (credits_left != 4'd0))
                  || !ingress_idle || ctx_busy || desc_busy || piece_valid || xlate_busy
                  || !miss_idle || !egress_idle || !inval_idle
                  || (parity_owed != 3'd0) || event_parity || stall_front;

  // slice checks
  always_ff @(posedge clk_gated) begin
    if (rst_n && !checks_off) begin
      assert (!(respond && stall_back))
        else $error("response pushed while the stall holds edge 14");
      assert (!(divide_out_valid != stage10_slot.valid && !split_accept && advance))
        else $error("divide out of step with the slot beside it");
    end
  end

endmodule
