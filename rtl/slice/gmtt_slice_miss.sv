// Slice miss tracker

module gmtt_slice_miss
  import gmtt_pkg::*;
  import gmtt_slice_pkg::*;
(
  input  logic clk,
  input  logic clk_gated,
  input  logic rst_n,
  input  logic scan_en,
  input  logic checks_off,

  input  logic divert,
  input  miss_t divert_miss,
  input  logic divert_to_tracker,
  input  logic free_entry_valid,
  input  logic [ENTRY_W-1:0] free_entry,
  output logic tracker_full,
  output logic return_push,
  output request_t return_request,

  output logic fetch_valid,
  output logic [1:0] fetch_kind,
  output logic [35:0] fetch_operand,
  output logic [4:0] fetch_id,
  input  logic fetch_credit,

  input  logic [2:0] slice_index,
  input  logic fill_valid,
  input  logic [2:0] fill_slice,
  input  logic [1:0] fill_kind,
  input  logic [4:0] fill_id,
  input  logic [3:0] fill_status,
  input  logic [255:0] fill_data,
  input  logic credit_init,
  output logic fill_credit,

  output slot_t replay,
  input  logic replay_take,
  output line_t [1:0] lines,
  input  logic [1:0] line_release,
  output logic [KEPT_SLOTS-1:0] kept_owned,
  output logic [KEPT_SLOTS-1:0][ENTRY_W-1:0] kept_owner,
  output logic [KEPT_SLOTS-1:0] kept_context_valid,
  output logic [KEPT_SLOTS-1:0][101:0] kept_context,
  output logic [KEPT_SLOTS-1:0] kept_descriptor_valid,
  output logic [KEPT_SLOTS-1:0][8:0] kept_descriptor_number,
  output logic [KEPT_SLOTS-1:0][246:0] kept_descriptor,

  input  logic pending_valid,
  input  logic mark,
  input  logic [1:0] pending_kind,
  input  logic pending_page_2m,
  input  logic [35:0] pending_operand,
  input  logic [7:0] probe_set,
  output logic [3:0] probe_reserved,
  output logic idle
);

  localparam int DEPTH = MISS_DEPTH;

  typedef enum logic [1:0] {
    FETCH_NONE = 2'd0,
    FETCH_QUEUED = 2'd1,
    FETCH_SENT = 2'd2,
    FETCH_FILLED = 2'd3
  } fetch_state_e;

  // tracker entries
  logic [DEPTH-1:0] busy;
  logic [DEPTH-1:0] parked;
  logic [DEPTH-1:0] stale;
  logic [ENTRY_W-1:0] wait_on [DEPTH];
  request_t record [DEPTH];
  fetch_state_e fetch_state [DEPTH];
  logic [1:0] kind [DEPTH];
  logic [35:0] operand [DEPTH];
  logic [1:0] victim [DEPTH];

  // first free entry
  logic [ENTRY_W-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (!busy[index]) begin
        free_index = ENTRY_W'(index);
      end
    end
  end

  assign tracker_full = &busy;

  // miss register, edge 14
  logic staged;
  logic staged_tracker;
  logic [ENTRY_W-1:0] staged_entry;
  request_t staged_request;
  logic [1:0] staged_kind;
  logic [35:0] staged_operand;
  logic [1:0] staged_victim;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= divert;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (divert) begin
      staged_tracker <= divert_to_tracker;
      staged_entry <= divert_miss.replay ? divert_miss.entry : free_index;
      staged_request <= divert_miss.req;
      staged_kind <= divert_miss.kind;
      staged_operand <= divert_miss.operand;
      staged_victim <= divert_miss.victim;
    end
  end

  assign return_push = staged && !staged_tracker;
  assign return_request = staged_request;

  // A second miss on a line that is being fetched waits on that fetch.
  logic [DEPTH-1:0] same_line;
  logic attach;
  logic [ENTRY_W-1:0] attach_entry;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      same_line[index] = ((fetch_state[index] == FETCH_QUEUED) || (fetch_state[index] == FETCH_SENT))
                       && (kind[index] == staged_kind)
                       && (operand[index] == staged_operand);
    end
  end

  always_comb begin
    attach_entry = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (same_line[index]) begin
        attach_entry = ENTRY_W'(index);
      end
    end
  end

  assign attach = |same_line;

  // invalidation match on an outstanding fetch, 2 MiB pages mask IOVA[20:12]
  logic [DEPTH-1:0] invalidated;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      case (pending_kind)
        INV_KEY: invalidated[index] = (kind[index] == FETCH_CONTEXT) && (operand[index][31:0] == pending_operand[31:0]);
        INV_DESCRIPTOR: invalidated[index] = (kind[index] == FETCH_DESCRIPTOR) && (operand[index][8:0] == pending_operand[8:0]);
        INV_PAGE: invalidated[index] = (kind[index] == FETCH_TRANSLATION)
                                     && (operand[index][35:9] == pending_operand[35:9])
                                     && (pending_page_2m || (operand[index][8:0] == pending_operand[8:0]));
        default: invalidated[index] = 1'b1;
      endcase
      invalidated[index] = invalidated[index] && mark
                         && ((fetch_state[index] == FETCH_SENT) || (fetch_state[index] == FETCH_FILLED));
    end
  end

  // fill buffer, written from the port on the free clock
  logic [1:0] buffer_valid;
  logic [1:0][1:0] buffer_kind;
  logic [1:0][ENTRY_W-1:0] buffer_id;
  logic [1:0][3:0] buffer_status;
  logic [1:0][255:0] buffer_data;
  logic [1:0][35:0] buffer_operand;
  logic [1:0][1:0] buffer_victim;
  logic accept_fill;
  logic write_buffer;
  logic [1:0] release_buffer;

  assign accept_fill = fill_valid && (fill_slice == slice_index);
  assign write_buffer = buffer_valid[0];

  // Clock each buffer entry only for its own fill
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic entry_load;
    logic entry_clock;
    logic [1:0] held_kind;
    logic [ENTRY_W-1:0] held_id;
    logic [3:0] held_status;
    logic [255:0] held_data;

    assign entry_load = accept_fill && (write_buffer == 1'(buffer));

    gmtt_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .clk_gated(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held_kind <= fill_kind;
      held_id <= fill_id[ENTRY_W-1:0];
      held_status <= fill_status;
      held_data <= fill_data;
    end

    assign buffer_kind[buffer] = held_kind;
    assign buffer_id[buffer] = held_id;
    assign buffer_status[buffer] = held_status;
    assign buffer_data[buffer] = held_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (accept_fill && (write_buffer == 1'(buffer))) begin
          buffer_valid[buffer] <= 1'b1;
        end else if (release_buffer[buffer]) begin
          buffer_valid[buffer] <= 1'b0;
        end
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_line
    assign lines[buffer] = '{kind: buffer_kind[buffer], operand: buffer_operand[buffer],
                             victim: buffer_victim[buffer], data: buffer_data[buffer]};
  end

  // credits returned one a cycle
  logic [1:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 2'd0;
      fill_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 2'(release_buffer[0]) + 2'(release_buffer[1]) - 2'(credits_owed != 2'd0);
      fill_credit <= credit_init || (credits_owed != 2'd0);
    end
  end

  // fill processing, one fill at a time in arrival order
  logic [1:0] noted;
  logic [1:0] issued;
  logic [1:0][4:0] uses;
  logic next_buffer;
  logic active;
  logic active_buffer;
  logic first_slot;
  logic [DEPTH-1:0] waiters;
  logic [ENTRY_W-1:0] head_id;
  logic start_ready;
  logic discard;
  logic start;

  assign head_id = buffer_id[next_buffer];
  assign start_ready = !active && buffer_valid[next_buffer] && noted[next_buffer] && !issued[next_buffer];
  assign discard = start_ready && stale[head_id];
  assign start = start_ready && !stale[head_id];

  // next waiter into the replay register
  logic load_replay;
  logic [ENTRY_W-1:0] waiter;

  always_comb begin
    waiter = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (waiters[index]) begin
        waiter = ENTRY_W'(index);
      end
    end
  end

  assign load_replay = active && (|waiters) && (!replay.valid || replay_take);

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      replay <= '0;
    end else if (load_replay) begin
      replay <= '0;
      replay.valid <= 1'b1;
      replay.request <= 1'b1;
      replay.replay <= 1'b1;
      replay.entry <= waiter;
      replay.req <= record[waiter];
      replay.status <= buffer_status[active_buffer];
      replay.line <= buffer_status[active_buffer] == ST_OK;
      replay.line_buffer <= active_buffer;
      replay.line_kind <= buffer_kind[active_buffer];
      replay.line_page <= buffer_operand[active_buffer];
      replay.line_victim <= buffer_victim[active_buffer];
      replay.line_translation <= buffer_data[active_buffer][30:0];
      replay.fill_write <= first_slot && (buffer_status[active_buffer] == ST_OK);
      replay.index <= record[waiter].key[10:3];
    end else if (replay_take) begin
      replay.valid <= 1'b0;
    end
  end

  // Context and descriptor lines kept for the later replays of the entries that own a kept slot. A pending
  // invalidation that covers a kept line drops it in every cycle and wins over a keep, because the waiters of a fill
  // that started before the stale mark still replay its old line. A slot stays with its owner until the entry is
  // freed, so its replays always find the lines that they need.
  logic [KEPT_SLOTS-1:0] context_covered;
  logic [KEPT_SLOTS-1:0] descriptor_covered;
  logic [KEPT_SLOTS-1:0] slot_freed;
  logic keep_line;
  logic keep_context;
  logic keep_descriptor;

  always_comb begin
    for (int slot = 0; slot < KEPT_SLOTS; slot++) begin
      context_covered[slot] = pending_valid
                            && ((pending_kind == INV_ALL)
                                || ((pending_kind == INV_KEY) && (pending_operand[31:0] == record[kept_owner[slot]].key)));
      descriptor_covered[slot] = pending_valid
                               && ((pending_kind == INV_ALL)
                                   || ((pending_kind == INV_DESCRIPTOR)
                                       && (pending_operand[8:0] == kept_descriptor_number[slot])));
      slot_freed[slot] = kept_owned[slot] && free_entry_valid && (free_entry == kept_owner[slot]);
    end
  end

  // Copy from the replay register while it holds the line, so the enables start at registers and not at the
  // ingress's take. A replay held by a stall copies the same line again.
  assign keep_line = replay.valid && replay.line
                   && ((replay.line_kind == FETCH_CONTEXT) || (replay.line_kind == FETCH_DESCRIPTOR));
  assign keep_context = keep_line && (replay.line_kind == FETCH_CONTEXT);
  assign keep_descriptor = keep_line && (replay.line_kind == FETCH_DESCRIPTOR);

  // slot of the replayed entry, or a free one
  logic [KEPT_SLOTS-1:0] owner_match;
  logic [KEPT_SLOTS-1:0] free_slot;
  logic [KEPT_SLOTS-1:0] target;
  logic owns_slot;
  logic slot_available;

  always_comb begin
    free_slot = '0;
    for (int slot = KEPT_SLOTS - 1; slot >= 0; slot--) begin
      owner_match[slot] = kept_owned[slot] && (kept_owner[slot] == replay.entry);
      if (!kept_owned[slot]) begin
        free_slot = '0;
        free_slot[slot] = 1'b1;
      end
    end
  end

  assign owns_slot = |owner_match;
  assign slot_available = |free_slot;

  // Fairness of the slots. An entry whose replay carries a line and finds no slot, or finds every free slot held
  // for another, is marked starving. While any entry starves, a free slot is given only to the starving entry next
  // after the last grant in round-robin order, and the order moves on when that entry takes a slot or is freed.
  // Each such event brings the order closer to any starving entry, and owners always finish and free their slots,
  // so a starving entry gets a slot within seven grants or frees.
  logic [DEPTH-1:0] starving;
  logic [ENTRY_W-1:0] last_grant;
  logic [ENTRY_W-1:0] chosen;
  logic [ENTRY_W-1:0] candidate;
  logic any_starving;
  logic grant;
  logic chosen_freed;

  always_comb begin
    chosen = last_grant;
    for (int step = DEPTH - 1; step >= 1; step--) begin
      candidate = last_grant + ENTRY_W'(step);
      if (starving[candidate]) begin
        chosen = candidate;
      end
    end
  end

  assign any_starving = |starving;
  assign grant = keep_line && !owns_slot && slot_available && !(free_entry_valid && (free_entry == replay.entry))
               && (!any_starving || (starving[replay.entry] && (chosen == replay.entry)));
  assign chosen_freed = any_starving && free_entry_valid && (free_entry == chosen);
  assign target = owns_slot ? owner_match : (grant ? free_slot : '0);

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      starving <= '0;
      last_grant <= '0;
    end else begin
      if (grant || chosen_freed) begin
        last_grant <= grant ? replay.entry : chosen;
      end
      for (int index = 0; index < DEPTH; index++) begin
        if ((free_entry_valid && (free_entry == ENTRY_W'(index))) || (grant && (replay.entry == ENTRY_W'(index)))) begin
          starving[index] <= 1'b0;
        end else if (keep_line && !owns_slot && (replay.entry == ENTRY_W'(index))) begin
          starving[index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      kept_owned <= '0;
      kept_owner <= '0;
      kept_context_valid <= '0;
      kept_descriptor_valid <= '0;
    end else begin
      for (int slot = 0; slot < KEPT_SLOTS; slot++) begin
        if (slot_freed[slot]) begin
          kept_owned[slot] <= 1'b0;
        end else if (grant && free_slot[slot]) begin
          kept_owned[slot] <= 1'b1;
          kept_owner[slot] <= replay.entry;
        end
        if (context_covered[slot] || slot_freed[slot]) begin
          kept_context_valid[slot] <= 1'b0;
        end else if (keep_context && target[slot]) begin
          kept_context_valid[slot] <= 1'b1;
        end
        if (descriptor_covered[slot] || slot_freed[slot]) begin
          kept_descriptor_valid[slot] <= 1'b0;
        end else if (keep_descriptor && target[slot]) begin
          kept_descriptor_valid[slot] <= 1'b1;
        end
      end
    end
  end

  // Clock each slot's kept lines only for its own copy
  for (genvar slot = 0; slot < KEPT_SLOTS; slot++) begin : g_kept
    logic context_load;
    logic descriptor_load;
    logic context_clock;
    logic descriptor_clock;
    logic [101:0] context_line;
    logic [246:0] descriptor_line;
    logic [8:0] descriptor_number;

    assign context_load = keep_context && target[slot];
    assign descriptor_load = keep_descriptor && target[slot];

    gmtt_clock_gate u_context_gate (
      .clk(clk),
      .enable(context_load),
      .test_enable(scan_en),
      .clk_gated(context_clock)
    );

    gmtt_clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(descriptor_load),
      .test_enable(scan_en),
      .clk_gated(descriptor_clock)
    );

    always_ff @(posedge context_clock) begin
      context_line <= buffer_data[replay.line_buffer][101:0];
    end

    always_ff @(posedge descriptor_clock) begin
      descriptor_line <= buffer_data[replay.line_buffer][246:0];
      descriptor_number <= replay.line_page[8:0];
    end

    assign kept_context[slot] = context_line;
    assign kept_descriptor[slot] = descriptor_line;
    assign kept_descriptor_number[slot] = descriptor_number;
  end

  // A translation line travels in the slot, so only context and descriptor lines keep their buffer entry.
  logic [1:0] holds_buffer;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      holds_buffer[buffer] = replay.valid && replay.line && (replay.line_buffer == 1'(buffer))
                           && (replay.line_kind != FETCH_TRANSLATION);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      noted <= 2'b00;
      issued <= 2'b00;
      uses <= '0;
      next_buffer <= 1'b0;
      active <= 1'b0;
      active_buffer <= 1'b0;
      first_slot <= 1'b0;
      waiters <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (release_buffer[buffer]) begin
          noted[buffer] <= 1'b0;
          issued[buffer] <= 1'b0;
        end else if (buffer_valid[buffer] && !noted[buffer]) begin
          noted[buffer] <= 1'b1;
        end
        uses[buffer] <= uses[buffer] + 5'(replay_take && holds_buffer[buffer]) - 5'(line_release[buffer]);
      end

      // Arrivals are noted one a cycle in order, so the older unstarted fill keeps its turn.
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_valid[buffer] && !noted[buffer]
            && !(buffer_valid[1 - buffer] && noted[1 - buffer] && !issued[1 - buffer] && !(active && (active_buffer == 1'(1 - buffer))))) begin
          next_buffer <= 1'(buffer);
        end
      end

      if (discard) begin
        next_buffer <= !next_buffer;
      end else if (start) begin
        active <= 1'b1;
        active_buffer <= next_buffer;
        first_slot <= 1'b1;
        next_buffer <= !next_buffer;
        for (int index = 0; index < DEPTH; index++) begin
          waiters[index] <= parked[index] && (wait_on[index] == head_id);
        end
      end else if (load_replay) begin
        first_slot <= 1'b0;
        waiters[waiter] <= 1'b0;
        if (waiters == (DEPTH'(1) << waiter)) begin
          active <= 1'b0;
          issued[active_buffer] <= 1'b1;
        end
      end else if (active && !(|waiters)) begin
        active <= 1'b0;
        issued[active_buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (start) begin
      buffer_operand[next_buffer] <= operand[head_id];
      buffer_victim[next_buffer] <= victim[head_id];
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      release_buffer[buffer] = buffer_valid[buffer]
                             && ((discard && (next_buffer == 1'(buffer)))
                                 || (issued[buffer] && (uses[buffer] == 5'd0)
                                     && !(replay.valid && (replay.line_buffer == 1'(buffer)))));
    end
  end

  // fetch requests against the top's fetch queue credits
  logic [1:0] fetch_credits;
  logic [DEPTH-1:0] queued;
  logic [ENTRY_W-1:0] send_entry;
  logic send;

  always_comb begin
    send_entry = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      queued[index] = fetch_state[index] == FETCH_QUEUED;
      if (queued[index]) begin
        send_entry = ENTRY_W'(index);
      end
    end
  end

  assign send = (|queued) && (fetch_credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_credits <= 2'(FETCH_CREDITS);
    end else begin
      fetch_credits <= fetch_credits - 2'(send) + 2'(fetch_credit);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= send;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (send) begin
      fetch_kind <= kind[send_entry];
      fetch_operand <= operand[send_entry];
      fetch_id <= 5'(send_entry);
    end
  end

  // entry state
  always_ff @(posedge clk_gated) begin
    if (staged && staged_tracker) begin
      record[staged_entry] <= staged_request;
      wait_on[staged_entry] <= attach ? attach_entry : staged_entry;
      if (!attach) begin
        kind[staged_entry] <= staged_kind;
        operand[staged_entry] <= staged_operand;
        victim[staged_entry] <= staged_victim;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      busy <= '0;
      parked <= '0;
      stale <= '0;
      for (int index = 0; index < DEPTH; index++) begin
        fetch_state[index] <= FETCH_NONE;
      end
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (invalidated[index]) begin
          stale[index] <= 1'b1;
        end
        if (send && (send_entry == ENTRY_W'(index))) begin
          fetch_state[index] <= FETCH_SENT;
        end
        for (int buffer = 0; buffer < 2; buffer++) begin
          if (buffer_valid[buffer] && !noted[buffer] && (buffer_id[buffer] == ENTRY_W'(index))) begin
            fetch_state[index] <= FETCH_FILLED;
          end
        end
        if ((discard || start) && (head_id == ENTRY_W'(index))) begin
          fetch_state[index] <= discard ? FETCH_QUEUED : FETCH_NONE;
          stale[index] <= 1'b0;
        end
        if (load_replay && (waiter == ENTRY_W'(index))) begin
          parked[index] <= 1'b0;
        end
        if (staged && staged_tracker && (staged_entry == ENTRY_W'(index))) begin
          parked[index] <= 1'b1;
          if (!attach) begin
            fetch_state[index] <= FETCH_QUEUED;
            stale[index] <= 1'b0;
          end
        end
        if (divert && divert_to_tracker && !divert_miss.replay && (free_index == ENTRY_W'(index))) begin
          busy[index] <= 1'b1;
        end
        if (free_entry_valid && (free_entry == ENTRY_W'(index))) begin
          busy[index] <= 1'b0;
        end
      end
    end
  end

  // Ways promised to translation fetches in flight. Misses on one set that overlap must pick different
  // victims, because each fill writes the way chosen at its miss without looking at the set again.
  always_comb begin
    probe_reserved = 4'd0;
    for (int index = 0; index < DEPTH; index++) begin
      if (busy[index] && (wait_on[index] == ENTRY_W'(index)) && (kind[index] == FETCH_TRANSLATION)
          && (operand[index][7:0] == probe_set)) begin
        probe_reserved[victim[index]] = 1'b1;
      end
    end
    if (staged && staged_tracker && (staged_kind == FETCH_TRANSLATION) && (staged_operand[7:0] == probe_set)) begin
      probe_reserved[staged_victim] = 1'b1;
    end
  end

  assign idle = !(|busy) && !staged && !(|buffer_valid) && !replay.valid && !fetch_valid
              && (credits_owed == 2'd0) && !fill_credit;

  // tracker checks
  always_ff @(posedge clk_gated) begin
    if (rst_n && !checks_off) begin
      assert (!(divert && divert_to_tracker && !divert_miss.replay && tracker_full))
        else $error("tracker overflow");
      assert (!(divert && divert_miss.replay && !busy[divert_miss.entry]))
        else $error("replay miss on a free entry");
      assert (!(free_entry_valid && !busy[free_entry]))
        else $error("free of an entry that is not in use");
      assert (!(staged && staged_tracker && attach && (attach_entry == staged_entry)))
        else $error("miss attached to its own entry");
      assert (((kept_context_valid | kept_descriptor_valid) & ~kept_owned) == '0)
        else $error("kept line in a slot that has no owner");
      for (int slot = 0; slot < KEPT_SLOTS; slot++) begin
        assert (!(kept_owned[slot] && !busy[kept_owner[slot]]))
          else $error("kept slot owned by an entry that is not in use");
        for (int other = slot + 1; other < KEPT_SLOTS; other++) begin
          assert (!(kept_owned[slot] && kept_owned[other] && (kept_owner[slot] == kept_owner[other])))
            else $error("entry owns two kept slots");
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !checks_off) begin
      assert (!(accept_fill && (&buffer_valid)))
        else $error("fill buffer overflow");
      assert (!(accept_fill && ((fill_id >= 5'(DEPTH)) || (fetch_state[fill_id[ENTRY_W-1:0]] != FETCH_SENT))))
        else $error("fill for a fetch that is not outstanding");
      assert (!(send && fetch_credit && (fetch_credits == 2'(FETCH_CREDITS))))
        else $error("fetch credit returned beyond the limit");
    end
  end

endmodule
