// SRAM fault injection controls

package gmtt_tb_fault_pkg;

  // memory kinds, one per macro type
  localparam int KIND_CONTEXT = 0;
  localparam int KIND_DESCRIPTOR = 1;
  localparam int KIND_TRANSLATION = 2;

  // burst upset, applied once per request at the next clock edge of the memory
  int unsigned flip_request = 0;
  string flip_slice = "";
  int flip_kind = -1;
  int flip_word = 0;
  int flip_position = 0;
  int flip_width = 0;
  logic [255:0] flip_match_mask = '0;
  logic [255:0] flip_match_value = '0;
  int flip_count = 0;

  // stuck-at cell, held while enabled; the bench counts each move in stuck_generation
  bit stuck_enable = 1'b0;
  int unsigned stuck_generation = 0;
  string stuck_slice = "";
  int stuck_kind = -1;
  int stuck_word = 0;
  int stuck_position = 0;
  bit stuck_value = 1'b0;
  int stuck_count = 0;

  // find needle inside text
  function automatic bit contains(string text, string needle);
    if (needle.len() == 0) begin
      return 1'b1;
    end
    for (int start = 0; start + needle.len() <= text.len(); start++) begin
      if (text.substr(start, start + needle.len() - 1) == needle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A slice name such as u_slice3 matches u_slice3 itself and also copy [3] of a generate loop around u_slice.
  // The trailing separator keeps u_slice1 from matching u_slice10.
  function automatic bit in_slice(string path, string slice_name);
    string number;
    if (contains(path, {slice_name, "."})) begin
      return 1'b1;
    end
    if (slice_name.len() > 7 && slice_name.substr(0, 6) == "u_slice") begin
      number = slice_name.substr(7, slice_name.len() - 1);
      return contains(path, {"[", number, "].u_slice."}) || contains(path, {"__BRA__", number, "__KET__.u_slice."});
    end
    return 1'b0;
  endfunction

endpackage
