// Slice descriptor cache

module gmtt_slice_desc
  import gmtt_pkg::*;
  import gmtt_slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic checks_off,
  input  logic advance,
  input  maint_t maint,

  input  slot_t checked_slot,
  input  logic [47:0] checked_base,
  input  logic checked_strided,
  input  logic [8:0] checked_descriptor,
  input  line_t [1:0] lines,
  input  logic [KEPT_SLOTS-1:0][ENTRY_W-1:0] kept_owner,
  input  logic [KEPT_SLOTS-1:0] kept_descriptor_valid,
  input  logic [KEPT_SLOTS-1:0][8:0] kept_descriptor_number,
  input  logic [KEPT_SLOTS-1:0][246:0] kept_descriptor,
  input  logic pending_valid,
  input  logic [1:0] pending_kind,
  input  logic [8:0] pending_operand,

  output logic divide_valid,
  output logic divide_strided,
  output logic [39:0] divide_offset,
  output descriptor_fill_t divide_descriptor,

  input  logic stage10_taken,
  output slot_t stage10_slot,
  output logic [47:0] stage10_base,
  output logic stage10_strided,
  output pattern_t stage10_pattern,

  output logic parity_error,
  output logic step_applied,
  output logic [1:0] line_release,
  output logic [255:0] raw_rdata,
  output logic busy
);

  // descriptor payload of a fill line, without parity
  function automatic logic [251:0] fill_payload(input logic [246:0] data, input logic [2:0] tag);
    descriptor_fill_t fill;
    fill = descriptor_fill_t'(data);
    return {1'b0, fill.target, fill.length, fill.pattern_size, fill.reciprocal, fill.count_minus_one, 1'b1, tag};
  endfunction

  // edge 4: address, write data and pending descriptor compare
  logic [251:0] write_payload;
  logic [8:0] write_operand;
  logic [3:0] write_parity;
  logic write_enable;
  logic [5:0] address;
  logic pending_match;
  logic line_match;
  logic kept_match;
  logic [KEPT_SLOTS-1:0] kept_select;

  assign write_operand = lines[checked_slot.line_buffer].operand[8:0];
  assign write_payload = fill_payload(lines[checked_slot.line_buffer].data[246:0], write_operand[8:6]);

  gmtt_parity4 #(.WIDTH(252)) u_write_parity (
    .data(write_payload),
    .parity(write_parity)
  );

  always_comb begin
    address = checked_descriptor[5:0];
    write_enable = 1'b0;
    if (checked_slot.valid) begin
      case (checked_slot.step)
        STEP_DESCRIPTOR: begin
          address = checked_slot.index[5:0];
          write_enable = 1'b1;
        end
        STEP_SWEEP: begin
          address = checked_slot.index[5:0];
          write_enable = checked_slot.index[7:6] == 2'd0;
        end
        STEP_NONE: begin
          if (checked_slot.fill_write && (checked_slot.line_kind == FETCH_DESCRIPTOR)) begin
            address = write_operand[5:0];
            write_enable = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign pending_match = pending_valid
                       && ((pending_kind == INV_ALL)
                           || ((pending_kind == INV_DESCRIPTOR) && (pending_operand == checked_descriptor)));
  assign line_match = checked_slot.line && (checked_slot.line_kind == FETCH_DESCRIPTOR)
                    && (lines[checked_slot.line_buffer].operand[8:0] == checked_descriptor);

  always_comb begin
    for (int slot = 0; slot < KEPT_SLOTS; slot++) begin
      kept_select[slot] = checked_slot.replay && kept_descriptor_valid[slot] && (kept_owner[slot] == checked_slot.entry)
                        && (kept_descriptor_number[slot] == checked_descriptor);
    end
  end

  assign kept_match = (|kept_select) && !line_match;

  // SRAM port, re-read for the held slot while the front stalls
  slot_t stage5;
  logic [5:0] stage5_address;
  logic sram_ce;
  logic sram_we;
  logic [5:0] sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;

  always_comb begin
    if (maint.active) begin
      sram_ce = maint.ce[1];
      sram_we = maint.we[1];
      sram_addr = maint.addr[5:0];
      sram_wdata = {256{maint.ones}};
    end else if (advance) begin
      sram_ce = checked_slot.valid;
      sram_we = write_enable;
      sram_addr = address;
      sram_wdata = (checked_slot.step == STEP_NONE) ? {write_parity, write_payload} : 256'd0;
    end else begin
      sram_ce = stage5.valid;
      sram_we = 1'b0;
      sram_addr = stage5_address;
      sram_wdata = 256'd0;
    end
  end

  gmtt_sram_64x256 u_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  assign raw_rdata = sram_rdata;
  assign step_applied = advance && checked_slot.valid && (checked_slot.step == STEP_DESCRIPTOR);

  // edge 5
  logic [8:0] stage5_descriptor;
  logic [47:0] stage5_base;
  logic stage5_strided;
  logic stage5_pending;
  logic stage5_line;
  logic stage5_kept;
  logic [KEPT_SLOTS-1:0] stage5_kept_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5 <= '0;
    end else if (advance) begin
      stage5 <= checked_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage5_address <= address;
      stage5_descriptor <= checked_descriptor;
      stage5_base <= checked_base;
      stage5_strided <= checked_strided;
      stage5_pending <= pending_match;
      stage5_line <= line_match;
      stage5_kept <= kept_match;
      stage5_kept_select <= kept_select;
    end
  end

  // A descriptor line is released here even when the context changed and the line went unused.
  always_comb begin
    line_release = 2'd0;
    if (advance && stage5.valid && stage5.line && (stage5.line_kind == FETCH_DESCRIPTOR)) begin
      line_release[stage5.line_buffer] = 1'b1;
    end
  end

  // edge 6: entry from the SRAM, from the carried line or from the line kept in the entry's slot
  slot_t stage6;
  logic [8:0] stage6_descriptor;
  logic [47:0] stage6_base;
  logic stage6_strided;
  logic stage6_pending;
  logic stage6_line;
  logic stage6_kept;
  logic [251:0] line_payload;
  logic [246:0] kept_line;

  always_comb begin
    kept_line = '0;
    for (int slot = 0; slot < KEPT_SLOTS; slot++) begin
      kept_line = kept_line | ({247{stage5_kept_select[slot]}} & kept_descriptor[slot]);
    end
  end
  descriptor_entry_t stage6_entry;

  assign line_payload = fill_payload(stage5_line ? lines[stage5.line_buffer].data[246:0] : kept_line,
                                     stage5_descriptor[8:6]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6 <= '0;
    end else if (advance) begin
      stage6 <= stage5;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage6_descriptor <= stage5_descriptor;
      stage6_base <= stage5_base;
      stage6_strided <= stage5_strided;
      stage6_pending <= stage5_pending;
      stage6_line <= stage5_line;
      stage6_kept <= stage5_kept;
      stage6_entry <= descriptor_entry_t'((stage5_line || stage5_kept) ? {4'd0, line_payload} : sram_rdata);
    end
  end

  // descriptor check
  logic [3:0] entry_parity;
  logic parity_good;
  logic hit;
  logic checking;
  slot_t checked6;

  gmtt_parity4 #(.WIDTH(252)) u_check_parity (
    .data(stage6_entry[251:0]),
    .parity(entry_parity)
  );

  assign parity_good = stage6_line || stage6_kept || (entry_parity == stage6_entry.parity);
  assign hit = stage6_line
             || (stage6_entry.valid && (stage6_entry.tag == stage6_descriptor[8:6]) && parity_good && !stage6_pending);
  assign checking = stage6.valid && stage6.request && (stage6.status == ST_OK) && !stage6.miss && stage6_strided;

  always_comb begin
    checked6 = stage6;
    if (checking && !hit) begin
      checked6.miss = 1'b1;
      checked6.miss_kind = FETCH_DESCRIPTOR;
      checked6.descriptor = stage6_descriptor;
    end
  end

  assign parity_error = advance && checking && !parity_good;

  // divide inputs
  assign divide_valid = stage6.valid;
  assign divide_strided = checking && hit;
  assign divide_offset = stage6.req.offset[39:0];
  assign divide_descriptor = '{target: stage6_entry.target, length: stage6_entry.length,
                               reciprocal: stage6_entry.reciprocal, count_minus_one: stage6_entry.count_minus_one,
                               pattern_size: stage6_entry.pattern_size};

  // fields carried beside the divide, edges 7 to 10
  slot_t [10:7] carry_slot;
  logic [10:7][47:0] carry_base;
  logic [10:7] carry_strided;
  pattern_t [10:7] carry_pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_slot <= '0;
    end else if (advance) begin
      carry_slot[7] <= checked6;
      for (int stage = 8; stage <= 10; stage++) begin
        carry_slot[stage] <= carry_slot[stage - 1];
      end
    end else if (stage10_taken) begin
      carry_slot[10].valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      carry_base[7] <= stage6_base;
      carry_strided[7] <= divide_strided;
      carry_pattern[7] <= '{target: stage6_entry.target, length: stage6_entry.length,
                            count_minus_one: stage6_entry.count_minus_one};
      for (int stage = 8; stage <= 10; stage++) begin
        carry_base[stage] <= carry_base[stage - 1];
        carry_strided[stage] <= carry_strided[stage - 1];
        carry_pattern[stage] <= carry_pattern[stage - 1];
      end
    end
  end

  assign stage10_slot = carry_slot[10];
  assign busy = stage5.valid || stage6.valid || carry_slot[7].valid || carry_slot[8].valid
              || carry_slot[9].valid || carry_slot[10].valid;

  // The split takes every slot that edge 10 offers, so moving on never overwrites one.
  always_ff @(posedge clk) begin
    if (rst_n && !checks_off) begin
      assert (!(advance && carry_slot[10].valid && !stage10_taken))
        else $error("edge-10 slot overwritten before the split took it");
    end
  end
  assign stage10_base = carry_base[10];
  assign stage10_strided = carry_strided[10];
  assign stage10_pattern = carry_pattern[10];

endmodule
