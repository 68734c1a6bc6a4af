// Slice invalidation control

module gmtt_slice_inval
  import gmtt_pkg::*;
  import gmtt_slice_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic checks_off,

  input  logic inv_valid,
  input  logic [1:0] inv_kind,
  input  logic inv_page_2m,
  input  logic [35:0] inv_operand,
  input  logic inv_sync,
  output logic inv_done,

  output logic pending_valid,
  output logic [1:0] pending_kind,
  output logic pending_page_2m,
  output logic [35:0] pending_operand,
  output logic mark,

  input  logic advance,
  output logic step_valid,
  output logic step_force,
  output step_e step_kind,
  output logic [7:0] step_index,
  output logic step_last,
  input  logic step_take,
  input  logic step_applied,

  input  logic arrive,
  output logic epoch,
  input  logic depart,
  input  logic depart_epoch,
  output logic idle
);

  typedef enum logic [2:0] {
    SEQ_IDLE = 3'd0,
    SEQ_MARK = 3'd1,
    SEQ_ISSUE = 3'd2,
    SEQ_GAP = 3'd3,
    SEQ_WRITE = 3'd4,
    SEQ_APPLY = 3'd5,
    SEQ_SETTLE = 3'd6
  } sequence_e;

  sequence_e state;
  logic [7:0] sweep_index;
  logic applied;
  logic sync_seen;
  logic [1:0][6:0] outstanding;

  // step decode
  logic sweeping;
  logic sweep_end;

  assign sweeping = (pending_kind == INV_ALL) || ((pending_kind == INV_PAGE) && pending_page_2m);
  assign sweep_end = !sweeping || (sweep_index == 8'd255);

  always_comb begin
    step_valid = 1'b0;
    step_force = 1'b0;
    step_kind = STEP_NONE;
    step_index = 8'd0;
    step_last = 1'b0;
    case (state)
      SEQ_ISSUE: begin
        step_valid = 1'b1;
        step_last = sweep_end;
        case (pending_kind)
          INV_KEY: begin
            step_kind = STEP_KEY_PROBE;
            step_index = pending_operand[10:3];
            step_last = 1'b0;
          end
          INV_DESCRIPTOR: begin
            step_kind = STEP_DESCRIPTOR;
            step_index = {2'd0, pending_operand[5:0]};
          end
          INV_PAGE: begin
            step_kind = STEP_PAGE;
            step_index = pending_page_2m ? sweep_index : pending_operand[7:0];
          end
          default: begin
            step_kind = STEP_SWEEP;
            step_index = sweep_index;
          end
        endcase
      end
      SEQ_WRITE: begin
        step_valid = 1'b1;
        step_force = 1'b1;
        step_kind = STEP_KEY_WRITE;
        step_index = pending_operand[10:3];
        step_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Clock the pending command only when one is accepted, and in reset
  logic pending_load;
  logic pending_clock;

  assign pending_load = !rst_n || ((state == SEQ_IDLE) && inv_valid);

  gmtt_clock_gate u_pending_gate (
    .clk(clk),
    .enable(pending_load),
    .test_enable(scan_en),
    .clk_gated(pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (!rst_n) begin
      pending_kind <= 2'd0;
      pending_page_2m <= 1'b0;
      pending_operand <= 36'd0;
    end else begin
      pending_kind <= inv_kind;
      pending_page_2m <= inv_page_2m;
      pending_operand <= inv_operand;
    end
  end

  // step sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      pending_valid <= 1'b0;
      sweep_index <= 8'd0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (inv_valid) begin
            state <= SEQ_MARK;
            pending_valid <= 1'b1;
            sweep_index <= 8'd0;
          end
        end
        // Two cycles pass before the first step, so a fill that started before the marking is already in the replay register and goes first.
        SEQ_MARK: begin
          state <= SEQ_SETTLE;
        end
        SEQ_SETTLE: begin
          state <= SEQ_ISSUE;
        end
        SEQ_ISSUE: begin
          if (step_take) begin
            sweep_index <= sweep_index + 8'd1;
            if (pending_kind == INV_KEY) begin
              state <= SEQ_GAP;
            end else if (sweep_end) begin
              state <= SEQ_APPLY;
            end
          end
        end
        // One slot of any kind separates the key probe from its write, so the write sees the probe's tag check in a register.
        SEQ_GAP: begin
          if (advance) begin
            state <= SEQ_WRITE;
          end
        end
        SEQ_WRITE: begin
          if (step_take) begin
            state <= SEQ_APPLY;
          end
        end
        SEQ_APPLY: begin
          if (step_applied) begin
            state <= SEQ_IDLE;
            pending_valid <= 1'b0;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign mark = (state == SEQ_MARK);

  // requests present in the slice, by epoch
  logic [6:0] outstanding_old;

  assign outstanding_old = outstanding[!epoch];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      outstanding <= '0;
    end else begin
      if (inv_sync) begin
        epoch <= !epoch;
      end
      for (int index = 0; index < 2; index++) begin
        outstanding[index] <= outstanding[index]
                            + 7'(arrive && (epoch == 1'(index)))
                            - 7'(depart && (depart_epoch == 1'(index)));
      end
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied <= 1'b0;
      sync_seen <= 1'b0;
      inv_done <= 1'b0;
    end else begin
      inv_done <= 1'b0;
      if ((state == SEQ_APPLY) && step_applied) begin
        applied <= 1'b1;
      end
      if (inv_sync) begin
        sync_seen <= 1'b1;
      end
      if (applied && sync_seen && (outstanding_old == 7'd0)) begin
        inv_done <= 1'b1;
        applied <= 1'b0;
        sync_seen <= 1'b0;
      end
    end
  end

  assign idle = (state == SEQ_IDLE) && !applied && !sync_seen && !inv_done;

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n && !checks_off) begin
      assert (!(inv_valid && (state != SEQ_IDLE)))
        else $error("invalidation arrived while another is pending");
      assert (!(inv_sync && sync_seen))
        else $error("second inv_sync before inv_done");
      assert (!(step_applied && (state != SEQ_APPLY)))
        else $error("step applied outside the apply state");
      assert (!(depart && (outstanding[depart_epoch] == 7'd0)))
        else $error("response left for an epoch with no request");
    end
  end

endmodule
