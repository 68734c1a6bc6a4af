// Request crossbar

module gmtt_xbar
  import gmtt_pkg::*;
(
  input  logic clk,
  input  logic clk_port,
  input  logic [SLICES-1:0] clk_slice,
  input  logic rst_n,
  input  logic test_enable,
  output logic active,
  input  logic enable,
  input  logic slices_ready,
  // requester ports
  input  logic [ENGINES-1:0] req_valid,
  output logic [ENGINES-1:0] req_ready,
  input  logic [ENGINES-1:0][31:0] req_key,
  input  logic [ENGINES-1:0][47:0] req_offset,
  input  logic [ENGINES-1:0][15:0] req_length,
  input  logic [ENGINES-1:0][1:0] req_op,
  input  logic [ENGINES-1:0][7:0] req_tag,
  output logic [ENGINES-1:0] accepted,
  // response ports
  output logic [ENGINES-1:0] rsp_valid,
  output logic [ENGINES-1:0][63:0] rsp_addr,
  output logic [ENGINES-1:0][15:0] rsp_length,
  output logic [ENGINES-1:0] rsp_last,
  output logic [ENGINES-1:0] rsp_fault,
  output logic [ENGINES-1:0][3:0] rsp_status,
  output logic [ENGINES-1:0][7:0] rsp_tag,
  // request lanes toward the slices
  output logic [SLICES-1:0] lane_valid,
  output logic [SLICES-1:0][1:0] lane_engine,
  output logic [SLICES-1:0][31:0] lane_key,
  output logic [SLICES-1:0][47:0] lane_offset,
  output logic [SLICES-1:0][15:0] lane_length,
  output logic [SLICES-1:0][1:0] lane_op,
  output logic [SLICES-1:0][7:0] lane_tag,
  input  logic [SLICES-1:0] lane_credit,
  // responses from the slices
  input  logic [SLICES-1:0] slice_rsp_valid,
  input  logic [SLICES-1:0][1:0] slice_rsp_engine,
  input  logic [SLICES-1:0][41:0] slice_rsp_addr,
  input  logic [SLICES-1:0][15:0] slice_rsp_length,
  input  logic [SLICES-1:0] slice_rsp_last,
  input  logic [SLICES-1:0] slice_rsp_fault,
  input  logic [SLICES-1:0][3:0] slice_rsp_status,
  input  logic [SLICES-1:0][7:0] slice_rsp_tag,
  output logic [SLICES-1:0] slice_rsp_credit,
  // invalidation ordering
  input  logic request_mark,
  output logic requests_drained,
  input  logic response_mark,
  output logic responses_drained
);

  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] op;
    logic [15:0] length;
    logic [47:0] offset;
    logic [31:0] key;
  } request_t;

  typedef struct packed {
    logic [1:0] engine;
    logic [7:0] tag;
    logic [3:0] status;
    logic fault;
    logic last;
    logic [15:0] length;
    logic [41:0] addr;
  } response_t;

  // port queues, two entries, head first
  request_t [ENGINES-1:0][1:0] port_entry;
  logic [ENGINES-1:0][1:0][SLICES-1:0] port_target;
  logic [ENGINES-1:0][1:0] port_valid;
  logic [ENGINES-1:0][1:0] port_older;
  logic [ENGINES-1:0] push;
  logic [ENGINES-1:0] pop;
  logic [ENGINES-1:0] ready_next;

  // slice arbitration
  logic [ENGINES-1:0][SLICES-1:0] grant;
  logic [SLICES-1:0][1:0] last_engine;
  logic [SLICES-1:0][3:0] credits;
  logic [SLICES-1:0] credit_pulse;
  logic [SLICES-1:0] send;

  // response buffers
  response_t [SLICES-1:0][RSP_CREDITS-1:0] buffer_entry;
  logic [SLICES-1:0][RSP_CREDITS-1:0] buffer_older;
  logic [SLICES-1:0][1:0] write_pointer;
  logic [SLICES-1:0][1:0] read_pointer;
  logic [SLICES-1:0][RSP_CREDITS-1:0] buffer_occupied;
  logic [SLICES-1:0] buffer_nonempty;
  response_t [SLICES-1:0] buffer_head;
  logic [SLICES-1:0] buffer_pop;

  // response merge
  logic [ENGINES-1:0][SLICES-1:0] merge_grant;
  logic [ENGINES-1:0][2:0] last_slice;

  // port queues
  // The queues run on the free core clock, so that no requester's valid reaches the unit's clock gate.
  // The gate opens once a queue holds a request, which is the first edge at which the arbiters need it.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_port
    request_t incoming;
    logic [SLICES-1:0] incoming_target;
    logic [1:0] valid_next;
    logic [2:0] count_next;

    assign incoming.tag = req_tag[engine];
    assign incoming.op = req_op[engine];
    assign incoming.length = req_length[engine];
    assign incoming.offset = req_offset[engine];
    assign incoming.key = req_key[engine];
    assign incoming_target = SLICES'(1) << req_key[engine][2:0];

    assign push[engine] = req_valid[engine] && req_ready[engine];
    assign pop[engine] = |grant[engine];

    assign count_next = 3'(port_valid[engine][0]) + 3'(port_valid[engine][1]) + 3'(push[engine]) - 3'(pop[engine]);
    assign valid_next = count_next == 3'd0 ? 2'b00 : count_next == 3'd1 ? 2'b01 : 2'b11;

    // Ready is registered, so it only promises room for one more request beyond what stays queued.
    assign ready_next[engine] = enable && slices_ready && count_next <= 3'd1;

    always_ff @(posedge clk_port) begin
      if (!rst_n) begin
        port_valid[engine] <= '0;
        port_older[engine] <= '0;
        req_ready[engine] <= 1'b0;
      end else begin
        port_valid[engine] <= valid_next;
        req_ready[engine] <= ready_next[engine];
        if (request_mark) begin
          port_older[engine] <= valid_next;
        end else if (pop[engine]) begin
          port_older[engine] <= {1'b0, port_older[engine][1]};
        end
      end
    end

    // shift on pop, write the new request into the first free place
    logic tail_write;
    logic head_write;
    logic head_load;
    logic tail_load;
    logic head_clock;
    logic tail_clock;

    assign tail_write = push[engine] && (port_valid[engine][1] || (port_valid[engine][0] && !pop[engine]));
    assign head_write = push[engine] && !tail_write;
    assign head_load = !rst_n || pop[engine] || head_write;
    assign tail_load = !rst_n || tail_write;

    // Each place has a gate of its own below the free clock. Its enable takes the requester's valid, and
    // the gate is clocked ahead of the place's registers, so that path must meet the gate's setup within
    // the port's budget.
    gmtt_clock_gate u_head_gate (
      .clk(clk_port),
      .enable(head_load),
      .test_enable(test_enable),
      .clk_gated(head_clock)
    );

    gmtt_clock_gate u_tail_gate (
      .clk(clk_port),
      .enable(tail_load),
      .test_enable(test_enable),
      .clk_gated(tail_clock)
    );

    always_ff @(posedge head_clock) begin
      if (!rst_n) begin
        port_entry[engine][0] <= '0;
        port_target[engine][0] <= '0;
      end else if (head_write) begin
        port_entry[engine][0] <= incoming;
        port_target[engine][0] <= incoming_target;
      end else begin
        port_entry[engine][0] <= port_entry[engine][1];
        port_target[engine][0] <= port_target[engine][1];
      end
    end

    always_ff @(posedge tail_clock) begin
      if (!rst_n) begin
        port_entry[engine][1] <= '0;
        port_target[engine][1] <= '0;
      end else begin
        port_entry[engine][1] <= incoming;
        port_target[engine][1] <= incoming_target;
      end
    end
  end

  assign accepted = push;
  assign requests_drained = ~|port_older;

  // round robin per slice among the engines at the queue heads
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_arbiter
    logic [ENGINES-1:0] request;
    logic [ENGINES-1:0] winner;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_request
      assign request[engine] = port_valid[engine][0] && port_target[engine][0][slice];
    end

    always_comb begin
      winner = '0;
      for (int step = ENGINES; step >= 1; step--) begin
        if (request[(32'(last_engine[slice]) + step) % ENGINES]) begin
          winner = '0;
          winner[(32'(last_engine[slice]) + step) % ENGINES] = 1'b1;
        end
      end
    end

    assign send[slice] = |request && credits[slice] != 4'd0;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_grant
      assign grant[engine][slice] = send[slice] && winner[engine];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_engine[slice] <= '0;
        credits[slice] <= '0;
      end else begin
        if (send[slice]) begin
          for (int engine = 0; engine < ENGINES; engine++) begin
            if (winner[engine]) begin
              last_engine[slice] <= 2'(engine);
            end
          end
        end
        credits[slice] <= credits[slice] + 4'(credit_pulse[slice]) - 4'(send[slice]);
      end
    end

    // lane register on the slice's own clock branch
    request_t lane_payload;

    always_comb begin
      lane_payload = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (winner[engine]) begin
          lane_payload = lane_payload | port_entry[engine][0];
        end
      end
    end

    logic lane_valid_q;
    logic credit_pulse_q;
    logic [1:0] lane_engine_q;
    request_t lane_q;

    always_ff @(posedge clk_slice[slice]) begin
      if (!rst_n) begin
        lane_valid_q <= 1'b0;
        credit_pulse_q <= 1'b0;
      end else begin
        lane_valid_q <= send[slice];
        credit_pulse_q <= lane_credit[slice];
      end
    end

    // Clock the lane only for a send, and in reset
    logic lane_load;
    logic lane_clock;
    logic [1:0] lane_winner;

    assign lane_load = !rst_n || send[slice];

    gmtt_clock_gate u_lane_gate (
      .clk(clk_slice[slice]),
      .enable(lane_load),
      .test_enable(test_enable),
      .clk_gated(lane_clock)
    );

    always_comb begin
      lane_winner = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (winner[engine]) begin
          lane_winner = 2'(engine);
        end
      end
    end

    always_ff @(posedge lane_clock) begin
      if (!rst_n) begin
        lane_engine_q <= '0;
        lane_q <= '0;
      end else begin
        lane_engine_q <= lane_winner;
        lane_q <= lane_payload;
      end
    end

    assign lane_valid[slice] = lane_valid_q;
    assign credit_pulse[slice] = credit_pulse_q;
    assign lane_engine[slice] = lane_engine_q;
    assign lane_key[slice] = lane_q.key;
    assign lane_offset[slice] = lane_q.offset;
    assign lane_length[slice] = lane_q.length;
    assign lane_op[slice] = lane_q.op;
    assign lane_tag[slice] = lane_q.tag;
  end

  // response buffers on the slice branches
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_buffer
    response_t incoming;
    logic [RSP_CREDITS-1:0] write_place;
    logic [RSP_CREDITS-1:0] pop_place;
    logic [RSP_CREDITS-1:0] occupied_next;

    assign incoming.engine = slice_rsp_engine[slice];
    assign incoming.tag = slice_rsp_tag[slice];
    assign incoming.status = slice_rsp_status[slice];
    assign incoming.fault = slice_rsp_fault[slice];
    assign incoming.last = slice_rsp_last[slice];
    assign incoming.length = slice_rsp_length[slice];
    assign incoming.addr = slice_rsp_addr[slice];

    assign buffer_nonempty[slice] = |buffer_occupied[slice];
    assign buffer_head[slice] = buffer_entry[slice][read_pointer[slice]];
    assign buffer_pop[slice] = merge_grant[buffer_head[slice].engine][slice];

    assign write_place = slice_rsp_valid[slice] ? RSP_CREDITS'(1) << write_pointer[slice] : '0;
    assign pop_place = buffer_pop[slice] ? RSP_CREDITS'(1) << read_pointer[slice] : '0;
    assign occupied_next = (buffer_occupied[slice] & ~pop_place) | write_place;

    logic [1:0] write_pointer_q;
    logic [1:0] read_pointer_q;
    logic [RSP_CREDITS-1:0] occupied_q;
    logic [RSP_CREDITS-1:0] older_q;
    logic credit_q;

    always_ff @(posedge clk_slice[slice]) begin
      if (!rst_n) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
        occupied_q <= '0;
        older_q <= '0;
        credit_q <= 1'b0;
      end else begin
        write_pointer_q <= write_pointer_q + 2'(slice_rsp_valid[slice]);
        read_pointer_q <= read_pointer_q + 2'(buffer_pop[slice]);
        occupied_q <= occupied_next;
        credit_q <= buffer_pop[slice];
        if (response_mark) begin
          older_q <= occupied_next;
        end else begin
          older_q <= older_q & ~pop_place;
        end
      end
    end

    // Clock each entry only for its own write, and in reset
    for (genvar place = 0; place < RSP_CREDITS; place++) begin : g_entry
      logic entry_load;
      logic entry_clock;
      response_t entry_q;

      assign entry_load = !rst_n || (slice_rsp_valid[slice] && write_pointer_q == 2'(place));

      gmtt_clock_gate u_clock_gate (
        .clk(clk_slice[slice]),
        .enable(entry_load),
        .test_enable(test_enable),
        .clk_gated(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else begin
          entry_q <= incoming;
        end
      end

      assign buffer_entry[slice][place] = entry_q;
    end

    assign write_pointer[slice] = write_pointer_q;
    assign read_pointer[slice] = read_pointer_q;
    assign buffer_occupied[slice] = occupied_q;
    assign buffer_older[slice] = older_q;
    assign slice_rsp_credit[slice] = credit_q;
  end

  assign responses_drained = ~|buffer_older;

  // merge per engine, round robin over the slices
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_merge
    logic [SLICES-1:0] candidate;
    logic [SLICES-1:0] winner;
    response_t merged;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_candidate
      assign candidate[slice] = buffer_nonempty[slice] && buffer_head[slice].engine == 2'(engine);
    end

    always_comb begin
      winner = '0;
      for (int step = SLICES; step >= 1; step--) begin
        if (candidate[(32'(last_slice[engine]) + step) % SLICES]) begin
          winner = '0;
          winner[(32'(last_slice[engine]) + step) % SLICES] = 1'b1;
        end
      end
    end

    assign merge_grant[engine] = winner;

    always_comb begin
      merged = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (winner[slice]) begin
          merged = merged | buffer_head[slice];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid[engine] <= 1'b0;
        last_slice[engine] <= '0;
      end else begin
        rsp_valid[engine] <= |candidate;
        for (int slice = 0; slice < SLICES; slice++) begin
          if (winner[slice]) begin
            last_slice[engine] <= 3'(slice);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_addr[engine] <= '0;
        rsp_length[engine] <= '0;
        rsp_last[engine] <= 1'b0;
        rsp_fault[engine] <= 1'b0;
        rsp_status[engine] <= '0;
        rsp_tag[engine] <= '0;
      end else if (|candidate) begin
        rsp_addr[engine] <= {22'd0, merged.addr};
        rsp_length[engine] <= merged.length;
        rsp_last[engine] <= merged.last;
        rsp_fault[engine] <= merged.fault;
        rsp_status[engine] <= merged.status;
        rsp_tag[engine] <= merged.tag;
      end
    end
  end

  // unit clock gate enable
  assign active = |port_valid || |credit_pulse || |buffer_nonempty || |rsp_valid
    || request_mark || response_mark;

endmodule
