// Configuration ring node

module gmtt_ring_node #(
  parameter logic [5:0] NODE = 6'd0,
  parameter bit WRITABLE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [7:0] in_data,
  output logic out_valid,
  output logic [7:0] out_data,
  input  logic [3:0][63:0] read_value,
  output logic write_start,
  output logic [1:0] write_index,
  output logic [41:0] write_data
);

  localparam int LAST_BYTE = 10;

  logic [3:0] position;
  logic addressed;
  logic write;
  logic [7:0] index;
  logic [41:0] write_value;
  logic bad_register;
  logic [63:0] read_hold;
  logic [2:0] byte_select;
  logic [7:0] read_byte;
  logic [2:0] status_bits;
  logic read_slot;
  logic status_slot;
  logic [7:0] next_data;

  // byte position within the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (!in_valid || position == 4'(LAST_BYTE)) begin
      position <= '0;
    end else begin
      position <= position + 4'd1;
    end
  end

  // header and register index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addressed <= 1'b0;
      write <= 1'b0;
      index <= '0;
    end else if (in_valid && position == 4'd0) begin
      addressed <= in_data[7] && in_data[5:0] == NODE;
      write <= in_data[6];
      index <= '0;
    end else if (in_valid && position == 4'd1) begin
      index <= in_data;
    end
  end

  // a write to a read-only node counts as a bad register
  assign bad_register = index > 8'd3 || (write && !WRITABLE);

  // collect write data up to bit 41, least significant byte first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_value <= '0;
    end else if (in_valid && addressed && write) begin
      case (position)
        4'd2: write_value[7:0] <= in_data;
        4'd3: write_value[15:8] <= in_data;
        4'd4: write_value[23:16] <= in_data;
        4'd5: write_value[31:24] <= in_data;
        4'd6: write_value[39:32] <= in_data;
        4'd7: write_value[41:40] <= in_data[1:0];
        default: ;
      endcase
    end
  end

  // take the whole value at the index byte, so that every byte of a read comes from one copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hold <= '0;
    end else if (in_valid && position == 4'd1) begin
      read_hold <= read_value[in_data[1:0]];
    end
  end

  // replace data bytes on a read
  assign byte_select = 3'(position - 4'd2);
  assign read_byte = read_hold[byte_select*8 +: 8];

  assign status_bits = {bad_register, 1'b0, !bad_register};

  // The simulator missed input changes in a procedural block here, so the byte is selected with
  // continuous assignments.
  assign read_slot = addressed && position >= 4'd2 && position <= 4'd9 && !write && !bad_register;
  assign status_slot = addressed && position == 4'(LAST_BYTE);
  assign next_data = status_slot ? in_data | {5'b00000, status_bits} : read_slot ? read_byte : in_data;

  // one ring cycle per node
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_start <= 1'b0;
    end else begin
      out_valid <= in_valid;
      write_start <= in_valid && addressed && position == 4'(LAST_BYTE) && write && !bad_register;
    end
  end

  // the data keep their last byte between frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (in_valid) begin
      out_data <= next_data;
    end
  end

  assign write_index = index[1:0];
  assign write_data = write_value;

endmodule
