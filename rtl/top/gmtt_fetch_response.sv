// Host read response capture and entry select

module gmtt_fetch_response (
  input  logic clk,
  input  logic rst_n,
  input  logic host_take,
  input  logic [511:0] host_data,
  input  logic [3:0] host_tag,
  input  logic host_error,
  input  logic [15:0][1:0] slot_kind,
  input  logic [15:0][1:0] slot_level,
  input  logic [15:0][2:0] slot_slice,
  input  logic [15:0][4:0] slot_id,
  input  logic [15:0][2:0] slot_word,
  input  logic [15:0][8:0] slot_next_index,
  output logic capture_valid,
  output logic [1:0] capture_kind,
  output logic [2:0] capture_slice,
  output logic [3:0] capture_tag,
  output logic [255:0] capture_line,
  output logic select_valid,
  output logic [15:0] select_slot,
  output logic [1:0] select_kind,
  output logic [1:0] select_level,
  output logic [2:0] select_slice,
  output logic [4:0] select_id,
  output logic select_error,
  output logic [102:0] select_data,
  output logic [8:0] select_next_index
);

  // Capture the port in flops with no logic in front, because the port leaves a late input almost
  // no time. The low half feeds descriptors whole. The high half keeps what a context or table
  // entry reads (bits 115:0 and 127 of each quarter).
  logic capture_error;
  logic [1:0][116:0] capture_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= host_take;
    end
  end

  // load every cycle, since capture_valid qualifies the fields
  always_ff @(posedge clk) begin
    capture_tag <= host_tag;
    capture_error <= host_error;
    capture_line <= host_data[255:0];
    for (int index = 0; index < 2; index++) begin
      capture_high[index] <= {host_data[256 + 128 * index + 127], host_data[256 + 128 * index +: 116]};
    end
  end

  // rebuild the line, with the bits that nothing reads at zero
  logic [511:0] line;

  always_comb begin
    line = '0;
    line[255:0] = capture_line;
    for (int index = 0; index < 2; index++) begin
      line[256 + 128 * index +: 116] = capture_high[index][115:0];
      line[256 + 128 * index + 127] = capture_high[index][116];
    end
  end

  // look up the slot of the captured tag
  logic [2:0] capture_word;

  assign capture_kind = slot_kind[capture_tag];
  assign capture_slice = slot_slice[capture_tag];
  assign capture_word = slot_word[capture_tag];

  // pick the context quarter or the page table entry
  logic [3:0][102:0] quarter_fields;
  logic [7:0][41:0] entry_fields;
  logic [102:0] quarter;
  logic [41:0] table_entry;
  logic [102:0] selected;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      quarter_fields[index] = {line[128 * index + 127], line[128 * index +: 102]};
    end
    for (int index = 0; index < 8; index++) begin
      entry_fields[index] = {line[64 * index + 12 +: 40], line[64 * index + 7], line[64 * index]};
    end
  end

  assign quarter = quarter_fields[capture_word[1:0]];
  assign table_entry = entry_fields[capture_word];

  // Only the low 42 bits depend on the kind, because a table entry needs no more.
  assign selected[102:42] = quarter[102:42];
  assign selected[41:0] = (capture_kind == gmtt_pkg::FETCH_CONTEXT) ? quarter[41:0] : table_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= capture_valid;
    end
  end

  // load every cycle, since select_valid qualifies the fields
  always_ff @(posedge clk) begin
    select_slot <= 16'(1) << capture_tag;
    select_kind <= capture_kind;
    select_level <= slot_level[capture_tag];
    select_slice <= capture_slice;
    select_id <= slot_id[capture_tag];
    select_error <= capture_error;
    select_data <= selected;
    select_next_index <= slot_next_index[capture_tag];
  end

endmodule
