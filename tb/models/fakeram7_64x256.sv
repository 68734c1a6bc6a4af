// Simulation model, fakeram7_64x256

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  import gmtt_tb_fault_pkg::*;

  logic [255:0] mem [64];
  string path = "";
  int unsigned flip_seen = 0;
  int unsigned stuck_seen = 0;
  bit stuck_match = 1'b0;

  initial begin
    path = $sformatf("%m");
  end

  // Report whether the stuck cell lies in this instance. The path match is redone only when the bench moves the
  // cell, because a string search at every access slows the MBIST passes several times over.
  function automatic bit stuck_here();
    if (stuck_generation != stuck_seen) begin
      stuck_seen = stuck_generation;
      stuck_match = stuck_kind == KIND_DESCRIPTOR && in_slice(path, stuck_slice);
    end
    return stuck_enable && stuck_match;
  endfunction

  // Apply a requested burst upset to a word that matches as soon as it is asked for. The memory's clock is gated
  // while its slice is idle, so the upset must not wait for a clock edge.
  always begin
    wait (flip_request != flip_seen);
    flip_seen = flip_request;
    if (flip_kind == KIND_DESCRIPTOR && in_slice(path, flip_slice) && flip_word < 64) begin
      if ((mem[flip_word] & flip_match_mask[255:0]) == flip_match_value[255:0]) begin
        for (int position = flip_position; position < flip_position + flip_width && position < 256; position++) begin
          mem[flip_word][position] = ~mem[flip_word][position];
        end
        flip_count++;
        $display("fault model: %0d bits flipped at word %0d bit %0d of %s", flip_width, flip_word, flip_position, path);
      end
    end
  end

  always @(posedge clk) begin
    logic [255:0] word;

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
