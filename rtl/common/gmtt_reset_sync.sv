// Reset synchronizer with test bypass

module gmtt_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [2:0] stage;

  // assert asynchronously, release after three edges
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  // In test mode the reset comes straight from the pin, so the tester controls it and the stages stay off the chains.
  assign rst_n = test_mode ? rst_pin_n : stage[2];

endmodule
