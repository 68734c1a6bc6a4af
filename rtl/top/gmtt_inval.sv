// Invalidation sequencer

module gmtt_inval
  import gmtt_pkg::*;
(
  input  logic clk,
  input  logic clk_port,
  input  logic rst_n,
  input  logic test_enable,
  output logic active,
  input  logic slices_ready,
  // command port
  input  logic cmd_valid,
  output logic cmd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] cmd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic cmd_cpl_valid,
  output logic [7:0] cmd_cpl_tag,
  output logic [3:0] cmd_cpl_status,
  // crossbar
  output logic request_mark,
  input  logic requests_drained,
  output logic response_mark,
  input  logic responses_drained,
  // slice broadcast
  output logic inv_valid,
  output logic [1:0] inv_kind,
  output logic inv_page_2m,
  output logic [35:0] inv_operand,
  output logic inv_sync,
  input  logic [7:0] inv_done,
  output logic busy
);

  typedef enum logic [2:0] {
    IDLE,
    MARKING,
    DRAINING,
    APPLYING,
    FLUSH_MARKING,
    FLUSHING
  } state_e;

  state_e state;
  state_e state_next;
  logic accept;
  logic command_valid;
  logic [3:0] opcode;
  logic [7:0] command_tag;
  logic page_2m;
  logic [35:0] operand;
  logic start;
  logic is_invalidation;
  logic is_fence;
  logic [7:0] tag;
  logic [7:0] done_seen;
  logic all_done;
  logic ready_next;

  // Take the command into a register before decoding it, because the port's input delay leaves
  // little of the cycle. The port is not ready in the cycle after an acceptance.
  // The port registers run on the free core clock, so that cmd_valid never reaches the unit's clock
  // gate. The gate opens from command_valid on, one edge before the sequencer first needs it.
  assign accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk_port) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      command_valid <= accept;
      cmd_ready <= ready_next;
    end
  end

  // Clock the command register only for an acceptance, and in reset. Its gate sits below the free clock
  // and is clocked ahead of the register, so cmd_valid must meet the gate's setup within the port's budget.
  logic command_load;
  logic command_clock;

  assign command_load = !rst_n || accept;

  gmtt_clock_gate u_command_gate (
    .clk(clk_port),
    .enable(command_load),
    .test_enable(test_enable),
    .clk_gated(command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (!rst_n) begin
      opcode <= '0;
      command_tag <= '0;
      page_2m <= 1'b0;
      operand <= '0;
    end else begin
      opcode <= cmd_data[63:60];
      command_tag <= cmd_data[59:52];
      page_2m <= cmd_data[48];
      operand <= cmd_data[35:0];
    end
  end

  // decode
  assign is_invalidation = opcode == CMD_INV_KEY || opcode == CMD_INV_DESC || opcode == CMD_INV_PAGE || opcode == CMD_INV_ALL;
  assign is_fence = opcode == CMD_FENCE;
  assign start = command_valid && is_invalidation;

  // The top adds one broadcast register, so the slices hold the invalidation pending three edges
  // after acceptance.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      inv_kind <= '0;
      inv_page_2m <= 1'b0;
      inv_operand <= '0;
      tag <= '0;
    end else begin
      inv_valid <= start;
      if (start) begin
        inv_kind <= 2'(opcode - 4'd1);
        inv_page_2m <= opcode == CMD_INV_PAGE && page_2m;
        inv_operand <= operand;
        tag <= command_tag;
      end
    end
  end

  // collect the slices' completions
  assign all_done = &(done_seen | inv_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
    end else if (state == IDLE) begin
      done_seen <= '0;
    end else begin
      done_seen <= done_seen | inv_done;
    end
  end

  // The crossbar marks what it holds one edge after each mark pulse, so the drained flags are read from
  // the edge after that. The slices report done once their old requests have responded, and the flush
  // waits for those responses to leave the crossbar's buffers.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = MARKING;
        end
      end
      MARKING: begin
        state_next = DRAINING;
      end
      DRAINING: begin
        if (requests_drained) begin
          state_next = APPLYING;
        end
      end
      APPLYING: begin
        if (all_done) begin
          state_next = FLUSH_MARKING;
        end
      end
      FLUSH_MARKING: begin
        state_next = FLUSHING;
      end
      FLUSHING: begin
        if (responses_drained) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign ready_next = slices_ready && !accept && state_next == IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_mark <= 1'b0;
      response_mark <= 1'b0;
      inv_sync <= 1'b0;
    end else begin
      state <= state_next;
      request_mark <= start;
      response_mark <= state == APPLYING && all_done;
      inv_sync <= state == DRAINING && requests_drained;
    end
  end

  // Illegal opcodes and fences are answered from the command register. A fence needs no wait, because
  // the port takes a command only while no invalidation is in progress.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_cpl_valid <= 1'b0;
      cmd_cpl_tag <= '0;
      cmd_cpl_status <= '0;
    end else if (command_valid && !is_invalidation) begin
      cmd_cpl_valid <= 1'b1;
      cmd_cpl_tag <= command_tag;
      cmd_cpl_status <= is_fence ? CPL_DONE : CPL_ILLEGAL;
    end else if (state == FLUSHING && responses_drained) begin
      cmd_cpl_valid <= 1'b1;
      cmd_cpl_tag <= tag;
      cmd_cpl_status <= CPL_DONE;
    end else begin
      cmd_cpl_valid <= 1'b0;
    end
  end

  assign busy = state != IDLE;

  // unit clock gate enable
  assign active = command_valid || busy || cmd_cpl_valid || inv_valid || inv_sync || request_mark;

endmodule
