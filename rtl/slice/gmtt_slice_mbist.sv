// Slice memory BIST, March C-

module gmtt_slice_mbist (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_en,
  output logic active,
  output logic done,
  output logic fail,
  output logic [5:0] mem_fail,
  output logic [5:0] sram_ce,
  output logic [5:0] sram_we,
  output logic [7:0] sram_addr,
  output logic sram_data_ones,
  input  logic [127:0] ctx_rdata,
  input  logic [255:0] desc_rdata,
  input  logic [3:0][63:0] xlate_rdata
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic enable_previous;
  logic finishing;
  logic [2:0] element;
  logic second_op;
  logic [7:0] address;
  logic check_pending;
  logic check_ones;
  logic [5:0] check_mask;

  // element decode
  logic descending;
  logic two_ops;
  logic op_is_read;
  logic read_ones;
  logic write_ones;
  logic address_last;
  logic op_last;
  logic next_descending;
  logic [5:0] address_mask;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign two_ops = (element >= 3'd1) && (element <= 3'd4);
  assign op_is_read = (element == LAST_ELEMENT) || (two_ops && !second_op);
  assign read_ones = (element == 3'd2) || (element == 3'd4);
  assign write_ones = (element == 3'd1) || (element == 3'd3);
  assign address_last = descending ? (address == 8'd0) : (address == 8'd255);
  assign op_last = two_ops ? second_op : 1'b1;

  // The descriptor memory has 64 words, so it takes part only in the lower quarter of the address range.
  assign address_mask = {4'b1111, address[7:6] == 2'd0, 1'b1};

  // memory ports
  assign sram_ce = active ? address_mask : 6'd0;
  assign sram_we = (active && !op_is_read) ? address_mask : 6'd0;
  assign sram_addr = address;
  assign sram_data_ones = write_ones;

  // compare read data
  logic [5:0] differs;
  logic [5:0] mismatch;

  always_comb begin
    differs[0] = |(ctx_rdata ^ {128{check_ones}});
    differs[1] = |(desc_rdata ^ {256{check_ones}});
    for (int way = 0; way < 4; way++) begin
      differs[2 + way] = |(xlate_rdata[way] ^ {64{check_ones}});
    end
  end

  assign mismatch = differs & check_mask;

  // march sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      active <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else begin
      enable_previous <= mbist_en;
      finishing <= 1'b0;
      if (!mbist_en) begin
        active <= 1'b0;
        done <= 1'b0;
      end else if (!enable_previous) begin
        active <= 1'b1;
        done <= 1'b0;
        element <= 3'd0;
        second_op <= 1'b0;
        address <= 8'd0;
      end else if (active) begin
        if (!op_last) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (!address_last) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (element == LAST_ELEMENT) begin
            active <= 1'b0;
            finishing <= 1'b1;
          end else begin
            element <= element + 3'd1;
            address <= next_descending ? 8'd255 : 8'd0;
          end
        end
      end else if (finishing) begin
        done <= 1'b1;
      end
    end
  end

  // collect results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      check_ones <= 1'b0;
      check_mask <= 6'd0;
      mem_fail <= 6'd0;
      fail <= 1'b0;
    end else begin
      check_pending <= active && op_is_read;
      check_ones <= read_ones;
      check_mask <= address_mask;
      if (mbist_en && !enable_previous) begin
        mem_fail <= 6'd0;
        fail <= 1'b0;
      end else if (check_pending) begin
        mem_fail <= mem_fail | mismatch;
        fail <= fail | (|mismatch);
      end
    end
  end

endmodule
