// Slice reciprocal divider

module gmtt_slice_divide (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic in_valid,
  input  logic in_strided,
  input  logic [39:0] in_offset,
  input  gmtt_pkg::descriptor_fill_t in_descriptor,
  output logic out_valid,
  output logic [39:0] out_quotient,
  output logic [1:0] out_entry,
  output logic [14:0] out_entry_offset,
  output logic [3:0][39:0] out_repeat_base
);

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

  // Edge 7: offset times reciprocal as four 20x20 products
  logic [19:0] offset_high;
  logic [19:0] offset_low;
  logic [19:0] reciprocal_high;
  logic [19:0] reciprocal_low;
  logic [39:0] product_low_low;

  assign offset_high = in_offset[39:20];
  assign offset_low = in_offset[19:0];
  assign reciprocal_high = in_descriptor.reciprocal[39:20];
  assign reciprocal_low = in_descriptor.reciprocal[19:0];
  assign product_low_low = offset_low * reciprocal_low;

  logic [39:0] stage7_product_high_high;
  logic [39:0] stage7_product_high_low;
  logic [39:0] stage7_product_low_high;
  logic [19:0] stage7_product_low_low;
  logic [17:0] stage7_offset;
  logic [16:0] stage7_pattern_size;
  logic [3:0][14:0] stage7_length;

  // The low 20 bits of the low product cannot carry into the quotient, so they are not kept.
  always_ff @(posedge clk) begin
    if (stage7_load) begin
      stage7_product_high_high <= offset_high * reciprocal_high;
      stage7_product_high_low <= offset_high * reciprocal_low;
      stage7_product_low_high <= offset_low * reciprocal_high;
      stage7_product_low_low <= product_low_low[39:20];
      stage7_offset <= in_offset[17:0];
      stage7_pattern_size <= in_descriptor.pattern_size;
      stage7_length <= in_descriptor.length;
    end
  end

  // Edge 8: quotient estimate
  logic [59:0] estimate_sum;

  assign estimate_sum = {stage7_product_high_high, 20'd0}
                      + {20'd0, stage7_product_high_low}
                      + {20'd0, stage7_product_low_high}
                      + {40'd0, stage7_product_low_low};

  logic [39:0] stage8_quotient;
  logic [17:0] stage8_offset;
  logic [16:0] stage8_pattern_size;
  logic [3:0][14:0] stage8_length;

  always_ff @(posedge clk) begin
    if (stage8_load) begin
      stage8_quotient <= estimate_sum[59:20];
      stage8_offset <= stage7_offset;
      stage8_pattern_size <= stage7_pattern_size;
      stage8_length <= stage7_length;
    end
  end

  // Edge 9: remainder estimate
  // The estimate is below 2S, so the low 18 bits of offset and product give it exactly.
  logic [17:0] remainder_product;
  logic [17:0] remainder_estimate;

  assign remainder_product = stage8_quotient[17:0] * 18'(stage8_pattern_size);
  assign remainder_estimate = stage8_offset - remainder_product;

  // entry starts, unwrapped and one pattern further on
  logic [3:1][16:0] entry_start;
  logic [3:1][17:0] wrapped_start;

  assign entry_start[1] = 17'(stage8_length[0]);
  assign entry_start[2] = 17'(stage8_length[0]) + 17'(stage8_length[1]);
  assign entry_start[3] = 17'(stage8_length[0]) + 17'(stage8_length[1]) + 17'(stage8_length[2]);

  always_comb begin
    for (int entry = 1; entry < 4; entry++) begin
      wrapped_start[entry] = 18'(stage8_pattern_size) + 18'(entry_start[entry]);
    end
  end

  logic [39:0] stage9_quotient;
  logic [17:0] stage9_remainder;
  logic [16:0] stage9_pattern_size;
  logic [3:0][14:0] stage9_length;
  logic [3:0][39:0] stage9_repeat;
  logic [3:1][16:0] stage9_start;
  logic [3:1][17:0] stage9_wrapped_start;

  always_ff @(posedge clk) begin
    if (stage9_load) begin
      stage9_quotient <= stage8_quotient;
      stage9_remainder <= remainder_estimate;
      stage9_pattern_size <= stage8_pattern_size;
      stage9_length <= stage8_length;
      for (int entry = 0; entry < 4; entry++) begin
        stage9_repeat[entry] <= stage8_quotient * 40'(stage8_length[entry]);
      end
      stage9_start <= entry_start;
      stage9_wrapped_start <= wrapped_start;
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

  // quotient and repeat bases, both corrections computed ahead of the select
  logic [39:0] quotient_plus_one;
  logic [3:0][39:0] repeat_plus_length;

  assign quotient_plus_one = stage9_quotient + 40'd1;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      repeat_plus_length[entry] = stage9_repeat[entry] + 40'(stage9_length[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage10_load) begin
      out_quotient <= corrected ? quotient_plus_one : stage9_quotient;
      out_entry <= entry_select;
      out_entry_offset <= selected_difference;
      for (int entry = 0; entry < 4; entry++) begin
        out_repeat_base[entry] <= corrected ? repeat_plus_length[entry] : stage9_repeat[entry];
      end
    end
  end

  // arithmetic checks
  always_ff @(posedge clk) begin
    if (rst_n && stage10_load) begin
      assert (stage9_remainder < 18'({stage9_pattern_size, 1'b0}))
        else $error("remainder estimate beyond two pattern sizes");
    end
  end

endmodule
