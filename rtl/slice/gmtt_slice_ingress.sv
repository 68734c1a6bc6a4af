// Slice ingress

module gmtt_slice_ingress
  import gmtt_pkg::*;
  import gmtt_slice_pkg::*;
(
  input  logic clk,
  input  logic clk_gated,
  input  logic rst_n,
  input  logic scan_en,
  input  logic checks_off,
  input  logic open,
  input  logic stall_front,

  input  logic req_valid,
  input  logic [1:0] req_engine,
  input  logic [31:0] req_key,
  input  logic [47:0] req_offset,
  input  logic [15:0] req_length,
  input  logic [1:0] req_op,
  input  logic [7:0] req_tag,
  input  logic epoch,
  input  logic credit_init,
  output logic req_credit,

  input  slot_t replay,
  output logic replay_take,

  input  logic step_valid,
  input  logic step_force,
  input  step_e step_kind,
  input  logic [7:0] step_index,
  input  logic step_last,
  output logic step_take,

  input  logic return_push,
  input  request_t return_request,
  input  logic tracker_full,
  input  logic reservation_release,

  output logic advance,
  output slot_t stage2,
  output logic idle
);

  // input queue
  arrival_t queue [INPUT_DEPTH];
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [3:0] queue_count;
  logic queue_empty;
  arrival_t arriving;
  arrival_t new_request;

  assign queue_empty = (queue_count == 4'd0);
  assign arriving = '{key: req_key, offset: req_offset, length: req_length, op: req_op,
                      tag: req_tag, engine: req_engine, epoch: epoch};
  assign new_request = queue_empty ? arriving : queue[queue_read];

  // return queue
  request_t returned [RETURN_DEPTH];
  logic [3:0] return_read;
  logic [3:0] return_write;
  logic [4:0] return_count;
  logic [4:0] reserved;

  // source select, fills and invalidation steps first
  logic new_ready;
  logic take_new;
  logic take_return;
  logic take_force;

  assign advance = !stall_front;
  assign new_ready = !queue_empty || req_valid;
  assign take_force = advance && open && step_valid && step_force;
  assign replay_take = advance && open && !take_force && replay.valid;
  assign step_take = take_force || (advance && open && !replay.valid && step_valid);
  assign take_return = advance && open && !replay.valid && !step_valid
                     && (return_count != 5'd0) && !tracker_full;
  assign take_new = advance && open && !replay.valid && !step_valid && (return_count == 5'd0)
                  && new_ready && (reserved < 5'(RETURN_DEPTH));

  // edge-2 slot
  slot_t next_slot;

  always_comb begin
    next_slot = '0;
    if (take_force || step_take) begin
      next_slot.valid = 1'b1;
      next_slot.step = step_kind;
      next_slot.step_last = step_last;
      next_slot.index = step_index;
    end else if (replay_take) begin
      next_slot = replay;
    end else if (take_return) begin
      next_slot.valid = 1'b1;
      next_slot.request = 1'b1;
      next_slot.req = returned[return_read];
      next_slot.index = returned[return_read].key[10:3];
    end else if (take_new) begin
      next_slot.valid = 1'b1;
      next_slot.request = 1'b1;
      next_slot.req = '{key: new_request.key, offset: new_request.offset, length: new_request.length,
                        op: new_request.op, tag: new_request.tag, engine: new_request.engine,
                        budget: 3'(MAX_PIECES), epoch: new_request.epoch};
      next_slot.index = new_request.key[10:3];
    end
  end

  // Clock the slot only while a slot enters or leaves it, because otherwise every idle cycle loads the empty
  // slot again. An empty slot holds all zeros either way.
  logic stage2_load;
  logic stage2_clock;

  assign stage2_load = !rst_n || (advance && (next_slot.valid || stage2.valid));

  gmtt_clock_gate u_slot_gate (
    .clk(clk),
    .enable(stage2_load),
    .test_enable(scan_en),
    .clk_gated(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    if (!rst_n) begin
      stage2 <= '0;
    end else begin
      stage2 <= next_slot;
    end
  end

  // input queue and credits
  logic bypass;
  logic enqueue;
  logic dequeue;

  assign bypass = take_new && queue_empty;
  assign enqueue = req_valid && !bypass;
  assign dequeue = take_new && !queue_empty;

  // Clock each queue entry only for its own write
  for (genvar index = 0; index < INPUT_DEPTH; index++) begin : g_queue
    logic entry_load;
    logic entry_clock;
    arrival_t entry;

    assign entry_load = enqueue && (queue_write == 3'(index));

    gmtt_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .clk_gated(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= arriving;
    end

    assign queue[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
      req_credit <= 1'b0;
      reserved <= 5'd0;
    end else begin
      if (enqueue) begin
        queue_write <= queue_write + 3'd1;
      end
      if (dequeue) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(enqueue) - 4'(dequeue);
      req_credit <= bypass || dequeue || credit_init;
      reserved <= reserved + 5'(take_new) - 5'(reservation_release);
    end
  end

  // return queue
  always_ff @(posedge clk_gated) begin
    if (return_push) begin
      returned[return_write] <= return_request;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      return_read <= 4'd0;
      return_write <= 4'd0;
      return_count <= 5'd0;
    end else begin
      if (return_push) begin
        return_write <= return_write + 4'd1;
      end
      if (take_return) begin
        return_read <= return_read + 4'd1;
      end
      return_count <= return_count + 5'(return_push) - 5'(take_return);
    end
  end

  assign idle = queue_empty && !stage2.valid && (return_count == 5'd0) && (reserved == 5'd0) && !req_credit;

  // queue checks
  always_ff @(posedge clk) begin
    if (rst_n && !checks_off) begin
      assert (!(enqueue && (queue_count == 4'(INPUT_DEPTH))))
        else $error("input queue overflow");
      assert (!(return_push && (return_count == 5'(RETURN_DEPTH))))
        else $error("return queue full when edge 14 needed it");
      assert (return_count <= reserved)
        else $error("return queue holds more than its reservations");
      assert (!(reservation_release && (reserved == 5'd0) && !take_new))
        else $error("reservation released twice");
    end
  end

endmodule
