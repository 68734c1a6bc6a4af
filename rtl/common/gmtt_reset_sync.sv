// Reset synchronizer with test bypass

module gmtt_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [2:0] stage;
  logic test_mode_n;

  // assert asynchronously, release after three edges
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  // In test mode the reset comes straight from the pin, so the tester controls it and the stages stay off the chains.
  // The bypass is built from kit cells, so that a constant test_mode blocks the pin's path for the timer.
  INVx1_ASAP7_75t_R u_bypass_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_pin_n),
    .B1(test_mode_n),
    .B2(stage[2]),
    .Y(rst_n)
  );

endmodule
