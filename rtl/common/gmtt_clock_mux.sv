// Clock mux

module gmtt_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic rst_n,
  input  logic select,
  output logic clk_out
);

  logic select_seen0;
  logic select_seen1;
  logic clk0_gated;
  logic clk1_gated;

  // bring the select into each clock
  gmtt_sync u_sync0 (
    .clk(clk0),
    .rst_n(rst_n),
    .async_in(select),
    .sync_out(select_seen0)
  );

  gmtt_sync u_sync1 (
    .clk(clk1),
    .rst_n(rst_n),
    .async_in(select),
    .sync_out(select_seen1)
  );

  // Each side is switched by its own gate, so every pulse that leaves a side is whole. The sides do not
  // wait for each other, so a stopped clock cannot hold the mux, and both can be on for up to two cycles
  // of the slower clock after the select moves: the loads must be stopped while it does.
  gmtt_clock_gate u_gate0 (
    .clk(clk0),
    .enable(~select_seen0),
    .test_enable(1'b0),
    .clk_gated(clk0_gated)
  );

  gmtt_clock_gate u_gate1 (
    .clk(clk1),
    .enable(select_seen1),
    .test_enable(1'b0),
    .clk_gated(clk1_gated)
  );

  // join the sides
  OR2x2_ASAP7_75t_R u_join (
    .A(clk0_gated),
    .B(clk1_gated),
    .Y(clk_out)
  );

endmodule
