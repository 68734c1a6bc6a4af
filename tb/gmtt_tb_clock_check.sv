// Branch clock pulse checker

module gmtt_tb_clock_check (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic test_mode,
  input  logic [7:0] clk_slice,
  input  logic clk_core,
  input  logic clk_ring
);

  import gmtt_tb_clock_pkg::*;

  // Half periods of the sources. The shift phases run at 5 ns whatever the core clock does.
  localparam realtime RING_HALF = 5.0;
  localparam realtime PHASE_HALF = 2.5;
  localparam realtime TOLERANCE = 0.01;

  realtime core_half = 0.5;
  realtime mode_change = -1.0;
  logic [9:0] branch;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_half = period / 2.0;
    end
  end

  always @(test_mode) begin
    mode_change = $realtime;
  end

  assign branch = {clk_ring, clk_core, clk_slice};

  for (genvar index = 0; index < BRANCHES; index++) begin : g_branch
    realtime last_edge;
    logic mode_at_edge;
    bit started = 1'b0;

    // A pulse is judged against half the period of the source that the branch had when it began. A pulse that
    // began in functional mode and saw test_mode rise may end on either source, so it is judged against the
    // shorter half period. One that began in test mode must be a whole phase pulse however test_mode moved.
    always @(branch[index]) begin
      realtime width;
      realtime limit;
      realtime functional_half;
      if (!pulse_check || $isunknown(branch[index])) begin
        started = 1'b0;
      end else begin
        if (started) begin
          width = $realtime - last_edge;
          functional_half = (index == 9) ? RING_HALF : core_half;
          if (mode_at_edge === 1'b1) begin
            limit = PHASE_HALF;
          end else if (mode_change >= last_edge || test_mode !== mode_at_edge) begin
            limit = (functional_half < PHASE_HALF) ? functional_half : PHASE_HALF;
          end else begin
            limit = functional_half;
          end
          pulse_edges[index]++;
          if (!branch[index] && width < shortest_high[index]) begin
            shortest_high[index] = width;
          end
          if (branch[index] && width < shortest_low[index]) begin
            shortest_low[index] = width;
          end
          if (mode_at_edge === 1'b1 && width < shortest_test[index]) begin
            shortest_test[index] = width;
          end
          if (width < limit - TOLERANCE) begin
            pulse_errors++;
          end
          assert (width >= limit - TOLERANCE)
            else $error("%s %s pulse of %0.3f ns ending at %0.3f ns, shorter than %0.3f ns", branch_name(index),
                        branch[index] ? "low" : "high", width, $realtime, limit);
        end
        started = 1'b1;
        last_edge = $realtime;
        mode_at_edge = test_mode;
      end
    end
  end

endmodule

// The branch clocks reach no port, so the checker is bound into the test clock control.
bind gmtt_test gmtt_tb_clock_check u_clock_check (
  .core_clk(core_clk),
  .ring_clk(ring_clk),
  .test_mode(test_mode),
  .clk_slice(clk_slice),
  .clk_core(clk_core),
  .clk_ring(clk_ring)
);
