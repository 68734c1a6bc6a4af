// Slice response queue

module gmtt_slice_egress
  import gmtt_pkg::*;
  import gmtt_slice_pkg::*;
(
  input  logic clk,
  input  logic clk_gated,
  input  logic rst_n,
  input  logic checks_off,

  input  logic push,
  input  response_t response,
  output logic nearly_full,

  output logic rsp_valid,
  output logic [1:0] rsp_engine,
  output logic [41:0] rsp_addr,
  output logic [15:0] rsp_length,
  output logic rsp_last,
  output logic rsp_fault,
  output logic [3:0] rsp_status,
  output logic [7:0] rsp_tag,
  input  logic rsp_credit,

  output logic depart,
  output logic depart_epoch,
  output logic event_fault,
  output logic idle
);

  localparam int DEPTH = EGRESS_DEPTH;

  response_t queue [DEPTH];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;
  logic [2:0] credits;
  logic empty;
  logic send;
  logic enqueue;
  logic dequeue;
  response_t outgoing;

  // The queue head goes first, a new response passes an empty queue.
  assign empty = (count == 4'd0);
  assign send = (credits != 3'd0) && (!empty || push);
  assign dequeue = send && !empty;
  assign enqueue = push && !(send && empty);
  assign outgoing = empty ? response : queue[read_pointer];

  // Stall while fewer than two entries are free: one more response can arrive before the registered stall holds edge 14.
  assign nearly_full = count >= 4'(DEPTH - 1);

  always_ff @(posedge clk_gated) begin
    if (enqueue) begin
      queue[write_pointer] <= response;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (dequeue) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(enqueue) - 4'(dequeue);
    end
  end

  // response credits, counted on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(RSP_CREDITS);
    end else begin
      credits <= credits - 3'(send) + 3'(rsp_credit);
    end
  end

  // port register
  logic rsp_epoch;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      event_fault <= 1'b0;
    end else begin
      rsp_valid <= send;
      event_fault <= send && outgoing.fault;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (send) begin
      rsp_engine <= outgoing.engine;
      rsp_addr <= outgoing.addr;
      rsp_length <= outgoing.length;
      rsp_last <= outgoing.last;
      rsp_fault <= outgoing.fault;
      rsp_status <= outgoing.status;
      rsp_tag <= outgoing.tag;
      rsp_epoch <= outgoing.epoch;
    end
  end

  assign depart = rsp_valid && rsp_last;
  assign depart_epoch = rsp_epoch;
  assign idle = empty && !rsp_valid && !event_fault;

  // queue checks
  always_ff @(posedge clk_gated) begin
    if (rst_n && !checks_off) begin
      assert (!(enqueue && (count == 4'(DEPTH))))
        else $error("egress queue overflow");
      assert (credits <= 3'(RSP_CREDITS))
        else $error("response credits beyond the limit");
    end
  end

endmodule
