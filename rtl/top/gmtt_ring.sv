// Configuration ring

module gmtt_ring (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_enable,
  // ring ports
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  // configuration, core domain
  output logic control_enable,
  output logic [29:0] pt_root,
  output logic [29:0] ctx_base,
  output logic [29:0] desc_base,
  // status, core domain
  input  logic slices_ready,
  input  logic mbist_done,
  input  logic mbist_fail,
  input  logic inval_busy,
  input  logic [47:0] mbist_memory_fail,
  input  logic [3:0] accepted,
  input  logic [7:0] event_fault,
  input  logic [7:0] event_fetch,
  input  logic [7:0] event_parity
);

  typedef struct packed {
    logic control_enable;
    logic [29:0] pt_root;
    logic [29:0] ctx_base;
    logic [29:0] desc_base;
  } configuration_t;

  typedef struct packed {
    logic [3:0] status;
    logic [47:0] mbist_memory_fail;
    logic [31:0] requests;
    logic [31:0] faults;
    logic [31:0] fetches;
    logic [31:0] parity_errors;
  } snapshot_t;

  logic node0_valid;
  logic [7:0] node0_data;
  logic [3:0][63:0] node0_value;
  logic [3:0][63:0] node1_value;
  logic write_start;
  logic [1:0] write_index;
  // bits 11:1 belong to no register
  // verilator lint_off UNUSEDSIGNAL
  logic [41:0] write_data;
  // verilator lint_on UNUSEDSIGNAL
  configuration_t registers;
  configuration_t configuration_hold;
  logic configuration_request;
  logic configuration_request_seen;
  logic configuration_ack;
  logic configuration_ack_seen;
  logic status_request;
  logic status_request_seen;
  logic status_ack;
  logic status_ack_seen;
  snapshot_t snapshot;
  snapshot_t status_copy;
  snapshot_t status_now;

  // nodes
  gmtt_ring_node #(
    .NODE(6'd0),
    .WRITABLE(1'b1)
  ) u_node0 (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(node0_valid),
    .out_data(node0_data),
    .read_value(node0_value),
    .write_start(write_start),
    .write_index(write_index),
    .write_data(write_data)
  );

  gmtt_ring_node #(
    .NODE(6'd1),
    .WRITABLE(1'b0)
  ) u_node1 (
    // verilator lint_off PINCONNECTEMPTY
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .in_valid(node0_valid),
    .in_data(node0_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .read_value(node1_value),
    .write_start(),
    .write_index(),
    .write_data()
    // verilator lint_on PINCONNECTEMPTY
  );

  // node 0 registers, ring domain
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      registers <= '0;
    end else if (write_start) begin
      case (write_index)
        2'd0: registers.control_enable <= write_data[0];
        2'd1: registers.pt_root <= write_data[41:12];
        2'd2: registers.ctx_base <= write_data[41:12];
        default: registers.desc_base <= write_data[41:12];
      endcase
    end
  end

  // register views
  assign node0_value[0] = {63'd0, registers.control_enable};
  assign node0_value[1] = {22'd0, registers.pt_root, 12'd0};
  assign node0_value[2] = {22'd0, registers.ctx_base, 12'd0};
  assign node0_value[3] = {22'd0, registers.desc_base, 12'd0};
  assign node1_value[0] = {60'd0, status_copy.status};
  assign node1_value[1] = {16'd0, status_copy.mbist_memory_fail};
  assign node1_value[2] = {status_copy.faults, status_copy.requests};
  assign node1_value[3] = {status_copy.parity_errors, status_copy.fetches};

  // The configuration is copied into the core domain again and again by a toggle handshake. The hold
  // register changes only together with a request toggle and stays still until its acknowledge returns,
  // so the core never samples it while it moves. A core reset alone clears the acknowledge, and the loop
  // then delivers the configuration again without software.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      configuration_request <= 1'b0;
      configuration_hold <= '0;
    end else if (configuration_ack_seen == configuration_request) begin
      configuration_request <= ~configuration_request;
      configuration_hold <= registers;
    end
  end

  gmtt_sync u_configuration_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(configuration_request),
    .sync_out(configuration_request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      configuration_ack <= 1'b0;
    end else if (configuration_request_seen != configuration_ack) begin
      configuration_ack <= configuration_request_seen;
    end
  end

  // Clock the core's configuration only when a copy arrives, and in reset
  logic configuration_load;
  logic configuration_clock;

  assign configuration_load = !core_rst_n || (configuration_request_seen != configuration_ack);

  gmtt_clock_gate u_configuration_gate (
    .clk(core_clk),
    .enable(configuration_load),
    .test_enable(test_enable),
    .clk_gated(configuration_clock)
  );

  always_ff @(posedge configuration_clock) begin
    if (!core_rst_n) begin
      control_enable <= 1'b0;
      pt_root <= '0;
      ctx_base <= '0;
      desc_base <= '0;
    end else begin
      control_enable <= configuration_hold.control_enable;
      pt_root <= configuration_hold.pt_root;
      ctx_base <= configuration_hold.ctx_base;
      desc_base <= configuration_hold.desc_base;
    end
  end

  gmtt_sync u_configuration_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(configuration_ack),
    .sync_out(configuration_ack_seen)
  );

  // activity counters
  logic [2:0] accepted_count;
  logic [3:0] fault_count;
  logic [3:0] fetch_count;
  logic [3:0] parity_count;
  logic [31:0] requests;
  logic [31:0] faults;
  logic [31:0] fetches;
  logic [31:0] parity_errors;
  logic [2:0] accepted_next;
  logic [3:0] fault_next;
  logic [3:0] fetch_next;
  logic [3:0] parity_next;

  // count the pulses of this cycle
  always_comb begin
    accepted_next = '0;
    fault_next = '0;
    fetch_next = '0;
    parity_next = '0;
    for (int engine = 0; engine < 4; engine++) begin
      accepted_next = accepted_next + 3'(accepted[engine]);
    end
    for (int slice = 0; slice < 8; slice++) begin
      fault_next = fault_next + 4'(event_fault[slice]);
      fetch_next = fetch_next + 4'(event_fetch[slice]);
      parity_next = parity_next + 4'(event_parity[slice]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      accepted_count <= '0;
      fault_count <= '0;
      fetch_count <= '0;
      parity_count <= '0;
      requests <= '0;
      faults <= '0;
      fetches <= '0;
      parity_errors <= '0;
    end else begin
      accepted_count <= accepted_next;
      fault_count <= fault_next;
      fetch_count <= fetch_next;
      parity_count <= parity_next;
      requests <= requests + 32'(accepted_count);
      faults <= faults + 32'(fault_count);
      fetches <= fetches + 32'(fetch_count);
      parity_errors <= parity_errors + 32'(parity_count);
    end
  end

  // status as seen now in the core domain
  assign status_now.status = {inval_busy, mbist_fail, mbist_done, slices_ready};
  assign status_now.mbist_memory_fail = mbist_memory_fail;
  assign status_now.requests = requests;
  assign status_now.faults = faults;
  assign status_now.fetches = fetches;
  assign status_now.parity_errors = parity_errors;

  // The ring asks for a fresh status copy as soon as the last one has arrived, so a read returns a
  // value a few ring cycles old. The snapshot holds still from its acknowledge to the next request.
  gmtt_sync u_status_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(status_request),
    .sync_out(status_request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_request_seen != status_ack) begin
      status_ack <= status_request_seen;
    end
  end

  // Clock the snapshot only when a copy is asked for, and in reset
  logic snapshot_load;
  logic snapshot_clock;

  assign snapshot_load = !core_rst_n || (status_request_seen != status_ack);

  gmtt_clock_gate u_snapshot_gate (
    .clk(core_clk),
    .enable(snapshot_load),
    .test_enable(test_enable),
    .clk_gated(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (!core_rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= status_now;
    end
  end

  gmtt_sync u_status_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(status_ack),
    .sync_out(status_ack_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_request <= 1'b0;
      status_copy <= '0;
    end else if (status_ack_seen == status_request) begin
      status_request <= ~status_request;
      status_copy <= snapshot;
    end
  end

endmodule
