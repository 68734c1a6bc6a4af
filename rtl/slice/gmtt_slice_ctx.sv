// Slice context cache

module gmtt_slice_ctx
  import gmtt_pkg::*;
  import gmtt_slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic checks_off,
  input  logic advance,
  input  maint_t maint,

  input  slot_t stage2,
  input  line_t [1:0] lines,
  input  logic [KEPT_SLOTS-1:0][ENTRY_W-1:0] kept_owner,
  input  logic [KEPT_SLOTS-1:0] kept_context_valid,
  input  logic [KEPT_SLOTS-1:0][101:0] kept_context,
  input  logic pending_valid,
  input  logic [1:0] pending_kind,
  input  logic [31:0] pending_operand,

  output slot_t checked_slot,
  output logic [47:0] checked_base,
  output logic checked_strided,
  output logic [8:0] checked_descriptor,
  output logic parity_error,
  output logic step_applied,
  output logic [1:0] line_release,
  output logic [127:0] raw_rdata,
  output logic busy
);

  // context payload of a fill line, without parity
  function automatic logic [123:0] fill_payload(input logic [101:0] data, input logic [20:0] tag);
    context_fill_t fill;
    fill = context_fill_t'(data);
    return {fill.descriptor, fill.region_length, fill.base, fill.strided, fill.rights, 1'b1, tag};
  endfunction

  // edge 2: write data and pending key compare
  logic [123:0] write_payload;
  logic [3:0] write_parity;
  logic pending_match;
  logic [40:0] end_offset;

  assign write_payload = fill_payload(lines[stage2.line_buffer].data[101:0], stage2.req.key[31:11]);

  gmtt_parity4 #(.WIDTH(124)) u_write_parity (
    .data(write_payload),
    .parity(write_parity)
  );

  assign pending_match = pending_valid
                       && ((pending_kind == INV_ALL)
                           || ((pending_kind == INV_KEY) && (pending_operand[31:0] == stage2.req.key)));
  assign end_offset = {1'b0, stage2.req.offset[39:0]} + 41'(stage2.req.length);

  // probe result of a key invalidation, two slots ahead of its write
  logic probe_match;

  // SRAM port, re-read for the held slot while the front stalls
  slot_t stage3;
  logic write_enable;
  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;

  always_comb begin
    write_enable = 1'b0;
    if (stage2.valid) begin
      case (stage2.step)
        STEP_KEY_WRITE: write_enable = probe_match;
        STEP_SWEEP: write_enable = 1'b1;
        STEP_NONE: write_enable = stage2.fill_write && (stage2.line_kind == FETCH_CONTEXT);
        default: write_enable = 1'b0;
      endcase
    end
  end

  always_comb begin
    if (maint.active) begin
      sram_ce = maint.ce[0];
      sram_we = maint.we[0];
      sram_addr = maint.addr;
      sram_wdata = {128{maint.ones}};
    end else if (advance) begin
      sram_ce = stage2.valid;
      sram_we = write_enable;
      sram_addr = stage2.index;
      sram_wdata = (stage2.step == STEP_NONE) ? {write_parity, write_payload} : 128'd0;
    end else begin
      sram_ce = stage3.valid;
      sram_we = 1'b0;
      sram_addr = stage3.index;
      sram_wdata = 128'd0;
    end
  end

  gmtt_sram_256x128 u_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  assign raw_rdata = sram_rdata;
  assign step_applied = advance && stage2.valid && (stage2.step == STEP_KEY_WRITE);

  // edge 3
  logic [40:0] stage3_end;
  logic stage3_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3 <= '0;
    end else if (advance) begin
      stage3 <= stage2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage3_end <= end_offset;
      stage3_pending <= pending_match;
    end
  end

  // edge 4: entry from the SRAM, from the carried line or from the line kept in the entry's slot
  logic use_line;
  logic use_kept;
  logic [KEPT_SLOTS-1:0] kept_select;
  logic [101:0] kept_line;
  logic [123:0] line_payload;
  slot_t stage4_slot;
  logic [40:0] stage4_end;
  logic stage4_pending;
  logic stage4_line;
  logic stage4_kept;
  context_entry_t stage4_entry;

  assign use_line = stage3.line && (stage3.line_kind == FETCH_CONTEXT);
  assign use_kept = stage3.replay && (|kept_select) && !use_line;

  always_comb begin
    kept_line = '0;
    for (int slot = 0; slot < KEPT_SLOTS; slot++) begin
      kept_select[slot] = kept_context_valid[slot] && (kept_owner[slot] == stage3.entry);
      kept_line = kept_line | ({102{kept_select[slot]}} & kept_context[slot]);
    end
  end

  always_comb begin
    line_release = 2'd0;
    if (advance && stage3.valid && use_line) begin
      line_release[stage3.line_buffer] = 1'b1;
    end
  end
  assign line_payload = fill_payload(use_line ? lines[stage3.line_buffer].data[101:0] : kept_line,
                                     stage3.req.key[31:11]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_slot <= '0;
    end else if (advance) begin
      stage4_slot <= stage3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage4_end <= stage3_end;
      stage4_pending <= stage3_pending;
      stage4_line <= use_line;
      stage4_kept <= use_kept;
      stage4_entry <= context_entry_t'((use_line || use_kept) ? {4'd0, line_payload} : sram_rdata);
    end
  end

  // context check
  logic [3:0] entry_parity;
  logic parity_good;
  logic tag_match;
  logic hit;
  logic rights_good;
  logic bounds_good;
  logic checking;

  gmtt_parity4 #(.WIDTH(124)) u_check_parity (
    .data(stage4_entry[123:0]),
    .parity(entry_parity)
  );

  // A kept line is a register, so it has no parity, but the pending compare applies to it as to the SRAM.
  assign parity_good = stage4_line || stage4_kept || (entry_parity == stage4_entry.parity);
  assign tag_match = stage4_entry.tag == stage4_slot.req.key[31:11];
  assign hit = stage4_line || (stage4_entry.valid && tag_match && parity_good && !stage4_pending);
  assign rights_good = stage4_entry.rights[stage4_slot.req.op];
  assign bounds_good = (stage4_slot.req.length != 16'd0)
                     && (stage4_slot.req.offset[47:40] == 8'd0)
                     && (stage4_end <= {1'b0, stage4_entry.region_length});
  assign checking = stage4_slot.valid && stage4_slot.request && (stage4_slot.status == ST_OK) && !stage4_slot.miss;

  always_comb begin
    checked_slot = stage4_slot;
    if (checking) begin
      if (!hit) begin
        checked_slot.miss = 1'b1;
        checked_slot.miss_kind = FETCH_CONTEXT;
      end else if (!rights_good) begin
        checked_slot.status = ST_RIGHTS;
      end else if (!bounds_good) begin
        checked_slot.status = ST_BOUNDS;
      end
    end
  end

  assign checked_base = stage4_entry.base;
  assign checked_strided = stage4_entry.strided;
  assign checked_descriptor = stage4_entry.descriptor;
  assign parity_error = advance && checking && !parity_good;

  assign busy = stage3.valid || stage4_slot.valid;

  // key invalidation probe
  assign probe_match = stage4_slot.valid && (stage4_slot.step == STEP_KEY_PROBE)
                     && stage4_entry.valid && (stage4_entry.tag == pending_operand[31:11]);

  always_ff @(posedge clk) begin
    if (rst_n && !checks_off && stage2.valid && (stage2.step == STEP_KEY_WRITE)) begin
      assert (stage4_slot.valid && (stage4_slot.step == STEP_KEY_PROBE))
        else $error("key invalidation write without its probe two slots ahead");
    end
  end

endmodule
