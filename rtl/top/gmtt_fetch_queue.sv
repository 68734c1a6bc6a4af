// Fetch request queue of one slice

module gmtt_fetch_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic test_mode,
  input  logic push,
  input  logic [1:0] push_kind,
  input  logic [35:0] push_operand,
  input  logic [4:0] push_id,
  input  logic pop,
  output logic head_valid,
  output logic [1:0] head_kind,
  output logic [35:0] head_operand,
  output logic [4:0] head_id,
  output logic credit
);

  // Entry 0 is the head. The slice's credits keep a push away from a full queue.
  logic [1:0] entry_valid;
  logic [1:0] tail_kind;
  logic [35:0] tail_operand;
  logic [4:0] tail_id;
  logic head_load;
  logic tail_load;

  assign head_load = (pop | !entry_valid[0]) & (entry_valid[1] | push);
  assign tail_load = push & entry_valid[0] & !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= entry_valid[1] | push | (entry_valid[0] & !pop);
      entry_valid[1] <= tail_load | (entry_valid[1] & !pop);
    end
  end

  // Clock each entry only for its own load
  logic head_clock;
  logic tail_clock;

  gmtt_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .clk_gated(head_clock)
  );

  gmtt_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(test_enable),
    .clk_gated(tail_clock)
  );

  // head takes the tail on a pop, else the pushed request
  always_ff @(posedge head_clock) begin
    head_kind <= entry_valid[1] ? tail_kind : push_kind;
    head_operand <= entry_valid[1] ? tail_operand : push_operand;
    head_id <= entry_valid[1] ? tail_id : push_id;
  end

  always_ff @(posedge tail_clock) begin
    tail_kind <= push_kind;
    tail_operand <= push_operand;
    tail_id <= push_id;
  end

  assign head_valid = entry_valid[0];

  // return one credit per freed entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || test_mode) push |-> !entry_valid[1])
    else $error("fetch queue overflow");

  no_empty_pop: assert property (@(posedge clk) disable iff (!rst_n || test_mode) pop |-> entry_valid[0])
    else $error("fetch queue popped while empty");

endmodule
