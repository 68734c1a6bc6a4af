// Interleaved parity, four groups

module gmtt_parity4 #(
  parameter int WIDTH = 124
) (
  input  logic [WIDTH-1:0] data,
  output logic [3:0] parity
);

  always_comb begin
    parity = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      parity[bit_index % 4] = parity[bit_index % 4] ^ data[bit_index];
    end
  end

endmodule
