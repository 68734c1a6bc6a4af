// Gainsboro-MTT top level

module gmtt_top
  import gmtt_pkg::*;
(
  // requesters
  input  logic te0_req_valid,
  output logic te0_req_ready,
  input  logic [31:0] te0_req_key,
  input  logic [47:0] te0_req_offset,
  input  logic [15:0] te0_req_length,
  input  logic [1:0] te0_req_op,
  input  logic [7:0] te0_req_tag,
  input  logic te1_req_valid,
  output logic te1_req_ready,
  input  logic [31:0] te1_req_key,
  input  logic [47:0] te1_req_offset,
  input  logic [15:0] te1_req_length,
  input  logic [1:0] te1_req_op,
  input  logic [7:0] te1_req_tag,
  input  logic te2_req_valid,
  output logic te2_req_ready,
  input  logic [31:0] te2_req_key,
  input  logic [47:0] te2_req_offset,
  input  logic [15:0] te2_req_length,
  input  logic [1:0] te2_req_op,
  input  logic [7:0] te2_req_tag,
  input  logic te3_req_valid,
  output logic te3_req_ready,
  input  logic [31:0] te3_req_key,
  input  logic [47:0] te3_req_offset,
  input  logic [15:0] te3_req_length,
  input  logic [1:0] te3_req_op,
  input  logic [7:0] te3_req_tag,
  // responses
  output logic te0_rsp_valid,
  output logic [63:0] te0_rsp_addr,
  output logic [15:0] te0_rsp_length,
  output logic te0_rsp_last,
  output logic te0_rsp_fault,
  output logic [3:0] te0_rsp_status,
  output logic [7:0] te0_rsp_tag,
  output logic te1_rsp_valid,
  output logic [63:0] te1_rsp_addr,
  output logic [15:0] te1_rsp_length,
  output logic te1_rsp_last,
  output logic te1_rsp_fault,
  output logic [3:0] te1_rsp_status,
  output logic [7:0] te1_rsp_tag,
  output logic te2_rsp_valid,
  output logic [63:0] te2_rsp_addr,
  output logic [15:0] te2_rsp_length,
  output logic te2_rsp_last,
  output logic te2_rsp_fault,
  output logic [3:0] te2_rsp_status,
  output logic [7:0] te2_rsp_tag,
  output logic te3_rsp_valid,
  output logic [63:0] te3_rsp_addr,
  output logic [15:0] te3_rsp_length,
  output logic te3_rsp_last,
  output logic te3_rsp_fault,
  output logic [3:0] te3_rsp_status,
  output logic [7:0] te3_rsp_tag,
  // host read
  output logic host_rd_req_valid,
  input  logic host_rd_req_ready,
  output logic [63:0] host_rd_req_addr,
  output logic [3:0] host_rd_req_tag,
  input  logic host_rd_rsp_valid,
  output logic host_rd_rsp_ready,
  input  logic [511:0] host_rd_rsp_data,
  input  logic [3:0] host_rd_rsp_tag,
  input  logic host_rd_rsp_error,
  // commands
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [63:0] cmd_data,
  output logic cmd_cpl_valid,
  output logic [7:0] cmd_cpl_tag,
  output logic [3:0] cmd_cpl_status,
  // ring
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  // test
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0] scan_out,
  output logic scan_phase_out,
  input  logic mbist_en,
  output logic mbist_done,
  output logic mbist_fail,
  // core clock and reset
  input  logic core_clk,
  input  logic core_rst_n
);

  // clocks
  logic [SLICES-1:0] clk_slice;
  logic clk_core;
  logic clk_ring_branch;
  logic clk_xbar;
  logic clk_inval;
  logic scan_en_int;
  logic xbar_active;
  logic inval_active;

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  // requester ports, engine-indexed
  logic [ENGINES-1:0] request_valid;
  logic [ENGINES-1:0] request_ready;
  logic [ENGINES-1:0][31:0] request_key;
  logic [ENGINES-1:0][47:0] request_offset;
  logic [ENGINES-1:0][15:0] request_length;
  logic [ENGINES-1:0][1:0] request_op;
  logic [ENGINES-1:0][7:0] request_tag;
  logic [ENGINES-1:0] response_valid;
  logic [ENGINES-1:0][63:0] response_addr;
  logic [ENGINES-1:0][15:0] response_length;
  logic [ENGINES-1:0] response_last;
  logic [ENGINES-1:0] response_fault;
  logic [ENGINES-1:0][3:0] response_status;
  logic [ENGINES-1:0][7:0] response_tag;
  logic [ENGINES-1:0] accepted;

  // slice lanes
  logic [SLICES-1:0] lane_valid;
  logic [SLICES-1:0][1:0] lane_engine;
  logic [SLICES-1:0][31:0] lane_key;
  logic [SLICES-1:0][47:0] lane_offset;
  logic [SLICES-1:0][15:0] lane_length;
  logic [SLICES-1:0][1:0] lane_op;
  logic [SLICES-1:0][7:0] lane_tag;
  logic [SLICES-1:0] lane_credit;
  logic [SLICES-1:0] slice_rsp_valid;
  logic [SLICES-1:0][1:0] slice_rsp_engine;
  logic [SLICES-1:0][41:0] slice_rsp_addr;
  logic [SLICES-1:0][15:0] slice_rsp_length;
  logic [SLICES-1:0] slice_rsp_last;
  logic [SLICES-1:0] slice_rsp_fault;
  logic [SLICES-1:0][3:0] slice_rsp_status;
  logic [SLICES-1:0][7:0] slice_rsp_tag;
  logic [SLICES-1:0] slice_rsp_credit;

  // fetch requests and fills
  logic [SLICES-1:0] slice_fetch_valid;
  logic [SLICES-1:0][1:0] slice_fetch_kind;
  logic [SLICES-1:0][35:0] slice_fetch_operand;
  logic [SLICES-1:0][4:0] slice_fetch_id;
  logic [SLICES-1:0] slice_fetch_credit;
  logic [SLICES-1:0] fetch_valid;
  logic [SLICES-1:0][1:0] fetch_kind;
  logic [SLICES-1:0][35:0] fetch_operand;
  logic [SLICES-1:0][4:0] fetch_id;
  logic [SLICES-1:0] fetch_credit;
  logic [SLICES-1:0] slice_fill_credit;
  logic [SLICES-1:0] fill_credit;
  logic fill_valid;
  logic [2:0] fill_slice;
  logic [1:0] fill_kind;
  logic [4:0] fill_id;
  logic [3:0] fill_status;
  logic [255:0] fill_data;
  logic fetch_busy;

  // invalidation
  logic inv_valid;
  logic [1:0] inv_kind;
  logic inv_page_2m;
  logic [35:0] inv_operand;
  logic inv_sync;
  logic [SLICES-1:0] slice_inv_done;
  logic [SLICES-1:0] inv_done;
  logic request_mark;
  logic requests_drained;
  logic response_mark;
  logic responses_drained;
  logic inval_busy;

  // status and events
  logic [SLICES-1:0] slice_ready;
  logic [SLICES-1:0] ready;
  logic [SLICES-1:0] slice_mbist_done;
  logic [SLICES-1:0] slice_mbist_fail;
  logic [SLICES-1:0][5:0] slice_mbist_memory_fail;
  logic [SLICES-1:0] done;
  logic [SLICES-1:0] failed;
  logic [SLICES-1:0][5:0] memory_fail;
  logic [SLICES-1:0] slice_event_fault;
  logic [SLICES-1:0] slice_event_fetch;
  logic [SLICES-1:0] slice_event_parity;
  logic [SLICES-1:0] event_fault;
  logic [SLICES-1:0] event_fetch;
  logic [SLICES-1:0] event_parity;
  logic slices_ready;
  logic control_enable;
  logic [29:0] pt_root;
  logic [29:0] ctx_base;
  logic [29:0] desc_base;

  // engine buses
  assign request_valid = {te3_req_valid, te2_req_valid, te1_req_valid, te0_req_valid};
  assign request_key = {te3_req_key, te2_req_key, te1_req_key, te0_req_key};
  assign request_offset = {te3_req_offset, te2_req_offset, te1_req_offset, te0_req_offset};
  assign request_length = {te3_req_length, te2_req_length, te1_req_length, te0_req_length};
  assign request_op = {te3_req_op, te2_req_op, te1_req_op, te0_req_op};
  assign request_tag = {te3_req_tag, te2_req_tag, te1_req_tag, te0_req_tag};
  assign {te3_req_ready, te2_req_ready, te1_req_ready, te0_req_ready} = request_ready;
  assign {te3_rsp_valid, te2_rsp_valid, te1_rsp_valid, te0_rsp_valid} = response_valid;
  assign {te3_rsp_addr, te2_rsp_addr, te1_rsp_addr, te0_rsp_addr} = response_addr;
  assign {te3_rsp_length, te2_rsp_length, te1_rsp_length, te0_rsp_length} = response_length;
  assign {te3_rsp_last, te2_rsp_last, te1_rsp_last, te0_rsp_last} = response_last;
  assign {te3_rsp_fault, te2_rsp_fault, te1_rsp_fault, te0_rsp_fault} = response_fault;
  assign {te3_rsp_status, te2_rsp_status, te1_rsp_status, te0_rsp_status} = response_status;
  assign {te3_rsp_tag, te2_rsp_tag, te1_rsp_tag, te0_rsp_tag} = response_tag;

  // test clock control
  gmtt_test u_test (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .xbar_enable(xbar_active),
    .inval_enable(inval_active),
    .clk_slice(clk_slice),
    .clk_core(clk_core),
    .clk_ring(clk_ring_branch),
    .clk_xbar(clk_xbar),
    .clk_inval(clk_inval),
    .scan_en_int(scan_en_int),
    .scan_phase_out(scan_phase_out)
  );

  // reset synchronizers
  gmtt_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n)
  );

  gmtt_reset_sync u_ring_reset_sync (
    .clk(clk_ring_branch),
    .rst_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_reset_n)
  );

  // crossbar
  gmtt_xbar u_xbar (
    .clk(clk_xbar),
    .clk_slice(clk_slice),
    .rst_n(core_reset_n),
    .active(xbar_active),
    .enable(control_enable),
    .slices_ready(slices_ready),
    .req_valid(request_valid),
    .req_ready(request_ready),
    .req_key(request_key),
    .req_offset(request_offset),
    .req_length(request_length),
    .req_op(request_op),
    .req_tag(request_tag),
    .accepted(accepted),
    .rsp_valid(response_valid),
    .rsp_addr(response_addr),
    .rsp_length(response_length),
    .rsp_last(response_last),
    .rsp_fault(response_fault),
    .rsp_status(response_status),
    .rsp_tag(response_tag),
    .lane_valid(lane_valid),
    .lane_engine(lane_engine),
    .lane_key(lane_key),
    .lane_offset(lane_offset),
    .lane_length(lane_length),
    .lane_op(lane_op),
    .lane_tag(lane_tag),
    .lane_credit(lane_credit),
    .slice_rsp_valid(slice_rsp_valid),
    .slice_rsp_engine(slice_rsp_engine),
    .slice_rsp_addr(slice_rsp_addr),
    .slice_rsp_length(slice_rsp_length),
    .slice_rsp_last(slice_rsp_last),
    .slice_rsp_fault(slice_rsp_fault),
    .slice_rsp_status(slice_rsp_status),
    .slice_rsp_tag(slice_rsp_tag),
    .slice_rsp_credit(slice_rsp_credit),
    .request_mark(request_mark),
    .requests_drained(requests_drained),
    .response_mark(response_mark),
    .responses_drained(responses_drained)
  );

  // fetch engine
  gmtt_fetch u_fetch (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_enable(scan_en_int),
    .pt_root(pt_root),
    .ctx_base(ctx_base),
    .desc_base(desc_base),
    .fetch_valid(fetch_valid),
    .fetch_kind(fetch_kind),
    .fetch_operand(fetch_operand),
    .fetch_id(fetch_id),
    .fetch_credit(fetch_credit),
    .fill_valid(fill_valid),
    .fill_slice(fill_slice),
    .fill_kind(fill_kind),
    .fill_id(fill_id),
    .fill_status(fill_status),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .host_rd_req_valid(host_rd_req_valid),
    .host_rd_req_ready(host_rd_req_ready),
    .host_rd_req_addr(host_rd_req_addr),
    .host_rd_req_tag(host_rd_req_tag),
    .host_rd_rsp_valid(host_rd_rsp_valid),
    .host_rd_rsp_ready(host_rd_rsp_ready),
    .host_rd_rsp_data(host_rd_rsp_data),
    .host_rd_rsp_tag(host_rd_rsp_tag),
    .host_rd_rsp_error(host_rd_rsp_error),
    .busy(fetch_busy)
  );

  // invalidation sequencer
  gmtt_inval u_inval (
    .clk(clk_inval),
    .rst_n(core_reset_n),
    .active(inval_active),
    .slices_ready(slices_ready),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_cpl_valid(cmd_cpl_valid),
    .cmd_cpl_tag(cmd_cpl_tag),
    .cmd_cpl_status(cmd_cpl_status),
    .request_mark(request_mark),
    .requests_drained(requests_drained),
    .response_mark(response_mark),
    .responses_drained(responses_drained),
    .inv_valid(inv_valid),
    .inv_kind(inv_kind),
    .inv_page_2m(inv_page_2m),
    .inv_operand(inv_operand),
    .inv_sync(inv_sync),
    .inv_done(inv_done),
    .busy(inval_busy)
  );

  // configuration ring
  gmtt_ring u_ring (
    .ring_clk(clk_ring_branch),
    .ring_rst_n(ring_reset_n),
    .core_clk(clk_core),
    .core_rst_n(core_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .control_enable(control_enable),
    .pt_root(pt_root),
    .ctx_base(ctx_base),
    .desc_base(desc_base),
    .slices_ready(slices_ready),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .inval_busy(inval_busy),
    .fetch_busy(fetch_busy),
    .mbist_memory_fail(memory_fail),
    .accepted(accepted),
    .event_fault(event_fault),
    .event_fetch(event_fetch),
    .event_parity(event_parity)
  );

  // slice summaries
  assign slices_ready = &ready;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= &done;
      mbist_fail <= |failed;
    end
  end

  // top scan chains are stitched after placement
  assign scan_out[3:0] = 4'b0000;

  // slices, each with the top's registers for it on its own clock branch
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic slice_rst_n;
    logic slice_mbist_en;

    logic fetch_credit_q;
    logic fetch_valid_q;
    logic [1:0] fetch_kind_q;
    logic [35:0] fetch_operand_q;
    logic [4:0] fetch_id_q;
    logic fill_credit_q;
    logic inv_done_q;
    logic ready_q;
    logic done_q;
    logic failed_q;
    logic [5:0] memory_fail_q;
    logic event_fault_q;
    logic event_fetch_q;
    logic event_parity_q;

    // Copy the reset rather than set it, so an unknown reset stays unknown in a four-state simulation.
    always_ff @(posedge clk_slice[slice]) begin
      slice_rst_n <= core_reset_n;
    end

    always_ff @(posedge clk_slice[slice]) begin
      if (!core_reset_n) begin
        slice_mbist_en <= 1'b0;
        fetch_credit_q <= 1'b0;
        fetch_valid_q <= 1'b0;
        fill_credit_q <= 1'b0;
        inv_done_q <= 1'b0;
        ready_q <= 1'b0;
        done_q <= 1'b0;
        failed_q <= 1'b0;
        memory_fail_q <= '0;
        event_fault_q <= 1'b0;
        event_fetch_q <= 1'b0;
        event_parity_q <= 1'b0;
      end else begin
        slice_mbist_en <= mbist_en;
        fetch_credit_q <= fetch_credit[slice];
        fetch_valid_q <= slice_fetch_valid[slice];
        fill_credit_q <= slice_fill_credit[slice];
        inv_done_q <= slice_inv_done[slice];
        ready_q <= slice_ready[slice];
        done_q <= slice_mbist_done[slice];
        failed_q <= slice_mbist_fail[slice];
        memory_fail_q <= slice_mbist_memory_fail[slice];
        event_fault_q <= slice_event_fault[slice];
        event_fetch_q <= slice_event_fetch[slice];
        event_parity_q <= slice_event_parity[slice];
      end
    end

    always_ff @(posedge clk_slice[slice]) begin
      if (!core_reset_n) begin
        fetch_kind_q <= '0;
        fetch_operand_q <= '0;
        fetch_id_q <= '0;
      end else if (slice_fetch_valid[slice]) begin
        fetch_kind_q <= slice_fetch_kind[slice];
        fetch_operand_q <= slice_fetch_operand[slice];
        fetch_id_q <= slice_fetch_id[slice];
      end
    end

    assign slice_fetch_credit[slice] = fetch_credit_q;
    assign fetch_valid[slice] = fetch_valid_q;
    assign fetch_kind[slice] = fetch_kind_q;
    assign fetch_operand[slice] = fetch_operand_q;
    assign fetch_id[slice] = fetch_id_q;
    assign fill_credit[slice] = fill_credit_q;
    assign inv_done[slice] = inv_done_q;
    assign ready[slice] = ready_q;
    assign done[slice] = done_q;
    assign failed[slice] = failed_q;
    assign memory_fail[slice] = memory_fail_q;
    assign event_fault[slice] = event_fault_q;
    assign event_fetch[slice] = event_fetch_q;
    assign event_parity[slice] = event_parity_q;

    gmtt_slice u_slice (
      .clk(clk_slice[slice]),
      .rst_n(slice_rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en_int),
      .scan_in(scan_in[4 + 4 * slice +: 4]),
      .scan_out(scan_out[4 + 4 * slice +: 4]),
      .mbist_en(slice_mbist_en),
      .mbist_done(slice_mbist_done[slice]),
      .mbist_fail(slice_mbist_fail[slice]),
      .mbist_mem_fail(slice_mbist_memory_fail[slice]),
      .ready(slice_ready[slice]),
      .req_valid(lane_valid[slice]),
      .req_engine(lane_engine[slice]),
      .req_key(lane_key[slice]),
      .req_offset(lane_offset[slice]),
      .req_length(lane_length[slice]),
      .req_op(lane_op[slice]),
      .req_tag(lane_tag[slice]),
      .req_credit(lane_credit[slice]),
      .rsp_valid(slice_rsp_valid[slice]),
      .rsp_engine(slice_rsp_engine[slice]),
      .rsp_addr(slice_rsp_addr[slice]),
      .rsp_length(slice_rsp_length[slice]),
      .rsp_last(slice_rsp_last[slice]),
      .rsp_fault(slice_rsp_fault[slice]),
      .rsp_status(slice_rsp_status[slice]),
      .rsp_tag(slice_rsp_tag[slice]),
      .rsp_credit(slice_rsp_credit[slice]),
      .fetch_valid(slice_fetch_valid[slice]),
      .fetch_kind(slice_fetch_kind[slice]),
      .fetch_operand(slice_fetch_operand[slice]),
      .fetch_id(slice_fetch_id[slice]),
      .fetch_credit(slice_fetch_credit[slice]),
      .slice_index(3'(slice)),
      .fill_valid(fill_valid),
      .fill_slice(fill_slice),
      .fill_kind(fill_kind),
      .fill_id(fill_id),
      .fill_status(fill_status),
      .fill_data(fill_data),
      .fill_credit(slice_fill_credit[slice]),
      .inv_valid(inv_valid),
      .inv_kind(inv_kind),
      .inv_page_2m(inv_page_2m),
      .inv_operand(inv_operand),
      .inv_sync(inv_sync),
      .inv_done(slice_inv_done[slice]),
      .event_fault(slice_event_fault[slice]),
      .event_fetch(slice_event_fetch[slice]),
      .event_parity(slice_event_parity[slice])
    );
  end

endmodule
