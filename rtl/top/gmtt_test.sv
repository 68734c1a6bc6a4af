// Test clock control

module gmtt_test (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic xbar_enable,
  input  logic inval_enable,
  output logic [7:0] clk_slice,
  output logic clk_core,
  output logic clk_ring,
  output logic clk_xbar,
  output logic clk_inval,
  output logic scan_en_int,
  output logic scan_phase_out
);

  typedef enum logic [2:0] {
    SHIFT,
    STOP_EARLY,
    STOP_LATE,
    SETTLE,
    PULSE,
    CAPTURED,
    RESTART,
    START_LATE
  } sequence_e;

  logic divider_run;
  logic divider_a;
  logic divider_b;
  logic divider_c;
  logic divider_d;
  logic scan_ph0;
  logic scan_ph1;
  logic scan_ph2;
  logic scan_ph3;
  logic [3:0] phase;
  logic [3:0] phase_copy;
  logic [3:0] group_clk;
  logic [3:0] run;
  logic capture_select;
  logic shift_enable;
  logic [2:0] count;
  sequence_e state;

  // The divider and the sequencer are held at zero while test_mode is 0 or core_rst_n is low. These flops and
  // the select synchronizers of the clock muxes steer the test clocks, so they stay off the scan chains.
  // Both pins are registered on scan_clk before they start anything, because the divider is clocked at the
  // root of scan_clk's tree, some 650 ps ahead of the sequencer. Raising test_mode and releasing core_rst_n
  // then release every flop at one timed edge.
  logic divider_start;

  always_ff @(posedge scan_clk) begin
    divider_start <= core_rst_n & test_mode;
  end

  // Keep test_mode in the AND, so that leaving test mode with scan_clk running or stopped holds the divider
  // and disables the sequencer's checks at once, as scan_en_int falls. The scan_clk cycle with test_mode low
  // that must come before each entry clears divider_start, so test_mode alone never starts a run.
  assign divider_run = test_mode & divider_start;

  // Divide scan_clk on both edges. Flops C and D carry the complements of A and B while the divider runs,
  // so every phase rests low when it stops. A stop lands only where a phase falls anyway, so each phase pulse
  // is one scan_clk period long whenever test_mode falls.
  always_ff @(posedge scan_clk) begin
    if (!divider_run) begin
      divider_a <= 1'b0;
      divider_c <= 1'b0;
    end else begin
      divider_a <= ~divider_a;
      divider_c <= divider_a;
    end
  end

  always_ff @(negedge scan_clk) begin
    if (!divider_run) begin
      divider_b <= 1'b0;
      divider_d <= 1'b0;
    end else begin
      divider_b <= divider_a;
      divider_d <= divider_c;
    end
  end

  // The shift clocks are generated on these cell outputs, so their names must not change.
  BUFx4_ASAP7_75t_R u_phase0 (
    .A(divider_a),
    .Y(scan_ph0)
  );

  BUFx4_ASAP7_75t_R u_phase1 (
    .A(divider_b),
    .Y(scan_ph1)
  );

  BUFx4_ASAP7_75t_R u_phase2 (
    .A(divider_c),
    .Y(scan_ph2)
  );

  BUFx4_ASAP7_75t_R u_phase3 (
    .A(divider_d),
    .Y(scan_ph3)
  );

  assign phase = {scan_ph3, scan_ph2, scan_ph1, scan_ph0};

  // phase 0 for every group in capture
  assign phase_copy[0] = phase[0];

  for (genvar group = 1; group < 4; group++) begin : g_copy
    gmtt_clock_mux u_copy_mux (
      .clk0(phase[group]),
      .clk1(phase[0]),
      .rst_n(divider_run),
      .select(capture_select),
      .clk_out(phase_copy[group])
    );
  end

  // Leaving test mode
  // The test side of each branch is a clock gate, so the phase pulse in flight when test_mode falls ends
  // whole. A phase that a stopped scan_clk left high keeps its gate open, so group_pass forces the test side
  // low at the fourth core_clk edge after the fall, over 3 ns and so later than any phase pulse at 400 MHz.
  // The core sides open two edges after that, and the ring side three ring_clk edges after test_left.
  logic function_mode;
  logic test_left;
  logic [1:0] left_delay;
  logic ring_left;
  logic group_pass;
  logic core_side_enable;
  logic ring_side_enable;

  INVx2_ASAP7_75t_R u_function_select (
    .A(test_mode),
    .Y(function_mode)
  );

  // The leave stages run on core_clk and ring_clk, with scan_clk ORed in while test_mode is 1 so that they
  // have a clock in every mode. They are held clear in test mode, and the AND can only end a scan_clk pulse
  // when test_mode falls, never start one.
  logic scan_clk_test;
  logic leave_core_clk;
  logic leave_ring_clk;

  AND2x2_ASAP7_75t_R u_leave_scan (
    .A(scan_clk),
    .B(test_mode),
    .Y(scan_clk_test)
  );

  OR2x2_ASAP7_75t_R u_leave_core_join (
    .A(core_clk),
    .B(scan_clk_test),
    .Y(leave_core_clk)
  );

  OR2x2_ASAP7_75t_R u_leave_ring_join (
    .A(ring_clk),
    .B(scan_clk_test),
    .Y(leave_ring_clk)
  );

  gmtt_reset_sync u_leave_sync (
    .clk(leave_core_clk),
    .rst_pin_n(function_mode),
    .test_mode(1'b0),
    .rst_n(test_left)
  );

  // Stale values from before test mode are masked by test_left, so these stages need no reset
  always_ff @(posedge leave_core_clk) begin
    left_delay <= {left_delay[0], test_left};
  end

  gmtt_reset_sync u_ring_leave_sync (
    .clk(leave_ring_clk),
    .rst_pin_n(test_left),
    .test_mode(1'b0),
    .rst_n(ring_left)
  );

  assign group_pass = test_mode | ~(test_left & left_delay[0]);
  assign core_side_enable = function_mode & test_left & (&left_delay);
  assign ring_side_enable = function_mode & ring_left;

  // test side of each group, off in func and mbist
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic group_gated;

    gmtt_clock_gate u_group_gate (
      .clk(phase_copy[group]),
      .enable(test_mode),
      .test_enable(1'b0),
      .clk_gated(group_gated)
    );

    AND2x2_ASAP7_75t_R u_group_hold (
      .A(group_gated),
      .B(group_pass),
      .Y(group_clk[group])
    );
  end

  // Branch selects. Each side of a branch is a clock gate on its own source clock, so neither side cuts a
  // pulse when test_mode changes, and the functional side opens only once the test side is low. Case
  // analysis on test_mode still leaves no register without a clock.

  // slice branches
  for (genvar slice = 0; slice < 8; slice++) begin : g_branch
    logic core_side;
    logic branch_clk;

    gmtt_clock_gate u_function_gate (
      .clk(core_clk),
      .enable(core_side_enable),
      .test_enable(1'b0),
      .clk_gated(core_side)
    );

    OR2x2_ASAP7_75t_R u_join (
      .A(core_side),
      .B(group_clk[slice % 4]),
      .Y(branch_clk)
    );

    gmtt_clock_gate u_stop_gate (
      .clk(branch_clk),
      .enable(run[slice % 4]),
      .test_enable(~test_mode),
      .clk_gated(clk_slice[slice])
    );
  end

  // top core branch
  logic core_side;
  logic core_branch_clk;

  gmtt_clock_gate u_core_function_gate (
    .clk(core_clk),
    .enable(core_side_enable),
    .test_enable(1'b0),
    .clk_gated(core_side)
  );

  OR2x2_ASAP7_75t_R u_core_join (
    .A(core_side),
    .B(group_clk[0]),
    .Y(core_branch_clk)
  );

  gmtt_clock_gate u_core_stop_gate (
    .clk(core_branch_clk),
    .enable(run[0]),
    .test_enable(~test_mode),
    .clk_gated(clk_core)
  );

  // ring branch
  logic ring_side;
  logic ring_branch_clk;

  gmtt_clock_gate u_ring_function_gate (
    .clk(ring_clk),
    .enable(ring_side_enable),
    .test_enable(1'b0),
    .clk_gated(ring_side)
  );

  OR2x2_ASAP7_75t_R u_ring_join (
    .A(ring_side),
    .B(group_clk[0]),
    .Y(ring_branch_clk)
  );

  gmtt_clock_gate u_ring_stop_gate (
    .clk(ring_branch_clk),
    .enable(run[0]),
    .test_enable(~test_mode),
    .clk_gated(clk_ring)
  );

  // unit gates
  gmtt_clock_gate u_xbar_gate (
    .clk(clk_core),
    .enable(xbar_enable),
    .test_enable(scan_en_int),
    .clk_gated(clk_xbar)
  );

  gmtt_clock_gate u_inval_gate (
    .clk(clk_core),
    .enable(inval_enable),
    .test_enable(scan_en_int),
    .clk_gated(clk_inval)
  );

  // The sequencer keeps its own copy of divider_a, which toggles with it from the same reset. The tree
  // builder balances the sequencer with the phase registers, some 650 ps after the divider, so reading
  // divider_a itself would break hold.
  logic half;

  always_ff @(posedge scan_clk) begin
    if (!divider_run) begin
      half <= 1'b0;
    end else begin
      half <= ~half;
    end
  end

  half_equal: assert property (@(posedge scan_clk) disable iff (!divider_run) half == divider_a)
    else $error("the sequencer's copy of the divider differs from it");

  // Capture sequence, one step per scan_clk rising edge. half high means that phase 0 falls at this
  // edge and phase 2 rises. A group's gate enable changes only where its clock falls or is half a
  // scan_clk period from its edges: groups 0 and 1 at edges where phase 0 falls, groups 2 and 3 at the
  // next edge, so every group gets the same number of shift pulses. The mux synchronizers take two phase
  // cycles, so the gates open no earlier than five edges after the select moves.
  always_ff @(posedge scan_clk) begin
    if (!divider_run) begin
      state <= RESTART;
      run <= 4'b0000;
      capture_select <= 1'b0;
      shift_enable <= 1'b0;
      count <= 3'd0;
    end else begin
      if (count != 3'd7) begin
        count <= count + 3'd1;
      end

      case (state)
        SHIFT: begin
          if (!scan_en) begin
            capture_select <= 1'b1;
            count <= 3'd1;
            if (half) begin
              run[1:0] <= 2'b00;
              state <= STOP_LATE;
            end else begin
              state <= STOP_EARLY;
            end
          end
        end

        STOP_EARLY: begin
          run[1:0] <= 2'b00;
          state <= STOP_LATE;
        end

        STOP_LATE: begin
          run[3:2] <= 2'b00;
          state <= SETTLE;
        end

        SETTLE: begin
          if (count >= 3'd3) begin
            shift_enable <= 1'b0;
          end
          if (half && count >= 3'd5) begin
            run <= 4'b1111;
            state <= PULSE;
          end
        end

        PULSE: begin
          if (half) begin
            run <= 4'b0000;
            state <= CAPTURED;
          end
        end

        CAPTURED: begin
          if (scan_en) begin
            capture_select <= 1'b0;
            count <= 3'd1;
            state <= RESTART;
          end
        end

        RESTART: begin
          if (count != 3'd0) begin
            shift_enable <= 1'b1;
          end
          if (half && count >= 3'd5) begin
            run[1:0] <= 2'b11;
            state <= START_LATE;
          end
        end

        START_LATE: begin
          run[3:2] <= 2'b11;
          state <= SHIFT;
        end
      endcase
    end
  end

  // scan_clk may be stopped in functional mode, so test_mode clears the enable here
  assign scan_en_int = shift_enable & test_mode;

  // phase 0 for the tester
  AND2x4_ASAP7_75t_R u_phase_out (
    .A(scan_ph0),
    .B(test_mode),
    .Y(scan_phase_out)
  );

  // Capture sequence checks. The counters below feed only the assertions, so synthesis removes them.
  // Samples are taken on both scan_clk edges and see the values from before the edge, so a branch edge
  // at one scan_clk edge shows in the count one sample later.
  logic [9:0] branch;
  bit shift_seen;
  bit [3:0] run_edges;

  // The counts are read through module-level nets, because the bench simulator gives $past a single
  // history for every copy of a generate loop.
  wire [9:0][7:0] rises;
  wire [9:0][7:0] shift_rises;
  wire [9:0][7:0] rises_at_stop;

  assign branch = {clk_ring, clk_core, clk_slice};

  // note that scan_en_int has been high since the divider started
  always_ff @(posedge scan_clk) begin
    shift_seen <= divider_run & (shift_seen | scan_en_int);
  end

  // Count rising edges of scan_clk since the divider started, up to 15. A check that reads n samples back
  // (both edges) must wait for a count of n / 2, rounded up, because samples from before the start show pin
  // changes that the sequencer never saw.
  always_ff @(posedge scan_clk) begin
    if (!divider_run) begin
      run_edges <= 4'd0;
    end else if (run_edges != 4'd15) begin
      run_edges <= run_edges + 4'd1;
    end
  end

  for (genvar index = 0; index < 10; index++) begin : g_watch
    localparam int GROUP = (index < 8) ? index % 4 : 0;
    // Phases just before the group's own phase rises, in the order {phase 3, phase 2, phase 1, phase 0}
    localparam logic [3:0] SHIFT_PHASE = (GROUP == 0) ? 4'b1100 : (GROUP == 1) ? 4'b1001 : (GROUP == 2) ? 4'b0011 : 4'b0110;

    bit [7:0] total;
    bit [7:0] since_capture;
    bit [7:0] at_stop;

    // count rising edges, in all and since the last capture pulse
    always_ff @(posedge branch[index]) begin
      total <= total + 8'd1;
      since_capture <= scan_en_int ? since_capture + 8'd1 : 8'd0;
    end

    // hold the count from the fall of scan_en_int
    always_ff @(posedge scan_clk) begin
      if (scan_en_int) begin
        at_stop <= total;
      end
    end

    assign rises[index] = total;
    assign shift_rises[index] = since_capture;
    assign rises_at_stop[index] = at_stop;

    // one capture pulse, at the same edge as slice 0
    capture_once: assert property (@(edge scan_clk) disable iff (!divider_run)
        run_edges >= 4'd1 && $rose(scan_en_int) && shift_seen |-> rises[index] == rises_at_stop[index] + 8'd1)
      else $error("branch %0d had %0d capture pulses", index, rises[index] - rises_at_stop[index]);

    capture_together: assert property (@(edge scan_clk) disable iff (!divider_run)
        !scan_en_int && shift_seen |-> rises[index] - rises_at_stop[index] == rises[0] - rises_at_stop[0])
      else $error("branch %0d pulsed apart from slice 0 in capture", index);

    // shift pulses on the group's own phase, capture pulses on phase 0
    own_phase: assert property (@(posedge branch[index]) divider_run |-> phase == (scan_en_int ? SHIFT_PHASE : 4'b1100))
      else $error("branch %0d rose on the wrong phase", index);

    // as many shift pulses as the group's first branch
    group_equal: assert property (@(edge scan_clk) disable iff (!divider_run)
        scan_en_int |-> shift_rises[index] == shift_rises[GROUP])
      else $error("branch %0d has %0d shift pulses, its group %0d", index, shift_rises[index], shift_rises[GROUP]);

    // capture within eight scan_clk cycles of the fall of scan_en at the pin
    capture_in_time: assert property (@(edge scan_clk) disable iff (!divider_run)
        run_edges >= 4'd9 && $past(scan_en, 17) && !$past(scan_en, 16) |->
        !scan_en_int && rises[index] == rises_at_stop[index] + 8'd1)
      else $error("branch %0d not captured eight scan_clk cycles after scan_en fell", index);

    // shift enabled and phase 0 running within eight cycles of the rise of scan_en
    shift_in_time: assert property (@(edge scan_clk) disable iff (!divider_run)
        run_edges >= 4'd9 && !$past(scan_en, 17) && $past(scan_en, 16) |->
        scan_en_int && (GROUP != 0 || shift_rises[index] != 8'd0))
      else $error("branch %0d not shifting eight scan_clk cycles after scan_en rose", index);
  end

  // The window runs from one scan_clk cycle before a change of scan_en_int to one cycle after it, both
  // edges included. It is judged two samples after the change shows, against the counts five samples back.
  enable_window: assert property (@(edge scan_clk) disable iff (!divider_run)
      run_edges >= 4'd3 && $past(scan_en_int, 2) != $past(scan_en_int, 3) |-> rises == $past(rises, 5))
    else $error("a branch rose within a scan_clk cycle of a change of scan_en_int (counts %h)", rises);

  // shift rounds finish before capture
  shift_round: assert property (@(edge scan_clk) disable iff (!divider_run)
      scan_en_int |-> shift_rises[0] - shift_rises[1] <= 8'd1 && shift_rises[1] - shift_rises[2] <= 8'd1 &&
      shift_rises[2] - shift_rises[3] <= 8'd1 && shift_rises[0] - shift_rises[3] <= 8'd1)
    else $error("phase groups out of order in shift");

  shift_round_whole: assert property (@(edge scan_clk) disable iff (!divider_run)
      run_edges >= 4'd1 && $fell(scan_en_int) |->
      shift_rises[0] == shift_rises[1] && shift_rises[1] == shift_rises[2] && shift_rises[2] == shift_rises[3])
    else $error("phase groups stopped with %0d, %0d, %0d and %0d shift pulses", shift_rises[0], shift_rises[1],
                shift_rises[2], shift_rises[3]);

  // Functional clocks, from the sixth rising edge of core_clk and the fifth of ring_clk after test_mode falls
  logic [5:0] core_mode_history;
  logic [4:0] ring_mode_history;

  always_ff @(posedge core_clk) begin
    core_mode_history <= {core_mode_history[4:0], test_mode};
  end

  always_ff @(posedge ring_clk) begin
    ring_mode_history <= {ring_mode_history[3:0], test_mode};
  end

  // test sides held low from the fourth core_clk edge, as the functional constraints assume
  group_closed: assert property (@(posedge core_clk) !test_mode && core_mode_history[3:0] == '0 |-> !group_pass)
    else $error("group_pass high four core_clk edges after test_mode fell");

  core_follows: assert property (@(edge core_clk) !test_mode && core_mode_history == '0 |-> branch[8:0] == {9{core_clk}})
    else $error("branches %b do not follow core_clk", branch[8:0] ^ {9{core_clk}});

  ring_follows: assert property (@(edge ring_clk) !test_mode && ring_mode_history == '0 |-> clk_ring == ring_clk)
    else $error("ring branch does not follow ring_clk");

  function_enable: assert property (@(edge core_clk) !test_mode |-> !scan_en_int)
    else $error("scan_en_int high with test_mode low");

endmodule
