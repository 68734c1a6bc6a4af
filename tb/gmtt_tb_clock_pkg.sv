// Branch clock pulse checks

package gmtt_tb_clock_pkg;

  // branches in the order slice 0 to 7, core, ring
  localparam int BRANCHES = 10;

  // the bench turns the checks on in the runs that judge the branch clocks
  bit pulse_check = 1'b0;
  int pulse_edges [BRANCHES];
  int pulse_errors = 0;
  realtime shortest_high [BRANCHES];
  realtime shortest_low [BRANCHES];
  realtime shortest_test [BRANCHES];

  function automatic string branch_name(int index);
    if (index < 8) begin
      return $sformatf("clk_slice[%0d]", index);
    end
    return (index == 8) ? "clk_core" : "clk_ring";
  endfunction

  // forget the pulses seen so far
  function automatic void clear_pulses();
    for (int index = 0; index < BRANCHES; index++) begin
      pulse_edges[index] = 0;
      shortest_high[index] = 1.0e9;
      shortest_low[index] = 1.0e9;
      shortest_test[index] = 1.0e9;
    end
    pulse_errors = 0;
  endfunction

endpackage
