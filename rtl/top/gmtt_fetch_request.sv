// Host read request buffer

module gmtt_fetch_request (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push,
  input  logic [3:0] push_tag,
  input  logic [36:0] push_line,
  output logic full,
  output logic host_valid,
  input  logic host_ready,
  output logic [3:0] host_tag,
  output logic [36:0] host_line
);

  // The head drives the port straight from its flops, because the port leaves an output little
  // time. host_ready only selects between two values made from flops, so it meets a single mux in
  // front of every head flop. The tail lets the slot pick go on without looking at host_ready.
  logic [1:0] entry_valid;
  logic [3:0] tail_tag;
  logic [36:0] tail_line;
  logic [3:0] kept_tag;
  logic [36:0] kept_line;
  logic [3:0] next_tag;
  logic [36:0] next_line;
  logic [3:0] held_tag;
  logic [36:0] held_line;

  // Prepare the head for either answer of the host. With nothing to load, the port keeps its last
  // request, so the address and tag never move while valid is low. The pushed request passes one mux
  // before the host_ready select, as it did without the hold.
  assign kept_tag = entry_valid[1] ? tail_tag : host_tag;
  assign kept_line = entry_valid[1] ? tail_line : host_line;
  assign next_tag = (entry_valid[1] || !push) ? kept_tag : push_tag;
  assign next_line = (entry_valid[1] || !push) ? kept_line : push_line;
  assign held_tag = (entry_valid[0] || !push) ? host_tag : push_tag;
  assign held_line = (entry_valid[0] || !push) ? host_line : push_line;

  // A push only comes while the tail is empty, and the head is taken only when valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (host_ready) begin
      entry_valid[0] <= entry_valid[1] | push;
      entry_valid[1] <= 1'b0;
    end else begin
      entry_valid[0] <= entry_valid[0] | push;
      entry_valid[1] <= entry_valid[1] | (push & entry_valid[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (host_ready) begin
      host_tag <= next_tag;
      host_line <= next_line;
    end else begin
      host_tag <= held_tag;
      host_line <= held_line;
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

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || test_mode) push |-> !full)
    else $error("host read request buffer overflow");

endmodule
