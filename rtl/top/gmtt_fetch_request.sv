// Host read request buffer

module gmtt_fetch_request (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [3:0] push_tag,
  input  logic [36:0] push_line,
  output logic full,
  output logic host_valid,
  input  logic host_ready,
  output logic [3:0] host_tag,
  output logic [36:0] host_line
);

  // The head drives the port straight from its flops, because the clock tree's delay leaves an
  // output little time. The second entry lets the slot pick go on without looking at host_ready.
  logic [1:0] entry_valid;
  logic [3:0] tail_tag;
  logic [36:0] tail_line;
  logic pop;
  logic head_load;

  assign pop = entry_valid[0] & host_ready;
  assign head_load = pop | !entry_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= entry_valid[1] | push | (entry_valid[0] & !pop);
      entry_valid[1] <= entry_valid[1] ? !pop : (push & entry_valid[0] & !pop);
    end
  end

  // head takes the tail when there is one, else the pushed read
  always_ff @(posedge clk) begin
    if (head_load) begin
      host_tag <= entry_valid[1] ? tail_tag : push_tag;
      host_line <= entry_valid[1] ? tail_line : push_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!entry_valid[1]) begin
      tail_tag <= push_tag;
      tail_line <= push_line;
    end
  end

  assign full = entry_valid[1];
  assign host_valid = entry_valid[0];

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> !full)
    else $error("host read request buffer overflow");

endmodule
