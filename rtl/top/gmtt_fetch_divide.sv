// Descriptor check and reciprocal

module gmtt_fetch_divide (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [255:0] offer_line,
  input  logic start,
  input  logic [2:0] start_slice,
  input  logic [4:0] start_id,
  input  logic grant,
  output logic busy,
  output logic request,
  output logic [2:0] out_slice,
  output logic [4:0] out_id,
  output logic [3:0] out_status,
  output gmtt_pkg::descriptor_fill_t out_payload
);

  logic checking;
  logic dividing;
  logic [5:0] count;
  logic [18:0] remainder;
  logic [39:0] quotient;
  logic [16:0] pattern_size;
  logic [1:0] count_minus_one;
  logic [3:0][14:0] length;
  logic [3:0][31:0] target;
  logic invalid;

  // While idle, the fields follow the response capture register in every cycle. The line is known
  // to be a descriptor one cycle later, when start holds the fields and begins the check.
  logic capture;

  assign capture = !busy & !start;

  always_ff @(posedge clk) begin
    if (start) begin
      out_slice <= start_slice;
      out_id <= start_id;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      pattern_size <= offer_line[16:0];
      count_minus_one <= offer_line[18:17];
      for (int entry = 0; entry < 4; entry++) begin
        target[entry] <= offer_line[128 + 32 * entry +: 32];
      end
    end
  end

  // The check rotates the lengths through entry 0 and ends with them in place after four steps.
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int entry = 0; entry < 4; entry++) begin
        length[entry] <= offer_line[64 + 16 * entry +: 15];
      end
    end else if (checking && !count[2]) begin
      length <= {length[0], length[3:1]};
    end
  end

  // One subtractor serves both phases. The check takes the used lengths off the pattern size, and the
  // divide shifts in ones, since the dividend 2^40 - 1 has a one in every bit.
  logic entry_used;
  logic [18:0] minuend;
  logic [18:0] subtrahend;
  logic [18:0] difference;
  logic check_done;
  logic check_failed;

  assign entry_used = count[1:0] <= count_minus_one;
  assign minuend = dividing ? {remainder[17:0], 1'b1} : remainder;

  always_comb begin
    if (dividing) begin
      subtrahend = {2'd0, pattern_size};
    end else if (entry_used) begin
      subtrahend = {4'd0, length[0]};
    end else begin
      subtrahend = '0;
    end
  end

  assign difference = minuend - subtrahend;
  assign check_done = checking & count[2];
  assign check_failed = invalid | (remainder != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
      dividing <= 1'b0;
      request <= 1'b0;
    end else begin
      checking <= start | (checking & !check_done);
      dividing <= (check_done & !check_failed) | (dividing & (count != '0));
      request <= (check_done & check_failed) | (dividing & (count == '0)) | (request & !grant);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      count <= '0;
      remainder <= {2'd0, offer_line[16:0]};
      invalid <= 1'b0;
    end else if (checking) begin
      if (check_done) begin
        count <= 6'd39;
        remainder <= '0;
        invalid <= check_failed;
      end else begin
        count <= count + 6'd1;
        remainder <= difference;
        invalid <= invalid | (entry_used & (length[0] == '0));
      end
    end else if (dividing) begin
      count <= count - 6'd1;
      remainder <= difference[18] ? minuend : difference;
      quotient <= {quotient[38:0], !difference[18]};
    end
  end

  assign busy = checking | dividing | request;
  assign out_status = invalid ? gmtt_pkg::ST_DESC_INVALID : gmtt_pkg::ST_OK;

  assign out_payload.target = target;
  assign out_payload.length = length;
  assign out_payload.reciprocal = quotient;
  assign out_payload.count_minus_one = count_minus_one;
  assign out_payload.pattern_size = pattern_size;

  start_idle: assert property (@(posedge clk) disable iff (!rst_n || test_mode) start |-> !busy)
    else $error("descriptor arrived while the divider was busy");

endmodule
