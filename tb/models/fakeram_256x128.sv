// Simulation model, fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  import gmtt_tb_fault_pkg::*;

  logic [127:0] mem [256];
  string path = "";
  int unsigned flip_seen = 0;
  int unsigned stuck_seen = 0;
  int slice_number = -1;
  int memory_number = -1;

  initial begin
    path = $sformatf("%m");
  end

  // Report whether this instance holds a stuck cell. The path is parsed only when the bench moves the cells,
  // because a string search at every access slows the MBIST passes several times over.
  function automatic bit stuck_here();
    if (stuck_generation != stuck_seen) begin
      stuck_seen = stuck_generation;
      slice_number = slice_of(path);
      memory_number = memory_of(path, KIND_CONTEXT);
    end
    return stuck_enable && slice_number >= 0 && memory_number >= 0 && cell_enable[slice_number][memory_number];
  endfunction

  // Apply a requested burst upset to a word that matches as soon as it is asked for. The memory's clock is gated
  // while its slice is idle, so the upset must not wait for a clock edge.
  always begin
    wait (flip_request != flip_seen);
    flip_seen = flip_request;
    if (flip_kind == KIND_CONTEXT && in_slice(path, flip_slice) && flip_word < 256) begin
      if ((mem[flip_word] & flip_match_mask[127:0]) == flip_match_value[127:0]) begin
        for (int position = flip_position; position < flip_position + flip_width && position < 128; position++) begin
          mem[flip_word][position] = ~mem[flip_word][position];
        end
        flip_count++;
        $display("fault model: %0d bits flipped at word %0d bit %0d of %s", flip_width, flip_word, flip_position, path);
      end
    end
  end

  always @(posedge clk) begin
    logic [127:0] word;

    // write replaces the word, read returns the old word
    if (ce_in) begin
      word = mem[addr_in];
      if (stuck_here() && int'(addr_in) == cell_word[slice_number][memory_number]) begin
        word[cell_position[slice_number][memory_number]] = cell_value[slice_number][memory_number];
        cell_hits[slice_number][memory_number]++;
        stuck_count++;
      end
      rd_out <= word;
      if (we_in) begin
        word = wd_in;
        if (stuck_here() && int'(addr_in) == cell_word[slice_number][memory_number]) begin
          word[cell_position[slice_number][memory_number]] = cell_value[slice_number][memory_number];
        end
        mem[addr_in] <= word;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
