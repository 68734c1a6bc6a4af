// Simulation model, fakeram_256x64

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  import gmtt_tb_fault_pkg::*;

  logic [63:0] mem [256];
  string path = "";
  int unsigned flip_seen = 0;

  initial begin
    path = $sformatf("%m");
  end

  // report whether the stuck cell lies in this instance
  function automatic bit stuck_here();
    return stuck_enable && stuck_kind == KIND_TRANSLATION && in_slice(path, stuck_slice);
  endfunction

  always @(posedge clk) begin
    logic [63:0] word;

    // apply a requested burst upset to a word that matches
    if (flip_request != flip_seen) begin
      flip_seen = flip_request;
      if (flip_kind == KIND_TRANSLATION && in_slice(path, flip_slice) && flip_word < 256) begin
        if ((mem[flip_word] & flip_match_mask[63:0]) == flip_match_value[63:0]) begin
          for (int position = flip_position; position < flip_position + flip_width && position < 64; position++) begin
            mem[flip_word][position] = ~mem[flip_word][position];
          end
          flip_count++;
          $display("fault model: %0d bits flipped at word %0d bit %0d of %s", flip_width, flip_word, flip_position, path);
        end
      end
    end

    // write replaces the word, read returns the old word
    if (ce_in) begin
      word = mem[addr_in];
      if (stuck_here() && int'(addr_in) == stuck_word) begin
        word[stuck_position] = stuck_value;
        stuck_count++;
      end
      rd_out <= word;
      if (we_in) begin
        word = wd_in;
        if (stuck_here() && int'(addr_in) == stuck_word) begin
          word[stuck_position] = stuck_value;
        end
        mem[addr_in] <= word;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
