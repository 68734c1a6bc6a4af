// Reference model of the translation

package gmtt_ref_pkg;

  import gmtt_pkg::*;

  typedef logic [511:0] line_t;

  typedef struct {
    int engine;
    logic [31:0] key;
    logic [47:0] offset;
    logic [15:0] length;
    logic [1:0] op;
    logic [7:0] tag;
  } request_t;

  // one expected response, a piece or a fault
  typedef struct {
    bit fault;
    logic [3:0] status;
    logic [63:0] addr;
    int length;
    bit last;
    bit host_error_possible;
  } piece_t;

  typedef struct {
    int version;
    longint unsigned line;
    line_t old_data;
  } change_t;

  typedef struct {
    longint unsigned base;
    longint unsigned size;
  } region_t;

  // host memory image, 64-byte lines addressed by PA >> 6
  line_t memory [longint unsigned];
  bit changed_line [longint unsigned];
  change_t change_log [$];
  int current_version = 0;

  // host read errors: every read of an error line fails, a flaky line may fail
  bit error_line [longint unsigned];
  bit flaky_line [longint unsigned];

  // table regions that a legal host read may touch
  region_t regions [$];

  // configuration as the bench has written it
  longint unsigned pt_root = 0;
  longint unsigned ctx_base = 0;
  longint unsigned desc_base = 0;

  // page table allocation
  longint unsigned next_table = 64'h0_8000_0000;
  longint unsigned next_frame = 64'h1_0000_0000;

  // Tables and frames can alternate between two address patterns, so that every bit of a table line is 1 in some
  // walks and 0 in others.
  bit spread_tables = 1'b0;
  longint unsigned spread_next [2] = '{64'h2AA_AAAA_A000, 64'h155_5555_5000};
  int spread_turn = 0;

  // read one line as it stood at a version
  // Keep the model in a class, so the simulator compiles each method once instead of inlining it at every call.
  class model;

    static function automatic line_t line_at(longint unsigned line, int version);
      if (changed_line.exists(line)) begin
        foreach (change_log[index]) begin
          if (change_log[index].line == line && change_log[index].version > version) begin
            return change_log[index].old_data;
          end
        end
      end
      if (memory.exists(line)) begin
        return memory[line];
      end
      return '0;
    endfunction

    // read up to 16 bytes inside one line
    static function automatic logic [127:0] read_bytes(longint unsigned address, int count, int version);
      line_t data;
      logic [127:0] value;
      data = line_at(address >> 6, version);
      value = '0;
      for (int index = 0; index < count; index++) begin
        value[8*index +: 8] = data[8*((address + index) % 64) +: 8];
      end
      return value;
    endfunction

    // write bytes without a new version, for memory that nothing has cached
    static function automatic void write_bytes(longint unsigned address, int count, logic [511:0] value);
      for (int index = 0; index < count; index++) begin
        longint unsigned line;
        line = (address + index) >> 6;
        if (!memory.exists(line)) begin
          memory[line] = '0;
        end
        memory[line][8*((address + index) % 64) +: 8] = value[8*index +: 8];
      end
    endfunction

    // write bytes as a new version, keeping the old lines for the scoreboard
    static function automatic int change_bytes(longint unsigned address, int count, logic [511:0] value);
      longint unsigned first_line;
      longint unsigned last_line;
      current_version++;
      first_line = address >> 6;
      last_line = (address + count - 1) >> 6;
      for (longint unsigned line = first_line; line <= last_line; line++) begin
        change_t change;
        change.version = current_version;
        change.line = line;
        change.old_data = memory.exists(line) ? memory[line] : '0;
        change_log.push_back(change);
        changed_line[line] = 1'b1;
      end
      write_bytes(address, count, value);
      return current_version;
    endfunction

    static function automatic void add_region(longint unsigned base, longint unsigned size);

      region_t region;
      region.base = base;
      region.size = size;
      regions.push_back(region);
    endfunction

    static function automatic bit legal_read(longint unsigned address);

      foreach (regions[index]) begin
        if (address >= regions[index].base && address < regions[index].base + regions[index].size) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // note a host read of one line: an error line fails, a flaky one may
    static function automatic bit touch(longint unsigned address, ref bit host_error_possible);
      if (flaky_line.exists(address >> 6)) begin
        host_error_possible = 1'b1;
      end
      return error_line.exists(address >> 6);
    endfunction

    // context fields
    static function automatic logic [127:0] context_bits(logic [47:0] base, logic [39:0] region_length, logic [3:0] rights,
                                                  bit strided, logic [8:0] descriptor, bit valid);
      logic [127:0] value;
      value = '0;
      value[47:0] = base;
      value[87:48] = region_length;
      value[91:88] = rights;
      value[92] = strided;
      value[101:93] = descriptor;
      value[127] = valid;
      return value;
    endfunction

    static function automatic longint unsigned context_address(logic [31:0] key);

      return ctx_base + 64'(key) * 16;
    endfunction

    static function automatic longint unsigned descriptor_address(logic [8:0] number);

      return desc_base + 64'(number) * 64;
    endfunction

    // descriptor fields; entries at and above the count are written as given
    static function automatic logic [511:0] descriptor_bits(int pattern_size, int count, int lengths[4], longint unsigned targets[4]);
      logic [511:0] value;
      value = '0;
      value[16:0] = 17'(pattern_size);
      value[18:17] = 2'(count - 1);
      for (int index = 0; index < 4; index++) begin
        value[64 + 16*index +: 15] = 15'(lengths[index]);
        value[128 + 32*index +: 32] = 32'(targets[index]);
      end
      return value;
    endfunction

    // page table entry
    static function automatic logic [63:0] entry_bits(longint unsigned address, bit present, bit page_2m);
      logic [63:0] value;
      value = '0;
      value[0] = present;
      value[7] = page_2m;
      value[51:12] = address[51:12];
      return value;
    endfunction

    static function automatic longint unsigned table_index_address(longint unsigned table_address, logic [47:0] iova, int level);

      int index;
      case (level)
        0: index = iova[47:39];
        1: index = iova[38:30];
        2: index = iova[29:21];
        default: index = iova[20:12];
      endcase
      return table_address + 64'(index) * 8;
    endfunction

    static function automatic longint unsigned new_table();

      longint unsigned address;
      if (spread_tables) begin
        address = spread_next[spread_turn];
        spread_next[spread_turn] += 4096;
        spread_turn ^= 1;
      end else begin
        address = next_table;
        next_table += 4096;
      end
      add_region(address, 4096);
      return address;
    endfunction

    // walk down to the table of a level, creating tables that are missing
    static function automatic longint unsigned table_for(logic [47:0] iova, int level);
      longint unsigned table_address;
      table_address = pt_root;
      for (int step = 0; step < level; step++) begin
        longint unsigned entry_address;
        logic [63:0] entry;
        entry_address = table_index_address(table_address, iova, step);
        entry = read_bytes(entry_address, 8, current_version);
        if (!entry[0]) begin
          longint unsigned fresh;
          fresh = new_table();
          write_bytes(entry_address, 8, entry_bits(fresh, 1'b1, 1'b0));
          table_address = fresh;
        end else begin
          table_address = {12'd0, entry[51:12], 12'd0};
        end
      end
      return table_address;
    endfunction

    // map a 4 KiB page; a zero frame takes the next free one
    static function automatic longint unsigned map_4k(logic [47:0] iova, longint unsigned frame);
      longint unsigned table_address;
      if (frame == 0 && spread_tables) begin
        frame = spread_next[spread_turn];
        spread_next[spread_turn] += 4096;
        spread_turn ^= 1;
      end else if (frame == 0) begin
        frame = next_frame;
        next_frame += 3 * 4096;
      end
      table_address = table_for(iova, 3);
      write_bytes(table_index_address(table_address, iova, 3), 8, entry_bits(frame, 1'b1, 1'b0));
      return frame;
    endfunction

    // map a 2 MiB page; a zero frame takes the next free one
    static function automatic longint unsigned map_2m(logic [47:0] iova, longint unsigned frame);
      longint unsigned table_address;
      if (frame == 0) begin
        next_frame = (next_frame + 64'h1F_FFFF) & ~64'h1F_FFFF;
        frame = next_frame;
        next_frame += 64'h20_0000;
      end
      table_address = table_for(iova, 2);
      write_bytes(table_index_address(table_address, iova, 2), 8, entry_bits(frame, 1'b1, 1'b1));
      return frame;
    endfunction

    // address of the entry that maps an IOVA at a level
    static function automatic longint unsigned entry_address_of(logic [47:0] iova, int level);
      return table_index_address(table_for(iova, level), iova, level);
    endfunction

    // translate one IOVA at a version, giving a PA or a fault status
    static function automatic logic [3:0] translate(logic [47:0] iova, int version, output logic [63:0] pa,
                                             ref bit host_error_possible);
      longint unsigned table_address;
      table_address = pt_root;
      pa = '0;
      for (int level = 0; level < 4; level++) begin
        longint unsigned entry_address;
        logic [63:0] entry;
        entry_address = table_index_address(table_address, iova, level);
        if (touch(entry_address, host_error_possible)) begin
          return ST_HOST_ERROR;
        end
        entry = read_bytes(entry_address, 8, version);
        if (!entry[0]) begin
          return ST_NOT_PRESENT;
        end
        if (entry[51:42] != 0) begin
          return ST_FRAME_RANGE;
        end
        if (level == 2 && entry[7]) begin
          pa = {22'd0, entry[41:21], iova[20:0]};
          return ST_OK;
        end
        if (level == 3) begin
          pa = {22'd0, entry[41:12], iova[11:0]};
          return ST_OK;
        end
        table_address = {12'd0, entry[51:12], 12'd0};
      end
      return ST_OK;
    endfunction

    static function automatic piece_t fault_piece(logic [3:0] status, bit host_error_possible);

      piece_t piece;
      piece.fault = 1'b1;
      piece.status = status;
      piece.addr = '0;
      piece.length = 0;
      piece.last = 1'b1;
      piece.host_error_possible = host_error_possible;
      return piece;
    endfunction

    // expected response for the bytes of a request from cursor on, after some pieces of its pass
    static function automatic piece_t expect_piece(request_t request, int cursor, int pieces_done, int version);
      piece_t piece;
      bit host_error_possible;
      logic [127:0] context_value;
      logic [47:0] base;
      logic [39:0] region_length;
      longint unsigned position;
      logic [47:0] iova;
      int limit;
      logic [3:0] status;
      logic [63:0] pa;

      host_error_possible = 1'b0;

      // check the context
      if (touch(context_address(request.key), host_error_possible)) begin
        return fault_piece(ST_HOST_ERROR, host_error_possible);
      end
      context_value = read_bytes(context_address(request.key), 16, version);
      if (!context_value[127]) begin
        return fault_piece(ST_KEY_INVALID, host_error_possible);
      end
      if (!context_value[88 + request.op]) begin
        return fault_piece(ST_RIGHTS, host_error_possible);
      end
      base = context_value[47:0];
      region_length = context_value[87:48];
      if (request.length == 0 || request.offset >= 48'h100_0000_0000
          || 64'(request.offset) + 64'(request.length) > 64'(region_length)) begin
        return fault_piece(ST_BOUNDS, host_error_possible);
      end

      // resolve the piece's IOVA and its entry limit
      position = 64'(request.offset) + 64'(cursor);
      limit = int'(request.length) - cursor;
      if (context_value[92]) begin
        longint unsigned descriptor_address_value;
        logic [127:0] low;
        logic [127:0] high;
        int pattern_size;
        int count;
        int lengths[4];
        longint unsigned targets[4];
        int sum;
        longint unsigned quotient;
        longint unsigned remainder;
        int start;
        int entry;

        descriptor_address_value = descriptor_address(context_value[101:93]);
        if (touch(descriptor_address_value, host_error_possible)) begin
          return fault_piece(ST_HOST_ERROR, host_error_possible);
        end
        low = read_bytes(descriptor_address_value, 16, version);
        high = read_bytes(descriptor_address_value + 16, 16, version);
        pattern_size = int'(low[16:0]);
        count = int'(low[18:17]) + 1;
        sum = 0;
        for (int index = 0; index < 4; index++) begin
          lengths[index] = int'(low[64 + 16*index +: 15]);
          targets[index] = 64'(high[32*index +: 32]);
        end
        for (int index = 0; index < count; index++) begin
          if (lengths[index] == 0) begin
            return fault_piece(ST_DESC_INVALID, host_error_possible);
          end
          sum += lengths[index];
        end
        if (pattern_size == 0 || pattern_size != sum) begin
          return fault_piece(ST_DESC_INVALID, host_error_possible);
        end

        quotient = position / 64'(pattern_size);
        remainder = position % 64'(pattern_size);
        start = 0;
        entry = 0;
        while (remainder >= 64'(start + lengths[entry])) begin
          start += lengths[entry];
          entry++;
        end
        iova = 48'(64'(base) + targets[entry] + quotient * 64'(lengths[entry]) + (remainder - 64'(start)));
        if (start + lengths[entry] - int'(remainder) < limit) begin
          limit = start + lengths[entry] - int'(remainder);
        end
      end else begin
        iova = 48'(64'(base) + position);
      end

      // cut at the next 4 KiB boundary
      if (4096 - int'(iova[11:0]) < limit) begin
        limit = 4096 - int'(iova[11:0]);
      end

      // translate
      status = translate(iova, version, pa, host_error_possible);
      if (status != ST_OK) begin
        return fault_piece(status, host_error_possible);
      end
      piece.fault = 1'b0;
      piece.addr = pa;
      piece.length = limit;
      piece.host_error_possible = host_error_possible;
      if (cursor + limit == int'(request.length)) begin
        piece.last = 1'b1;
        piece.status = ST_OK;
      end else if (pieces_done + 1 == MAX_PIECES) begin
        piece.last = 1'b1;
        piece.status = ST_PARTIAL;
      end else begin
        piece.last = 1'b0;
        piece.status = ST_OK;
      end
      return piece;
    endfunction

    // full list of responses to a request at one version
    static function automatic void expect_request(request_t request, int version, ref piece_t pieces[$]);
      int cursor;
      pieces.delete();
      cursor = 0;
      for (int index = 0; index < MAX_PIECES; index++) begin
        piece_t piece;
        piece = expect_piece(request, cursor, index, version);
        pieces.push_back(piece);
        if (piece.last) begin
          break;
        end
        cursor += piece.length;
      end
    endfunction

    static function automatic string piece_text(piece_t piece);

      if (piece.fault) begin
        return $sformatf("fault status %0d", piece.status);
      end
      return $sformatf("addr %h length %0d last %0d status %0d", piece.addr, piece.length, piece.last, piece.status);
    endfunction

    static function automatic string request_text(request_t request);

      return $sformatf("engine %0d tag %0d key %h offset %h length %0d op %0d", request.engine, request.tag, request.key,
                       request.offset, request.length, request.op);
    endfunction

  endclass

  // package interface

  function automatic line_t line_at(longint unsigned line, int version);
    return model::line_at(line, version);
  endfunction

  function automatic logic [127:0] read_bytes(longint unsigned address, int count, int version);
    return model::read_bytes(address, count, version);
  endfunction

  function automatic void write_bytes(longint unsigned address, int count, logic [511:0] value);
    model::write_bytes(address, count, value);
  endfunction

  function automatic int change_bytes(longint unsigned address, int count, logic [511:0] value);
    return model::change_bytes(address, count, value);
  endfunction

  function automatic void add_region(longint unsigned base, longint unsigned size);
    model::add_region(base, size);
  endfunction

  function automatic bit legal_read(longint unsigned address);
    return model::legal_read(address);
  endfunction

  function automatic bit touch(longint unsigned address, ref bit host_error_possible);
    return model::touch(address, host_error_possible);
  endfunction

  function automatic logic [127:0] context_bits(logic [47:0] base, logic [39:0] region_length, logic [3:0] rights,
                                                bit strided, logic [8:0] descriptor, bit valid);
    return model::context_bits(base, region_length, rights, strided, descriptor, valid);
  endfunction

  function automatic longint unsigned context_address(logic [31:0] key);
    return model::context_address(key);
  endfunction

  function automatic longint unsigned descriptor_address(logic [8:0] number);
    return model::descriptor_address(number);
  endfunction

  function automatic logic [511:0] descriptor_bits(int pattern_size, int count, int lengths[4], longint unsigned targets[4]);
    return model::descriptor_bits(pattern_size, count, lengths, targets);
  endfunction

  function automatic logic [63:0] entry_bits(longint unsigned address, bit present, bit page_2m);
    return model::entry_bits(address, present, page_2m);
  endfunction

  function automatic longint unsigned table_index_address(longint unsigned table_address, logic [47:0] iova, int level);
    return model::table_index_address(table_address, iova, level);
  endfunction

  function automatic longint unsigned new_table();
    return model::new_table();
  endfunction

  function automatic longint unsigned table_for(logic [47:0] iova, int level);
    return model::table_for(iova, level);
  endfunction

  function automatic longint unsigned map_4k(logic [47:0] iova, longint unsigned frame);
    return model::map_4k(iova, frame);
  endfunction

  function automatic longint unsigned map_2m(logic [47:0] iova, longint unsigned frame);
    return model::map_2m(iova, frame);
  endfunction

  function automatic longint unsigned entry_address_of(logic [47:0] iova, int level);
    return model::entry_address_of(iova, level);
  endfunction

  function automatic logic [3:0] translate(logic [47:0] iova, int version, output logic [63:0] pa,
                                           ref bit host_error_possible);
    return model::translate(iova, version, pa, host_error_possible);
  endfunction

  function automatic piece_t fault_piece(logic [3:0] status, bit host_error_possible);
    return model::fault_piece(status, host_error_possible);
  endfunction

  function automatic piece_t expect_piece(request_t request, int cursor, int pieces_done, int version);
    return model::expect_piece(request, cursor, pieces_done, version);
  endfunction

  function automatic void expect_request(request_t request, int version, ref piece_t pieces[$]);
    model::expect_request(request, version, pieces);
  endfunction

  function automatic string piece_text(piece_t piece);
    return model::piece_text(piece);
  endfunction

  function automatic string request_text(request_t request);
    return model::request_text(request);
  endfunction

endpackage
