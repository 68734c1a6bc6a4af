// Slice reciprocal divider

module gmtt_slice_divide (
  input  logic clk,
  input  logic rst_n,
  input  logic checks_off,
  input  logic hold,
  input  logic in_valid,
  input  logic in_strided,
  input  logic [39:0] in_offset,
  // verilator lint_off UNUSEDSIGNAL
  input  gmtt_pkg::descriptor_fill_t in_descriptor,
  // verilator lint_on UNUSEDSIGNAL
  output logic out_valid,
  output logic [39:0] out_quotient,
  output logic [1:0] out_entry,
  output logic [14:0] out_entry_offset,
  output logic [3:0][39:0] out_repeat_base
);

  // Control flops take a synchronous reset, datapath registers qualified by a valid bit take none.

  // Rows of a carry-save tree, up to 40 rows of 80 bits
  typedef logic [39:0][79:0] row_set_t;

  // One level of 3:2 counters: rows 0 to count-1 in, the reduced set out from row 0
  function automatic row_set_t compress_level(input row_set_t rows, input int count);
    row_set_t reduced;
    int groups;
    int left;

    reduced = '0;
    groups = count / 3;
    left = count % 3;
    for (int group = 0; group < 13; group++) begin
      if (group < groups) begin
        reduced[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
        reduced[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1])
                                | (rows[3 * group] & rows[3 * group + 2])
                                | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
      end
    end
    for (int rest = 0; rest < 2; rest++) begin
      if (rest < left) begin
        reduced[2 * groups + rest] = rows[3 * groups + rest];
      end
    end
    return reduced;
  endfunction

  // Levels until two rows remain
  function automatic row_set_t compress_rows(input row_set_t rows, input int count);
    row_set_t reduced;
    int remaining;

    reduced = rows;
    remaining = count;
    for (int level = 0; level < 9; level++) begin
      if (remaining > 2) begin
        reduced = compress_level(reduced, remaining);
        remaining = 2 * (remaining / 3) + remaining % 3;
      end
    end
    return reduced;
  endfunction

  // valid pipeline, edges 7 to 10
  logic stage7_valid;
  logic stage8_valid;
  logic stage9_valid;
  logic stage10_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      stage10_valid <= 1'b0;
    end else if (!hold) begin
      stage7_valid <= in_valid;
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
      stage10_valid <= stage9_valid;
    end
  end

  assign out_valid = stage10_valid;

  // Data registers load only for strided keys, because direct keys ignore the results.
  logic stage7_load;
  logic stage8_load;
  logic stage9_load;
  logic stage10_load;
  logic stage7_strided;
  logic stage8_strided;
  logic stage9_strided;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_strided <= 1'b0;
      stage8_strided <= 1'b0;
      stage9_strided <= 1'b0;
    end else if (!hold) begin
      stage7_strided <= in_valid & in_strided;
      stage8_strided <= stage7_strided;
      stage9_strided <= stage8_strided;
    end
  end

  assign stage7_load = !hold & in_valid & in_strided;
  assign stage8_load = !hold & stage7_strided;
  assign stage9_load = !hold & stage8_strided;
  assign stage10_load = !hold & stage9_strided;

  // Edge 7: offset times reciprocal, left in carry-save form
  row_set_t product_rows;
  // verilator lint_off UNUSEDSIGNAL
  row_set_t product_reduced;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    product_rows = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      product_rows[bit_index] = {40'd0, in_offset & {40{in_descriptor.reciprocal[bit_index]}}} << bit_index;
    end
  end

  assign product_reduced = compress_rows(product_rows, 40);

  logic [79:0] stage7_product_sum;
  logic [79:0] stage7_product_carry;
  logic [17:0] stage7_offset;
  logic [16:0] stage7_pattern_size;
  logic [3:0][14:0] stage7_length;

  always_ff @(posedge clk) begin
    if (stage7_load) begin
      stage7_product_sum <= product_reduced[0];
      stage7_product_carry <= product_reduced[1];
      stage7_offset <= in_offset[17:0];
      stage7_pattern_size <= in_descriptor.pattern_size;
      stage7_length <= in_descriptor.length;
    end
  end

  // Edge 8: quotient estimate, the top half of the product
  // verilator lint_off UNUSEDSIGNAL
  logic [79:0] product;
  // verilator lint_on UNUSEDSIGNAL

  assign product = stage7_product_sum + stage7_product_carry;

  // entry starts, unwrapped and one pattern further on
  logic [3:1][16:0] entry_start;
  logic [3:1][17:0] wrapped_start;

  assign entry_start[1] = 17'(stage7_length[0]);
  assign entry_start[2] = 17'(stage7_length[0]) + 17'(stage7_length[1]);
  assign entry_start[3] = 17'(stage7_length[0]) + 17'(stage7_length[1]) + 17'(stage7_length[2]);

  always_comb begin
    for (int entry = 1; entry < 4; entry++) begin
      wrapped_start[entry] = 18'(stage7_pattern_size) + 18'(entry_start[entry]);
    end
  end

  logic [39:0] stage8_quotient;
  logic [17:0] stage8_offset;
  logic [16:0] stage8_pattern_size;
  logic [3:0][14:0] stage8_length;
  logic [3:1][16:0] stage8_start;
  logic [3:1][17:0] stage8_wrapped_start;

  always_ff @(posedge clk) begin
    if (stage8_load) begin
      stage8_quotient <= product[79:40];
      stage8_offset <= stage7_offset;
      stage8_pattern_size <= stage7_pattern_size;
      stage8_length <= stage7_length;
      stage8_start <= entry_start;
      stage8_wrapped_start <= wrapped_start;
    end
  end

  // Edge 9: remainder estimate
  // The estimate is below 2S, so the low 18 bits of offset and product give it exactly.
  logic [17:0] remainder_product;
  logic [17:0] remainder_estimate;

  assign remainder_product = stage8_quotient[17:0] * 18'(stage8_pattern_size);
  assign remainder_estimate = stage8_offset - remainder_product;

  // repeat bases in carry-save form, modulo 2^40
  row_set_t [3:0] repeat_rows;
  row_set_t [3:0] repeat_reduced;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      repeat_rows[entry] = '0;
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        repeat_rows[entry][bit_index] = 80'(stage8_quotient & {40{stage8_length[entry][bit_index]}}) << bit_index;
      end
      repeat_reduced[entry] = compress_rows(repeat_rows[entry], 15);
    end
  end

  logic [39:0] stage9_quotient;
  logic [17:0] stage9_remainder;
  logic [16:0] stage9_pattern_size;
  logic [3:0][14:0] stage9_length;
  logic [3:0][39:0] stage9_repeat_sum;
  logic [3:0][39:0] stage9_repeat_carry;
  logic [3:1][16:0] stage9_start;
  logic [3:1][17:0] stage9_wrapped_start;

  always_ff @(posedge clk) begin
    if (stage9_load) begin
      stage9_quotient <= stage8_quotient;
      stage9_remainder <= remainder_estimate;
      stage9_pattern_size <= stage8_pattern_size;
      stage9_length <= stage8_length;
      for (int entry = 0; entry < 4; entry++) begin
        stage9_repeat_sum[entry] <= repeat_reduced[entry][0][39:0];
        stage9_repeat_carry[entry] <= repeat_reduced[entry][1][39:0];
      end
      stage9_start <= stage8_start;
      stage9_wrapped_start <= stage8_wrapped_start;
    end
  end

  // Edge 10: remainder minus every candidate start, index {corrected, entry}
  logic [7:0][18:0] start_difference;

  always_comb begin
    start_difference[0] = {1'b0, stage9_remainder};
    start_difference[4] = {1'b0, stage9_remainder} - 19'(stage9_pattern_size);
    for (int entry = 1; entry < 4; entry++) begin
      start_difference[entry] = {1'b0, stage9_remainder} - 19'(stage9_start[entry]);
      start_difference[entry + 4] = {1'b0, stage9_remainder} - 19'(stage9_wrapped_start[entry]);
    end
  end

  // correction step and entry select
  logic corrected;
  logic [3:1] start_reached;
  logic [1:0] entry_select;
  logic [14:0] selected_difference;

  assign corrected = !start_difference[4][18];

  always_comb begin
    for (int entry = 1; entry < 4; entry++) begin
      start_reached[entry] = corrected ? !start_difference[entry + 4][18] : !start_difference[entry][18];
    end
  end

  always_comb begin
    if (start_reached[3]) begin
      entry_select = 2'd3;
    end else if (start_reached[2]) begin
      entry_select = 2'd2;
    end else if (start_reached[1]) begin
      entry_select = 2'd1;
    end else begin
      entry_select = 2'd0;
    end
  end

  assign selected_difference = start_difference[{corrected, entry_select}][14:0];

  // Add the correction as a third row, so it joins the repeat base ahead of its carry-propagate add.
  logic [3:0][39:0] correction_row;
  logic [3:0][39:0] repeat_sum;
  logic [3:0][39:0] repeat_carry;
  logic [3:0][39:0] repeat_base;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      correction_row[entry] = corrected ? 40'(stage9_length[entry]) : 40'd0;
      repeat_sum[entry] = stage9_repeat_sum[entry] ^ stage9_repeat_carry[entry] ^ correction_row[entry];
      repeat_carry[entry] = ((stage9_repeat_sum[entry] & stage9_repeat_carry[entry])
                           | (stage9_repeat_sum[entry] & correction_row[entry])
                           | (stage9_repeat_carry[entry] & correction_row[entry])) << 1;
      repeat_base[entry] = repeat_sum[entry] + repeat_carry[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (stage10_load) begin
      out_quotient <= stage9_quotient + 40'(corrected);
      out_entry <= entry_select;
      out_entry_offset <= selected_difference;
      out_repeat_base <= repeat_base;
    end
  end

  // arithmetic checks
  always_ff @(posedge clk) begin
    if (rst_n && !checks_off && stage10_load) begin
      assert (stage9_remainder < 18'({stage9_pattern_size, 1'b0}))
        else $error("remainder estimate beyond two pattern sizes");
    end
  end

endmodule
