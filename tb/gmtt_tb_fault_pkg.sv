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

  // stuck-at cells, at most one per memory, held while enabled; the bench counts each move in stuck_generation
  localparam int SLICE_COUNT = 8;
  localparam int MEMORY_COUNT = 6;
  bit stuck_enable = 1'b0;
  int unsigned stuck_generation = 0;
  bit cell_enable [SLICE_COUNT][MEMORY_COUNT];
  int cell_word [SLICE_COUNT][MEMORY_COUNT];
  int cell_position [SLICE_COUNT][MEMORY_COUNT];
  bit cell_value [SLICE_COUNT][MEMORY_COUNT];
  int cell_hits [SLICE_COUNT][MEMORY_COUNT];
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

  // slice number of an instance path, or -1
  function automatic int slice_of(string path);
    for (int start = 0; start + 8 <= path.len(); start++) begin
      if (path.substr(start, start + 6) == "u_slice" && path[start + 7] >= "0" && path[start + 7] <= "7") begin
        return path[start + 7] - "0";
      end
    end
    for (int number = 0; number < SLICE_COUNT; number++) begin
      string digit;
      digit.itoa(number);
      if (contains(path, {"[", digit, "].u_slice."}) || contains(path, {"__BRA__", digit, "__KET__.u_slice."})) begin
        return number;
      end
    end
    return -1;
  endfunction

  // memory number as MBIST_FAIL counts it: 0 context, 1 descriptor, 2 to 5 translation ways 0 to 3
  function automatic int memory_of(string path, int kind);
    if (kind == KIND_CONTEXT) begin
      return 0;
    end
    if (kind == KIND_DESCRIPTOR) begin
      return 1;
    end
    for (int way = 0; way < 4; way++) begin
      string digit;
      digit.itoa(way);
      if (contains(path, {"g_way[", digit, "]"}) || contains(path, {"g_way__BRA__", digit, "__KET__"})) begin
        return 2 + way;
      end
    end
    return -1;
  endfunction

  // remove every stuck cell
  function automatic void clear_cells();
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      for (int memory = 0; memory < MEMORY_COUNT; memory++) begin
        cell_enable[slice][memory] = 1'b0;
        cell_hits[slice][memory] = 0;
      end
    end
    stuck_generation++;
  endfunction

endpackage
