// Host read response entry select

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
  output logic [1:0] take_kind,
  output logic [2:0] take_slice,
  output logic [4:0] take_id,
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

  // The line is not captured whole. The tag looks up its slot straight from the port, which the
  // clock tree's delay at the registers makes room for, and only the entry that the walk needs is kept.
  logic [2:0] take_word;

  assign take_kind = slot_kind[host_tag];
  assign take_slice = slot_slice[host_tag];
  assign take_id = slot_id[host_tag];
  assign take_word = slot_word[host_tag];

  // pick the context quarter or the page table entry
  logic [3:0][102:0] quarter_fields;
  logic [7:0][41:0] entry_fields;
  logic [102:0] quarter;
  logic [41:0] table_entry;
  logic [102:0] selected;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      quarter_fields[index] = {host_data[128 * index + 127], host_data[128 * index +: 102]};
    end
    for (int index = 0; index < 8; index++) begin
      entry_fields[index] = {host_data[64 * index + 12 +: 40], host_data[64 * index + 7], host_data[64 * index]};
    end
  end

  assign quarter = quarter_fields[take_word[1:0]];
  assign table_entry = entry_fields[take_word];

  // Only the low 42 bits are shared, because a table entry needs no more.
  assign selected[102:42] = quarter[102:42];
  assign selected[41:0] = (take_kind == gmtt_pkg::FETCH_CONTEXT) ? quarter[41:0] : table_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= host_take;
    end
  end

  // load every cycle, since select_valid qualifies the fields
  always_ff @(posedge clk) begin
    select_slot <= 16'(1) << host_tag;
    select_kind <= take_kind;
    select_level <= slot_level[host_tag];
    select_slice <= take_slice;
    select_id <= take_id;
    select_error <= host_error;
    select_data <= selected;
    select_next_index <= slot_next_index[host_tag];
  end

endmodule
