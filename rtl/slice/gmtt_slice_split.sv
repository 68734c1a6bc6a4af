// Slice request splitter

module gmtt_slice_split (
  input  logic clk,
  input  logic rst_n,
  input  logic checks_off,
  input  logic hold,
  output logic accept,
  output logic busy,
  input  logic in_valid,
  input  logic in_split,
  input  logic in_strided,
  input  logic [47:0] in_base,
  input  logic [39:0] in_offset,
  input  logic [15:0] in_length,
  input  logic [2:0] in_piece_budget,
  input  logic [39:0] in_quotient,
  input  logic [1:0] in_entry,
  input  logic [14:0] in_entry_offset,
  input  logic [3:0][39:0] in_repeat_base,
  input  logic [1:0] in_count_minus_one,
  input  logic [3:0][14:0] in_entry_length,
  input  logic [3:0][31:0] in_target,
  output logic out_valid,
  output logic out_first,
  output logic out_last,
  output logic out_partial,
  output logic [47:0] out_iova,
  output logic [15:0] out_length,
  output logic [15:0] out_bytes_before,
  output logic [1:0] out_piece
);

  // Control flops take a synchronous reset, datapath registers qualified by a valid bit take none.

  localparam logic [12:0] PAGE_BYTES = 13'h1000;

  // One cut: the piece ends at the entry end, at the page end, or with the pass.
  typedef struct packed {
    logic more;
    logic at_entry_end;
    logic [15:0] length;
    logic [15:0] remaining;
    logic [14:0] entry_left;
  } cut_t;

  function automatic cut_t cut_piece(
    input logic strided,
    input logic [15:0] remaining,
    input logic [14:0] entry_room,
    input logic [12:0] page_room
  );
    cut_t cut;
    logic entry_inside;
    logic page_inside;
    logic entry_before_page;

    entry_inside = strided & (16'(entry_room) < remaining);
    page_inside = 16'(page_room) < remaining;
    entry_before_page = 16'(entry_room) <= 16'(page_room);

    cut.at_entry_end = entry_inside & entry_before_page;
    cut.more = cut.at_entry_end | page_inside;

    if (cut.at_entry_end) begin
      cut.length = 16'(entry_room);
    end else if (page_inside) begin
      cut.length = 16'(page_room);
    end else begin
      cut.length = remaining;
    end

    cut.remaining = remaining - cut.length;
    cut.entry_left = entry_room - 15'(page_room);
    return cut;
  endfunction

  // piece state of the pass in progress
  logic pending;
  logic [1:0] piece;
  logic [1:0] last_piece;
  logic strided;
  logic [1:0] count_minus_one;
  logic [1:0] entry;
  logic from_entry;
  logic [14:0] entry_left;
  logic [15:0] remaining;
  logic [15:0] pass_length;
  logic [3:0][14:0] entry_length;
  logic [3:0][47:0] entry_start;

  logic next_piece;

  assign accept = in_valid & !pending & !hold;
  assign next_piece = pending & !hold;

  // First piece, one candidate for each entry and one for a direct key. The entry select comes last, after
  // the adds, because out_entry arrives from a register with a wide fan-out.
  logic [3:0] entry_hit;
  logic direct_hit;
  logic [3:0][47:0] entry_address_base;
  logic [4:0][47:0] candidate_address;
  logic [4:0][14:0] candidate_entry_room;
  logic [4:0][12:0] candidate_page_room;
  cut_t [4:0] candidate_cut;
  logic [3:0][14:0] candidate_next_length;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      entry_hit[index] = in_strided & (in_entry == 2'(index));
    end
  end

  assign direct_hit = !in_strided;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      entry_address_base[index] = in_base + 48'(in_target[index]) + 48'(in_repeat_base[index]);
      candidate_address[index] = entry_address_base[index] + 48'(in_entry_offset);
      candidate_entry_room[index] = in_entry_length[index] - in_entry_offset;
      candidate_next_length[index] = (2'(index) == in_count_minus_one) ? in_entry_length[0] : in_entry_length[(index + 1) % 4];
    end
    candidate_address[4] = in_base + 48'(in_offset);
    candidate_entry_room[4] = 15'd0;
    for (int index = 0; index < 5; index++) begin
      candidate_page_room[index] = PAGE_BYTES - 13'(candidate_address[index][11:0]);
      candidate_cut[index] = cut_piece(index < 4, in_length, candidate_entry_room[index], candidate_page_room[index]);
    end
  end

  // one-hot select of the first piece
  logic [47:0] first_address;
  cut_t first_cut;
  logic [14:0] first_next_length;
  logic [1:0] first_next_entry;
  logic first_continues;

  always_comb begin
    first_address = direct_hit ? candidate_address[4] : 48'd0;
    first_cut = direct_hit ? candidate_cut[4] : '0;
    first_next_length = 15'd0;
    for (int index = 0; index < 4; index++) begin
      first_address = first_address | (entry_hit[index] ? candidate_address[index] : 48'd0);
      first_cut = first_cut | (entry_hit[index] ? candidate_cut[index] : '0);
      first_next_length = first_next_length | (entry_hit[index] ? candidate_next_length[index] : 15'd0);
    end
  end

  assign first_next_entry = (in_entry == in_count_minus_one) ? 2'd0 : in_entry + 2'd1;
  assign first_continues = in_split & first_cut.more & (in_piece_budget != 3'd1);

  // Each entry start holds the address of that entry's next visit. Entries up to j are next visited one repetition later.
  logic [3:0][47:0] initial_start;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      initial_start[index] = entry_address_base[index] + ((2'(index) <= in_entry) ? 48'(in_entry_length[index]) : 48'd0);
    end
  end

  // later piece, from an entry start or from the next page
  logic [47:0] entry_address;
  logic [47:0] later_address;
  logic [12:0] later_page_room;
  cut_t later_cut;
  logic [1:0] later_next_entry;
  logic later_continues;

  assign entry_address = entry_start[entry];
  assign later_address = from_entry ? entry_address : {out_iova[47:12] + 36'd1, 12'd0};
  assign later_page_room = from_entry ? PAGE_BYTES - 13'(entry_address[11:0]) : PAGE_BYTES;
  assign later_cut = cut_piece(strided, remaining, entry_left, later_page_room);
  assign later_next_entry = (entry == count_minus_one) ? 2'd0 : entry + 2'd1;
  assign later_continues = later_cut.more & (piece != last_piece);

  // Busy is raised a cycle early, in the cycle that emits a piece with more to follow, so the registered
  // stall holds the input stages from the next cycle on and the split needs no skid register.
  always_comb begin
    if (hold) begin
      busy = pending;
    end else if (pending) begin
      busy = later_continues;
    end else begin
      busy = in_valid & first_continues;
    end
  end

  // pass state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (accept) begin
      pending <= first_continues;
    end else if (next_piece) begin
      pending <= later_continues;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_split) begin
      piece <= 2'd1;
      last_piece <= 2'(in_piece_budget - 3'd1);
      strided <= in_strided;
      count_minus_one <= in_count_minus_one;
      entry <= first_cut.at_entry_end ? first_next_entry : in_entry;
      from_entry <= first_cut.at_entry_end;
      entry_left <= first_cut.at_entry_end ? first_next_length : first_cut.entry_left;
      remaining <= first_cut.remaining;
      pass_length <= in_length;
      entry_length <= in_entry_length;
    end else if (next_piece) begin
      piece <= piece + 2'd1;
      entry <= later_cut.at_entry_end ? later_next_entry : entry;
      from_entry <= later_cut.at_entry_end;
      entry_left <= later_cut.at_entry_end ? entry_length[later_next_entry] : later_cut.entry_left;
      remaining <= later_cut.remaining;
    end
  end

  // entry starts, advanced by one entry length at each visit
  always_ff @(posedge clk) begin
    if (accept && in_split && in_strided) begin
      entry_start <= initial_start;
    end else if (next_piece && from_entry) begin
      entry_start[entry] <= entry_address + 48'(entry_length[entry]);
    end
  end

  // piece output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_partial <= 1'b0;
    end else if (accept) begin
      out_valid <= 1'b1;
      out_first <= 1'b1;
      out_last <= !first_continues;
      out_partial <= in_split & first_cut.more & (in_piece_budget == 3'd1);
    end else if (next_piece) begin
      out_valid <= 1'b1;
      out_first <= 1'b0;
      out_last <= !later_continues;
      out_partial <= later_cut.more & (piece == last_piece);
    end else if (!hold) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      out_iova <= first_address;
      out_length <= in_split ? first_cut.length : in_length;
      out_bytes_before <= 16'd0;
      out_piece <= 2'd0;
    end else if (next_piece) begin
      out_iova <= later_address;
      out_length <= later_cut.length;
      out_bytes_before <= pass_length - remaining;
      out_piece <= piece;
    end
  end

  // input checks
  always_ff @(posedge clk) begin
    if (rst_n && !checks_off && accept && in_split) begin
      assert (in_piece_budget >= 3'd1 && in_piece_budget <= 3'd4)
        else $error("piece budget out of range");
      assert (in_length != 16'd0)
        else $error("empty pass");
      if (in_strided) begin
        assert (in_entry <= in_count_minus_one)
          else $error("entry beyond the pattern");
        assert (in_entry_offset < in_entry_length[in_entry])
          else $error("entry offset beyond the entry");
        for (int index = 0; index < 4; index++) begin
          assert (in_repeat_base[index] == in_quotient * 40'(in_entry_length[index]))
            else $error("repeat base is not quotient times entry length");
        end
      end
    end
  end

endmodule
