// Walk slot

module gmtt_fetch_slot (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic allocate,
  input  logic start,
  input  logic [1:0] start_kind,
  input  logic [2:0] start_slice,
  input  logic [4:0] start_id,
  input  logic [36:0] start_line,
  input  logic [2:0] start_word,
  input  logic [26:0] start_operand,
  input  logic issue,
  input  logic answer,
  input  logic [29:0] answer_table,
  input  logic advance,
  input  logic finish,
  output logic busy,
  output logic want,
  output logic waiting,
  output logic [1:0] kind,
  output logic [2:0] slice,
  output logic [4:0] id,
  output logic [1:0] level,
  output logic [36:0] line,
  output logic [2:0] word,
  output logic [8:0] next_index
);

  // The operand holds the IOVA indices of the levels still to come, next one on top.
  logic [26:0] operand;

  // state: allocated, read wanted, read outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      want <= 1'b0;
      waiting <= 1'b0;
    end else begin
      busy <= allocate | (busy & !finish);
      want <= start | advance | (want & !issue);
      waiting <= issue | (waiting & !advance & !finish);
    end
  end

  // load the first read
  always_ff @(posedge clk) begin
    if (start) begin
      kind <= start_kind;
      slice <= start_slice;
      id <= start_id;
    end
  end

  // Step down one level on every answer. The decision to go on comes late, and a finished slot's
  // fields are never read again, so only the state bits wait for it.
  always_ff @(posedge clk) begin
    if (start) begin
      level <= '0;
      line <= start_line;
      word <= start_word;
      operand <= start_operand;
    end else if (answer) begin
      level <= level + 2'd1;
      line <= {1'b0, answer_table, operand[26:21]};
      word <= operand[20:18];
      operand <= {operand[17:0], 9'd0};
    end
  end

  assign next_index = operand[26:18];

  allocate_free: assert property (@(posedge clk) disable iff (!rst_n || test_mode) allocate |-> !busy)
    else $error("walk slot allocated twice");

  start_allocated: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      start |-> busy && !want && !waiting)
    else $error("walk slot started without allocation");

  issue_once: assert property (@(posedge clk) disable iff (!rst_n || test_mode) issue |-> want && !waiting)
    else $error("host read tag issued while outstanding");

  answer_outstanding: assert property (@(posedge clk) disable iff (!rst_n || test_mode) answer |-> waiting)
    else $error("walk slot answered without a read");

  answer_decided: assert property (@(posedge clk) disable iff (!rst_n || test_mode) answer |-> advance ^ finish)
    else $error("walk slot answer neither advanced nor finished");

endmodule
