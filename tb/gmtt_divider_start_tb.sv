// Divider start with a late sequencer clock

`timescale 1ns / 1ps

module gmtt_divider_start_tb;

  localparam real SCAN_PERIOD = 2.5;
  localparam real LATE = 0.65;
  localparam int POINTS = 50;
  localparam real STEP = SCAN_PERIOD / POINTS;
  localparam real ENABLE_OFFSET = 0.5;
  localparam int WINDOW_ROUNDS = 38;
  localparam int SHIFT_EDGES = 36;
  localparam real SHIFT_LIMIT_NS = 7.9 * SCAN_PERIOD;
  localparam real CAPTURE_LIMIT_NS = 7.95 * SCAN_PERIOD;
  localparam int BRANCHES = 10;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_clk_late = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n = 1'b1;
  logic [7:0] clk_slice;
  logic clk_core;
  logic clk_ring;
  logic clk_xbar;
  logic clk_inval;
  logic scan_en_int;
  logic scan_phase_out;
  logic [BRANCHES-1:0] branch;

  always #0.5 core_clk = ~core_clk;

  always #5.0 ring_clk = ~ring_clk;

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // The clock tree puts the sequencer about 650 ps after the divider, which a zero-delay run never shows.
  always @(scan_clk) scan_clk_late <= #(LATE) scan_clk;

  gmtt_test dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .scan_clk_late(scan_clk_late),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .xbar_enable(1'b0),
    .inval_enable(1'b0),
    .clk_slice(clk_slice),
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .clk_xbar(clk_xbar),
    .clk_inval(clk_inval),
    .scan_en_int(scan_en_int),
    .scan_phase_out(scan_phase_out)
  );

  assign branch = {clk_ring, clk_core, clk_slice};

  // branch edges in the window after scan_en rises
  bit window_open = 1'b0;
  realtime window_start = 0.0;
  realtime capture_start = 0.0;
  realtime first_edge [BRANCHES];
  realtime capture_edge [BRANCHES];
  int shift_edges [BRANCHES];
  int capture_edges [BRANCHES];

  for (genvar index = 0; index < BRANCHES; index++) begin : g_branch
    always @(posedge branch[index]) begin
      if (window_open) begin
        if (scan_en_int) begin
          if (shift_edges[index] == 0) begin
            first_edge[index] = $realtime - window_start;
          end
          shift_edges[index]++;
        end else begin
          capture_edge[index] = $realtime - capture_start;
          capture_edges[index]++;
        end
      end
    end
  end

  function automatic int group_of(int index);
    return index < 8 ? index % 4 : 0;
  endfunction

  function automatic string branch_name(int index);
    return index < 8 ? $sformatf("clk_slice[%0d]", index) : index == 8 ? "clk_core" : "clk_ring";
  endfunction

  // change scan_en a fixed time after a rise of scan_phase_out, as the tester does
  task automatic set_enable(logic value);
    @(posedge scan_phase_out);
    #(ENABLE_OFFSET);
    scan_en = value;
  endtask

  int failed_points = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%0.3f ns: ERROR: %s", $realtime, message);
  endtask

  task automatic sweep_point(real offset);
    int point_errors;
    real expected;
    string times;

    // enter with core_rst_n high, offset after a rising edge of scan_clk at the divider
    point_errors = errors;
    @(posedge scan_clk);
    #(offset);
    test_mode = 1'b1;
    scan_en = 1'b1;

    // shift and capture
    repeat (40) @(posedge scan_clk);
    set_enable(1'b0);
    repeat (8) @(posedge scan_clk);

    // shift again from a rise of scan_enable, and capture
    foreach (shift_edges[index]) begin
      shift_edges[index] = 0;
      capture_edges[index] = 0;
      first_edge[index] = -1.0;
      capture_edge[index] = -1.0;
    end
    set_enable(1'b1);
    window_start = $realtime;
    window_open = 1'b1;
    repeat (WINDOW_ROUNDS - 1) @(posedge scan_phase_out);
    set_enable(1'b0);
    capture_start = $realtime;
    repeat (12) @(posedge scan_clk);
    window_open = 1'b0;

    // judge every branch against its group's phase
    times = "";
    for (int group = 0; group < 4; group++) begin
      times = {times, $sformatf(" %+0.2f", first_edge[group])};
    end
    for (int index = 0; index < BRANCHES; index++) begin
      expected = 14.5 + 1.25 * group_of(index);
      if (first_edge[index] < expected - 0.01 || first_edge[index] > expected + 0.01) begin
        fail($sformatf("test_mode %0.3f ns after scan_clk: first shift edge of %s at %+0.2f ns, expected %+0.2f ns",
                       offset, branch_name(index), first_edge[index], expected));
      end
      if (first_edge[index] > SHIFT_LIMIT_NS) begin
        fail($sformatf("test_mode %0.3f ns after scan_clk: first shift edge of %s %0.2f scan_clk cycles after scan_en",
                       offset, branch_name(index), first_edge[index] / SCAN_PERIOD));
      end
      if (shift_edges[index] != SHIFT_EDGES) begin
        fail($sformatf("test_mode %0.3f ns after scan_clk: %s had %0d shift edges, expected %0d", offset,
                       branch_name(index), shift_edges[index], SHIFT_EDGES));
      end
      if (capture_edges[index] != 1) begin
        fail($sformatf("test_mode %0.3f ns after scan_clk: %s had %0d capture edges", offset, branch_name(index),
                       capture_edges[index]));
      end else if (capture_edge[index] > CAPTURE_LIMIT_NS) begin
        fail($sformatf("test_mode %0.3f ns after scan_clk: capture edge of %s %0.2f scan_clk cycles after scan_en",
                       offset, branch_name(index), capture_edge[index] / SCAN_PERIOD));
      end
    end
    $display("test_mode %0.3f ns after scan_clk: first shift edges%s ns, %0d shift edges and capture at %+0.2f ns on clk_slice[0]%s",
             offset, times, shift_edges[0], capture_edge[0], errors == point_errors ? "" : ", failed");
    failed_points += errors != point_errors;

    // leave with scan_clk running, which clears the divider before the next entry
    test_mode = 1'b0;
    scan_en = 1'b0;
    repeat (8) @(posedge scan_clk);
  endtask

  initial begin
    // Sweep from half a step, so that no entry lands on an edge of either scan_clk copy.
    repeat (4) @(posedge scan_clk);
    for (int point = 0; point < POINTS; point++) begin
      sweep_point(STEP / 2.0 + STEP * point);
    end
    $display("%0d of %0d entry times failed", failed_points, POINTS);
    if (failed_points == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100_000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
