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
  logic xbar_clock_enable;
  logic inval_clock_enable;

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  // requester ports, engine-indexed
  logic [ENGINES-1:0] request_valid;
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

  // broadcast copies, west half (slices 0, 1, 4, 5) and east half (slices 2, 3, 6, 7)
  logic [1:0] copy_fill_valid;
  logic [1:0][2:0] copy_fill_slice;
  logic [1:0][1:0] copy_fill_kind;
  logic [1:0][4:0] copy_fill_id;
  logic [1:0][3:0] copy_fill_status;
  logic [1:0][255:0] copy_fill_data;
  logic [1:0] copy_inv_valid;
  logic [1:0][1:0] copy_inv_kind;
  logic [1:0] copy_inv_page_2m;
  logic [1:0][35:0] copy_inv_operand;
  logic [1:0] copy_inv_sync;

  // status and events
  logic [SLICES-1:0] slice_reset_n;
  logic [SLICES-1:0] slice_mbist_enable;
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

  // functional ports closed in test mode
  // In test mode the clocks come from the shift phases, so every functional handshake is held off at the pins.
  logic functional;
  logic [3:0] request_ready_reg;
  logic [3:0] response_valid_reg;
  logic host_read_request_valid;
  logic host_read_response_ready;
  logic command_ready;
  logic completion_valid;

  assign functional = ~test_mode;

  // Close the output handshakes from the moment the core reset is asserted. After power-up and after test mode the
  // branch clocks start only when the exit sequence in u_test has run, up to six core_clk edges later, and until then
  // the ready and valid registers hold whatever they powered up or were shifted to.
  logic port_open;

  assign port_open = functional & core_reset_n;
  assign {te3_req_ready, te2_req_ready, te1_req_ready, te0_req_ready} = request_ready_reg & {4{port_open}};
  assign response_valid = response_valid_reg & {4{port_open}};
  assign host_rd_req_valid = host_read_request_valid & port_open;
  assign host_rd_rsp_ready = host_read_response_ready & port_open;
  assign cmd_ready = command_ready & port_open;
  assign cmd_cpl_valid = completion_valid & port_open;

  // engine buses
  assign request_valid = {te3_req_valid, te2_req_valid, te1_req_valid, te0_req_valid} & {4{functional}};
  assign request_key = {te3_req_key, te2_req_key, te1_req_key, te0_req_key};
  assign request_offset = {te3_req_offset, te2_req_offset, te1_req_offset, te0_req_offset};
  assign request_length = {te3_req_length, te2_req_length, te1_req_length, te0_req_length};
  assign request_op = {te3_req_op, te2_req_op, te1_req_op, te0_req_op};
  assign request_tag = {te3_req_tag, te2_req_tag, te1_req_tag, te0_req_tag};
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
    .xbar_enable(xbar_clock_enable),
    .inval_enable(inval_clock_enable),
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

  // The unit gates stay open while the core reset is asserted, so the ready registers behind them
  // are cleared at the first edge after the synchronizer drops.
  assign xbar_clock_enable = xbar_active || !core_reset_n;
  assign inval_clock_enable = inval_active || !core_reset_n;

  // crossbar
  gmtt_xbar u_xbar (
    .clk(clk_xbar),
    .clk_port(clk_core),
    .clk_slice(clk_slice),
    .rst_n(core_reset_n),
    .test_enable(scan_en_int),
    .active(xbar_active),
    .enable(control_enable),
    .slices_ready(slices_ready),
    .req_valid(request_valid),
    .req_ready(request_ready_reg),
    .req_key(request_key),
    .req_offset(request_offset),
    .req_length(request_length),
    .req_op(request_op),
    .req_tag(request_tag),
    .accepted(accepted),
    .rsp_valid(response_valid_reg),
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
    .test_mode(test_mode),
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
    .host_rd_req_valid(host_read_request_valid),
    .host_rd_req_ready(host_rd_req_ready & functional),
    .host_rd_req_addr(host_rd_req_addr),
    .host_rd_req_tag(host_rd_req_tag),
    .host_rd_rsp_valid(host_rd_rsp_valid & functional),
    .host_rd_rsp_ready(host_read_response_ready),
    .host_rd_rsp_data(host_rd_rsp_data),
    .host_rd_rsp_tag(host_rd_rsp_tag),
    .host_rd_rsp_error(host_rd_rsp_error),
    // verilator lint_off PINCONNECTEMPTY
    .busy()
    // verilator lint_on PINCONNECTEMPTY
  );

  // invalidation sequencer
  gmtt_inval u_inval (
    .clk(clk_inval),
    .clk_port(clk_core),
    .rst_n(core_reset_n),
    .test_enable(scan_en_int),
    .active(inval_active),
    .slices_ready(slices_ready),
    .cmd_valid(cmd_valid & functional),
    .cmd_ready(command_ready),
    .cmd_data(cmd_data),
    .cmd_cpl_valid(completion_valid),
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
  // ring_out_valid is closed by the ring reset synchronizer for the same reason as the core handshakes. In test
  // mode the ring nodes run on phase 0 and may hold part of a frame, so functional closes both valids as well.
  logic ring_out_valid_reg;

  assign ring_out_valid = ring_out_valid_reg & ring_reset_n & functional;

  gmtt_ring u_ring (
    .ring_clk(clk_ring_branch),
    .ring_rst_n(ring_reset_n),
    .core_clk(clk_core),
    .core_rst_n(core_reset_n),
    .test_enable(scan_en_int),
    .ring_in_valid(ring_in_valid & functional),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid_reg),
    .ring_out_data(ring_out_data),
    .control_enable(control_enable),
    .pt_root(pt_root),
    .ctx_base(ctx_base),
    .desc_base(desc_base),
    .slices_ready(slices_ready),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .inval_busy(inval_busy),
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

  // The fill and invalidation buses cross the whole spine, so each half of the block takes them from
  // its own register placed beside its slices. Fill credits already cover the extra cycle in flight.
  for (genvar half = 0; half < 2; half++) begin : g_broadcast
    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        copy_fill_valid[half] <= 1'b0;
        copy_inv_valid[half] <= 1'b0;
        copy_inv_sync[half] <= 1'b0;
      end else begin
        copy_fill_valid[half] <= fill_valid;
        copy_inv_valid[half] <= inv_valid;
        copy_inv_sync[half] <= inv_sync;
      end
    end

    // Clock the fill copy only for a fill, and in reset. The slices read it only with copy_fill_valid.
    logic fill_load;
    logic fill_clock;

    assign fill_load = !core_reset_n || fill_valid;

    gmtt_clock_gate u_fill_gate (
      .clk(clk_core),
      .enable(fill_load),
      .test_enable(scan_en_int),
      .clk_gated(fill_clock)
    );

    always_ff @(posedge fill_clock) begin
      if (!core_reset_n) begin
        copy_fill_slice[half] <= '0;
        copy_fill_kind[half] <= '0;
        copy_fill_id[half] <= '0;
        copy_fill_status[half] <= '0;
      end else begin
        copy_fill_slice[half] <= fill_slice;
        copy_fill_kind[half] <= fill_kind;
        copy_fill_id[half] <= fill_id;
        copy_fill_status[half] <= fill_status;
      end
    end

    always_ff @(posedge fill_clock) begin
      copy_fill_data[half] <= fill_data;
    end

    // Clock the invalidation copy only for a new invalidation, and in reset. The sequencer loads its
    // operands at the edge that raises inv_valid and holds them until the next one, so the copy is the
    // same as one taken in every cycle.
    logic inv_load;
    logic inv_clock;

    assign inv_load = !core_reset_n || inv_valid;

    gmtt_clock_gate u_inv_gate (
      .clk(clk_core),
      .enable(inv_load),
      .test_enable(scan_en_int),
      .clk_gated(inv_clock)
    );

    always_ff @(posedge inv_clock) begin
      if (!core_reset_n) begin
        copy_inv_kind[half] <= '0;
        copy_inv_page_2m[half] <= 1'b0;
        copy_inv_operand[half] <= '0;
      end else begin
        copy_inv_kind[half] <= inv_kind;
        copy_inv_page_2m[half] <= inv_page_2m;
        copy_inv_operand[half] <= inv_operand;
      end
    end
  end

  // top scan chains are stitched after placement
  assign scan_out[3:0] = 4'b0000;

  // top registers of each slice, on the slice's own clock branch
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_boundary
    logic reset_q;
    logic mbist_enable_q;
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
      reset_q <= core_reset_n;
    end

    always_ff @(posedge clk_slice[slice]) begin
      if (!core_reset_n) begin
        mbist_enable_q <= 1'b0;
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
        mbist_enable_q <= mbist_en;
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

    // Clock the fetch request only when the slice sends one, and in reset
    logic fetch_load;
    logic fetch_clock;

    assign fetch_load = !core_reset_n || slice_fetch_valid[slice];

    gmtt_clock_gate u_fetch_gate (
      .clk(clk_slice[slice]),
      .enable(fetch_load),
      .test_enable(scan_en_int),
      .clk_gated(fetch_clock)
    );

    always_ff @(posedge fetch_clock) begin
      if (!core_reset_n) begin
        fetch_kind_q <= '0;
        fetch_operand_q <= '0;
        fetch_id_q <= '0;
      end else begin
        fetch_kind_q <= slice_fetch_kind[slice];
        fetch_operand_q <= slice_fetch_operand[slice];
        fetch_id_q <= slice_fetch_id[slice];
      end
    end

    assign slice_reset_n[slice] = reset_q;
    assign slice_mbist_enable[slice] = mbist_enable_q;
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
  end

  // slices
  gmtt_slice u_slice0 (
    .clk(clk_slice[0]),
    .rst_n(slice_reset_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en_int),
    .scan_in(scan_in[4 +: 4]),
    .scan_out(scan_out[4 +: 4]),
    .mbist_en(slice_mbist_enable[0]),
    .mbist_done(slice_mbist_done[0]),
    .mbist_fail(slice_mbist_fail[0]),
    .mbist_mem_fail(slice_mbist_memory_fail[0]),
    .ready(slice_ready[0]),
    .req_valid(lane_valid[0]),
    .req_engine(lane_engine[0]),
    .req_key(lane_key[0]),
    .req_offset(lane_offset[0]),
    .req_length(lane_length[0]),
    .req_op(lane_op[0]),
    .req_tag(lane_tag[0]),
    .req_credit(lane_credit[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_engine(slice_rsp_engine[0]),
    .rsp_addr(slice_rsp_addr[0]),
    .rsp_length(slice_rsp_length[0]),
    .rsp_last(slice_rsp_last[0]),
    .rsp_fault(slice_rsp_fault[0]),
    .rsp_status(slice_rsp_status[0]),
    .rsp_tag(slice_rsp_tag[0]),
    .rsp_credit(slice_rsp_credit[0]),
    .fetch_valid(slice_fetch_valid[0]),
    .fetch_kind(slice_fetch_kind[0]),
    .fetch_operand(slice_fetch_operand[0]),
    .fetch_id(slice_fetch_id[0]),
    .fetch_credit(slice_fetch_credit[0]),
    .slice_index(3'd0),
    .fill_valid(copy_fill_valid[0]),
    .fill_slice(copy_fill_slice[0]),
    .fill_kind(copy_fill_kind[0]),
    .fill_id(copy_fill_id[0]),
    .fill_status(copy_fill_status[0]),
    .fill_data(copy_fill_data[0]),
    .fill_credit(slice_fill_credit[0]),
    .inv_valid(copy_inv_valid[0]),
    .inv_kind(copy_inv_kind[0]),
    .inv_page_2m(copy_inv_page_2m[0]),
    .inv_operand(copy_inv_operand[0]),
    .inv_sync(copy_inv_sync[0]),
    .inv_done(slice_inv_done[0]),
    .event_fault(slice_event_fault[0]),
    .event_fetch(slice_event_fetch[0]),
    .event_parity(slice_event_parity[0])
  );

  gmtt_slice u_slice1 (
    .clk(clk_slice[1]),
    .rst_n(slice_reset_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en_int),
    .scan_in(scan_in[8 +: 4]),
    .scan_out(scan_out[8 +: 4]),
    .mbist_en(slice_mbist_enable[1]),
    .mbist_done(slice_mbist_done[1]),
    .mbist_fail(slice_mbist_fail[1]),
    .mbist_mem_fail(slice_mbist_memory_fail[1]),
    .ready(slice_ready[1]),
    .req_valid(lane_valid[1]),
    .req_engine(lane_engine[1]),
    .req_key(lane_key[1]),
    .req_offset(lane_offset[1]),
    .req_length(lane_length[1]),
    .req_op(lane_op[1]),
    .req_tag(lane_tag[1]),
    .req_credit(lane_credit[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_engine(slice_rsp_engine[1]),
    .rsp_addr(slice_rsp_addr[1]),
    .rsp_length(slice_rsp_length[1]),
    .rsp_last(slice_rsp_last[1]),
    .rsp_fault(slice_rsp_fault[1]),
    .rsp_status(slice_rsp_status[1]),
    .rsp_tag(slice_rsp_tag[1]),
    .rsp_credit(slice_rsp_credit[1]),
    .fetch_valid(slice_fetch_valid[1]),
    .fetch_kind(slice_fetch_kind[1]),
    .fetch_operand(slice_fetch_operand[1]),
    .fetch_id(slice_fetch_id[1]),
    .fetch_credit(slice_fetch_credit[1]),
    .slice_index(3'd1),
    .fill_valid(copy_fill_valid[0]),
    .fill_slice(copy_fill_slice[0]),
    .fill_kind(copy_fill_kind[0]),
    .fill_id(copy_fill_id[0]),
    .fill_status(copy_fill_status[0]),
    .fill_data(copy_fill_data[0]),
    .fill_credit(slice_fill_credit[1]),
    .inv_valid(copy_inv_valid[0]),
    .inv_kind(copy_inv_kind[0]),
    .inv_page_2m(copy_inv_page_2m[0]),
    .inv_operand(copy_inv_operand[0]),
    .inv_sync(copy_inv_sync[0]),
    .inv_done(slice_inv_done[1]),
    .event_fault(slice_event_fault[1]),
    .event_fetch(slice_event_fetch[1]),
    .event_parity(slice_event_parity[1])
  );

  gmtt_slice u_slice2 (
    .clk(clk_slice[2]),
    .rst_n(slice_reset_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en_int),
    .scan_in(scan_in[12 +: 4]),
    .scan_out(scan_out[12 +: 4]),
    .mbist_en(slice_mbist_enable[2]),
    .mbist_done(slice_mbist_done[2]),
    .mbist_fail(slice_mbist_fail[2]),
    .mbist_mem_fail(slice_mbist_memory_fail[2]),
    .ready(slice_ready[2]),
    .req_valid(lane_valid[2]),
    .req_engine(lane_engine[2]),
    .req_key(lane_key[2]),
    .req_offset(lane_offset[2]),
    .req_length(lane_length[2]),
    .req_op(lane_op[2]),
    .req_tag(lane_tag[2]),
    .req_credit(lane_credit[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_engine(slice_rsp_engine[2]),
    .rsp_addr(slice_rsp_addr[2]),
    .rsp_length(slice_rsp_length[2]),
    .rsp_last(slice_rsp_last[2]),
    .rsp_fault(slice_rsp_fault[2]),
    .rsp_status(slice_rsp_status[2]),
    .rsp_tag(slice_rsp_tag[2]),
    .rsp_credit(slice_rsp_credit[2]),
    .fetch_valid(slice_fetch_valid[2]),
    .fetch_kind(slice_fetch_kind[2]),
    .fetch_operand(slice_fetch_operand[2]),
    .fetch_id(slice_fetch_id[2]),
    .fetch_credit(slice_fetch_credit[2]),
    .slice_index(3'd2),
    .fill_valid(copy_fill_valid[1]),
    .fill_slice(copy_fill_slice[1]),
    .fill_kind(copy_fill_kind[1]),
    .fill_id(copy_fill_id[1]),
    .fill_status(copy_fill_status[1]),
    .fill_data(copy_fill_data[1]),
    .fill_credit(slice_fill_credit[2]),
    .inv_valid(copy_inv_valid[1]),
    .inv_kind(copy_inv_kind[1]),
    .inv_page_2m(copy_inv_page_2m[1]),
    .inv_operand(copy_inv_operand[1]),
    .inv_sync(copy_inv_sync[1]),
    .inv_done(slice_inv_done[2]),
    .event_fault(slice_event_fault[2]),
    .event_fetch(slice_event_fetch[2]),
    .event_parity(slice_event_parity[2])
  );

  gmtt_slice u_slice3 (
    .clk(clk_slice[3]),
    .rst_n(slice_reset_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en_int),
    .scan_in(scan_in[16 +: 4]),
    .scan_out(scan_out[16 +: 4]),
    .mbist_en(slice_mbist_enable[3]),
    .mbist_done(slice_mbist_done[3]),
    .mbist_fail(slice_mbist_fail[3]),
    .mbist_mem_fail(slice_mbist_memory_fail[3]),
    .ready(slice_ready[3]),
    .req_valid(lane_valid[3]),
    .req_engine(lane_engine[3]),
    .req_key(lane_key[3]),
    .req_offset(lane_offset[3]),
    .req_length(lane_length[3]),
    .req_op(lane_op[3]),
    .req_tag(lane_tag[3]),
    .req_credit(lane_credit[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_engine(slice_rsp_engine[3]),
    .rsp_addr(slice_rsp_addr[3]),
    .rsp_length(slice_rsp_length[3]),
    .rsp_last(slice_rsp_last[3]),
    .rsp_fault(slice_rsp_fault[3]),
    .rsp_status(slice_rsp_status[3]),
    .rsp_tag(slice_rsp_tag[3]),
    .rsp_credit(slice_rsp_credit[3]),
    .fetch_valid(slice_fetch_valid[3]),
    .fetch_kind(slice_fetch_kind[3]),
    .fetch_operand(slice_fetch_operand[3]),
    .fetch_id(slice_fetch_id[3]),
    .fetch_credit(slice_fetch_credit[3]),
    .slice_index(3'd3),
    .fill_valid(copy_fill_valid[1]),
    .fill_slice(copy_fill_slice[1]),
    .fill_kind(copy_fill_kind[1]),
    .fill_id(copy_fill_id[1]),
    .fill_status(copy_fill_status[1]),
    .fill_data(copy_fill_data[1]),
    .fill_credit(slice_fill_credit[3]),
    .inv_valid(copy_inv_valid[1]),
    .inv_kind(copy_inv_kind[1]),
    .inv_page_2m(copy_inv_page_2m[1]),
    .inv_operand(copy_inv_operand[1]),
    .inv_sync(copy_inv_sync[1]),
    .inv_done(slice_inv_done[3]),
    .event_fault(slice_event_fault[3]),
    .event_fetch(slice_event_fetch[3]),
    .event_parity(slice_event_parity[3])
  );

  gmtt_slice u_slice4 (
    .clk(clk_slice[4]),
    .rst_n(slice_reset_n[4]),
    .test_mode(test_mode),
    .scan_en(scan_en_int),
    .scan_in(scan_in[20 +: 4]),
    .scan_out(scan_out[20 +: 4]),
    .mbist_en(slice_mbist_enable[4]),
    .mbist_done(slice_mbist_done[4]),
    .mbist_fail(slice_mbist_fail[4]),
    .mbist_mem_fail(slice_mbist_memory_fail[4]),
    .ready(slice_ready[4]),
    .req_valid(lane_valid[4]),
    .req_engine(lane_engine[4]),
    .req_key(lane_key[4]),
    .req_offset(lane_offset[4]),
    .req_length(lane_length[4]),
    .req_op(lane_op[4]),
    .req_tag(lane_tag[4]),
    .req_credit(lane_credit[4]),
    .rsp_valid(slice_rsp_valid[4]),
    .rsp_engine(slice_rsp_engine[4]),
    .rsp_addr(slice_rsp_addr[4]),
    .rsp_length(slice_rsp_length[4]),
    .rsp_last(slice_rsp_last[4]),
    .rsp_fault(slice_rsp_fault[4]),
    .rsp_status(slice_rsp_status[4]),
    .rsp_tag(slice_rsp_tag[4]),
    .rsp_credit(slice_rsp_credit[4]),
    .fetch_valid(slice_fetch_valid[4]),
    .fetch_kind(slice_fetch_kind[4]),
    .fetch_operand(slice_fetch_operand[4]),
    .fetch_id(slice_fetch_id[4]),
    .fetch_credit(slice_fetch_credit[4]),
    .slice_index(3'd4),
    .fill_valid(copy_fill_valid[0]),
    .fill_slice(copy_fill_slice[0]),
    .fill_kind(copy_fill_kind[0]),
    .fill_id(copy_fill_id[0]),
    .fill_status(copy_fill_status[0]),
    .fill_data(copy_fill_data[0]),
    .fill_credit(slice_fill_credit[4]),
    .inv_valid(copy_inv_valid[0]),
    .inv_kind(copy_inv_kind[0]),
    .inv_page_2m(copy_inv_page_2m[0]),
    .inv_operand(copy_inv_operand[0]),
    .inv_sync(copy_inv_sync[0]),
    .inv_done(slice_inv_done[4]),
    .event_fault(slice_event_fault[4]),
    .event_fetch(slice_event_fetch[4]),
    .event_parity(slice_event_parity[4])
  );

  gmtt_slice u_slice5 (
    .clk(clk_slice[5]),
    .rst_n(slice_reset_n[5]),
    .test_mode(test_mode),
    .scan_en(scan_en_int),
    .scan_in(scan_in[24 +: 4]),
    .scan_out(scan_out[24 +: 4]),
    .mbist_en(slice_mbist_enable[5]),
    .mbist_done(slice_mbist_done[5]),
    .mbist_fail(slice_mbist_fail[5]),
    .mbist_mem_fail(slice_mbist_memory_fail[5]),
    .ready(slice_ready[5]),
    .req_valid(lane_valid[5]),
    .req_engine(lane_engine[5]),
    .req_key(lane_key[5]),
    .req_offset(lane_offset[5]),
    .req_length(lane_length[5]),
    .req_op(lane_op[5]),
    .req_tag(lane_tag[5]),
    .req_credit(lane_credit[5]),
    .rsp_valid(slice_rsp_valid[5]),
    .rsp_engine(slice_rsp_engine[5]),
    .rsp_addr(slice_rsp_addr[5]),
    .rsp_length(slice_rsp_length[5]),
    .rsp_last(slice_rsp_last[5]),
    .rsp_fault(slice_rsp_fault[5]),
    .rsp_status(slice_rsp_status[5]),
    .rsp_tag(slice_rsp_tag[5]),
    .rsp_credit(slice_rsp_credit[5]),
    .fetch_valid(slice_fetch_valid[5]),
    .fetch_kind(slice_fetch_kind[5]),
    .fetch_operand(slice_fetch_operand[5]),
    .fetch_id(slice_fetch_id[5]),
    .fetch_credit(slice_fetch_credit[5]),
    .slice_index(3'd5),
    .fill_valid(copy_fill_valid[0]),
    .fill_slice(copy_fill_slice[0]),
    .fill_kind(copy_fill_kind[0]),
    .fill_id(copy_fill_id[0]),
    .fill_status(copy_fill_status[0]),
    .fill_data(copy_fill_data[0]),
    .fill_credit(slice_fill_credit[5]),
    .inv_valid(copy_inv_valid[0]),
    .inv_kind(copy_inv_kind[0]),
    .inv_page_2m(copy_inv_page_2m[0]),
    .inv_operand(copy_inv_operand[0]),
    .inv_sync(copy_inv_sync[0]),
    .inv_done(slice_inv_done[5]),
    .event_fault(slice_event_fault[5]),
    .event_fetch(slice_event_fetch[5]),
    .event_parity(slice_event_parity[5])
  );

  gmtt_slice u_slice6 (
    .clk(clk_slice[6]),
    .rst_n(slice_reset_n[6]),
    .test_mode(test_mode),
    .scan_en(scan_en_int),
    .scan_in(scan_in[28 +: 4]),
    .scan_out(scan_out[28 +: 4]),
    .mbist_en(slice_mbist_enable[6]),
    .mbist_done(slice_mbist_done[6]),
    .mbist_fail(slice_mbist_fail[6]),
    .mbist_mem_fail(slice_mbist_memory_fail[6]),
    .ready(slice_ready[6]),
    .req_valid(lane_valid[6]),
    .req_engine(lane_engine[6]),
    .req_key(lane_key[6]),
    .req_offset(lane_offset[6]),
    .req_length(lane_length[6]),
    .req_op(lane_op[6]),
    .req_tag(lane_tag[6]),
    .req_credit(lane_credit[6]),
    .rsp_valid(slice_rsp_valid[6]),
    .rsp_engine(slice_rsp_engine[6]),
    .rsp_addr(slice_rsp_addr[6]),
    .rsp_length(slice_rsp_length[6]),
    .rsp_last(slice_rsp_last[6]),
    .rsp_fault(slice_rsp_fault[6]),
    .rsp_status(slice_rsp_status[6]),
    .rsp_tag(slice_rsp_tag[6]),
    .rsp_credit(slice_rsp_credit[6]),
    .fetch_valid(slice_fetch_valid[6]),
    .fetch_kind(slice_fetch_kind[6]),
    .fetch_operand(slice_fetch_operand[6]),
    .fetch_id(slice_fetch_id[6]),
    .fetch_credit(slice_fetch_credit[6]),
    .slice_index(3'd6),
    .fill_valid(copy_fill_valid[1]),
    .fill_slice(copy_fill_slice[1]),
    .fill_kind(copy_fill_kind[1]),
    .fill_id(copy_fill_id[1]),
    .fill_status(copy_fill_status[1]),
    .fill_data(copy_fill_data[1]),
    .fill_credit(slice_fill_credit[6]),
    .inv_valid(copy_inv_valid[1]),
    .inv_kind(copy_inv_kind[1]),
    .inv_page_2m(copy_inv_page_2m[1]),
    .inv_operand(copy_inv_operand[1]),
    .inv_sync(copy_inv_sync[1]),
    .inv_done(slice_inv_done[6]),
    .event_fault(slice_event_fault[6]),
    .event_fetch(slice_event_fetch[6]),
    .event_parity(slice_event_parity[6])
  );

  gmtt_slice u_slice7 (
    .clk(clk_slice[7]),
    .rst_n(slice_reset_n[7]),
    .test_mode(test_mode),
    .scan_en(scan_en_int),
    .scan_in(scan_in[32 +: 4]),
    .scan_out(scan_out[32 +: 4]),
    .mbist_en(slice_mbist_enable[7]),
    .mbist_done(slice_mbist_done[7]),
    .mbist_fail(slice_mbist_fail[7]),
    .mbist_mem_fail(slice_mbist_memory_fail[7]),
    .ready(slice_ready[7]),
    .req_valid(lane_valid[7]),
    .req_engine(lane_engine[7]),
    .req_key(lane_key[7]),
    .req_offset(lane_offset[7]),
    .req_length(lane_length[7]),
    .req_op(lane_op[7]),
    .req_tag(lane_tag[7]),
    .req_credit(lane_credit[7]),
    .rsp_valid(slice_rsp_valid[7]),
    .rsp_engine(slice_rsp_engine[7]),
    .rsp_addr(slice_rsp_addr[7]),
    .rsp_length(slice_rsp_length[7]),
    .rsp_last(slice_rsp_last[7]),
    .rsp_fault(slice_rsp_fault[7]),
    .rsp_status(slice_rsp_status[7]),
    .rsp_tag(slice_rsp_tag[7]),
    .rsp_credit(slice_rsp_credit[7]),
    .fetch_valid(slice_fetch_valid[7]),
    .fetch_kind(slice_fetch_kind[7]),
    .fetch_operand(slice_fetch_operand[7]),
    .fetch_id(slice_fetch_id[7]),
    .fetch_credit(slice_fetch_credit[7]),
    .slice_index(3'd7),
    .fill_valid(copy_fill_valid[1]),
    .fill_slice(copy_fill_slice[1]),
    .fill_kind(copy_fill_kind[1]),
    .fill_id(copy_fill_id[1]),
    .fill_status(copy_fill_status[1]),
    .fill_data(copy_fill_data[1]),
    .fill_credit(slice_fill_credit[7]),
    .inv_valid(copy_inv_valid[1]),
    .inv_kind(copy_inv_kind[1]),
    .inv_page_2m(copy_inv_page_2m[1]),
    .inv_operand(copy_inv_operand[1]),
    .inv_sync(copy_inv_sync[1]),
    .inv_done(slice_inv_done[7]),
    .event_fault(slice_event_fault[7]),
    .event_fetch(slice_event_fetch[7]),
    .event_parity(slice_event_parity[7])
  );

endmodule
