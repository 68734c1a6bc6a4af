// Invalidation check at the tag compare

package gmtt_inval_check_pkg;

  // totals over every slice
  longint unsigned hits = 0;
  longint unsigned hits_under_pending = 0;
  longint unsigned turned_to_miss = 0;
  bit printed = 1'b0;

endpackage

module gmtt_inval_check
  import gmtt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic stall_back,

  // edge 11: the piece and the pending register
  input  logic [47:0] piece_iova,
  input  logic pending_valid,
  input  logic [1:0] pending_kind,
  input  logic pending_page_2m,
  input  logic [35:0] pending_operand,

  // edge 14: the slot and its outcome
  input  logic slot_valid,
  input  logic slot_request,
  input  logic slot_miss,
  input  logic [3:0] slot_status,
  input  logic dropping,
  input  logic lookup,
  input  logic line_carried,
  input  logic [3:0] way_good,
  input  logic [3:0] way_hit,
  input  logic respond,
  input  logic divert
);

  // The pending page compare, written from the specification: a page command covers IOVA[47:12], a 2 MiB
  // page leaves IOVA[20:12] out, and an invalidation of everything covers every page.
  function automatic logic covers(logic [47:0] iova);
    if (!pending_valid) begin
      return 1'b0;
    end
    case (pending_kind)
      INV_ALL: return 1'b1;
      INV_PAGE: return pending_page_2m ? (iova[47:21] == pending_operand[35:9]) : (iova[47:12] == pending_operand);
      default: return 1'b0;
    endcase
  endfunction

  // carry the compare of edge 11 along edges 12 and 13, held with the back of the pipeline
  logic covered_12;
  logic covered_13;

  always_ff @(posedge clk) begin
    if (!stall_back) begin
      covered_12 <= covers(piece_iova);
      covered_13 <= covered_12;
    end
  end

  // edge 14
  logic request_slot;
  logic faulted;
  logic sram_would_hit;

  assign request_slot = !stall_back && slot_valid && slot_request && !dropping;
  assign faulted = request_slot && (slot_status != ST_OK);
  assign sram_would_hit = lookup && !line_carried && (&way_good) && (|way_hit);

  // every request slot is answered or sent to the tracker in the tag compare cycle, never both
  decided: assert property (@(posedge clk) disable iff (!rst_n) request_slot |-> (respond ^ divert))
    else $error("inval check: a request at the tag compare was neither answered nor diverted in that cycle");

  // a translation that a pending page or full invalidation covers is not answered from the SRAM
  page_pending: assert property (@(posedge clk) disable iff (!rst_n)
      request_slot && !faulted && !slot_miss && lookup && !line_carried && covered_13 |-> !respond && divert)
    else $error("inval check: hit on IOVA page under a pending invalidation answered at the tag compare");

  // a slot that the key or descriptor compare marked at edges 4 to 6 is not answered as a hit
  early_pending: assert property (@(posedge clk) disable iff (!rst_n)
      request_slot && !faulted && slot_miss |-> !respond)
    else $error("inval check: a slot marked as a miss at the context or descriptor check was answered");

  // Count over every slice. The totals are printed once, after the bench's verdict, so the bench runner
  // reads them apart from it.
  always @(posedge clk) begin
    if (rst_n && request_slot && !faulted) begin
      if (respond) begin
        gmtt_inval_check_pkg::hits++;
        if (pending_valid) begin
          gmtt_inval_check_pkg::hits_under_pending++;
        end
      end
      if (!slot_miss && sram_would_hit && covered_13) begin
        gmtt_inval_check_pkg::turned_to_miss++;
      end
    end
  end

  final begin
    if (!gmtt_inval_check_pkg::printed) begin
      gmtt_inval_check_pkg::printed = 1'b1;
      $display("CHECK inval_at_tag_compare: %0d hits answered at the tag compare, %0d with an invalidation pending, %0d turned into misses there",
               gmtt_inval_check_pkg::hits, gmtt_inval_check_pkg::hits_under_pending, gmtt_inval_check_pkg::turned_to_miss);
    end
  end

endmodule

bind gmtt_slice_xlate gmtt_inval_check u_inval_check (
  .clk(clk),
  .rst_n(rst_n),
  .stall_back(stall_back),
  .piece_iova(piece_iova),
  .pending_valid(pending_valid),
  .pending_kind(pending_kind),
  .pending_page_2m(pending_page_2m),
  .pending_operand(pending_operand),
  .slot_valid(stage13.valid),
  .slot_request(stage13.request),
  .slot_miss(stage13.miss),
  .slot_status(stage13.status),
  .dropping(dropping),
  .lookup(stage13_lookup),
  .line_carried(stage13_line),
  .way_good(way_good),
  .way_hit(way_hit),
  .respond(respond),
  .divert(divert)
);
