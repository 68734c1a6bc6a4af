// Round-robin arbiter

module gmtt_fetch_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] grant
);

  function automatic logic [WIDTH-1:0] below(int position);
    below = (WIDTH'(1) << position) - WIDTH'(1);
  endfunction

  // Requesters above the last grant go first.
  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic [WIDTH-1:0] grant_below;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] request_grant;

  assign masked = request & mask;

  // mark requests below each position
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      masked_below[index] = |(masked & below(index));
      request_below[index] = |(request & below(index));
    end
  end

  assign masked_grant = masked & ~masked_below;
  assign request_grant = request & ~request_below;
  assign grant = (|masked) ? masked_grant : request_grant;

  // move the mask past the grant
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      grant_below[index] = |(grant & below(index));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (advance) begin
      mask <= grant_below;
    end
  end

endmodule
